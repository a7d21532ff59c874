# Synthesis and layout of the flat block

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
PYTHON ?= python3

RTL_LIST ?= rtl/files.f
SYNTH_DIR ?= $(CURDIR)/build/flow/synth
FLOW_WORK := $(CURDIR)/build/flow
# base is the layout of releases 1.0 and 1.1; a speed grade names its own variant, with
# its netlist, stamps and settings apart (flow/config.mk reads the variant's file)
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/iqc/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/iqc/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/iqc/$(FLOW_VARIANT)
STAMPS ?= $(FLOW_WORK)/stamps

include tools/tools.mk

# DFFHQx4 has no scan twin and FAx1 is too weak for the multiplier trees. The list is
# given on the command line because the platform replaces one set in the configuration.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* FAx1_* SDF* ICG* DFFHQx4_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" SYNTH_NETLIST_FILES=$(SYNTH_DIR)/iqc.v \
  $(ORFS_TOOL_VARS)

write_def = LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(call run_layout_script,flow/write_def.tcl) > $(2).log 2>&1

# Each stage runs again only when the content of its inputs changes: the stamp
# holds their checksums and is rewritten only when one differs.
define update_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# a variant's settings file and the files it names join every stage's inputs
VARIANT_FILES_g1200 = flow/pin_places.tcl
VARIANT_FILES_compact = flow/pin_plan.tcl flow/macro_place_compact.tcl flow/place_repair_compact.tcl
# a variant built on another reads that one's settings file first
VARIANT_BASE_compact_lp = flow/compact.mk
VARIANT_FILES_compact_lp = $(VARIANT_BASE_compact_lp) $(VARIANT_FILES_compact)
VARIANT_BASE_compact_sc = flow/compact.mk flow/compact_lp.mk
VARIANT_FILES_compact_sc = $(VARIANT_BASE_compact_sc) $(VARIANT_FILES_compact)
VARIANT_BASE_compact_fo = flow/compact.mk flow/compact_lp.mk flow/compact_sc.mk
VARIANT_FILES_compact_fo = $(VARIANT_BASE_compact_fo) $(VARIANT_FILES_compact)
VARIANT_SETTINGS = $(if $(filter base,$(FLOW_VARIANT)),,flow/$(FLOW_VARIANT).mk $(VARIANT_FILES_$(FLOW_VARIANT)))

RTL_FILES = $(if $(wildcard $(RTL_LIST)),$(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)))
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/iqc_func.sdc $(VARIANT_SETTINGS)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/iqc.v constraints/iqc_func.sdc flow/config.mk flow/flow_constraints.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/tapcell.tcl flow/spare.mk flow/spare_cells.tcl flow/pdn.tcl $(VARIANT_SETTINGS)
PLACE_INPUTS = flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl $(VARIANT_SETTINGS)
CTS_INPUTS = flow/cts.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/shift_hold.tcl flow/flow_constraints.tcl \
  constraints/iqc_func.sdc constraints/iqc_shift.sdc $(VARIANT_SETTINGS)
ROUTE_INPUTS = flow/route.mk flow/final_layers.tcl flow/global_route_final.tcl $(VARIANT_SETTINGS)
ROUTED_ECO_INPUTS = flow/route.mk flow/routed_eco.tcl constraints/iqc_func.sdc constraints/iqc_shift.sdc $(VARIANT_SETTINGS)

.PHONY: synth floorplan place cts grt route final gds flow-check flow-timing flow-image congestion-image signoff-early FORCE

# synthesis
synth: $(SYNTH_DIR)/iqc.v

$(STAMPS)/synth.sum: FORCE
	@test -f $(RTL_LIST) || (echo "synthesis: $(RTL_LIST) does not exist yet"; exit 1)
	$(call update_stamp,$(SYNTH_INPUTS))

$(SYNTH_DIR)/iqc.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(RTL_LIST),$@.tmp,$(SYNTH_DIR),constraints/iqc_func.sdc)
	$(PYTHON) scripts/cell_counts.py --lef-dir $(PLATFORM_DIR)/lef $@.tmp > $(SYNTH_DIR)/cell_counts.rpt
	@mv $@.tmp $@
	@cat $(SYNTH_DIR)/cell_counts.rpt

# floorplan: outline, scan flops, memories, taps and power grid
floorplan: $(FLOW_RESULTS)/floorplan.def

