Update path by stage
====================

Worst routed slack of each stage of the update path, at the worse of the slow
and fast corners, from the extracted parasitics. The update delay is
D = 8 + I + 2 floor(I/2) = 17 cycles at I = 5, as in the RTL.
Written by ``scripts/update_path_stages.tcl``.

================================  =========  =================  ================
stage                             registers  setup slack (ps)   hold slack (ps)
================================  =========  =================  ================
loopback read                            21              509.2              16.2
slot decode                              27              241.8              18.8
memory reads                            480              266.7              15.8
sample window                           194              167.9               9.7
prediction products                     200               40.9              29.5
prediction sums                          46               65.4              21.1
error                                    24               35.4              20.8
update products                         200               40.5              19.0
delta                                   250              127.6              15.0
accumulator                             480               29.9              15.2
rounded tap                             240              145.5              15.6
precompensator error                    120               31.8              18.3
precompensator products                 328               30.4              14.7
gradient                                116               45.4              15.8
precompensator delta                    100              127.5              16.6
precompensator accumulator              480               34.2              18.1
================================  =========  =================  ================
