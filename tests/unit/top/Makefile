# ============================================================================
# Makefile
# Unit benches of the top's own units
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/top_rtl/unit
THREADS   ?= 4
SEED      ?= 1
SCENARIOS := framing throughput sets full reset
BACK_SCENARIOS := steady holds full reset

FRONT_RTL := $(ROOT)/rtl/vep_clock_gate.sv \
             $(ROOT)/rtl/vep_sequencer.sv \
             $(ROOT)/rtl/vep_config.sv \
             $(ROOT)/rtl/vep_stream_in.sv

BACK_RTL := $(ROOT)/rtl/sim/fakeregfile_128x64.sv \
            $(ROOT)/rtl/vep_sram_128x64.sv \
            $(ROOT)/rtl/vep_clock_gate.sv \
            $(ROOT)/rtl/vep_collect.sv \
            $(ROOT)/rtl/vep_stream_out.sv

CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: all front front12 back back12 clean

all: front front12 back back12

$(BUILD)/front16/Vtb_vep_front: tb_vep_front.sv $(FRONT_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GTILE_COUNT=16 --top-module tb_vep_front \
	  -Mdir $(BUILD)/front16 $(CELL_MODEL) $(FRONT_RTL) tb_vep_front.sv > $(BUILD)/front16.log 2>&1

$(BUILD)/front12/Vtb_vep_front: tb_vep_front.sv $(FRONT_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GTILE_COUNT=12 --top-module tb_vep_front \
	  -Mdir $(BUILD)/front12 $(CELL_MODEL) $(FRONT_RTL) tb_vep_front.sv > $(BUILD)/front12.log 2>&1

$(BUILD)/back16/Vtb_vep_back: tb_vep_back.sv $(BACK_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GTILE_COUNT=16 --top-module tb_vep_back \
	  -Mdir $(BUILD)/back16 $(CELL_MODEL) $(BACK_RTL) tb_vep_back.sv > $(BUILD)/back16.log 2>&1

$(BUILD)/back12/Vtb_vep_back: tb_vep_back.sv $(BACK_RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GTILE_COUNT=12 --top-module tb_vep_back \
	  -Mdir $(BUILD)/back12 $(CELL_MODEL) $(BACK_RTL) tb_vep_back.sv > $(BUILD)/back12.log 2>&1

front: $(BUILD)/front16/Vtb_vep_front
	@for scenario in $(SCENARIOS); do \
	  $< +scenario=$$scenario +seed=$(SEED) > $(BUILD)/front_$$scenario.log; \
	  grep -E "ERROR|scenario|UNIT" $(BUILD)/front_$$scenario.log; \
	  grep -q "UNIT PASS" $(BUILD)/front_$$scenario.log || exit 1; \
	done

front12: $(BUILD)/front12/Vtb_vep_front
	@for scenario in $(SCENARIOS); do \
	  $< +scenario=$$scenario +seed=$(SEED) > $(BUILD)/front12_$$scenario.log; \
	  grep -E "ERROR|scenario|UNIT" $(BUILD)/front12_$$scenario.log; \
	  grep -q "UNIT PASS" $(BUILD)/front12_$$scenario.log || exit 1; \
	done

back: $(BUILD)/back16/Vtb_vep_back
	@for scenario in $(BACK_SCENARIOS); do \
	  $< +scenario=$$scenario +seed=$(SEED) > $(BUILD)/back_$$scenario.log; \
	  grep -E "ERROR|scenario|UNIT" $(BUILD)/back_$$scenario.log; \
	  grep -q "UNIT PASS" $(BUILD)/back_$$scenario.log || exit 1; \
	done

back12: $(BUILD)/back12/Vtb_vep_back
	@for scenario in $(BACK_SCENARIOS); do \
	  $< +scenario=$$scenario +seed=$(SEED) > $(BUILD)/back12_$$scenario.log; \
	  grep -E "ERROR|scenario|UNIT" $(BUILD)/back12_$$scenario.log; \
	  grep -q "UNIT PASS" $(BUILD)/back12_$$scenario.log || exit 1; \
	done

clean:
	rm -rf $(BUILD)
