# Lofoten-IQC

.PHONY: all test model-test bench ci-flow check-placed signoff own-checks views trial-top compare-lef release

all: place

include flow.mk
-include tools/verif.mk
include eco/eco.mk
include grade/g1200.mk
include grade/compact.mk
include grade/compact_lp.mk
include grade/memory_gates.mk
include grade/compact_sc.mk
include grade/compact_fo.mk
include tests/cases/vectors.mk

SIGNOFF_THREADS ?= 8
SIGNOFF_OUT ?= build/signoff/test
SIGNOFF_RUN_ARGS ?=

# The project's test: model self-test and the vectors regenerated, then sign-off's lock,
# design, bench, mutant and coverage checks on the 1.0 RTL, on the 1.1 RTL with its power
# rules, on the 1.2, 1.3 and 1.5 RTL, and the 1.1 RTL's bench at the 1.2 GHz grade's period,
# three runs at a time; then the directed testbench on the 1.5 RTL at I = 5, 3 and 4 and,
# failing, on the 1.3 RTL and on the 1.4 RTL at I = 4; the sign-off bench on the 1.5 RTL at
# I = 3 and 4 and, failing, on the 1.4 RTL at I = 4; the front-end check of the 1.5 RTL and,
# failing, of the 1.4 RTL.
TEST_JOBS ?= 3
TEST_THREADS ?= 5

.PHONY: test-runs test-1.0

test: model-test vectors-check
	$(MAKE) --no-print-directory -j $(TEST_JOBS) test-runs SIGNOFF_THREADS=$(TEST_THREADS)
	$(MAKE) --no-print-directory directed directed-intervals directed-1.3-fails directed-1.4-fails
	$(MAKE) --no-print-directory bench-intervals bench-1.4-i4-fails
	$(MAKE) --no-print-directory rtl-front-end rtl-front-end-1.4-fails

test-runs: test-1.0 test-1.1 test-g1200 test-1.2 test-1.3 test-1.5

test-1.0:
	signoff run signoff/iqc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)

model-test:
	python3 -m unittest discover -s tests/model

bench:
	signoff run signoff/iqc.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

# the flow through placement, held to the floorplan, supply and constraint rules
ci-flow: place
	$(MAKE) flow-check check-placed signoff-early equiv

check-placed:
	LAYOUT_DEF=$(FLOW_RESULTS)/placed.def FLOW_HOME=$(FLOW_HOME) \
	  $(call run_layout_script,scripts/check_placed.tcl) > $(FLOW_REPORTS)/check_placed.log 2>&1 || \
	  (grep -E '^(MISS|rule|check_placed)' $(FLOW_REPORTS)/check_placed.log; exit 1)
	@grep -E '^(rule|check_placed)' $(FLOW_REPORTS)/check_placed.log

# the whole sign-off run on the layout, then the project's own checks; every one runs
signoff: gds
	@status=0; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/iqc.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) routed-check || status=1; \
	$(MAKE) routed-check-selftest || status=1; \
	$(MAKE) stage-table || status=1; \
	$(MAKE) port-hold || status=1; \
	$(MAKE) scan-sim NETLIST=$(ROUTED_RESULTS)/6_final.v || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) power-gates || status=1; \
	$(MAKE) equiv EQUIV_DB=$(ROUTED_RESULTS)/6_final.odb || status=1; \
	exit $$status

# hand-off views: GDS, LEF abstract, Liberty at three corners, netlist, SPEF and SDC
# A later release that reuses this layout (a metal-only change) gives its own results
# and folders, for example VIEW_RESULTS=$(FLOW_WORK)/results/asap7/iqc/eco_1_1
# VIEW_DIR=build/views-1.1 TRIAL_DIR=build/trial_top-1.1. Only the default results
# folder is built here, and any other must already hold the final files.
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_DIR ?= $(CURDIR)/build/views
VIEW_FILES = $(addprefix $(VIEW_RESULTS)/6_final.,odb spef gds)

# The views' SDC states the core period, which the source reads from IQC_CORE_PERIOD.
VIEW_PERIOD = sed 's/^set core_period .*/set core_period $(or $(IQC_CORE_PERIOD),888.9)/'

