# Spare cells for metal-only changes

export POST_TAPCELL_TCL = $(IQC_FLOW_DIR)/spare_cells.tcl

# grid over the core
# A cluster stands at the centre of each of 9 by 9 equal tiles, unless the square of
# twice the clearance around that centre reaches a memory's keep-out or a placement
# blockage. Its cells lie within the clearance of the centre.
export IQC_SPARE_COLUMNS = 9
export IQC_SPARE_ROWS = 9
export IQC_SPARE_CLEARANCE = 2.0

# cells of one cluster, as kind:cell:count:tie
# NAND inputs go low and NOR inputs high so that each leaks through two transistors
# in series. The kit has no 2:1 mux, so the AO22 stands in, its select inverted by one
# of the cluster's inverters. The flop is the scan flop of the block's own registers,
# although SDF* is barred from synthesis and repair, so that the layout keeps one flop
# cell and a change can stitch the spare into a chain. Its clock, data and scan pins are
# tied low, so the spares add no load to a clock tree and stay off the chains.
export IQC_SPARE_CLUSTER = \
  nand2:NAND2x1_ASAP7_75t_R:2:low \
  nor2:NOR2x1_ASAP7_75t_R:2:high \
  inv:INVx2_ASAP7_75t_R:2:high \
  buf:BUFx2_ASAP7_75t_R:2:high \
  ao22:AO22x1_ASAP7_75t_R:1:low \
  ao21:AO21x1_ASAP7_75t_R:1:low \
  aoi21:AOI21x1_ASAP7_75t_R:1:low \
  flop:SDFHx1_ASAP7_75t_R:1:low
