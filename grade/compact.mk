# Compact derivative: the 1.1 RTL (eco/rtl-1.1.patch on rtl/) laid out anew as the flow
# variant compact, in an outline of 85% of the area, with every pin from the pin plan

COMPACT_VARIANT := compact
COMPACT_WORK := $(CURDIR)/build/compact
COMPACT_RESULTS := $(FLOW_WORK)/results/asap7/iqc/$(COMPACT_VARIANT)
COMPACT_REPORTS := $(FLOW_WORK)/reports/asap7/iqc/$(COMPACT_VARIANT)
COMPACT_VARS = FLOW_VARIANT=$(COMPACT_VARIANT) RTL_LIST=$(ECO_RTL_LIST) SYNTH_DIR=$(COMPACT_WORK)/synth \
  STAMPS=$(COMPACT_WORK)/stamps

# floorplan targets of the outline, for the floorplan and routed checks
COMPACT_FLOORPLAN_ARGS = --die-area "0 0 163.350 130.680" --core-area "2.160 2.160 161.190 128.520" \
  --utilization 0.64 --max-die-area 21350
COMPACT_ROUTED_ARGS = --max-utilization-pct 75

.PHONY: compact-synth compact-place compact-cts compact-grt compact-gds compact-timing compact-path-summary \
  compact-images compact-check compact-floorplan

# each stage of the derivative, from the stage whose inputs changed
compact-synth compact-place compact-cts compact-grt compact-gds compact-timing compact-path-summary compact-images \
compact-check compact-floorplan: $(ECO_RTL_LIST)
	$(MAKE) --no-print-directory $(COMPACT_TARGET_$@) $(COMPACT_VARS) PLACEMENT_IMAGE=$(CURDIR)/runs/placement_compact.png \
	  LAYOUT_IMAGE=layout_compact CONGESTION_IMAGE=$(CURDIR)/runs/congestion_compact.png \
	  FLOORPLAN_ARGS='$(COMPACT_FLOORPLAN_ARGS)'

COMPACT_TARGET_compact-synth = synth
COMPACT_TARGET_compact-place = place
COMPACT_TARGET_compact-cts = cts
COMPACT_TARGET_compact-grt = grt
COMPACT_TARGET_compact-gds = gds
COMPACT_TARGET_compact-timing = flow-timing
COMPACT_TARGET_compact-path-summary = path-summary
COMPACT_TARGET_compact-images = flow-image congestion-image layout-image
COMPACT_TARGET_compact-check = flow-check
COMPACT_TARGET_compact-floorplan = floorplan

# the pin plan as place_pin commands (generated, committed with its generator)
.PHONY: pin-plan pin-plan-check pin-plan-selftest

pin-plan:
	$(PYTHON) scripts/pin_plan.py tcl --plan flow/pin_plan.toml > flow/pin_plan.tcl.new
	mv flow/pin_plan.tcl.new flow/pin_plan.tcl

# the routed pins against the plan, then the same check on a copy with two pins swapped,
# which must fail
PIN_PLAN_DEF ?= $(COMPACT_RESULTS)/6_final.def

pin-plan-check:
	$(PYTHON) scripts/pin_plan.py tcl --plan flow/pin_plan.toml | cmp -s - flow/pin_plan.tcl || \
	  (echo "pin plan: flow/pin_plan.tcl is not what flow/pin_plan.toml gives, run make pin-plan"; exit 1)
	$(PYTHON) scripts/pin_plan.py check --plan flow/pin_plan.toml --def $(PIN_PLAN_DEF)

pin-plan-selftest:
	@mkdir -p $(COMPACT_WORK)
	sed -e 's/^\( *- \)cap_data\[7\] /\1SWAP_A /' -e 's/^\( *- \)cap_data\[8\] /\1cap_data[7] /' \
	  -e 's/^\( *- \)SWAP_A /\1cap_data[8] /' $(PIN_PLAN_DEF) > $(COMPACT_WORK)/pins_swapped.def
	@! cmp -s $(PIN_PLAN_DEF) $(COMPACT_WORK)/pins_swapped.def || (echo "pin plan self-test: nothing swapped"; exit 1)
	@if $(PYTHON) scripts/pin_plan.py check --plan flow/pin_plan.toml --def $(COMPACT_WORK)/pins_swapped.def; then \
	  echo "pin plan self-test: FAIL, two swapped pins passed"; exit 1; \
	else echo "pin plan self-test: the swapped copy fails, as it must"; fi

# the project's own checks on the derivative's layout, with the gate rules on its netlist
COMPACT_STAGE_TABLE := $(CURDIR)/runs/update_path_compact.rst
COMPACT_OWN_VARS = $(COMPACT_VARS) STAGE_TABLE=$(COMPACT_STAGE_TABLE) POWER_DESIGN=eco/design-1.1.json \
  FLOORPLAN_ARGS='$(COMPACT_FLOORPLAN_ARGS)' ROUTED_ARGS='$(COMPACT_ROUTED_ARGS)'

.PHONY: own-checks-compact signoff-compact views-compact release-3.0

own-checks-compact: compact-gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(COMPACT_OWN_VARS) || status=1; \
	$(MAKE) --no-print-directory power-gates $(COMPACT_OWN_VARS) NETLIST=$(COMPACT_RESULTS)/6_final.v \
	  POWER_DIR=$(VERIF_DIR)/power_gates_compact || status=1; \
	$(MAKE) --no-print-directory pin-plan-check || status=1; \
	$(MAKE) --no-print-directory pin-plan-selftest || status=1; \
	exit $$status

# The whole sign-off run on the derivative, then its own checks. The frozen check reads
# the routed 1.0 layout, so that is built too.
signoff-compact: compact-gds gds
	@status=0; \
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_ARGS) signoff/iqc_compact.toml || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	exit $$status

# the derivative's views and trial top, and its abstract against the one of 1.1: the
# same pins, layers, shapes and supply pins, in another outline and other places
views-compact: compact-gds
	test -s $(CURDIR)/build/views-1.1/iqc.lef || $(MAKE) --no-print-directory views-1.1
	$(MAKE) --no-print-directory views $(COMPACT_VARS) VIEW_DIR=$(CURDIR)/build/views-compact \
	  TRIAL_DIR=$(CURDIR)/build/trial_top-compact
	$(MAKE) --no-print-directory compare-lef LEF_BASE=$(CURDIR)/build/views-1.1/iqc.lef \
	  LEF_NEW=$(CURDIR)/build/views-compact/iqc.lef COMPARE_LEF_ARGS=--same-pins

# Release 3.0: the derivative laid out, sign-off at the release bars with every recorded
# figure, the own checks, then the views
release-3.0:
	$(MAKE) --no-print-directory signoff-compact SIGNOFF_RUN_ARGS=--release
	$(MAKE) --no-print-directory views-compact

# CI: the derivative through placement, held to its floorplan targets and its pin plan,
# with the plan check seen to fail on a swapped copy, and the early sign-off run
.PHONY: ci-flow-compact

ci-flow-compact: compact-place
	$(MAKE) --no-print-directory compact-check
	$(MAKE) --no-print-directory pin-plan-check pin-plan-selftest PIN_PLAN_DEF=$(COMPACT_RESULTS)/placed.def
	signoff run -j $(FLOW_THREADS) signoff/iqc_compact.toml --early $(COMPACT_RESULTS)/placed.def
