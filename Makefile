# Vredenburg-DGM build: synthesis and layout of the partition, then the top.
# The commands of each tool are in tools/flow.mk.

SHELL := /bin/bash
BUILD := build
LEVELS := dgm_part dgm_top

include tools/flow.mk

# the mutation check in make ci (0 leaves it out while working)
CI_MUTANTS ?= 1

# the top's outline: empty for the signed-off row, column for the trial of
# runs/023
TOP_OUTLINE ?=
export DGM_OUTLINE := $(TOP_OUTLINE)
OUTLINE_dgm_top := $(TOP_OUTLINE)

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
VIEW_SOURCE := $(BUILD)/dgm_part/final.odb
VIEW_FILES := $(VIEWS)/dgm_part.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dgm_part_$(corner).lib)

# layout stages, and scripts that no stage is named after
STAGE_NAMES := floorplan pdn place cts route eco final abstract
# helpers of the stages from the clock tree on
LATE_SHARED := flow/corners.tcl flow/clock_checks.tcl flow/stage_report.tcl
FLOW_SHARED = $(filter-out $(foreach stage,$(STAGE_NAMES),flow/$(stage).tcl) $(wildcard flow/dgm_*.cfg.tcl) $(LATE_SHARED),$(wildcard flow/*.tcl))
# scripts that only the top sources stay out of the partition's stage hashes
FLOW_TOP_ONLY := flow/pdn_top.tcl flow/scan_top.tcl
FLOW_SHARED_dgm_part = $(filter-out $(FLOW_TOP_ONLY),$(FLOW_SHARED))
FLOW_SHARED_dgm_top = $(FLOW_SHARED)

.PHONY: all synth-part synth-top floorplan-part floorplan-top place-part place-top \
        views-part cts-part route-part eco-part final-part cts-top route-top eco-top final-top \
        handoff handoff-part handoff-top cut-table pictures drawings ci-route ci ci-checks ci-front ci-front-dgm_part ci-front-dgm_top \
        ci-flow ci-early ci-layout ci-floorplan signoff signoff-steps $(foreach name,$(STEP_NAMES),step-$(name)) clean FORCE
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
# The top's synthesis times the partition by its slow view, so it waits for
# it: started first, as a plain make final-top from a clean build did, it
# ran without the view and gave 42,138 cells where make signoff's gave
# 41,008 (runs/025).
define level_rules
$(BUILD)/$(1)/1_synth.hash: $(2) FORCE
	$$(call stamp,$$(TOOL_FILES) $$(RTL_$(1)) $$(SDC_FILES_$(1)),$(1) $$(RTL_$(1)) $$(TOOL_VERSIONS),$(2))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	$$(call run_synth,$(1),$$(RTL_$(1)),$$(SDC_$(1)),$$@,$(BUILD)/$(1)/reports,$(2))

$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v $(3) FORCE
	$$(call stamp,$$(TOOL_FILES) flow/floorplan.tcl flow/$(1).cfg.tcl $$(FLOW_SHARED_$(1)) $$(SDC_FILES_$(1)) $$< $(3),$(1) $$(OUTLINE_$(1)) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	$$(call run_layout,$(1),flow/floorplan.tcl,$(BUILD)/$(1)/1_synth.v,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/2_floorplan.log)

$(BUILD)/$(1)/3_pdn.hash: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$(TOOL_FILES) flow/pdn.tcl flow/$(1).cfg.tcl $$(FLOW_SHARED_$(1)) $$<,$(1) $$(OUTLINE_$(1)) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.hash
	$$(call run_layout,$(1),flow/pdn.tcl,$(BUILD)/$(1)/2_floorplan.odb,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/3_pdn.log)

$(BUILD)/$(1)/4_place.hash: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$(TOOL_FILES) flow/place.tcl flow/$(1).cfg.tcl $$(FLOW_SHARED_$(1)) $$(SDC_FILES_$(1)) $$<,$(1) $$(OUTLINE_$(1)) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.hash
	$$(call run_layout,$(1),flow/place.tcl,$(BUILD)/$(1)/3_pdn.odb,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/4_place.log)

$(BUILD)/$(1)/4_place.def: $(BUILD)/$(1)/4_place.odb
	$$(call run_layout,$(1),$$(DEF_SCRIPT),$$<,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/4_place_def.log)

$(call late_stage,$(1),5_cts,cts,4_place,$(3))
$(call late_stage,$(1),6_route,route,5_cts,$(3))
$(call late_stage,$(1),7_eco,eco,6_route,$(3))
$(call late_stage,$(1),final,final,7_eco,$(3))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $$(GDS_SCRIPT) $(4)
	$$(call run_gds,$(1),$(BUILD)/$(1)/final.def,$(4),$$@,$(BUILD)/$(1)/logs/final_gds.log)
endef

# a layout stage from the clock tree on: level, output, script, input stage, views
define late_stage
$(BUILD)/$(1)/$(2).hash: $(BUILD)/$(1)/$(4).odb FORCE
	$$(call stamp,$$(TOOL_FILES) flow/$(3).tcl flow/$(1).cfg.tcl $$(FLOW_SHARED_$(1)) $$(LATE_SHARED) $$(SDC_FILES_$(1)) $$< $(5),$(1) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call run_layout,$(1),flow/$(3).tcl,$(BUILD)/$(1)/$(4).odb,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/$(2).log)
endef

# The top black-boxes dgm_part, timed by its slow view when one exists; its
# layout needs all the views.
$(eval $(call level_rules,dgm_part,,,))
$(eval $(call level_rules,dgm_top,$(VIEWS)/dgm_part_slow.lib,$(VIEW_FILES),$(BUILD)/dgm_part/final.gds))

# nominal parasitics of a level, from the extractor that sign-off runs
# $(call run_extract,def,spef,block lefs,log)
define run_extract
	@mkdir -p $(dir $(4))
	@echo "nominal parasitics of $(2)"
	@EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEFS="$(3)" openroad -threads $(FLOW_THREADS) -no_splash -exit \
	  scripts/extract_nominal.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

$(BUILD)/dgm_part/final_nominal.spef: $(BUILD)/dgm_part/final.def scripts/extract_nominal.tcl
	$(call run_extract,$<,$@,,$(BUILD)/dgm_part/logs/extract_nominal.log)

$(BUILD)/dgm_top/final_nominal.spef: $(BUILD)/dgm_top/final.def scripts/extract_nominal.tcl $(VIEWS)/dgm_part.lef
	$(call run_extract,$<,$@,$(VIEWS)/dgm_part.lef,$(BUILD)/dgm_top/logs/extract_nominal.log)

# partition views, each corner in a session of its own
VIEW_SPEF := $(BUILD)/dgm_part/final_nominal.spef
$(VIEWS)/views.hash: $(VIEW_SOURCE) $(VIEW_SPEF) FORCE
	$(call stamp,$(TOOL_FILES) flow/abstract.tcl flow/dgm_part.cfg.tcl $(FLOW_SHARED_dgm_part) constraints/dgm_part_views.sdc scripts/view_merge.py $< $(VIEW_SPEF),$(VIEW_CORNERS) $(TOOL_VERSIONS))

$(VIEWS)/dgm_part_slow.lib: $(VIEWS)/views.hash
	$(call run_views,dgm_part,$(VIEW_SOURCE),constraints/dgm_part_views.sdc,slow,$@,$(VIEWS)/dgm_part.lef,$(BUILD)/dgm_part/logs/views_slow.log,$(VIEW_SPEF))

$(VIEWS)/dgm_part.lef: $(VIEWS)/dgm_part_slow.lib

$(VIEWS)/dgm_part_typ.lib: $(VIEWS)/views.hash
	$(call run_views,dgm_part,$(VIEW_SOURCE),constraints/dgm_part_views.sdc,typ,$@,,$(BUILD)/dgm_part/logs/views_typ.log,$(VIEW_SPEF))

$(VIEWS)/dgm_part_fast.lib: $(VIEWS)/views.hash
	$(call run_views,dgm_part,$(VIEW_SOURCE),constraints/dgm_part_views.sdc,fast,$@,,$(BUILD)/dgm_part/logs/views_fast.log,$(VIEW_SPEF))

synth-part: $(BUILD)/dgm_part/1_synth.v
synth-top: $(BUILD)/dgm_top/1_synth.v
floorplan-part: $(BUILD)/dgm_part/2_floorplan.odb
floorplan-top: $(BUILD)/dgm_top/2_floorplan.odb
place-part: $(BUILD)/dgm_part/4_place.def
place-top: $(BUILD)/dgm_top/4_place.def
views-part: $(VIEW_FILES)
cts-part: $(BUILD)/dgm_part/5_cts.odb
route-part: $(BUILD)/dgm_part/6_route.odb
eco-part: $(BUILD)/dgm_part/7_eco.odb
final-part: $(BUILD)/dgm_part/final.gds
cts-top: $(BUILD)/dgm_top/5_cts.odb
route-top: $(BUILD)/dgm_top/6_route.odb
eco-top: $(BUILD)/dgm_top/7_eco.odb
final-top: $(BUILD)/dgm_top/final.gds

# hand-off views of the top, from its final layout
TOP_VIEWS := $(BUILD)/dgm_top/views
TOP_SPEF := $(BUILD)/dgm_top/final_nominal.spef
$(TOP_VIEWS)/views.hash: $(BUILD)/dgm_top/final.odb $(TOP_SPEF) FORCE
	$(call stamp,$(TOOL_FILES) flow/abstract.tcl flow/dgm_top.cfg.tcl $(FLOW_SHARED) $(SDC_FILES_dgm_top) constraints/dgm_top_func.sdc $< $(VIEW_FILES) $(TOP_SPEF),$(VIEW_CORNERS) $(TOOL_VERSIONS))

$(TOP_VIEWS)/dgm_top_slow.lib: $(TOP_VIEWS)/views.hash
	$(call run_views,dgm_top,$(BUILD)/dgm_top/final.odb,constraints/dgm_top_func.sdc,slow,$@,,$(BUILD)/dgm_top/logs/views_slow.log,$(TOP_SPEF))

# the top's abstract keeps its supply taps open on their own layer
$(TOP_VIEWS)/dgm_top.lef: $(BUILD)/dgm_top/final.odb scripts/handoff/top_abstract.tcl
	@mkdir -p $(@D)
	$(call run_layout,dgm_top,scripts/handoff/top_abstract.tcl,$<,$@,$(SDC_dgm_top),$(BUILD)/dgm_top/logs/abstract.log)

$(TOP_VIEWS)/dgm_top_typ.lib: $(TOP_VIEWS)/views.hash
	$(call run_views,dgm_top,$(BUILD)/dgm_top/final.odb,constraints/dgm_top_func.sdc,typ,$@,,$(BUILD)/dgm_top/logs/views_typ.log,$(TOP_SPEF))

$(TOP_VIEWS)/dgm_top_fast.lib: $(TOP_VIEWS)/views.hash
	$(call run_views,dgm_top,$(BUILD)/dgm_top/final.odb,constraints/dgm_top_func.sdc,fast,$@,,$(BUILD)/dgm_top/logs/views_fast.log,$(TOP_SPEF))

# hand-off of each level: layout, netlists with and without supply pins,
# SPEF, abstract and Liberty by corner, constraints by sign-off mode, chain
# definitions, the netlist simulations and a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS_dgm_part := $(VIEW_FILES)
HANDOFF_VIEWS_dgm_top := $(TOP_VIEWS)/dgm_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/dgm_top_$(corner).lib)
HANDOFF_LEF_dgm_part := $(VIEWS)/dgm_part.lef
HANDOFF_LEF_dgm_top := $(TOP_VIEWS)/dgm_top.lef

# supply pins of the abstracts: the partition's straps, the top's taps
HANDOFF_SUPPLY_dgm_part := --supply-layer $(shell sed -n 's/^set supply_pin_layer //p' flow/dgm_part.cfg.tcl)
HANDOFF_SUPPLY_dgm_top := --supply-layer TopMetal2 --supply-count $(shell sed -n 's/^set tap_count //p' flow/dgm_top.cfg.tcl) \
  --supply-edge north

# the top's GDS holds the partition's own
HANDOFF_GDS_BLOCKS_dgm_top := --block dgm_part=$(BUILD)/dgm_part/final.gds

# cell views for reading the netlists: pins from the LEFs, functions from
# the typical Liberty
HANDOFF_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
HANDOFF_CELL_LEFS_dgm_top := $(VIEWS)/dgm_part.lef
HANDOFF_CELL_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The partition's chains leave it through a lockup latch; the top's chains
# end at its own pins and take the partition's definitions in place.
HANDOFF_CHAIN_OPTIONS_dgm_part := --exit-lockup
HANDOFF_CHAIN_OPTIONS_dgm_top := --block dgm_part=$(HANDOFF)/dgm_part/dgm_part_chains.json
HANDOFF_NEEDS_dgm_top := handoff-part

# the flow extracts at one RC corner, so one SPEF serves every corner
HANDOFF_NOTES := --note "one SPEF: the final stage extracts at the single RC corner of the platform's rcx_patterns.rules, so it serves slow, typical and fast"

# each sign-off mode's constraints as the routed layout resolves them, so
# that they need no helper script
HANDOFF_MODES := func scan_shift scan_capture mbist

define mode_sdc_rule
$(BUILD)/$(1)/sdc/$(1)_$(2).sdc: $(BUILD)/$(1)/final.odb scripts/handoff/mode_sdc.tcl $$(SDC_FILES_$(1)) constraints/$(1)_$(2).sdc
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),scripts/handoff/mode_sdc.tcl,$$<,$$@,constraints/$(1)_$(2).sdc,$(BUILD)/$(1)/logs/sdc_$(2).log)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc_rule,$(level),$(mode)))))

define handoff_rule
$(BUILD)/$(1)/final_supply.v: $(BUILD)/$(1)/final.odb scripts/handoff/supply_netlist.tcl
	$$(call run_layout,$(1),scripts/handoff/supply_netlist.tcl,$$<,$$@,$$(SDC_$(1)),$(BUILD)/$(1)/logs/final_supply.log)

handoff-$(2): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final_supply.v $$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_NEEDS_$(1)) \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/sdc/$(1)_$(mode).sdc)
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.def $(HANDOFF)/$(1)/$(1).def
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/final_supply.v $(HANDOFF)/$(1)/$(1)_supply.v
	cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $$(HANDOFF_VIEWS_$(1)) $(HANDOFF)/$(1)/
	@set -o pipefail; failed=""; \
	python3 scripts/handoff/mode_constraints.py signoff/$(1).toml --out $(HANDOFF)/$(1) \
	  --resolved $(BUILD)/$(1)/sdc || failed="$$$$failed constraints"; \
	python3 scripts/handoff/check_gds.py --level $(1) --gds $(BUILD)/$(1)/final.gds --def $(BUILD)/$(1)/final.def \
	  $$(HANDOFF_GDS_BLOCKS_$(1)) | tee $(HANDOFF)/$(1)/gds_check.txt || failed="$$$$failed gds"; \
	python3 scripts/handoff/check_abstract.py --level $(1) --def $(BUILD)/$(1)/final.def --lef $$(HANDOFF_LEF_$(1)) \
	  --liberty $$(filter %.lib,$$(HANDOFF_VIEWS_$(1))) \
	  $$(HANDOFF_SUPPLY_$(1)) | tee $(HANDOFF)/$(1)/abstract_check.txt || failed="$$$$failed abstract"; \
	python3 scripts/handoff/check_supply_netlist.py --level $(1) --netlist $(BUILD)/$(1)/final.v \
	  --supply-netlist $(BUILD)/$(1)/final_supply.v --def $(BUILD)/$(1)/final.def \
	  --lef $(HANDOFF_CELL_LEFS) $$(HANDOFF_CELL_LEFS_$(1)) | tee $(HANDOFF)/$(1)/supply_check.txt || failed="$$$$failed supply"; \
	python3 scripts/handoff/chain_definitions.py --level $(1) --chains $(BUILD)/$(1)/chains.json \
	  --netlist $(BUILD)/$(1)/final.v --def $(BUILD)/$(1)/final.def --lef $(HANDOFF_CELL_LEFS) $$(HANDOFF_CELL_LEFS_$(1)) \
	  --liberty $(HANDOFF_CELL_LIBERTY) $$(HANDOFF_CHAIN_OPTIONS_$(1)) \
	  --out $(HANDOFF)/$(1)/$(1)_chains.json | tee $(HANDOFF)/$(1)/chains.txt || failed="$$$$failed chains"; \
	python3 scripts/handoff/simulation_results.py --level $(1) --build $(BUILD) --stage final \
	  --out $(HANDOFF)/$(1)/simulations.txt || failed="$$$$failed simulations"; \
	python3 scripts/handoff/manifest.py --level $(1) --build $(BUILD) --folder $(HANDOFF)/$(1) $(HANDOFF_NOTES) \
	  --copied $(1).gds=$(BUILD)/$(1)/final.gds $(1).def=$(BUILD)/$(1)/final.def $(1).v=$(BUILD)/$(1)/final.v \
	    $(1)_supply.v=$(BUILD)/$(1)/final_supply.v $(1).spef=$(BUILD)/$(1)/final.spef \
	    $$(foreach view,$$(HANDOFF_VIEWS_$(1)),$$(notdir $$(view))=$$(view)) || failed="$$$$failed manifest"; \
	if [ -n "$$$$failed" ]; then echo "handoff $(1): failed:$$$$failed"; exit 1; fi; \
	echo "handoff $(1): every view written and checked, in $(HANDOFF)/$(1)"
endef
$(eval $(call handoff_rule,dgm_part,part))
$(eval $(call handoff_rule,dgm_top,top))

handoff: handoff-part handoff-top

# nets across the routing cuts of the placed top against the tracks left there
cut-table: $(BUILD)/dgm_top/reports/cut_table.txt

$(BUILD)/dgm_top/reports/cut_table.txt: $(BUILD)/dgm_top/4_place.odb scripts/cut_table.tcl
	$(call run_layout,dgm_top,scripts/cut_table.tcl,$<,$@,$(SDC_dgm_top),$(BUILD)/dgm_top/logs/cut_table.log)

# pictures of the layouts, drawn into the build folder from the latest DEF
# of each level; make pictures copies them beside the documents
PICTURES := $(BUILD)/pictures
drawings: $(PICTURES)/dgm_part.png $(PICTURES)/dgm_top.png

pictures: drawings
	cp $(PICTURES)/dgm_part.png $(PICTURES)/dgm_top.png doc/images/

$(PICTURES)/dgm_part.png: $(BUILD)/dgm_part/final.gds scripts/layout_picture.tcl
	@mkdir -p $(PICTURES)
	$(call run_picture,$(BUILD)/dgm_part/final.def,,$@,$(BUILD)/dgm_part/logs/picture.log)

$(PICTURES)/dgm_top.png: scripts/layout_picture.tcl FORCE
	@mkdir -p $(PICTURES)
	$(call run_picture,$(firstword $(wildcard $(BUILD)/dgm_top/final.def $(BUILD)/dgm_top/4_place.def)),$(VIEWS)/dgm_part.lef,$@,$(BUILD)/dgm_top/logs/picture.log)

# continuous integration: front-end checks, the flow at full size through
# detailed routing (a level that has never routed goes as far as it goes),
# constraint checks on the placed designs and the floorplan check
comma := ,
FRONT_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# levels that have routed once and must route in CI
CI_ROUTED_LEVELS := dgm_part dgm_top

# The front-end checks of both levels need no layout, so they run beside
# the flow; the checks on the layout follow it. Each job keeps its own
# pinned thread count.
CI_JOBS := 3

ci:
	$(MAKE) -k -j$(CI_JOBS) ci-checks

ci-checks: ci-front ci-flow ci-equiv ci-route ci-early ci-layout ci-floorplan

ci-front: ci-front-dgm_part ci-front-dgm_top

# explicit rules: make searches no pattern rule for a phony target
ci-front-dgm_part:
	signoff run signoff/dgm_part.toml --only $(FRONT_CHECKS) --out $(BUILD)/signoff/dgm_part.front

ci-front-dgm_top:
	signoff run signoff/dgm_top.toml --only $(FRONT_CHECKS) --out $(BUILD)/signoff/dgm_top.front

ci-flow: final-part views-part place-top
	$(if $(filter dgm_top,$(CI_ROUTED_LEVELS)),$(MAKE) final-top,$(MAKE) final-top || echo "dgm_top has not routed yet: its flow goes as far as it goes")

# each level's last netlist proved equal to its RTL, the top with the
# partition as a box; both levels run, and an undecided result fails
ci-equiv: ci-flow
	@failed=""; \
	for level in $(LEVELS); do python3 tools/equiv.py $$level --build $(BUILD) || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "ci-equiv: not proved:$$failed"; exit 1; fi

# router markers and negative slack must stand in signoff/pending
ci-route: ci-flow
	python3 scripts/ci_route_check.py --build $(BUILD) $(CI_ROUTED_LEVELS)

ci-early: ci-flow
	signoff run signoff/dgm_part.toml --early $(BUILD)/dgm_part/4_place.def --out $(BUILD)/signoff/dgm_part.early
	signoff run signoff/dgm_top.toml --early $(BUILD)/dgm_top/4_place.def --out $(BUILD)/signoff/dgm_top.early

# macros legal and every supply pin on the grid, on the layout that each
# level's sign-off configuration names
ci-layout: ci-flow
	signoff run signoff/dgm_part.toml --only macros,grid --out $(BUILD)/signoff/dgm_part.layout
	signoff run signoff/dgm_top.toml --only macros,grid --out $(BUILD)/signoff/dgm_top.layout

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py dgm_part
	python3 scripts/check_floorplan.py dgm_top

# Sign-off from a clean build: every level to GDS with its ECO stage, the
# sign-off at each level and the project's own checks on the final
# netlists. Steps that need nothing of each other run side by side: the
# partition's sign-off beside the top's flow, and the own checks beside the
# top's sign-off. Every step runs; each leaves its outcome and log in
# $(BUILD)/steps, and make fails at the end if one failed.
SIGNOFF_JOBS := 4
# cores of each sign-off run, pinned; SIGNOFF_ARGS=--record writes a run's
# figures into runs/signoff.csv in place of comparing them
SIGNOFF_CORES := 6
SIGNOFF_ARGS ?=
STEPS := $(BUILD)/steps
STEP_NAMES := flow-part signoff-part flow-top signoff-top drop-sum hold-area scan-shift bist xcheck flat-timing clock-table scan-link handoff
PART_RESULTS := $(BUILD)/dgm_part/final.gds $(VIEW_FILES)

# $(call step,name,command): runs the command, keeps its outcome
define step
	@mkdir -p $(STEPS)
	@echo "step $(1) started $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(STEPS)/$(1).log 2>&1; then outcome=pass; else outcome=fail; fi; \
	echo "$$outcome $$(( $$(date +%s) - start )) s" > $(STEPS)/$(1); \
	echo "step $(1): $$outcome after $$(( $$(date +%s) - start )) s"; \
	[ $$outcome = pass ] || tail -15 $(STEPS)/$(1).log
endef

step-flow-part:
	$(call step,flow-part,$(MAKE) final-part views-part && sha256sum $(PART_RESULTS) > $(STEPS)/part_results.sha256)

step-signoff-part: step-flow-part
	$(call step,signoff-part,signoff run signoff/dgm_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS))

step-flow-top: step-flow-part
	$(call step,flow-top,$(MAKE) final-top)

# the top's run must read the partition's GDS and views that its run judged
step-signoff-top: step-signoff-part step-flow-top
	$(call step,signoff-top,sha256sum --check --quiet $(STEPS)/part_results.sha256 && signoff run signoff/dgm_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS))

step-drop-sum: step-signoff-part step-signoff-top
	$(call step,drop-sum,python3 scripts/drop_sum.py --part $(BUILD)/signoff/dgm_part/report.json --top $(BUILD)/signoff/dgm_top/report.json)

step-hold-area: step-flow-top
	$(call step,hold-area,python3 scripts/hold_buffer_area.py $(BUILD)/dgm_part/final.def $(BUILD)/dgm_top/final.def)

step-scan-shift: step-flow-top
	$(call step,scan-shift,python3 scripts/scan_shift_sim.py --stage final)

step-bist: step-flow-top
	$(call step,bist,python3 scripts/bist_sim.py --stage final)

step-xcheck: step-flow-top
	$(call step,xcheck,python3 tests/netlist/run_xcheck.py --stage final)

step-flat-timing: step-flow-top
	$(call step,flat-timing,FLAT_ARRIVALS=1 $(call run_flat_timing,scripts/flat_timing.tcl,final))

# clock arrivals by group, from the flat timing sessions
step-clock-table: step-flat-timing
	$(call step,clock-table,python3 scripts/clock_table.py $(BUILD)/flat_timing \
	  --title "clock arrivals of the final layout: flat timing with the flow extraction" \
	  --out $(BUILD)/flat_timing/clock_table.txt \
	  --ports-out $(BUILD)/flat_timing/port_registers.txt)

# the proof behind the functional false paths into the partitions' scan
# inputs and from u_part1's scan outputs into the column's chain segments
step-scan-link: step-flow-part step-flow-top
	$(call step,scan-link,SCAN_LINK_NETLIST=$(BUILD)/dgm_part/final.v sta -no_splash -exit scripts/scan_link_check.tcl \
	  && SCAN_LINK_NETLIST=$(BUILD)/dgm_top/final.v SCAN_LINK_TOP=dgm_top SCAN_LINK_BLOCKS=$(VIEWS)/dgm_part_slow.lib \
	  SCAN_LINK_FROM='u_part1/scan_out*' sta -no_splash -exit scripts/scan_link_check.tcl)

step-handoff: step-flow-top
	$(call step,handoff,$(MAKE) handoff drawings)

signoff-steps: $(foreach name,$(STEP_NAMES),step-$(name))

signoff:
	$(MAKE) clean
	@start=$$(date +%s); \
	$(MAKE) -j$(SIGNOFF_JOBS) signoff-steps; \
	echo "make signoff: $$(( $$(date +%s) - start )) s at commit $$(git rev-parse --short HEAD 2> /dev/null || echo unknown)"; \
	failed=""; \
	for name in $(STEP_NAMES); do \
	  outcome=$$(cut -d' ' -f1 $(STEPS)/$$name 2> /dev/null || echo missing); \
	  printf '%-14s %s\n' $$name "$$(cat $(STEPS)/$$name 2> /dev/null || echo 'did not run')"; \
	  [ "$$outcome" = pass ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/steps $(BUILD)/flat_timing $(PICTURES)
