Update path by stage
====================

Worst routed slack of each stage of the update path, at the worse of the slow
and fast corners, from the extracted parasitics. The update delay is
D = 8 + I + 2 floor(I/2) = 17 cycles at I = 5, as in the RTL.
Written by ``scripts/update_path_stages.tcl``.

================================  =========  =================  ================
stage                             registers  setup slack (ps)   hold slack (ps)
================================  =========  =================  ================
loopback read                            21              530.2              19.1
slot decode                              27              235.0              21.8
memory reads                            480              199.4              15.7
sample window                           194              248.4              16.2
prediction products                     200               37.7              16.4
prediction sums                          46               58.2              16.5
error                                    24               36.6              15.7
update products                         200               35.0              21.7
delta                                   250              149.5              15.7
accumulator                             480               33.1              15.3
rounded tap                             240              147.2              15.4
precompensator error                    120              112.3              15.7
precompensator products                 328               29.9              14.8
gradient                                116               38.6              16.8
precompensator delta                    100              133.4              15.6
precompensator accumulator              480               31.8              16.4
================================  =========  =================  ================
