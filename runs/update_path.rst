Update path by stage
====================

Worst routed slack of each stage of the update path, at the worse of the slow
and fast corners, from the extracted parasitics. The update delay is
D = 8 + I + 2 floor(I/2) = 17 cycles at I = 5, as in the RTL.
Written by ``scripts/update_path_stages.tcl``.

================================  =========  =================  ================
stage                             registers  setup slack (ps)   hold slack (ps)
================================  =========  =================  ================
loopback read                            21              489.6              18.6
slot decode                              27              208.7              21.9
memory reads                            480              171.1              15.5
sample window                           194              157.1              16.2
prediction products                     200               36.7              60.1
prediction sums                          46               28.5              15.7
error                                    24               41.1              15.5
update products                         200               22.8              31.4
delta                                   250              155.1              15.5
accumulator                             480               29.7              14.5
rounded tap                             240              151.0              15.4
precompensator error                    120              111.6              15.7
precompensator products                 328               26.2              15.9
gradient                                116               26.1              17.7
precompensator delta                    100              100.1              17.8
precompensator accumulator              480               36.5              15.9
================================  =========  =================  ================
