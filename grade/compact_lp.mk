# Release 3.1: the compact derivative with a clock gate on each memory. The 1.2 RTL is
# the 1.1 RTL (eco/rtl-1.1.patch on rtl/) with eco/rtl-1.2.patch on top, laid out as
# the flow variant compact_lp in 3.0's outline, pins and memory places.

LP_NAME := 1.2
LP_PATCH := eco/rtl-1.2.patch
LP_WORK := $(CURDIR)/build/eco/$(LP_NAME)
LP_RTL_LIST := $(LP_WORK)/files.f
LP_RTL_STAMP := $(LP_WORK)/rtl.sum

.PHONY: lp-rtl test-1.2 bench-1.2

# patched copy of rtl/, with a file list in the order of rtl/files.f
lp-rtl: $(LP_RTL_LIST)

$(LP_RTL_STAMP): FORCE
	@mkdir -p $(LP_WORK)
	$(call update_stamp,$(ECO_BASE_LIST) $(ECO_BASE_FILES) $(ECO_PATCH) $(LP_PATCH))

$(LP_RTL_LIST): $(LP_RTL_STAMP)
	rm -rf $(LP_WORK)/rtl
	mkdir -p $(LP_WORK)
	cp -r rtl $(LP_WORK)/rtl
	patch -p1 -s -d $(LP_WORK) < $(ECO_PATCH)
	patch -p1 -s -d $(LP_WORK) < $(LP_PATCH)
	sed 's#^rtl/#build/eco/$(LP_NAME)/rtl/#' $(ECO_BASE_LIST) > $@

# the 1.2 bench, mutants and coverage on the patched RTL; eleven runs take rule set 1.2
# and the workload the locked 1.1, and power-gates-1.2 adds the memory gate monitor
test-1.2: $(LP_RTL_LIST)
	signoff run signoff/iqc_compact_lp.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	  --out build/signoff/test-1.2

bench-1.2: $(LP_RTL_LIST)
	signoff run signoff/iqc_compact_lp.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-1.2

# layout of the 1.2 RTL as the flow variant compact_lp, in 3.0's outline
LP_VARIANT := compact_lp
LP_LAYOUT_WORK := $(CURDIR)/build/compact_lp
LP_RESULTS := $(FLOW_WORK)/results/asap7/iqc/$(LP_VARIANT)
LP_REPORTS := $(FLOW_WORK)/reports/asap7/iqc/$(LP_VARIANT)
LP_VARS = FLOW_VARIANT=$(LP_VARIANT) RTL_LIST=$(LP_RTL_LIST) SYNTH_DIR=$(LP_LAYOUT_WORK)/synth \
  STAMPS=$(LP_LAYOUT_WORK)/stamps

.PHONY: compact-lp-synth compact-lp-floorplan compact-lp-place compact-lp-cts compact-lp-grt compact-lp-gds \
  compact-lp-timing compact-lp-path-summary compact-lp-images compact-lp-check

# each stage of the derivative, from the stage whose inputs changed
compact-lp-synth compact-lp-floorplan compact-lp-place compact-lp-cts compact-lp-grt compact-lp-gds \
compact-lp-timing compact-lp-path-summary compact-lp-images compact-lp-check: $(LP_RTL_LIST)
	$(MAKE) --no-print-directory $(LP_TARGET_$@) $(LP_VARS) PLACEMENT_IMAGE=$(CURDIR)/runs/placement_compact_lp.png \
	  LAYOUT_IMAGE=layout_compact_lp CONGESTION_IMAGE=$(CURDIR)/runs/congestion_compact_lp.png \
	  FLOORPLAN_ARGS='$(COMPACT_FLOORPLAN_ARGS)'

LP_TARGET_compact-lp-synth = synth
LP_TARGET_compact-lp-floorplan = floorplan
LP_TARGET_compact-lp-place = place
LP_TARGET_compact-lp-cts = cts
LP_TARGET_compact-lp-grt = grt
LP_TARGET_compact-lp-gds = gds
LP_TARGET_compact-lp-timing = flow-timing
LP_TARGET_compact-lp-path-summary = path-summary
LP_TARGET_compact-lp-images = flow-image congestion-image layout-image
LP_TARGET_compact-lp-check = flow-check

# clock-gating checks at the six memory gates, setup at SS and hold at FF, both modes
GATE_CHECK_RESULTS ?= $(LP_RESULTS)
GATE_CHECK_REPORTS ?= $(LP_REPORTS)/gate_checks

.PHONY: gate-checks gate-checks-selftest

gate-checks:
	@mkdir -p $(GATE_CHECK_REPORTS)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  LAYOUT_DB=$(GATE_CHECK_RESULTS)/6_final.odb SPEF=$(GATE_CHECK_RESULTS)/6_final.spef SDC=constraints/iqc_$$mode.sdc \
	    CORNER=$$corner FLOW_HOME=$(FLOW_HOME) REPORT=$(GATE_CHECK_REPORTS)/$${mode}_$$corner.rpt \
	    $(call run_layout_script,scripts/gate_checks.tcl) > $(GATE_CHECK_REPORTS)/$${mode}_$$corner.log 2>&1 || status=1; \
	  echo "gate checks, $$mode mode:"; cat $(GATE_CHECK_REPORTS)/$${mode}_$$corner.rpt || status=1; \
	done; done; exit $$status

