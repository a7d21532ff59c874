Update path by stage
====================

Worst routed slack of each stage of the update path, at the worse of the slow
and fast corners, from the extracted parasitics. The update delay is
D = 8 + I + 2 floor(I/2) = 17 cycles at I = 5, as in the RTL.
Written by ``scripts/update_path_stages.tcl``.

================================  =========  =================  ================
stage                             registers  setup slack (ps)   hold slack (ps)
================================  =========  =================  ================
loopback read                            21              490.9              17.2
slot decode                              27              163.5              19.3
memory reads                            480              283.6              15.9
sample window                           194              153.7              14.8
prediction products                     200               44.0              19.9
prediction sums                          46               32.8              16.1
error                                    24               38.1              18.0
update products                         200               28.6              23.1
delta                                   250              113.3              13.5
accumulator                             480               39.4              15.1
rounded tap                             240              180.3              15.3
precompensator error                    120              110.7              16.6
precompensator products                 328               29.5              15.9
gradient                                116               37.1              15.8
precompensator delta                    100              129.4              17.1
precompensator accumulator              480               33.5              15.0
================================  =========  =================  ================