# The models take the functional SDC without the clock ports' driving cell, which
# write_timing_model would count into every arc; the top's own tree drives those pins.
views: $(if $(filter $(abspath $(FLOW_RESULTS)),$(abspath $(VIEW_RESULTS))),gds)
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	@mkdir -p $(VIEW_DIR)
	grep -v 'set_driving_cell .* $$clock_ports' constraints/iqc_func.sdc | $(VIEW_PERIOD) > $(VIEW_DIR)/views.sdc
	@! grep -q 'clock_ports$$' $(VIEW_DIR)/views.sdc || (echo "views: the clock driving cell is still in views.sdc"; exit 1)
	@for corner in slow typical fast; do \
	  LAYOUT_DB=$(VIEW_RESULTS)/6_final.odb SPEF=$(VIEW_RESULTS)/6_final.spef CORNER=$$corner VIEW_SDC=$(VIEW_DIR)/views.sdc VIEW_DIR=$(VIEW_DIR) \
	    FLOW_HOME=$(FLOW_HOME) $(call run_layout_script,scripts/write_views.tcl) > $(VIEW_DIR)/$$corner.log 2>&1 \
	    || (tail -20 $(VIEW_DIR)/$$corner.log; exit 1); \
	  grep '^views:' $(VIEW_DIR)/$$corner.log; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/iqc.gds
	cp $(VIEW_RESULTS)/6_final.spef $(VIEW_DIR)/iqc.spef
	$(VIEW_PERIOD) < constraints/iqc_func.sdc > $(VIEW_DIR)/iqc_func.sdc
	cp constraints/iqc_shift.sdc $(VIEW_DIR)/
	$(PYTHON) scripts/derate_model.py $(VIEW_DIR)/iqc_slow.lib --factor 1.05
	$(PYTHON) scripts/derate_model.py $(VIEW_DIR)/iqc_fast.lib --factor 0.95
	$(PYTHON) scripts/view_manifest.py $(VIEW_DIR) > $(VIEW_DIR)/manifest.rst
	$(MAKE) trial-top VIEW_RESULTS=$(VIEW_RESULTS) VIEW_DIR=$(VIEW_DIR) TRIAL_DIR=$(TRIAL_DIR)

# trial top with an R0 and an MY copy, read from the views alone, its port timing held
# to the routed block's at SS (setup) and FF (hold), then a supply grid landed on both
TRIAL_DIR ?= $(CURDIR)/build/trial_top
TRIAL_TOLERANCE ?= 5

trial-top:
	@mkdir -p $(TRIAL_DIR)
	@status=0; for corner in slow fast; do \
	  LAYOUT_DB=$(VIEW_RESULTS)/6_final.odb SPEF=$(VIEW_RESULTS)/6_final.spef SDC=$(VIEW_DIR)/views.sdc CORNER=$$corner \
	    FIGURES=$(TRIAL_DIR)/block_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	    $(call run_layout_script,scripts/port_timing.tcl) > $(TRIAL_DIR)/block_$$corner.log 2>&1 || status=1; \
	  grep -E '^(MISS|port timing)' $(TRIAL_DIR)/block_$$corner.log || status=1; \
	done; \
	for corner in slow typical fast; do \
	  VIEW_DIR=$(VIEW_DIR) TOP_DIR=$(TRIAL_DIR) CORNER=$$corner BLOCK_FIGURES=$(TRIAL_DIR)/block_$$corner.txt \
	    TOLERANCE=$(TRIAL_TOLERANCE) FLOW_HOME=$(FLOW_HOME) \
	    $(call run_layout_script,scripts/trial_top.tcl) > $(TRIAL_DIR)/top_$$corner.log 2>&1 || status=1; \
	  grep -E '^(MISS|trial top)' $(TRIAL_DIR)/top_$$corner.log || status=1; \
	done; \
	VIEW_DIR=$(VIEW_DIR) TOP_DIR=$(TRIAL_DIR) FLOW_HOME=$(FLOW_HOME) \
	  $(call run_layout_script,scripts/trial_grid.tcl) > $(TRIAL_DIR)/grid.log 2>&1 || status=1; \
	grep -E '^(MISS|trial grid)' $(TRIAL_DIR)/grid.log || status=1; \
	exit $$status

# the abstracts of two releases, which must be equal apart from comment lines
LEF_BASE ?= $(CURDIR)/build/views/iqc.lef
LEF_NEW ?= $(CURDIR)/build/views-1.1/iqc.lef
COMPARE_LEF_ARGS ?=

compare-lef:
	$(PYTHON) scripts/compare_lef.py $(COMPARE_LEF_ARGS) $(LEF_BASE) $(LEF_NEW)

# the release: the whole sign-off run at the release bars, which also holds every
# figure to runs/signoff.csv, the project's own checks, then the hand-off views
release:
	$(MAKE) signoff SIGNOFF_RUN_ARGS=--release
	$(MAKE) views
