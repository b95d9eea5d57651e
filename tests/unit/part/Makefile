# partition unit bench: make -C tests/unit/part [BUILD=dir] [EXTRA=files]

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_part
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/part/*.sv)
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

SEED ?= 1

$(BUILD)/Vtb_dgm_part: tb_dgm_part.sv tb_dgm_part_tests.svh $(RTL) $(EXTRA)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  +define+FUNCTIONAL --top-module tb_dgm_part -I$(CURDIR) \
	  --Mdir $(BUILD) -o Vtb_dgm_part \
	  tb_dgm_part.sv $(RTL) $(EXTRA) $(CELLS) $(MODELS)

.PHONY: run
