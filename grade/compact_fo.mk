# Release 3.3: the 1.4 RTL (eco/rtl-1.4.patch on the 1.3 RTL), laid out as the flow variant
# compact_fo with 3.2's settings, outline, pin plan and memory places.

FO_NAME := 1.4
FO_PATCH := eco/rtl-1.4.patch
FO_WORK := $(CURDIR)/build/eco/$(FO_NAME)
FO_RTL_LIST := $(FO_WORK)/files.f
FO_RTL_STAMP := $(FO_WORK)/rtl.sum

.PHONY: fo-rtl test-1.4 bench-1.4

# patched copy of rtl/; the 1.3 patch adds a file, so the list comes from the patched files.f
fo-rtl: $(FO_RTL_LIST)

$(FO_RTL_STAMP): FORCE
	@mkdir -p $(FO_WORK)
	$(call update_stamp,$(ECO_BASE_LIST) $(ECO_BASE_FILES) $(ECO_PATCH) $(LP_PATCH) $(SC_PATCH) $(FO_PATCH))

$(FO_RTL_LIST): $(FO_RTL_STAMP)
	rm -rf $(FO_WORK)/rtl
	mkdir -p $(FO_WORK)
	cp -r rtl $(FO_WORK)/rtl
	patch -p1 -s -d $(FO_WORK) < $(ECO_PATCH)
	patch -p1 -s -d $(FO_WORK) < $(LP_PATCH)
	patch -p1 -s -d $(FO_WORK) < $(SC_PATCH)
	patch -p1 -s -d $(FO_WORK) < $(FO_PATCH)
	sed 's#^rtl/#build/eco/$(FO_NAME)/rtl/#' $(FO_WORK)/rtl/files.f > $@

# the 1.3 bench, mutants and coverage; restore_1_3 and tap_store_1_3 take the 1.3 vectors
test-1.4: $(FO_RTL_LIST)
	signoff run signoff/iqc_compact_fo.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	  --out build/signoff/test-1.4

bench-1.4: $(FO_RTL_LIST)
	signoff run signoff/iqc_compact_fo.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-1.4

# layout of the 1.4 RTL as the flow variant compact_fo, in 3.2's outline
# The register copies of 1.4 add 4,900 cells of 820 um2 to the netlist, which in the same
# outline starts at 68% utilization where 3.2 started at 64%.
FO_FLOORPLAN_ARGS = --die-area "0 0 163.350 130.680" --core-area "2.160 2.160 161.190 128.520" \
  --utilization 0.68 --max-die-area 21350
FO_VARIANT := compact_fo
FO_LAYOUT_WORK := $(CURDIR)/build/compact_fo
FO_RESULTS := $(FLOW_WORK)/results/asap7/iqc/$(FO_VARIANT)
FO_REPORTS := $(FLOW_WORK)/reports/asap7/iqc/$(FO_VARIANT)
FO_VARS = FLOW_VARIANT=$(FO_VARIANT) RTL_LIST=$(FO_RTL_LIST) SYNTH_DIR=$(FO_LAYOUT_WORK)/synth \
  STAMPS=$(FO_LAYOUT_WORK)/stamps

.PHONY: compact-fo-synth compact-fo-floorplan compact-fo-place compact-fo-cts compact-fo-grt compact-fo-gds \
  compact-fo-timing compact-fo-path-summary compact-fo-images compact-fo-check

# each stage of the release, from the stage whose inputs changed
compact-fo-synth compact-fo-floorplan compact-fo-place compact-fo-cts compact-fo-grt compact-fo-gds \
compact-fo-timing compact-fo-path-summary compact-fo-images compact-fo-check: $(FO_RTL_LIST)
	$(MAKE) --no-print-directory $(FO_TARGET_$@) $(FO_VARS) PLACEMENT_IMAGE=$(CURDIR)/runs/placement_compact_fo.png \
	  LAYOUT_IMAGE=layout_compact_fo CONGESTION_IMAGE=$(CURDIR)/runs/congestion_compact_fo.png \
	  FLOORPLAN_ARGS='$(FO_FLOORPLAN_ARGS)'

FO_TARGET_compact-fo-synth = synth
FO_TARGET_compact-fo-floorplan = floorplan
FO_TARGET_compact-fo-place = place
FO_TARGET_compact-fo-cts = cts
FO_TARGET_compact-fo-grt = grt
FO_TARGET_compact-fo-gds = gds
FO_TARGET_compact-fo-timing = flow-timing
FO_TARGET_compact-fo-path-summary = path-summary
FO_TARGET_compact-fo-images = flow-image congestion-image layout-image
FO_TARGET_compact-fo-check = flow-check

# The memory gate check of 3.1 on the 1.3 design: every run with the loop gates probed and
# the memory gates judged, on the patched RTL or on NETLIST=
FO_MEMORY_GATE_CHECK = POWER_DESIGN=eco/design-1.4.json POWER_EXTRA_FILES='$(MEMORY_GATE_MONITOR)' \
  POWER_MORE_PASS='^memory gates: checked' POWER_REPORT='^(power totals|power rules 1.2: [0-9]|memory gates: (total|checked))'

