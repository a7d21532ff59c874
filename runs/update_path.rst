Update path by stage
====================

Worst routed slack of each stage of the update path, at the worse of the slow
and fast corners, from the extracted parasitics. The update delay is
D = 8 + I + 2 floor(I/2) = 17 cycles at I = 5, as in the RTL.
Written by ``scripts/update_path_stages.tcl``.

================================  =========  =================  ================
stage                             registers  setup slack (ps)   hold slack (ps)
================================  =========  =================  ================
loopback read                            21              501.8              20.1
slot decode                              27              171.8              20.8
memory reads                            480              216.3              14.6
sample window                           194              234.8              16.7
prediction products                     200               26.4              68.2
prediction sums                          46               22.6              17.2
error                                    24               19.7              17.8
update products                         200               27.0              18.6
delta                                   250              153.8              15.8
accumulator                             480               23.4              16.3
rounded tap                             240              153.9              15.7
precompensator error                    120              107.2              14.9
precompensator products                 328               20.6              16.5
gradient                                116               28.7              15.2
precompensator delta                    100              162.9              14.6
precompensator accumulator              480               29.9              15.6
================================  =========  =================  ================