# the same check on the 3.0 layout, which has no memory gates, must fail
gate-checks-selftest: compact-gds
	@if $(MAKE) --no-print-directory gate-checks GATE_CHECK_RESULTS=$(COMPACT_RESULTS) \
	    GATE_CHECK_REPORTS=$(LP_REPORTS)/gate_checks_selftest > /dev/null 2>&1; then \
	  echo "gate checks self-test: FAIL, the 3.0 layout passed"; exit 1; \
	elif grep -h "MISS expected six memory gates, found 0" $(LP_REPORTS)/gate_checks_selftest/func_SS.rpt; then \
	  echo "gate checks self-test: the 3.0 layout without memory gates fails, as it must"; \
	else echo "gate checks self-test: FAIL, the check failed for another reason"; exit 1; fi

# the project's own checks on the 3.1 layout. The memory gate check joins the power-gates
# runs, on the RTL here and on the routed netlist below; the bench faults, the
# clock-gating checks and the pin plan follow.
LP_STAGE_TABLE := $(CURDIR)/runs/update_path_compact_lp.rst
LP_OWN_VARS = $(LP_VARS) STAGE_TABLE=$(LP_STAGE_TABLE) FLOORPLAN_ARGS='$(COMPACT_FLOORPLAN_ARGS)' \
  ROUTED_ARGS='$(COMPACT_ROUTED_ARGS)' POWER_DIR=$(VERIF_DIR)/power_gates_1.2 $(MEMORY_GATE_CHECK)

.PHONY: own-checks-compact-lp signoff-compact-lp views-compact-lp release-3.1

own-checks-compact-lp: compact-lp-gds compact-gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(LP_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory power-gates-1.2 NETLIST=$(LP_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory memory-gate-selftest || status=1; \
	$(MAKE) --no-print-directory bench-faults || status=1; \
	$(MAKE) --no-print-directory bench-fault-rules-1.2-netlist-3.0 || status=1; \
	$(MAKE) --no-print-directory gate-checks || status=1; \
	$(MAKE) --no-print-directory gate-checks-selftest || status=1; \
	$(MAKE) --no-print-directory pin-plan-check PIN_PLAN_DEF=$(LP_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory pin-plan-selftest PIN_PLAN_DEF=$(LP_RESULTS)/6_final.def || status=1; \
	exit $$status

# The whole sign-off run on the derivative, then the own checks. The frozen check reads
# the routed 3.0 layout, so that is built too.
signoff-compact-lp: compact-lp-gds compact-gds
	@status=0; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/iqc_compact_lp.toml || status=1; \
	$(MAKE) --no-print-directory own-checks-compact-lp || status=1; \
	exit $$status

# views and trial top of 3.1, and its abstract against the one of 3.0, which must be equal
views-compact-lp: compact-lp-gds
	test -s $(CURDIR)/build/views-compact/iqc.lef || $(MAKE) --no-print-directory views-compact
	$(MAKE) --no-print-directory views $(LP_VARS) VIEW_DIR=$(CURDIR)/build/views-compact-lp \
	  TRIAL_DIR=$(CURDIR)/build/trial_top-compact-lp
	$(MAKE) --no-print-directory compare-lef LEF_BASE=$(CURDIR)/build/views-compact/iqc.lef \
	  LEF_NEW=$(CURDIR)/build/views-compact-lp/iqc.lef

# Release 3.1: the derivative laid out, sign-off at the release bars with every recorded
# figure, the own checks, then the views
release-3.1:
	@status=0; \
	$(MAKE) --no-print-directory signoff-compact-lp SIGNOFF_RUN_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory views-compact-lp || status=1; \
	exit $$status

# CI: the derivative through placement, held to its floorplan targets and the pin plan,
# the early sign-off run, the memory gate check on the RTL with its self-test, and the
# faults that the bench must fail
.PHONY: ci-flow-compact-lp

ci-flow-compact-lp: compact-lp-place
	$(MAKE) --no-print-directory compact-lp-check
	$(MAKE) --no-print-directory pin-plan-check pin-plan-selftest PIN_PLAN_DEF=$(LP_RESULTS)/placed.def
	signoff run -j $(FLOW_THREADS) signoff/iqc_compact_lp.toml --early $(LP_RESULTS)/placed.def
	$(MAKE) --no-print-directory power-gates-1.2
	$(MAKE) --no-print-directory memory-gate-selftest
	$(MAKE) --no-print-directory bench-faults

# the trial's path summaries, placed and after the tree, with the clock-gate enables
.PHONY: compact-lp-path-summaries

compact-lp-path-summaries:
	$(MAKE) --no-print-directory compact-lp-path-summary SUMMARY_GATES=1 SUMMARY_CLOCKS=ideal \
	  SUMMARY_DEF=$(LP_RESULTS)/placed.def SUMMARY_OUT=$(CURDIR)/runs/path_summary_compact_lp_placed.rst \
	  SUMMARY_TITLE="Release 3.1 placed (3_place), SS, ideal clocks"
	$(MAKE) --no-print-directory compact-lp-path-summary SUMMARY_GATES=1 \
	  SUMMARY_DEF=$(LP_RESULTS)/cts.def SUMMARY_OUT=$(CURDIR)/runs/path_summary_compact_lp_tree.rst \
	  SUMMARY_TITLE="Release 3.1 after the clock tree (4_cts), SS, propagated clocks"