$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/iqc.v FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_RESULTS)/floorplan.def: $(STAMPS)/floorplan.sum
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,$(FLOW_RESULTS)/2_floorplan.odb,$@)

# placement
place: $(FLOW_RESULTS)/placed.def

$(STAMPS)/place.sum: FORCE
	$(call update_stamp,$(PLACE_INPUTS))

$(FLOW_RESULTS)/placed.def: $(FLOW_RESULTS)/floorplan.def $(STAMPS)/place.sum
	$(ORFS) do-place
	$(call write_def,$(FLOW_RESULTS)/3_place.odb,$@)

# clock tree, with the port budgets read again and timing repaired behind it
cts: $(FLOW_RESULTS)/cts.def

$(STAMPS)/cts.sum: FORCE
	$(call update_stamp,$(CTS_INPUTS))

$(FLOW_RESULTS)/cts.def: $(FLOW_RESULTS)/placed.def $(STAMPS)/cts.sum
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold > /dev/null
	@grep -q "^shift hold: database written" $(FLOW_LOGS)/4_2_shift_hold.log || \
	  (tail -20 $(FLOW_LOGS)/4_2_shift_hold.log; exit 1)
	$(call write_def,$(FLOW_RESULTS)/4_cts.odb,$@)

# global route with repair, then detailed route and filler cells
grt: $(FLOW_RESULTS)/grt.def
route: $(FLOW_RESULTS)/routed.def

$(STAMPS)/route.sum: FORCE
	$(call update_stamp,$(ROUTE_INPUTS))

$(FLOW_RESULTS)/grt.def: $(FLOW_RESULTS)/cts.def $(STAMPS)/route.sum
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(ORFS) do-grt
	$(call write_def,$(FLOW_RESULTS)/5_1_grt.odb,$@)

$(FLOW_RESULTS)/5_2_detail.odb: $(FLOW_RESULTS)/grt.def
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@

# ECO on the routed database, shift mode then functional mode: port hold, then setup
$(STAMPS)/eco.sum: FORCE
	$(call update_stamp,$(ROUTED_ECO_INPUTS))

routed_eco = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/routed_eco.tcl IQC_ECO_MODE=$(1) \
  IQC_ECO_INPUT=$(FLOW_RESULTS)/$(2) IQC_ECO_OUTPUT=$(FLOW_RESULTS)/$(3) RUN_LOG_NAME_STEM=$(4) > /dev/null; \
  grep -q "^port hold ECO: database written" $(FLOW_LOGS)/$(4).log || \
  (tail -30 $(FLOW_LOGS)/$(4).log; exit 1); \
  grep "^port hold\|^routed setup" $(FLOW_LOGS)/$(4).log

$(FLOW_RESULTS)/routed.def: $(FLOW_RESULTS)/5_2_detail.odb $(STAMPS)/eco.sum
	@$(call routed_eco,shift,5_2_detail.odb,5_2_eco_shift.odb,5_2_1_eco_shift)
	@$(call routed_eco,func,5_2_eco_shift.odb,5_2_route.odb,5_2_2_eco_func)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(FLOW_RESULTS)/5_route.odb,$@)

# final database and DEF, then the merged GDS
final: $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/routed.def
	$(ORFS) do-finish

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

# checks and reports on the placed design, as it stands
# a variant in another outline gives its targets in FLOORPLAN_ARGS and ROUTED_ARGS
FLOORPLAN_ARGS ?=
ROUTED_ARGS ?=
FLOORPLAN_CONFIG = flow/config.mk $(VARIANT_BASE_$(FLOW_VARIANT)) $(if $(filter base,$(FLOW_VARIANT)),,flow/$(FLOW_VARIANT).mk)
SPARE_SETTINGS = flow/spare.mk $(VARIANT_BASE_$(FLOW_VARIANT)) $(if $(filter base,$(FLOW_VARIANT)),,flow/$(FLOW_VARIANT).mk)

flow-check:
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_RESULTS)/placed.def --netlist $(SYNTH_DIR)/iqc.v \
	  --config $(FLOORPLAN_CONFIG) --lef-dir $(PLATFORM_DIR)/lef --spares $(SPARE_SETTINGS) $(FLOORPLAN_ARGS)