.PHONY: power-gates-1.4

power-gates-1.4: $(FO_RTL_LIST)
	$(MAKE) --no-print-directory power-gates RTL_LIST=$(FO_RTL_LIST) $(FO_MEMORY_GATE_CHECK) \
	  POWER_DIR=$(VERIF_DIR)/power_gates_1.4$(if $(NETLIST),_netlist)

# the project's own checks on the 3.3 layout: those of 3.2, with the memory gate check on
# the 1.4 RTL and on the routed netlist
FO_STAGE_TABLE := $(CURDIR)/runs/update_path_compact_fo.rst
FO_OWN_VARS = $(FO_VARS) STAGE_TABLE=$(FO_STAGE_TABLE) FLOORPLAN_ARGS='$(FO_FLOORPLAN_ARGS)' \
  ROUTED_ARGS='$(COMPACT_ROUTED_ARGS)' POWER_DIR=$(VERIF_DIR)/power_gates_1.4 $(FO_MEMORY_GATE_CHECK)

.PHONY: own-checks-compact-fo signoff-compact-fo views-compact-fo release-3.3

own-checks-compact-fo: compact-fo-gds compact-gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(FO_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory power-gates-1.4 NETLIST=$(FO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory memory-gate-selftest || status=1; \
	$(MAKE) --no-print-directory bench-faults || status=1; \
	$(MAKE) --no-print-directory store-check-unit store-check-unit-selftest || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_CHECK_RESULTS=$(FO_RESULTS) GATE_CHECK_REPORTS=$(FO_REPORTS)/gate_checks || status=1; \
	$(MAKE) --no-print-directory gate-checks-selftest || status=1; \
	$(MAKE) --no-print-directory pin-plan-check PIN_PLAN_DEF=$(FO_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory pin-plan-selftest PIN_PLAN_DEF=$(FO_RESULTS)/6_final.def || status=1; \
	exit $$status

# The whole sign-off run on 3.3, then the own checks. The frozen check reads the routed
# 3.1 layout, and the gate checks' self-test the 3.0 one, so both are built too.
signoff-compact-fo: compact-fo-gds compact-lp-gds compact-gds
	@status=0; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/iqc_compact_fo.toml || status=1; \
	$(MAKE) --no-print-directory own-checks-compact-fo || status=1; \
	exit $$status

# views and trial top of 3.3, and its abstract against the one of 3.1, which must be equal
views-compact-fo: compact-fo-gds
	test -s $(CURDIR)/build/views-compact-lp/iqc.lef || $(MAKE) --no-print-directory views-compact-lp
	$(MAKE) --no-print-directory views $(FO_VARS) VIEW_DIR=$(CURDIR)/build/views-compact-fo \
	  TRIAL_DIR=$(CURDIR)/build/trial_top-compact-fo
	$(MAKE) --no-print-directory compare-lef LEF_BASE=$(CURDIR)/build/views-compact-lp/iqc.lef \
	  LEF_NEW=$(CURDIR)/build/views-compact-fo/iqc.lef

# Release 3.3: the layout, sign-off at the release bars with every recorded figure, the
# own checks, then the views
release-3.3:
	@status=0; \
	$(MAKE) --no-print-directory signoff-compact-fo SIGNOFF_RUN_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory views-compact-fo || status=1; \
	exit $$status

# CI: the release through placement, held to its floorplan targets and the pin plan, the
# placed-design check, equivalence of the placed netlist with the RTL, the early sign-off
# run, the memory gate check on the RTL and the store check's unit testbench
.PHONY: ci-flow-compact-fo

ci-flow-compact-fo: compact-fo-place
	$(MAKE) --no-print-directory compact-fo-check
	$(MAKE) --no-print-directory pin-plan-check pin-plan-selftest PIN_PLAN_DEF=$(FO_RESULTS)/placed.def
	$(MAKE) --no-print-directory check-placed equiv $(FO_VARS)
	signoff run -j $(FLOW_THREADS) signoff/iqc_compact_fo.toml --early $(FO_RESULTS)/placed.def
	$(MAKE) --no-print-directory power-gates-1.4
	$(MAKE) --no-print-directory store-check-unit store-check-unit-selftest

# path summaries, placed and after the tree, with the clock-gate enables
.PHONY: compact-fo-path-summaries

compact-fo-path-summaries:
	$(MAKE) --no-print-directory compact-fo-path-summary SUMMARY_GATES=1 SUMMARY_CLOCKS=ideal \
	  SUMMARY_DEF=$(FO_RESULTS)/placed.def SUMMARY_OUT=$(CURDIR)/runs/path_summary_compact_fo_placed.rst \
	  SUMMARY_TITLE="Release 3.3 placed (3_place), SS, ideal clocks"
	$(MAKE) --no-print-directory compact-fo-path-summary SUMMARY_GATES=1 \
	  SUMMARY_DEF=$(FO_RESULTS)/cts.def SUMMARY_OUT=$(CURDIR)/runs/path_summary_compact_fo_tree.rst \
	  SUMMARY_TITLE="Release 3.3 after the clock tree (4_cts), SS, propagated clocks"
