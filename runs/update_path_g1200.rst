Update path by stage
====================

Worst routed slack of each stage of the update path, at the worse of the slow
and fast corners, from the extracted parasitics. The update delay is
D = 8 + I + 2 floor(I/2) = 17 cycles at I = 5, as in the RTL.
Written by ``scripts/update_path_stages.tcl``.

================================  =========  =================  ================
stage                             registers  setup slack (ps)   hold slack (ps)
================================  =========  =================  ================
loopback read                            21              453.1              18.4
slot decode                              27              144.2              19.6
memory reads                            480              222.3              15.6
sample window                           194              148.9              17.2
prediction products                     200               32.5              31.3
prediction sums                          46               33.4              16.0
error                                    24               32.8              15.9
update products                         200               36.0              23.3
delta                                   250              104.3              14.5
accumulator                             480               30.3              15.2
rounded tap                             240              119.0              15.3
precompensator error                    120               31.2              15.5
precompensator products                 328               31.1              15.7
gradient                                116               30.8              16.4
precompensator delta                    100               99.7              16.7
precompensator accumulator              480               30.8              14.8
================================  =========  =================  ================
