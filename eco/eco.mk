# Release 1.1: the 1.0 RTL with the patch in eco/, and a metal-only change of the 1.0 layout

ECO_NAME := 1.1
ECO_PATCH := eco/rtl-1.1.patch
ECO_WORK := $(CURDIR)/build/eco/$(ECO_NAME)
ECO_RTL_LIST := $(ECO_WORK)/files.f
ECO_RTL_STAMP := $(STAMPS)/eco_rtl.sum

.PHONY: eco-rtl test-1.1 bench-1.1 power-gates-1.1

# patched copy of rtl/, with a file list in the order of rtl/files.f
eco-rtl: $(ECO_RTL_LIST)

$(ECO_RTL_STAMP): FORCE
	$(call update_stamp,$(RTL_LIST) $(RTL_FILES) $(ECO_PATCH))

$(ECO_RTL_LIST): $(ECO_RTL_STAMP)
	rm -rf $(ECO_WORK)/rtl
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	patch -p1 -s -d $(ECO_WORK) < $(ECO_PATCH)
	sed 's#^rtl/#build/eco/$(ECO_NAME)/rtl/#' $(RTL_LIST) > $@

# the 1.1 bench, mutants and coverage on the patched RTL
test-1.1: $(ECO_RTL_LIST)
	signoff run signoff/iqc_1_1.toml --only design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/test-1.1

bench-1.1: $(ECO_RTL_LIST)
	signoff run signoff/iqc_1_1.toml --only design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench-1.1

# the 1.1 runs with the clock gates probed, on the patched RTL or on NETLIST=
power-gates-1.1: $(ECO_RTL_LIST)
	$(MAKE) power-gates RTL_LIST=$(ECO_RTL_LIST) POWER_DESIGN=eco/design-1.1.json
