# Release 3.3: the 1.5 RTL (eco/rtl-1.5.patch on the 1.4 RTL, which is eco/rtl-1.4.patch on the
# 1.3 RTL), laid out as the flow variant compact_fo with 3.2's settings, outline, pin plan and
# memory places. At I = 5 the 1.5 RTL synthesizes to the netlist of the 1.4 RTL.

FO_NAME := 1.5
FO_PATCH := eco/rtl-1.5.patch
FO_WORK := $(CURDIR)/build/eco/$(FO_NAME)
FO_RTL_LIST := $(FO_WORK)/files.f
FO_RTL_STAMP := $(FO_WORK)/rtl.sum

# the 1.4 RTL, on which the directed testbench's I = 4 run and the front-end check must fail
FO14_PATCH := eco/rtl-1.4.patch
FO14_WORK := $(CURDIR)/build/eco/1.4
FO14_RTL_LIST := $(FO14_WORK)/files.f
FO14_RTL_STAMP := $(FO14_WORK)/rtl.sum

.PHONY: fo-rtl fo14-rtl test-1.5 bench-1.5

# patched copies of rtl/; the 1.3 patch adds a file, so the list comes from the patched files.f
fo-rtl: $(FO_RTL_LIST)
fo14-rtl: $(FO14_RTL_LIST)

$(FO_RTL_STAMP): FORCE
	@mkdir -p $(FO_WORK)
	$(call update_stamp,$(ECO_BASE_LIST) $(ECO_BASE_FILES) $(ECO_PATCH) $(LP_PATCH) $(SC_PATCH) $(FO14_PATCH) $(FO_PATCH))

$(FO_RTL_LIST): $(FO_RTL_STAMP)
	rm -rf $(FO_WORK)/rtl
	mkdir -p $(FO_WORK)
	cp -r rtl $(FO_WORK)/rtl
	patch -p1 -s -d $(FO_WORK) < $(ECO_PATCH)
	patch -p1 -s -d $(FO_WORK) < $(LP_PATCH)
	patch -p1 -s -d $(FO_WORK) < $(SC_PATCH)
	patch -p1 -s -d $(FO_WORK) < $(FO14_PATCH)
	patch -p1 -s -d $(FO_WORK) < $(FO_PATCH)
	sed 's#^rtl/#build/eco/$(FO_NAME)/rtl/#' $(FO_WORK)/rtl/files.f > $@

$(FO14_RTL_STAMP): FORCE
	@mkdir -p $(FO14_WORK)
	$(call update_stamp,$(ECO_BASE_LIST) $(ECO_BASE_FILES) $(ECO_PATCH) $(LP_PATCH) $(SC_PATCH) $(FO14_PATCH))

$(FO14_RTL_LIST): $(FO14_RTL_STAMP)
	rm -rf $(FO14_WORK)/rtl
	mkdir -p $(FO14_WORK)
	cp -r rtl $(FO14_WORK)/rtl
	patch -p1 -s -d $(FO14_WORK) < $(ECO_PATCH)
	patch -p1 -s -d $(FO14_WORK) < $(LP_PATCH)
	patch -p1 -s -d $(FO14_WORK) < $(SC_PATCH)
	patch -p1 -s -d $(FO14_WORK) < $(FO14_PATCH)
	sed 's#^rtl/#build/eco/1.4/rtl/#' $(FO14_WORK)/rtl/files.f > $@

# the 1.3 bench, mutants and coverage; restore_1_3 and tap_store_1_3 take the 1.3 vectors
test-1.5: $(FO_RTL_LIST)
	signoff run signoff/iqc_compact_fo.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	  --out build/signoff/test-1.5

bench-1.5: $(FO_RTL_LIST)
	signoff run signoff/iqc_compact_fo.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-1.5

# layout of the 1.5 RTL as the flow variant compact_fo, in 3.2's outline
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
FO_MEMORY_GATE_CHECK = POWER_DESIGN=eco/design-1.5.json POWER_EXTRA_FILES='$(MEMORY_GATE_MONITOR)' \
  POWER_MORE_PASS='^memory gates: checked' POWER_REPORT='^(power totals|power rules 1.2: [0-9]|memory gates: (total|checked))'

.PHONY: power-gates-1.5

power-gates-1.5: $(FO_RTL_LIST)
	$(MAKE) --no-print-directory power-gates RTL_LIST=$(FO_RTL_LIST) $(FO_MEMORY_GATE_CHECK) \
	  POWER_DIR=$(VERIF_DIR)/power_gates_1.5$(if $(NETLIST),_netlist)

# the project's own checks on the 3.3 layout: those of 3.2, with the memory gate check on
# the 1.5 RTL and on the routed netlist
FO_STAGE_TABLE := $(CURDIR)/runs/update_path_compact_fo.rst
FO_OWN_VARS = $(FO_VARS) STAGE_TABLE=$(FO_STAGE_TABLE) FLOORPLAN_ARGS='$(FO_FLOORPLAN_ARGS)' \
  ROUTED_ARGS='$(COMPACT_ROUTED_ARGS)' POWER_DIR=$(VERIF_DIR)/power_gates_1.5 $(FO_MEMORY_GATE_CHECK)

.PHONY: own-checks-compact-fo signoff-compact-fo views-compact-fo release-3.3

