# partition unit benches: make -C tests/unit/part [run|pins] [BUILD=dir] [EXTRA=files]
# PART names the files that stand in for rtl/part/dgm_part.sv, ARGS adds plusargs

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_part
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PART  ?= $(ROOT)/rtl/part/dgm_part.sv
ARGS  ?=

RTL := $(wildcard $(ROOT)/rtl/common/*.sv) \
       $(filter-out $(ROOT)/rtl/part/dgm_part.sv,$(wildcard $(ROOT)/rtl/part/*.sv)) $(PART)
CELLS := $(ROOT)/tests/unit/chan/sg13g2_slgcp_1.sv

MODELS := $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

run: $(BUILD)/Vtb_dgm_part
	$(BUILD)/Vtb_dgm_part +verilator+rand+reset+2 +verilator+seed+$(SEED) | tee $(BUILD)/run.log
	grep -q '^PASS' $(BUILD)/run.log

# the pin-level bench drives and checks the partition at its ports only
pins: $(BUILD)/pins/Vtb_dgm_part_pins
	$(BUILD)/pins/Vtb_dgm_part_pins +verilator+rand+reset+2 +verilator+seed+$(SEED) $(ARGS) | tee $(BUILD)/pins.log
	grep -v '^- ' $(BUILD)/pins.log | tail -n 1 | grep -qx 'BENCH PASS'

SEED ?= 1

$(BUILD)/Vtb_dgm_part: tb_dgm_part.sv tb_dgm_part_tests.svh $(RTL) $(EXTRA)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  +define+FUNCTIONAL --top-module tb_dgm_part -I$(CURDIR) \
	  --Mdir $(BUILD) -o Vtb_dgm_part \
	  tb_dgm_part.sv $(RTL) $(EXTRA) $(CELLS) $(MODELS)

$(BUILD)/pins/Vtb_dgm_part_pins: tb_dgm_part_pins.sv $(RTL) $(EXTRA)
	@mkdir -p $(BUILD)/pins
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  +define+FUNCTIONAL --top-module tb_dgm_part_pins \
	  --Mdir $(BUILD)/pins -o Vtb_dgm_part_pins \
	  tb_dgm_part_pins.sv $(RTL) $(EXTRA) $(CELLS) $(MODELS)

.PHONY: run pins
