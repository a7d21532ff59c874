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

# the 1.2 bench, mutants and coverage on the patched RTL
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
