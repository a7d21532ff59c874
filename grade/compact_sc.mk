# Release 3.2: the 1.3 RTL, whose tap-store data words carry a check nibble over their
# accumulator bits (eco/rtl-1.3.patch on the 1.2 RTL), laid out as the flow variant
# compact_sc with 3.1's settings, outline, pin plan and memory places.

SC_NAME := 1.3
SC_PATCH := eco/rtl-1.3.patch
SC_WORK := $(CURDIR)/build/eco/$(SC_NAME)
SC_RTL_LIST := $(SC_WORK)/files.f
SC_RTL_STAMP := $(SC_WORK)/rtl.sum

.PHONY: sc-rtl test-1.3 bench-1.3

# patched copy of rtl/; the 1.3 patch adds a file, so the list comes from the patched files.f
sc-rtl: $(SC_RTL_LIST)

$(SC_RTL_STAMP): FORCE
	@mkdir -p $(SC_WORK)
	$(call update_stamp,$(ECO_BASE_LIST) $(ECO_BASE_FILES) $(ECO_PATCH) $(LP_PATCH) $(SC_PATCH))

$(SC_RTL_LIST): $(SC_RTL_STAMP)
	rm -rf $(SC_WORK)/rtl
	mkdir -p $(SC_WORK)
	cp -r rtl $(SC_WORK)/rtl
	patch -p1 -s -d $(SC_WORK) < $(ECO_PATCH)
	patch -p1 -s -d $(SC_WORK) < $(LP_PATCH)
	patch -p1 -s -d $(SC_WORK) < $(SC_PATCH)
	sed 's#^rtl/#build/eco/$(SC_NAME)/rtl/#' $(SC_WORK)/rtl/files.f > $@

# the 1.3 bench, mutants and coverage; restore_1_3 and tap_store_1_3 take the 1.3 vectors
test-1.3: $(SC_RTL_LIST)
	signoff run signoff/iqc_compact_sc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	  --out build/signoff/test-1.3

bench-1.3: $(SC_RTL_LIST)
	signoff run signoff/iqc_compact_sc.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-1.3

# layout of the 1.3 RTL as the flow variant compact_sc, in 3.1's outline
SC_VARIANT := compact_sc
SC_LAYOUT_WORK := $(CURDIR)/build/compact_sc
SC_RESULTS := $(FLOW_WORK)/results/asap7/iqc/$(SC_VARIANT)
SC_REPORTS := $(FLOW_WORK)/reports/asap7/iqc/$(SC_VARIANT)
SC_VARS = FLOW_VARIANT=$(SC_VARIANT) RTL_LIST=$(SC_RTL_LIST) SYNTH_DIR=$(SC_LAYOUT_WORK)/synth \
  STAMPS=$(SC_LAYOUT_WORK)/stamps

.PHONY: compact-sc-synth compact-sc-floorplan compact-sc-place compact-sc-cts compact-sc-grt compact-sc-gds \
  compact-sc-timing compact-sc-path-summary compact-sc-images compact-sc-check

# each stage of the release, from the stage whose inputs changed
compact-sc-synth compact-sc-floorplan compact-sc-place compact-sc-cts compact-sc-grt compact-sc-gds \
compact-sc-timing compact-sc-path-summary compact-sc-images compact-sc-check: $(SC_RTL_LIST)
	$(MAKE) --no-print-directory $(SC_TARGET_$@) $(SC_VARS) PLACEMENT_IMAGE=$(CURDIR)/runs/placement_compact_sc.png \
	  LAYOUT_IMAGE=layout_compact_sc CONGESTION_IMAGE=$(CURDIR)/runs/congestion_compact_sc.png \
	  FLOORPLAN_ARGS='$(COMPACT_FLOORPLAN_ARGS)'

SC_TARGET_compact-sc-synth = synth
SC_TARGET_compact-sc-floorplan = floorplan
SC_TARGET_compact-sc-place = place
SC_TARGET_compact-sc-cts = cts
SC_TARGET_compact-sc-grt = grt
SC_TARGET_compact-sc-gds = gds
SC_TARGET_compact-sc-timing = flow-timing
SC_TARGET_compact-sc-path-summary = path-summary
SC_TARGET_compact-sc-images = flow-image congestion-image layout-image
SC_TARGET_compact-sc-check = flow-check

# The memory gate check of 3.1 on the 1.3 design: every run with the loop gates probed and
# the memory gates judged, on the patched RTL or on NETLIST=
SC_MEMORY_GATE_CHECK = POWER_DESIGN=eco/design-1.3.json POWER_EXTRA_FILES='$(MEMORY_GATE_MONITOR)' \
  POWER_MORE_PASS='^memory gates: checked' POWER_REPORT='^(power totals|power rules 1.2: [0-9]|memory gates: (total|checked))'

.PHONY: power-gates-1.3

power-gates-1.3: $(SC_RTL_LIST)
	$(MAKE) --no-print-directory power-gates RTL_LIST=$(SC_RTL_LIST) $(SC_MEMORY_GATE_CHECK) \
	  POWER_DIR=$(VERIF_DIR)/power_gates_1.3$(if $(NETLIST),_netlist)

