# Vredenburg-DGM build: synthesis and layout of the partition, then the top.
# The commands of each tool are in tools/flow.mk.

SHELL := /bin/bash
BUILD := build
LEVELS := dgm_part dgm_top

include tools/flow.mk

# turns the mutation check on in make ci once the testbench passes
CI_MUTANTS ?= 0

# design descriptions give the RTL file lists
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_dgm_part := $(call rtl_files,designs/dgm_part.json)
RTL_dgm_top := $(call rtl_files,design.json)

SDC_dgm_part := constraints/dgm_part_flow.sdc
SDC_dgm_top := constraints/dgm_top_flow.sdc
SDC_FILES_dgm_part := $(SDC_dgm_part) constraints/dgm_part_common.sdc
SDC_FILES_dgm_top := $(SDC_dgm_top) constraints/dgm_top_common.sdc

# partition views, read by the top's synthesis and layout
VIEWS := $(BUILD)/dgm_part/views
VIEW_CORNERS := slow typ fast
VIEW_SOURCE := $(BUILD)/dgm_part/4_place.odb
VIEW_FILES := $(VIEWS)/dgm_part.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dgm_part_$(corner).lib)

# layout stages, and scripts that no stage is named after
STAGE_NAMES := floorplan pdn place cts route eco final abstract
FLOW_SHARED = $(filter-out $(foreach stage,$(STAGE_NAMES),flow/$(stage).tcl) $(wildcard flow/dgm_*.cfg.tcl),$(wildcard flow/*.tcl))

.PHONY: all synth-part synth-top floorplan-part floorplan-top place-part place-top \
        views-part ci ci-front ci-flow ci-early ci-layout ci-floorplan signoff clean FORCE
.DELETE_ON_ERROR:

all: place-top

# A stage reruns when the content of its inputs changes, not their dates:
# each stage depends on a .hash file that is rewritten only when the hash
# of its input files and settings changes.
# $(call stamp,files,settings,files that may be missing)
define stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f "$$file" ] || { echo "missing input $$file"; exit 1; }; done
	@{ for file in $(1) $(3); do [ -f "$$file" ] && echo "$$file" && sha256sum < "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# per level: synthesis, floorplan, power grid, placement
define level_rules
$(BUILD)/$(1)/1_synth.hash: FORCE
	$$(call stamp,$$(TOOL_FILES) $$(RTL_$(1)) $$(SDC_FILES_$(1)),$(1) $$(RTL_$(1)) $$(TOOL_VERSIONS),$(2))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	$$(call run_synth,$(1),$$(RTL_$(1)),$$(SDC_$(1)),$$@,$(BUILD)/$(1)/reports,$(2))

$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v $(3) FORCE
	$$(call stamp,$$(TOOL_FILES) flow/floorplan.tcl flow/$(1).cfg.tcl $$(FLOW_SHARED) $$(SDC_FILES_$(1)) $$< $(3),$(1) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	$$(call run_layout,$(1),flow/floorplan.tcl,$(BUILD)/$(1)/1_synth.v,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/2_floorplan.log)

$(BUILD)/$(1)/3_pdn.hash: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$(TOOL_FILES) flow/pdn.tcl flow/$(1).cfg.tcl $$(FLOW_SHARED) $$<,$(1) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.hash
	$$(call run_layout,$(1),flow/pdn.tcl,$(BUILD)/$(1)/2_floorplan.odb,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/3_pdn.log)

$(BUILD)/$(1)/4_place.hash: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$(TOOL_FILES) flow/place.tcl flow/$(1).cfg.tcl $$(FLOW_SHARED) $$(SDC_FILES_$(1)) $$<,$(1) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.hash
	$$(call run_layout,$(1),flow/place.tcl,$(BUILD)/$(1)/3_pdn.odb,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/4_place.log)

$(BUILD)/$(1)/4_place.def: $(BUILD)/$(1)/4_place.odb
	$$(call run_layout,$(1),$$(DEF_SCRIPT),$$<,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/4_place_def.log)
endef

# The top black-boxes dgm_part, timed by its slow view when one exists; its
# layout needs all the views.
$(eval $(call level_rules,dgm_part,,))
$(eval $(call level_rules,dgm_top,$(VIEWS)/dgm_part_slow.lib,$(VIEW_FILES)))

# partition views, each corner in a session of its own
$(VIEWS)/views.hash: $(VIEW_SOURCE) FORCE
	$(call stamp,$(TOOL_FILES) flow/abstract.tcl flow/dgm_part.cfg.tcl $(FLOW_SHARED) constraints/dgm_part_views.sdc constraints/dgm_part_common.sdc $<,$(VIEW_CORNERS) $(TOOL_VERSIONS))

$(VIEWS)/dgm_part_slow.lib: $(VIEWS)/views.hash
	$(call run_views,dgm_part,$(VIEW_SOURCE),constraints/dgm_part_views.sdc,slow,$@,$(VIEWS)/dgm_part.lef,$(BUILD)/dgm_part/logs/views_slow.log)

$(VIEWS)/dgm_part.lef: $(VIEWS)/dgm_part_slow.lib

$(VIEWS)/dgm_part_typ.lib: $(VIEWS)/views.hash
	$(call run_views,dgm_part,$(VIEW_SOURCE),constraints/dgm_part_views.sdc,typ,$@,,$(BUILD)/dgm_part/logs/views_typ.log)

$(VIEWS)/dgm_part_fast.lib: $(VIEWS)/views.hash
	$(call run_views,dgm_part,$(VIEW_SOURCE),constraints/dgm_part_views.sdc,fast,$@,,$(BUILD)/dgm_part/logs/views_fast.log)

synth-part: $(BUILD)/dgm_part/1_synth.v
synth-top: $(BUILD)/dgm_top/1_synth.v
floorplan-part: $(BUILD)/dgm_part/2_floorplan.odb
floorplan-top: $(BUILD)/dgm_top/2_floorplan.odb
place-part: $(BUILD)/dgm_part/4_place.def
place-top: $(BUILD)/dgm_top/4_place.def
views-part: $(VIEW_FILES)

# continuous integration: front-end checks, the flow at full size as far as
# it goes, constraint checks on the placed designs and the floorplan check
comma := ,
FRONT_CHECKS := lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

ci: ci-front ci-flow ci-early ci-layout ci-floorplan

ci-front:
	signoff run signoff/dgm_part.toml --only $(FRONT_CHECKS) --out $(BUILD)/signoff/dgm_part.front
	signoff run signoff/dgm_top.toml --only $(FRONT_CHECKS) --out $(BUILD)/signoff/dgm_top.front

ci-flow: place-part views-part place-top

ci-early: ci-flow
	signoff run signoff/dgm_part.toml --early $(BUILD)/dgm_part/4_place.def --out $(BUILD)/signoff/dgm_part.early
	signoff run signoff/dgm_top.toml --early $(BUILD)/dgm_top/4_place.def --out $(BUILD)/signoff/dgm_top.early

# macros legal and every supply pin on the grid, on the placed DEF
ci-layout: ci-flow
	signoff run signoff/dgm_part.toml --only macros,grid --out $(BUILD)/signoff/dgm_part.layout
	signoff run signoff/dgm_top.toml --only macros,grid --out $(BUILD)/signoff/dgm_top.layout

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py dgm_part
	python3 scripts/check_floorplan.py dgm_top

signoff:
	@echo "make signoff needs the routed levels, which the flow does not build yet"
	@exit 1

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff
