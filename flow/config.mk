# Lofoten-IQC layout settings (OpenROAD flow scripts)

IQC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IQC_ROOT := $(abspath $(IQC_FLOW_DIR)/..)

# design
export DESIGN_NAME = iqc
export DESIGN_NICKNAME = iqc
export PLATFORM = asap7
export FLOW_VARIANT = base

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(IQC_ROOT)/build/flow/synth/iqc.v
export SDC_FILE = $(IQC_ROOT)/constraints/iqc_func.sdc
export POST_SYNTH_TCL = $(IQC_FLOW_DIR)/flow_constraints.tcl

# libraries, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MEMORIES = fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline was frozen at the RTL freeze (commit d55b631) and is the one the top
# level floorplans against, so it stays fixed whatever the netlist. The plan's
# floorplan section derives it.
export DIE_AREA = 0 0 177.174 141.750
export CORE_AREA = 2.160 2.160 175.014 139.590
export POST_FLOORPLAN_TCL = $(IQC_FLOW_DIR)/scan_swap.tcl

# pins
export IO_CONSTRAINTS = $(IQC_FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(IQC_FLOW_DIR)/pins.tcl

# memories and keep-outs
export MACRO_PLACEMENT_TCL = $(IQC_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 5
export TAPCELL_TCL = $(IQC_FLOW_DIR)/tapcell.tcl
include $(IQC_FLOW_DIR)/spare.mk

# power grid
export PDN_TCL = $(IQC_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.25
# The chains are stitched once the pins hold the port registers at the edges, since
# before that the positions of the west band's registers are far from their last.
export POST_GLOBAL_PLACE_TCL = $(IQC_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(IQC_FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# later stages, each in a file of its own so that a change reruns only its stage
include $(IQC_FLOW_DIR)/cts.mk
include $(IQC_FLOW_DIR)/route.mk

# a variant's own settings, read last so that they win over those above
ifeq ($(FLOW_VARIANT),g1200)
include $(IQC_FLOW_DIR)/g1200.mk
endif
ifeq ($(FLOW_VARIANT),compact)
include $(IQC_FLOW_DIR)/compact.mk
endif
ifeq ($(FLOW_VARIANT),compact_lp)
include $(IQC_FLOW_DIR)/compact_lp.mk
endif
ifeq ($(FLOW_VARIANT),compact_sc)
include $(IQC_FLOW_DIR)/compact_sc.mk
endif
ifeq ($(FLOW_VARIANT),compact_fo)
include $(IQC_FLOW_DIR)/compact_fo.mk
endif