# the project's own checks on the 3.2 layout: those of 3.1, the memory gate check on the
# RTL and on the routed netlist, the store check's unit testbench, and the 1.2 RTL seen
# failing on the accumulator upset that 1.3 catches
SC_STAGE_TABLE := $(CURDIR)/runs/update_path_compact_sc.rst
SC_OWN_VARS = $(SC_VARS) STAGE_TABLE=$(SC_STAGE_TABLE) FLOORPLAN_ARGS='$(COMPACT_FLOORPLAN_ARGS)' \
  ROUTED_ARGS='$(COMPACT_ROUTED_ARGS)' POWER_DIR=$(VERIF_DIR)/power_gates_1.3 $(SC_MEMORY_GATE_CHECK)

.PHONY: own-checks-compact-sc signoff-compact-sc views-compact-sc release-3.2

own-checks-compact-sc: compact-sc-gds compact-gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(SC_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory power-gates-1.3 NETLIST=$(SC_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory memory-gate-selftest || status=1; \
	$(MAKE) --no-print-directory bench-faults || status=1; \
	$(MAKE) --no-print-directory store-check-unit store-check-unit-selftest || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_CHECK_RESULTS=$(SC_RESULTS) GATE_CHECK_REPORTS=$(SC_REPORTS)/gate_checks || status=1; \
	$(MAKE) --no-print-directory gate-checks-selftest || status=1; \
	$(MAKE) --no-print-directory pin-plan-check PIN_PLAN_DEF=$(SC_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory pin-plan-selftest PIN_PLAN_DEF=$(SC_RESULTS)/6_final.def || status=1; \
	exit $$status

# The whole sign-off run on 3.2, then the own checks. The frozen check reads the routed
# 3.1 layout, and the gate checks' self-test the 3.0 one, so both are built too.
signoff-compact-sc: compact-sc-gds compact-lp-gds compact-gds
	@status=0; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/iqc_compact_sc.toml || status=1; \
	$(MAKE) --no-print-directory own-checks-compact-sc || status=1; \
	exit $$status

# views and trial top of 3.2, and its abstract against the one of 3.1, which must be equal
views-compact-sc: compact-sc-gds
	test -s $(CURDIR)/build/views-compact-lp/iqc.lef || $(MAKE) --no-print-directory views-compact-lp
	$(MAKE) --no-print-directory views $(SC_VARS) VIEW_DIR=$(CURDIR)/build/views-compact-sc \
	  TRIAL_DIR=$(CURDIR)/build/trial_top-compact-sc
	$(MAKE) --no-print-directory compare-lef LEF_BASE=$(CURDIR)/build/views-compact-lp/iqc.lef \
	  LEF_NEW=$(CURDIR)/build/views-compact-sc/iqc.lef

# Release 3.2: the layout, sign-off at the release bars with every recorded figure, the
# own checks, then the views
release-3.2:
	@status=0; \
	$(MAKE) --no-print-directory signoff-compact-sc SIGNOFF_RUN_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory views-compact-sc || status=1; \
	exit $$status

# CI: the release through placement, held to its floorplan targets and the pin plan, the
# placed-design check, equivalence of the placed netlist with the RTL, the early sign-off
# run, the memory gate check on the RTL and the store check's unit testbench
.PHONY: ci-flow-compact-sc

ci-flow-compact-sc: compact-sc-place
	$(MAKE) --no-print-directory compact-sc-check
	$(MAKE) --no-print-directory pin-plan-check pin-plan-selftest PIN_PLAN_DEF=$(SC_RESULTS)/placed.def
	$(MAKE) --no-print-directory check-placed equiv $(SC_VARS)
	signoff run -j $(FLOW_THREADS) signoff/iqc_compact_sc.toml --early $(SC_RESULTS)/placed.def
	$(MAKE) --no-print-directory power-gates-1.3
	$(MAKE) --no-print-directory store-check-unit store-check-unit-selftest

# the unit testbench of the word check reads the patched copy
store-check-unit store-check-unit-selftest: $(SC_RTL_LIST)

# path summaries, placed and after the tree, with the clock-gate enables
.PHONY: compact-sc-path-summaries

compact-sc-path-summaries:
	$(MAKE) --no-print-directory compact-sc-path-summary SUMMARY_GATES=1 SUMMARY_CLOCKS=ideal \
	  SUMMARY_DEF=$(SC_RESULTS)/placed.def SUMMARY_OUT=$(CURDIR)/runs/path_summary_compact_sc_placed.rst \
	  SUMMARY_TITLE="Release 3.2 placed (3_place), SS, ideal clocks"
	$(MAKE) --no-print-directory compact-sc-path-summary SUMMARY_GATES=1 \
	  SUMMARY_DEF=$(SC_RESULTS)/cts.def SUMMARY_OUT=$(CURDIR)/runs/path_summary_compact_sc_tree.rst \
	  SUMMARY_TITLE="Release 3.2 after the clock tree (4_cts), SS, propagated clocks"