flow-timing:
	LAYOUT_DEF=$(FLOW_RESULTS)/placed.def FLOW_HOME=$(FLOW_HOME) REPORT_DIR=$(FLOW_REPORTS) \
	  $(call run_layout_script,scripts/placed_timing.tcl) | tee $(FLOW_REPORTS)/placed_timing.log

PLACEMENT_IMAGE ?= $(CURDIR)/runs/placement.png

flow-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/placed.def IMAGE=$(PLACEMENT_IMAGE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/layout_image.tcl

# OpenROAD's own global route of the flow's globally routed DEF, as a heat map of usage
CONGESTION_IMAGE ?= $(CURDIR)/runs/congestion.png

congestion-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/grt.def IMAGE=$(CONGESTION_IMAGE) RESOLUTION=0.2 \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -threads $(FLOW_THREADS) -exit scripts/congestion_image.tcl \
	  > $(FLOW_REPORTS)/congestion_image.log 2>&1 || (tail -20 $(FLOW_REPORTS)/congestion_image.log; exit 1)
	@grep -A12 "Final congestion report" $(FLOW_REPORTS)/congestion_image.log

signoff-early:
	signoff run -j $(FLOW_THREADS) signoff/iqc.toml --early $(FLOW_RESULTS)/placed.def

# checks and reports on the clock tree and the routed design
# A metal-only change names its own results folder, and the list of spares it uses.
ROUTED_RESULTS ?= $(FLOW_RESULTS)
LAYOUT_SYNTH_DIR ?= $(SYNTH_DIR)
SPARE_CHANGE ?=
SPARE_CHANGE_ARGS = $(if $(SPARE_CHANGE),--change $(SPARE_CHANGE))
STAGE_TABLE ?= $(CURDIR)/runs/update_path.rst
CLOCK_DEF ?= $(ROUTED_RESULTS)/6_final.def
CLOCK_PARASITICS ?= extract
CLOCK_REPORTS := $(FLOW_REPORTS)/clock

.PHONY: clock-report routed-check routed-check-selftest stage-table layout-image port-hold

clock-report:
	@mkdir -p $(CLOCK_REPORTS)
	@status=0; for corner in slow fast; do \
	  LAYOUT_DEF=$(CLOCK_DEF) CORNER=$$corner PARASITICS=$(CLOCK_PARASITICS) FLOW_HOME=$(FLOW_HOME) \
	    REPORT=$(CLOCK_REPORTS)/$(basename $(notdir $(CLOCK_DEF)))_$$corner.rpt \
	    $(call run_layout_script,scripts/clock_tree_report.tcl) > $(CLOCK_REPORTS)/$$corner.log 2>&1 || status=1; \
	  cat $(CLOCK_REPORTS)/$(basename $(notdir $(CLOCK_DEF)))_$$corner.rpt || status=1; \
	done; exit $$status

routed-check:
	$(PYTHON) scripts/check_floorplan.py --def $(ROUTED_RESULTS)/6_final.def --netlist $(LAYOUT_SYNTH_DIR)/iqc.v \
	  --config $(FLOORPLAN_CONFIG) --lef-dir $(PLATFORM_DIR)/lef --spares $(SPARE_SETTINGS) $(SPARE_CHANGE_ARGS) $(FLOORPLAN_ARGS)
	$(PYTHON) scripts/check_routed.py --def $(ROUTED_RESULTS)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	  --chains $(FLOW_REPORTS)/scan_chains.txt --config $(FLOORPLAN_CONFIG) --spares $(SPARE_SETTINGS) \
	  --floorplan-def $(FLOW_RESULTS)/floorplan.def $(SPARE_CHANGE_ARGS) $(ROUTED_ARGS)

# the fanout part of the routed check on two small layouts, written by scripts/routed_check_cases.py: a register that reaches 25 sinks
# through a buffer and an inverter must fail, one that reaches 24 besides clock and scan
# enable pins must pass
ROUTED_CHECK_CASES := $(CURDIR)/build/routed_check_cases
ROUTED_CHECK_FANOUT = $(PYTHON) scripts/check_routed.py --lef-dir $(PLATFORM_DIR)/lef --fanout-only --def

routed-check-selftest:
	$(PYTHON) scripts/routed_check_cases.py $(ROUTED_CHECK_CASES)
	@report=$$($(ROUTED_CHECK_FANOUT) $(ROUTED_CHECK_CASES)/fanout_over.def 2>&1); status=$$?; echo "$$report"; \
	  if [ $$status -eq 0 ]; then echo "routed check self-test: FAIL, 25 sinks passed"; exit 1; fi; \
	  echo "$$report" | grep -q '^FAIL .*: worst source_q with 25, 1 drive more$$' \
	    || { echo "routed check self-test: FAIL, 25 sinks failed for another reason"; exit 1; }
	@report=$$($(ROUTED_CHECK_FANOUT) $(ROUTED_CHECK_CASES)/fanout_limit.def 2>&1); status=$$?; echo "$$report"; \
	  if [ $$status -ne 0 ]; then echo "routed check self-test: FAIL, 24 sinks failed"; exit 1; fi; \
	  echo "$$report" | grep -q '^pass .*: worst source_q with 24$$' \
	    || { echo "routed check self-test: FAIL, the 24 sinks were not counted as 24"; exit 1; }
	@echo "routed check self-test: 25 sinks fail and 24 pass, as they must"

stage-table:
	LAYOUT_DEF=$(ROUTED_RESULTS)/6_final.def SPEF=$(ROUTED_RESULTS)/6_final.spef TABLE=$(STAGE_TABLE) \
	  FLOW_HOME=$(FLOW_HOME) $(call run_layout_script,scripts/update_path_stages.tcl) > $(FLOW_REPORTS)/update_path.log 2>&1 \
	  || (tail -20 $(FLOW_REPORTS)/update_path.log; exit 1)
	@tail -18 $(FLOW_REPORTS)/update_path.log

LAYOUT_IMAGE ?= layout

layout-image:
	for size in 0.19:$(LAYOUT_IMAGE) 0.3:$(LAYOUT_IMAGE)_small; do \
	  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def IMAGE=$(CURDIR)/runs/$${size#*:}.png \
	    RESOLUTION=$${size%%:*} PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -threads $(FLOW_THREADS) -exit scripts/layout_image.tcl || exit 1; \
	done

# worst hold of every port path at the fast corner, in both modes, on the routed layout
port-hold:
	@status=0; for mode in func shift; do \
	  LAYOUT_DB=$(ROUTED_RESULTS)/6_final.odb SPEF=$(ROUTED_RESULTS)/6_final.spef SDC=constraints/iqc_$$mode.sdc \
	    FLOW_HOME=$(FLOW_HOME) $(call run_layout_script,scripts/port_hold.tcl) > $(FLOW_REPORTS)/port_hold_$$mode.log 2>&1 || status=1; \
	  grep '^port hold' $(FLOW_REPORTS)/port_hold_$$mode.log || status=1; \
	done; exit $$status

# the worst setup paths of a stage's layout, sorted by stage of the update path and by cause
SUMMARY_DEF ?= $(FLOW_RESULTS)/cts.def
SUMMARY_SPEF ?=
SUMMARY_CLOCKS ?= propagated
SUMMARY_PATHS ?= 3000
SUMMARY_MARGIN ?= 0
SUMMARY_OUT ?= $(FLOW_REPORTS)/path_summary.rst
# SUMMARY_GATES=1 adds every clock gate's enable path, as a group of its own
SUMMARY_GATES ?=

.PHONY: path-summary

path-summary:
	LAYOUT_DEF=$(SUMMARY_DEF) SPEF=$(SUMMARY_SPEF) CLOCKS=$(SUMMARY_CLOCKS) PATHS=$(SUMMARY_PATHS) \
	  REPORT=$(FLOW_REPORTS)/path_summary.json GATE_REPORT=$(if $(SUMMARY_GATES),$(FLOW_REPORTS)/path_summary_gates.json) \
	  FLOW_HOME=$(FLOW_HOME) \
	  $(call run_layout_script,scripts/path_summary.tcl) > $(FLOW_REPORTS)/path_summary.log 2>&1 \
	  || (tail -20 $(FLOW_REPORTS)/path_summary.log; exit 1)
	@grep -A1 "^worst slack\|^tns" $(FLOW_REPORTS)/path_summary.log
	$(PYTHON) scripts/path_summary.py --json $(FLOW_REPORTS)/path_summary.json \
	  $(if $(SUMMARY_GATES),$(FLOW_REPORTS)/path_summary_gates.json) --stages scripts/update_path_stage_list.tcl \
	  --margin $(SUMMARY_MARGIN) --title "$(SUMMARY_TITLE)" > $(SUMMARY_OUT)
	@cat $(SUMMARY_OUT)
