Update path by stage
====================

Worst routed slack of each stage of the update path, at the worse of the slow
and fast corners, from the extracted parasitics. The update delay is
D = 8 + I + 2 floor(I/2) = 17 cycles at I = 5, as in the RTL.
Written by ``scripts/update_path_stages.tcl``.

================================  =========  =================  ================
stage                             registers  setup slack (ps)   hold slack (ps)
================================  =========  =================  ================
loopback read                            21              546.4              15.9
slot decode                              36              194.6              17.2
memory reads                            480              240.1              13.9
sample window                           212              415.7              12.8
prediction products                     200               35.0              22.0
prediction sums                          46               31.9              15.3
error                                    24               32.7              16.3
update products                         200               38.2              18.1
delta                                   250              136.9              16.0
accumulator                             480               32.1              16.5
rounded tap                             240              126.2              13.9
precompensator error                    216              161.4              16.7
precompensator products                 328               29.4              15.7
gradient                                124               30.8              16.6
precompensator delta                    100              133.1              16.0
precompensator accumulator              480               30.7              16.6
================================  =========  =================  ================
