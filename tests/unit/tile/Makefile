# ============================================================================
# Makefile
# Unit benches of the tile's units
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/tile_rtl/unit
THREADS ?= 4
SEED    ?= 1

CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

ARITHMETIC_RTL := $(ROOT)/rtl/vep_requant.sv \
                  $(ROOT)/rtl/vep_multiplier.sv \
                  $(ROOT)/rtl/vep_lane.sv

HALO_RTL := $(ROOT)/rtl/vep_halo.sv

CONTROL_RTL := $(ROOT)/rtl/vep_clock_gate.sv \
               $(ROOT)/rtl/vep_tile_control.sv

BENCHES := arithmetic halo tile_control

.PHONY: all clean $(BENCHES)

all: $(BENCHES)

$(BUILD)/arithmetic/Vtb_vep_arithmetic: tb_vep_arithmetic.sv $(ARITHMETIC_RTL)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_vep_arithmetic -Mdir $(BUILD)/arithmetic \
	  $(ARITHMETIC_RTL) tb_vep_arithmetic.sv > $(BUILD)/arithmetic.log 2>&1

$(BUILD)/halo/Vtb_vep_halo: tb_vep_halo.sv $(HALO_RTL)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_vep_halo -Mdir $(BUILD)/halo \
	  $(HALO_RTL) tb_vep_halo.sv > $(BUILD)/halo.log 2>&1

$(BUILD)/tile_control/Vtb_vep_tile_control: tb_vep_tile_control.sv $(CONTROL_RTL)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_vep_tile_control -Mdir $(BUILD)/tile_control \
	  $(CELL_MODEL) $(CONTROL_RTL) tb_vep_tile_control.sv > $(BUILD)/tile_control.log 2>&1

arithmetic: $(BUILD)/arithmetic/Vtb_vep_arithmetic
halo: $(BUILD)/halo/Vtb_vep_halo
tile_control: $(BUILD)/tile_control/Vtb_vep_tile_control

$(BENCHES):
	@$< +seed=$(SEED) > $(BUILD)/$@.out 2>&1; grep -E "UNIT" $(BUILD)/$@.out; \
	  grep -q "UNIT PASS" $(BUILD)/$@.out && ! grep -q "UNIT FAIL" $(BUILD)/$@.out

clean:
	rm -rf $(BUILD)
