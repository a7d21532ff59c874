# Speed grade 1.2 GHz: the 1.1 RTL (eco/rtl-1.1.patch on rtl/) laid out anew as the flow
# variant g1200, with clk_core at 833.3 ps and the pins of the 1.0 and 1.1 layouts

G1200_VARIANT := g1200
G1200_WORK := $(CURDIR)/build/g1200
G1200_PERIOD := $(shell sed -n 's/^export IQC_CORE_PERIOD = //p' flow/g1200.mk)
G1200_RESULTS := $(FLOW_WORK)/results/asap7/iqc/$(G1200_VARIANT)
G1200_VARS = FLOW_VARIANT=$(G1200_VARIANT) IQC_CORE_PERIOD=$(G1200_PERIOD) RTL_LIST=$(ECO_RTL_LIST) \
  SYNTH_DIR=$(G1200_WORK)/synth STAMPS=$(G1200_WORK)/stamps

.PHONY: g1200-synth g1200-place g1200-cts g1200-grt g1200-gds g1200-timing g1200-path-summary g1200-images

# each stage of the grade, from the stage whose inputs changed
g1200-synth g1200-place g1200-cts g1200-grt g1200-gds g1200-timing g1200-path-summary g1200-images: $(ECO_RTL_LIST)
	@test -n "$(G1200_PERIOD)" || (echo "g1200: flow/g1200.mk sets no IQC_CORE_PERIOD"; exit 1)
	$(MAKE) --no-print-directory $(G1200_TARGET_$@) $(G1200_VARS) PLACEMENT_IMAGE=$(CURDIR)/runs/placement_g1200.png \
	  LAYOUT_IMAGE=layout_g1200

G1200_TARGET_g1200-synth = synth
G1200_TARGET_g1200-place = place
G1200_TARGET_g1200-cts = cts
G1200_TARGET_g1200-grt = grt
G1200_TARGET_g1200-gds = gds
G1200_TARGET_g1200-timing = flow-timing
G1200_TARGET_g1200-path-summary = path-summary
G1200_TARGET_g1200-images = flow-image layout-image

# the grade's bench at its period, on the 1.1 RTL
.PHONY: test-g1200

test-g1200: $(ECO_RTL_LIST)
	signoff run signoff/iqc_g1200.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-g1200

# the project's own checks on the grade's layout, with the gate rules on its netlist too
G1200_STAGE_TABLE := $(CURDIR)/runs/update_path_g1200.rst
G1200_OWN_VARS = $(G1200_VARS) STAGE_TABLE=$(G1200_STAGE_TABLE) POWER_DESIGN=grade/design-g1200.json

.PHONY: own-checks-g1200 signoff-g1200 views-g1200 release-2.0

own-checks-g1200: g1200-gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(G1200_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory power-gates $(G1200_OWN_VARS) NETLIST=$(G1200_RESULTS)/6_final.v \
	  POWER_DIR=$(VERIF_DIR)/power_gates_g1200 || status=1; \
	exit $$status

# The whole sign-off run on the grade, then its own checks. The frozen check reads the
# routed 1.0 layout, so that is built too.
signoff-g1200: g1200-gds gds
	@status=0; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/iqc_g1200.toml || status=1; \
	$(MAKE) --no-print-directory own-checks-g1200 || status=1; \
	exit $$status

# the grade's views and trial top, and its abstract against the one of 1.1
views-g1200: g1200-gds
	test -s $(CURDIR)/build/views-1.1/iqc.lef || $(MAKE) --no-print-directory views-1.1
	$(MAKE) --no-print-directory views $(G1200_VARS) VIEW_DIR=$(CURDIR)/build/views-g1200 TRIAL_DIR=$(CURDIR)/build/trial_top-g1200
	$(MAKE) --no-print-directory compare-lef LEF_BASE=$(CURDIR)/build/views-1.1/iqc.lef LEF_NEW=$(CURDIR)/build/views-g1200/iqc.lef

# Release 2.0: the grade laid out, sign-off at the release bars with every recorded
# figure, the own checks, then the views
release-2.0:
	$(MAKE) --no-print-directory signoff-g1200 SIGNOFF_RUN_ARGS=--release
	$(MAKE) --no-print-directory views-g1200

# the pin list, from the routed 1.0 layout (generated, committed with its generator)
.PHONY: pin-places

pin-places: gds
	$(PYTHON) scripts/pin_places.py --def $(FLOW_WORK)/results/asap7/iqc/base/6_final.def > flow/pin_places.tcl
