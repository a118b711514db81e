# ============================================================================
# Makefile
# Unit benches of the top's own units
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/top_rtl/unit
THREADS   ?= 4
SEED      ?= 1
SCENARIOS := framing throughput sets full reset

FRONT_RTL := $(ROOT)/rtl/vep_clock_gate.sv \
             $(ROOT)/rtl/vep_sequencer.sv \
             $(ROOT)/rtl/vep_config.sv \
             $(ROOT)/rtl/vep_stream_in.sv

CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: all front front12 clean

all: front front12

$(BUILD)/front16/Vtb_vep_front: tb_vep_front.sv $(FRONT_RTL)
	verilator $(VERILATOR_FLAGS) -GTILE_COUNT=16 --top-module tb_vep_front \
	  -Mdir $(BUILD)/front16 $(CELL_MODEL) $(FRONT_RTL) tb_vep_front.sv > $(BUILD)/front16.log 2>&1

$(BUILD)/front12/Vtb_vep_front: tb_vep_front.sv $(FRONT_RTL)
	verilator $(VERILATOR_FLAGS) -GTILE_COUNT=12 --top-module tb_vep_front \
	  -Mdir $(BUILD)/front12 $(CELL_MODEL) $(FRONT_RTL) tb_vep_front.sv > $(BUILD)/front12.log 2>&1

front: $(BUILD)/front16/Vtb_vep_front
	@for scenario in $(SCENARIOS); do \
	  $< +scenario=$$scenario +seed=$(SEED) | grep -E "ERROR|scenario|UNIT" || exit 1; \
	done

front12: $(BUILD)/front12/Vtb_vep_front
	@for scenario in $(SCENARIOS); do \
	  $< +scenario=$$scenario +seed=$(SEED) | grep -E "ERROR|scenario|UNIT" || exit 1; \
	done

clean:
	rm -rf $(BUILD)
