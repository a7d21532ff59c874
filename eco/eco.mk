# Release 1.1: the 1.0 RTL with the patch in eco/, and a metal-only change of the 1.0 layout

ECO_NAME := 1.1
ECO_PATCH := eco/rtl-1.1.patch
ECO_WORK := $(CURDIR)/build/eco/$(ECO_NAME)
ECO_RTL_LIST := $(ECO_WORK)/files.f
# The stamp and its inputs name the 1.0 sources themselves, because a variant's make runs
# with its own STAMPS and with RTL_LIST set to the patched copy.
ECO_RTL_STAMP := $(ECO_WORK)/rtl.sum
ECO_BASE_LIST := rtl/files.f
ECO_BASE_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(ECO_BASE_LIST))

.PHONY: eco-rtl test-1.1 bench-1.1 power-gates-1.1

# patched copy of rtl/, with a file list in the order of rtl/files.f
eco-rtl: $(ECO_RTL_LIST)

$(ECO_RTL_STAMP): FORCE
	@mkdir -p $(ECO_WORK)
	$(call update_stamp,$(ECO_BASE_LIST) $(ECO_BASE_FILES) $(ECO_PATCH))

$(ECO_RTL_LIST): $(ECO_RTL_STAMP)
	rm -rf $(ECO_WORK)/rtl
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	patch -p1 -s -d $(ECO_WORK) < $(ECO_PATCH)
	sed 's#^rtl/#build/eco/$(ECO_NAME)/rtl/#' $(ECO_BASE_LIST) > $@

# the 1.1 bench, mutants and coverage on the patched RTL
test-1.1: $(ECO_RTL_LIST)
	signoff run signoff/iqc_1_1.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/test-1.1

bench-1.1: $(ECO_RTL_LIST)
	signoff run signoff/iqc_1_1.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-1.1

# the 1.1 runs with the clock gates probed, on the patched RTL or on NETLIST=
power-gates-1.1: $(ECO_RTL_LIST)
	$(MAKE) power-gates RTL_LIST=$(ECO_RTL_LIST) POWER_DESIGN=eco/design-1.1.json

# synthesis of the 1.1 RTL: the netlist that equivalence holds the ECO netlist to
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_STAMPS := $(ECO_WORK)/stamps

.PHONY: eco-synth

eco-synth: $(ECO_RTL_LIST)
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_RTL_LIST) SYNTH_DIR=$(ECO_SYNTH_DIR) STAMPS=$(ECO_STAMPS)

# metal-only change of the routed 1.0 database, written as a flow variant of its own
ECO_VARIANT := eco_1_1
ECO_RESULTS := $(FLOW_WORK)/results/asap7/iqc/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/iqc/$(ECO_VARIANT)
METAL_ECO_INPUTS = eco/metal_eco.tcl eco/eco.mk constraints/iqc_func.sdc
# Untouched nets within this distance (um) of a changed net's pins are held while the
# router runs, because its repair passes otherwise move their wires.
ECO_HOLD_MARGIN ?= 10

.PHONY: eco-route eco-gds

eco-route: $(ECO_RESULTS)/6_1_fill.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_STAMPS)/metal_eco.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call update_stamp,$(METAL_ECO_INPUTS))

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.gds $(ECO_STAMPS)/metal_eco.sum
	@mkdir -p $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl \
	  IQC_ECO_INPUT=$(FLOW_RESULTS)/6_final.odb IQC_ECO_OUTPUT=$@ IQC_ECO_REPORT=$(ECO_RESULTS)/metal_eco.txt \
	  IQC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_LOG_NAME_STEM=5_4_metal_eco > /dev/null
	@grep -q "^metal ECO: database written" $(ECO_LOGS)/5_4_metal_eco.log || \
	  (rm -f $@; tail -30 $(ECO_LOGS)/5_4_metal_eco.log; exit 1)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	@cat $(ECO_RESULTS)/metal_eco.txt

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# the project's own checks on the changed layout; the routed check reads the list of
# spares that the change uses, and the stage table goes to a file of its own
ECO_STAGE_TABLE := $(CURDIR)/runs/update_path_1.1.rst
ECO_OWN_VARS = ROUTED_RESULTS=$(ECO_RESULTS) SPARE_CHANGE=$(ECO_RESULTS)/metal_eco.txt STAGE_TABLE=$(ECO_STAGE_TABLE) \
  LAYOUT_SYNTH_DIR=$(SYNTH_DIR) RTL_LIST=$(ECO_RTL_LIST) SYNTH_DIR=$(ECO_SYNTH_DIR) POWER_DESIGN=eco/design-1.1.json

.PHONY: own-checks-1.1

# The gate rules also run on the changed layout's netlist, which sign-off's bench
# checks at the memory pins only.
own-checks-1.1: eco-gds eco-synth
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory power-gates $(ECO_OWN_VARS) NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	exit $$status

# the whole sign-off run on the changed layout, then the own checks on it
.PHONY: signoff-1.1 views-1.1 release-1.1

signoff-1.1: eco-gds eco-synth
	@status=0; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/iqc_1_1.toml || status=1; \
	$(MAKE) --no-print-directory own-checks-1.1 || status=1; \
	exit $$status

# Views of 1.1, and of the 1.0 layout from the same writer, whose abstracts must be equal.
views-1.1: eco-gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(ECO_RESULTS) VIEW_DIR=$(CURDIR)/build/views-1.1 \
	  TRIAL_DIR=$(CURDIR)/build/trial_top-1.1
	$(MAKE) --no-print-directory compare-lef LEF_BASE=$(CURDIR)/build/views/iqc.lef LEF_NEW=$(CURDIR)/build/views-1.1/iqc.lef

# Release 1.1: the 1.0 layout rebuilt, the change applied, sign-off at the release
# bars with every recorded figure, the own checks, then the views.
release-1.1:
	$(MAKE) --no-print-directory signoff-1.1 SIGNOFF_RUN_ARGS=--release
	$(MAKE) --no-print-directory views-1.1

# picture of the change: old wires grey, new wires red, the spares used blue
PYTHON_EXE ?= python3

.PHONY: eco-picture

eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --base-def $(FLOW_RESULTS)/6_final.def --changed-def $(ECO_RESULTS)/6_final.def \
	  --change $(ECO_RESULTS)/metal_eco.txt --lef-dir $(PLATFORM_DIR)/lef --output $(CURDIR)/runs/eco_1.1.png

# memory accesses and gate-open edges of the workload, with the gates probed, on the
# 1.0 RTL and then the 1.1 RTL
.PHONY: power-totals

power-totals: $(ECO_RTL_LIST)
	$(MAKE) --no-print-directory power-gates POWER_RUNS=case=workload POWER_DIR=$(VERIF_DIR)/power_totals_1.0
	$(MAKE) --no-print-directory power-gates POWER_RUNS=case=workload POWER_DIR=$(VERIF_DIR)/power_totals_1.1 \
	  RTL_LIST=$(ECO_RTL_LIST) POWER_DESIGN=eco/design-1.1.json
