Update path by stage
====================

Worst routed slack of each stage of the update path, at the worse of the slow
and fast corners, from the extracted parasitics. The update delay is
D = 8 + I + 2 floor(I/2) = 17 cycles at I = 5, as in the RTL.
Written by ``scripts/update_path_stages.tcl``.

================================  =========  =================  ================
stage                             registers  setup slack (ps)   hold slack (ps)
================================  =========  =================  ================
loopback read                            21              435.8              21.5
slot decode                              27              162.2              17.3
memory reads                            480              289.3              15.3
sample window                           194              217.2              15.1
prediction products                     200               43.8              34.0
prediction sums                          46               51.2              20.2
error                                    24               36.7              16.6
update products                         200               49.8              29.6
delta                                   250              125.1              14.6
accumulator                             480               38.0              14.4
rounded tap                             240              143.7              13.7
precompensator error                    120               58.6              17.3
precompensator products                 328               32.8              15.4
gradient                                116               56.0              19.4
precompensator delta                    100              121.9              16.1
precompensator accumulator              480               47.4              18.3
================================  =========  =================  ================
