# Synthesis and layout programs, and how the flow calls them

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# synthesis: $(call run_synthesis,FILE_LIST,NETLIST,REPORT_DIR,SDC)
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.1
run_synthesis = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SDC=$(4) \
  $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 || (tail -30 $(3)/synth.log; exit 1)

# layout: the flow scripts run on the layout program through OpenROAD's command line
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
run_layout_script = $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit $(1)
