# tool commands for the Makefile; the Makefile itself names no tool

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# thread count, pinned so that runs repeat
FLOW_THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
DEF_SCRIPT := tools/write_def.tcl
TOOL_FILES := tools/flow.mk $(SYNTH_SCRIPT) $(DEF_SCRIPT) tools/repair_hook.tcl
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null | head -1)

# $(call run_synth,level,rtl files,sdc,netlist,report folder,block liberty)
define run_synth
	@mkdir -p $(5)
	@echo "synthesis of $(1)"
	@DGM_LEVEL=$(1) DGM_RTL="$(2)" DGM_SDC=$(3) DGM_OUT=$(4) DGM_REPORTS=$(5) \
	  DGM_THREADS=$(FLOW_THREADS) DGM_BLOCK_LIB="$(6)" \
	  gatesyn $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 \
	  || { tail -30 $(5)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(5)/synth.log || true
endef

# $(call run_layout,level,script,input,output,sdc,log)
define run_layout
	@mkdir -p $(dir $(6))
	@echo "$(notdir $(basename $(2))) of $(1)"
	@DGM_LEVEL=$(1) DGM_IN=$(3) DGM_OUT=$(4) DGM_BUILD=$(BUILD)/$(1) DGM_SDC=$(5) \
	  laypnr -threads $(FLOW_THREADS) -no_splash -exit $(2) > $(6) 2>&1 \
	  || { tail -40 $(6); exit 1; }
endef

# $(call run_views,level,input database,sdc,corner,liberty,lef or empty,log,nominal spef)
define run_views
	@mkdir -p $(dir $(5)) $(dir $(7))
	@echo "timing view of $(1) at the $(4) corner"
	@DGM_LEVEL=$(1) DGM_IN=$(2) DGM_SDC=$(3) DGM_CORNER=$(4) DGM_OUT=$(5) DGM_LEF="$(6)" \
	  DGM_BUILD=$(BUILD)/$(1) DGM_SPEF=$(8) \
	  laypnr -threads $(FLOW_THREADS) -no_splash -exit flow/abstract.tcl > $(7) 2>&1 \
	  || { tail -40 $(7); exit 1; }
endef

# streamed by KLayout from the final DEF with the kit's cell and SRAM layouts
GDS_SCRIPT := flow/gds_merge.py
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# $(call run_gds,level,def,block layouts,gds,log)
define run_gds
	@mkdir -p $(dir $(5))
	@echo "gds of $(1)"
	@python3 $(GDS_SCRIPT) --def $(2) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef) $(if $(3),$(VIEWS)/dgm_part.lef) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds) $(3) \
	  --out $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# $(call run_picture,def,block lef,png,log): OpenROAD draws, offscreen
define run_picture
	@mkdir -p $(dir $(3)) $(dir $(4))
	@echo "picture $(3)"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_WIDTH=900 PICTURE_OUT=$(3) \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# $(call run_flat_timing,script,stage): both levels' netlists and SPEF in OpenSTA
run_flat_timing = FLAT_STAGE=$(2) sta -no_splash -exit $(1)