own-checks-compact-fo: compact-fo-gds compact-gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(FO_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory power-gates-1.5 NETLIST=$(FO_RESULTS)/6_final.v || status=1; \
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
	$(MAKE) --no-print-directory power-gates-1.5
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

# The sign-off bench's twelve runs of 3.3 at the other legal intervals, I = 3 and 4, on copies
# of the 1.5 RTL with the loop gates probed and the memory gates judged. The vectors of both
# generators are written at that interval into the run folder, beside the committed ones,
# which stay as they are. On a copy of the 1.4 RTL at I = 4 the power monitor must stop the
# workload run at the first filtered-reference bank's reads in the update pass.
INTERVAL_RUNS = POWER_DIR=$(VERIF_DIR)/bench_$(INTERVAL_NAME)/runs POWER_RUN_DIR=$(VERIF_DIR)/bench_$(INTERVAL_NAME) \
  RTL_LIST=$(CURDIR)/build/eco/$(INTERVAL_NAME)/files.f $(FO_MEMORY_GATE_CHECK)

.PHONY: bench-intervals bench-interval bench-1.4-i4-fails

bench-intervals: $(FO_RTL_LIST)
	@status=0; \
	for interval in 3 4; do \
	  $(MAKE) --no-print-directory bench-interval INTERVAL_FROM=$(FO_WORK) INTERVAL=$$interval INTERVAL_NAME=1.5-i$$interval \
	    || status=1; \
	done; \
	exit $$status

bench-interval:
	@test -n "$(INTERVAL_FROM)" -a -n "$(INTERVAL)" -a -n "$(INTERVAL_NAME)" || \
	  (echo "bench-interval: give INTERVAL_FROM, INTERVAL and INTERVAL_NAME"; exit 1)
	$(call interval_copy,$(INTERVAL_FROM),$(INTERVAL),$(CURDIR)/build/eco/$(INTERVAL_NAME))
	rm -rf $(VERIF_DIR)/bench_$(INTERVAL_NAME)
	mkdir -p $(VERIF_DIR)/bench_$(INTERVAL_NAME)/tests/cases
	python3 tests/cases/gen_cases.py --interval $(INTERVAL) --out $(VERIF_DIR)/bench_$(INTERVAL_NAME)/tests/cases \
	  > $(VERIF_DIR)/bench_$(INTERVAL_NAME)/vectors.log
	python3 tests/cases/gen_cases_1_3.py --interval $(INTERVAL) --out $(VERIF_DIR)/bench_$(INTERVAL_NAME)/tests/cases \
	  >> $(VERIF_DIR)/bench_$(INTERVAL_NAME)/vectors.log
	$(MAKE) --no-print-directory power-gates $(INTERVAL_RUNS)

bench-1.4-i4-fails: $(FO14_RTL_LIST)
	@$(MAKE) --no-print-directory bench-interval INTERVAL_FROM=$(FO14_WORK) INTERVAL=4 INTERVAL_NAME=1.4-i4 \
	  POWER_RUNS='case=workload ' > $(VERIF_DIR)/bench_1.4-i4.log 2>&1; status=$$?; \
	  grep -h -E 'power-gates: \+|BENCH FAIL' $(VERIF_DIR)/bench_1.4-i4.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL: power rule: u_fr_mem0: [0-9]* reads in the update pass" \
	      $(VERIF_DIR)/bench_1.4-i4/runs/run1.log; then \
	    echo "bench-1.4-i4-fails: FAIL, the workload run did not fail on the update-pass reads of u_fr_mem0"; exit 1; fi; \
	  echo "bench-1.4-i4-fails: the bench stops at the update-pass reads of u_fr_mem0, as it must"

# Every file of the 1.5 RTL through a SystemVerilog front end that keeps to IEEE 1800 (slang,
# built into Yosys), which among other rules wants each name declared before its use. The kit's
# clock-gate cell and the memories enter as black boxes from their Liberty views, and every
# instance must resolve; an error or a warning fails. On the 1.4 RTL the check must fail on
# commit_enable.
FRONT_END_DIR = $(CURDIR)/build/front_end
FRONT_END_LIBS = $(NLDM_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach memory,$(VERIF_MEMORIES),$(NLDM_DIR)/$(memory).lib)
front_end_run = mkdir -p $(FRONT_END_DIR) && yosys -p "read_liberty -lib $(FRONT_END_LIBS); \
  read_slang --top iqc $$(grep -v '^\s*\(\#\|//\|$$\)' $(1) | tr '\n' ' '); hierarchy -check -top iqc" \
  > $(FRONT_END_DIR)/$(2).log 2>&1; status=$$?

.PHONY: rtl-front-end rtl-front-end-1.4-fails

rtl-front-end: $(FO_RTL_LIST)
	@$(call front_end_run,$(FO_RTL_LIST),1.5); \
	  grep -A2 -E ': (error|warning): ' $(FRONT_END_DIR)/1.5.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^Build succeeded: 0 errors, 0 warnings' $(FRONT_END_DIR)/1.5.log; then \
	    echo "rtl-front-end: FAIL, see $(FRONT_END_DIR)/1.5.log"; exit 1; fi; \
	  echo "rtl-front-end: $$(grep -c . $(FO_RTL_LIST)) files of the 1.5 RTL: $$(grep -m1 '^Build succeeded' $(FRONT_END_DIR)/1.5.log)"

rtl-front-end-1.4-fails: $(FO14_RTL_LIST)
	@$(call front_end_run,$(FO14_RTL_LIST),1.4); \
	  if [ $$status -eq 0 ] || ! grep -q "identifier 'commit_enable' used before its declaration" $(FRONT_END_DIR)/1.4.log; then \
	    echo "rtl-front-end-1.4-fails: FAIL, the 1.4 RTL passed or failed for another reason, see $(FRONT_END_DIR)/1.4.log"; exit 1; fi; \
	  grep -m1 "used before its declaration" $(FRONT_END_DIR)/1.4.log; \
	  echo "rtl-front-end-1.4-fails: the 1.4 RTL fails, as it must"
