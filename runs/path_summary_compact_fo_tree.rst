Release 3.3 after the clock tree (4_cts), SS, propagated clocks
===============================================================

3352 worst setup endpoints, one path each, from ``path_summary.json``, ``path_summary_gates.json``. Counts under 0 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 0 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
other: u_filter.g_lane[].product[][]         604    0       15.8        cell SLVT   0                 75                    0                            219            116            278             0            7          0         
other: u_sequencer.fr0_addr[]                7      0       24.7        cell RVT    0                 117                   0                            15             563            9               0            12         0         
accumulator                                  480    0       30.3        cell SLVT   0                 86                    0                            45             37             549             0            4          0         
prediction products                          117    0       31.3        cell LVT    0                 78                    0                            240            157            203             0            18         0         
precompensator products                      161    0       32.3        cell LVT    0                 100                   0                            300            131            175             0            2          0         
other: u_precomp.square[]                    11     0       37.1        cell LVT    0                 89                    0                            318            148            162             0            2          0         
other: u_ident.product[][]                   24     0       39.8        cell LVT    0                 96                    0                            299            113            198             0            3          0         
other: u_ident.product_sign[][]              20     0       40.2        cell LVT    0                 84                    0                            324            88             238             0            15         0         
other: u_filter.lane_sum[][]                 86     0       40.9        cell LVT    0                 113                   0                            227            109            252             0            5          0         
other: u_ident.square[]                      11     0       43.0        cell LVT    0                 112                   0                            306            88             218             0            2          0         
prediction sums                              32     0       49.4        cell LVT    0                 130                   0                            330            137            120             0            3          0         
gradient                                     40     0       54.5        cell SLVT   0                 95                    0                            86             50             460             0            4          0         
other: u_capture.lb_data_q[]                 20     0       61.6        cell RVT    448               0                     0                            81             136            43              0            3          0         
precompensator accumulator                   480    0       63.1        cell SLVT   0                 99                    0                            92             62             450             0            4          0         
other: u_config.u_core.read_data_q[]         32     0       65.4        cell SLVT   0                 84                    0                            172            123            279             0            26         0         
error                                        24     0       66.1        cell SLVT   0                 89                    0                            120            13             496             0            2          0         
other: u_taps.tap_wd_q[]                     17     0       93.9        cell RVT    0                 111                   0                            127            331            74              0            10         0         
other: u_ident.errpow_id[]                   11     0       94.6        cell SLVT   0                 86                    0                            47             59             481             0            2          0         
other: u_precomp.errpow_pc[]                 11     0       117.0       cell SLVT   0                 106                   0                            47             50             465             0            2          0         
other: u_capture.cap_data_q[]                151    0       126.5       cell RVT    368               0                     0                            0              199            104             0            6          1         
other: u_ident.error_sign[]                  2      0       130.1       cell SLVT   0                 88                    0                            23             61             493             0            3          0         
rounded tap                                  67     0       135.1       cell RVT    0                 119                   0                            24             420            67              0            9          0         
precompensator delta                         38     0       147.4       cell RVT    0                 125                   0                            95             355            23              0            17         0         
delta                                        73     0       150.9       cell RVT    0                 145                   0                            7              464            7               0            5          0         
other: u_taps.newest_tag_q[]                 12     0       153.1       cell LVT    0                 107                   0                            236            172            128             0            2          0         
other: u_precomp.precomp_tap[]               89     0       155.2       cell RVT    0                 121                   0                            74             428            14              0            2          0         
precompensator error                         29     0       158.8       cell SLVT   0                 90                    0                            142            109            280             0            9          0         
other: u_sequencer.mu_id[]                   27     0       166.3       cell RVT    0                 115                   0                            105            226            148             0            31         0         
other: u_taps.newest_slot_q[]                2      0       167.8       cell LVT    0                 106                   0                            257            166            124             0            1          0         
clock-gate enables                           11     0       171.1       cell RVT    0                 129                   0                            4              148            0               0            9          0         
other: u_sequencer.mu_pc[]                   8      0       171.5       cell RVT    0                 115                   0                            73             230            183             0            25         0         
other: u_sequencer.windows[]                 9      0       171.9       cell RVT    0                 110                   0                            32             478            8               0            2          0         
other: u_sequencer.dac_addr[]                5      0       180.9       cell RVT    0                 114                   0                            94             406            15              0            3          0         
slot decode                                  10     0       181.7       cell RVT    0                 145                   0                            50             391            0               0            9          0         
other: u_ident.square_copy[]                 1      0       183.1       cell RVT    0                 98                    0                            0              497            48              0            8          0         
other: u_ident.square_input[]                1      0       183.4       cell RVT    0                 98                    0                            0              496            48              0            8          0         
other: u_taps.tap_addr_q[]                   4      0       185.2       cell RVT    0                 111                   0                            49             399            52              0            5          0         
other: u_ident.square_split[]                1      0       185.5       cell RVT    0                 98                    0                            0              493            48              0            8          0         
other: tap_data[]                            223    0       186.1       cell RVT    0                 68                    0                            0              88             0               0            2          0         
other: u_precomp.error_sign[]                1      0       186.6       cell SLVT   0                 82                    0                            211            100            239             0            2          0         
other: u_config.u_core.lb_timeout_q[]        8      0       188.2       cell RVT    0                 101                   0                            0              322            205             0            6          0         
other: u_config.u_core.grid_phase_q[]        4      0       188.5       cell RVT    0                 101                   0                            0              322            205             0            6          0         
other: u_config.u_core.lb_skip_q[]           4      0       188.6       cell RVT    0                 101                   0                            0              322            205             0            6          0         
other: u_filter.g_lane[].sample_operand[][]  1      0       191.6       cell RVT    0                 149                   0                            0              458            0               0            20         0         
other: u_sequencer.dropped[]                 2      0       192.0       cell RVT    0                 102                   0                            0              540            0               0            1          0         
other: u_sequencer.ref_addr[]                4      0       192.9       cell RVT    0                 113                   0                            96             394            18              0            3          0         
other: u_taps.state_q[]                      4      0       193.3       cell RVT    0                 111                   0                            43             486            0               0            11         0         
other: u_precomp.g_lane[].filtered[][]       7      0       195.5       cell RVT    0                 120                   0                            15             417            38              0            28         0         
other: u_taps.newest_valid_q                 1      0       196.2       cell LVT    0                 106                   0                            257            116            148             0            1          0         
other: u_taps.newest_known_q                 1      0       197.1       cell LVT    0                 106                   0                            257            115            148             0            1          0         
other: u_capture.dac_wd[]                    13     0       198.5       cell RVT    0                 113                   0                            37             394            18              0            20         0         
other: tap_strobe                            1      0       199.3       cell RVT    0                 74                    0                            0              82             0               0            2          0         
other: u_precomp.square_input[]              1      0       200.0       cell RVT    0                 151                   0                            0              474            0               0            3          0         
other: u_precomp.square_split[]              1      0       200.3       cell RVT    0                 151                   0                            0              467            0               0            3          0         
other: u_capture.cap_valid_q                 1      0       205.7       cell RVT    369               0                     0                            0              195            25              0            15         1         
other: u_capture.ref_stage[]                 5      0       206.0       cell RVT    0                 113                   0                            37             392            18              0            20         0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0       575.3       cell RVT    0                 118                   0                            0              128            0               0            24         0         
other: u_config.u_core.address_q[]           16     0       630.6       cell RVT    0                 90                    0                            0              115            0               0            2          0         
other: u_config.u_mgmt.out_data_q[]          66     0       632.9       cell RVT    875               46                    0                            0              162            0               0            2          0         
other: u_config.u_core.opcode_q[]            2      0       658.8       cell RVT    0                 94                    0                            0              101            0               0            0          0         
other: u_sync_rst_core.stage_q0              1      0       678.8       cell RVT    3                 0                     0                            0              185            0               0            0          0         
other: u_config.u_core.data_high_q[]         8      0       680.3       cell RVT    0                 91                    0                            0              75             0               0            0          0         
other: u_config.u_core.data_middle_q[]       4      0       685.7       cell RVT    0                 89                    0                            0              76             0               0            0          0         
other: u_config.u_mgmt.read_data_q[]         96     0       686.1       cell RVT    0                 102                   0                            0              162            0               0            2          0         
other: u_config.u_core.data_low_q[]          4      0       689.3       cell RVT    0                 89                    0                            0              74             0               0            0          0         
other: u_config.u_sync_core_ready.stage_q0   2      0       718.3       cell RVT    0                 92                    0                            0              19             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0       730.9       cell RVT    0                 97                    0                            0              27             0               0            0          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0       737.5       cell RVT    0                 86                    0                            0              15             0               0            0          0         
other: u_config.u_mgmt.address_q[]           32     0       1565.0      cell RVT    903               45                    0                            0              219            0               0            1          1         
other: u_config.u_mgmt.opcode_q[]            4      0       1647.0      cell RVT    903               47                    0                            0              189            0               0            2          1         
other: u_config.u_mgmt.tag_q[]               16     0       1681.0      cell RVT    903               45                    0                            0              170            0               0            2          1         
other: u_config.u_mgmt.data_q[]              32     0       1694.0      cell RVT    903               46                    0                            0              165            0               0            1          1         
other: u_config.u_mgmt.out_valid_q           1      0       1742.0      cell RVT    1806              0                     0                            0              282            0               0            0          1         
other: u_config.u_mgmt.request_q             2      0       1744.0      cell RVT    902               46                    0                            0              141            0               0            1          0         
other: u_config.u_mgmt.in_ready_q            2      0       1789.0      cell RVT    902               47                    0                            0              125            0               0            1          0         
other: u_config.u_mgmt.state_q[]             6      0       1790.0      cell RVT    903               45                    0                            0              117            0               0            1          0         
other: cfg_out_data[]                        32     0       1840.0      cell RVT    0                 92                    0                            0              113            0               0            3          0         
other: cfg_out_valid                         1      0       1851.0      cell RVT    0                 117                   0                            0              115            0               0            2          0         
other: cfg_in_ready                          1      0       1883.0      cell RVT    0                 95                    0                            0              104            0               0            3          0         
other: config_mgmt_reset_q                   2      0       3628.0      cell RVT    0                 118                   0                            0              38             0               0            14         0         
other: u_sync_rst_mgmt.stage_q0              2      0       3677.0      cell RVT    23                44                    0                            0              60             0               0            13         10        
other: u_config.u_sync_core_ready.sync_q     2      0       3738.0      cell RVT    0                 90                    0                            0              10             0               0            0          0         
other: u_sync_rst_mgmt.sync_q                2      0       3746.0      cell RVT    0                 93                    0                            0              11             0               0            0          0         
other: u_config.u_sync_acknowledge.sync_q    2      0       3748.0      cell RVT    0                 93                    0                            0              11             0               0            0          0         
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 15.8 ps: ``u_ident.model_tap[221]`` to ``u_filter.g_lane[6].product[3][23]``; cell SLVT 375, cell LVT 309, clock-to-output 62, wire 17
- 16.0 ps: ``u_ident.model_tap[122]`` to ``u_filter.g_lane[4].product[0][16]``; cell SLVT 360, cell RVT 200, cell LVT 134, clock-to-output 65, wire 4
- 20.0 ps: ``u_ident.model_tap[221]`` to ``u_filter.g_lane[6].product[3][17]``; cell LVT 290, cell SLVT 281, cell RVT 107, clock-to-output 62, wire 17
- 20.7 ps: ``u_ident.model_tap[122]`` to ``u_filter.g_lane[4].product[0][21]``; cell SLVT 481, cell RVT 148, clock-to-output 65, cell LVT 62, wire 6
- 22.3 ps: ``u_ident.model_tap[221]`` to ``u_filter.g_lane[6].product[3][22]``; cell SLVT 378, cell LVT 296, clock-to-output 62, wire 16
- 22.8 ps: ``u_ident.model_tap[14]`` to ``u_filter.g_lane[0].product[1][22]``; cell SLVT 344, cell RVT 183, cell LVT 179, clock-to-output 68, wire 3
- 23.0 ps: ``u_ident.model_tap[14]`` to ``u_filter.g_lane[0].product[1][21]``; cell SLVT 390, cell RVT 183, cell LVT 117, clock-to-output 68, wire 3
- 23.1 ps: ``u_ident.model_tap[14]`` to ``u_filter.g_lane[0].product[1][20]``; cell SLVT 344, cell RVT 200, cell LVT 143, clock-to-output 68, wire 3
- 23.5 ps: ``u_ident.model_tap[122]`` to ``u_filter.g_lane[4].product[0][20]``; cell SLVT 453, cell RVT 171, clock-to-output 65, cell LVT 62, wire 5
- 24.4 ps: ``u_ident.model_tap[122]`` to ``u_filter.g_lane[4].product[0][23]``; cell SLVT 468, cell LVT 128, cell RVT 104, clock-to-output 65, wire 6
- 24.7 ps: ``u_sequencer.write_phase[0]`` to ``u_sequencer.fr0_addr[4]``; cell RVT 652, clock-to-output 118, wire 10
- 24.8 ps: ``u_ident.model_tap[221]`` to ``u_filter.g_lane[6].product[3][20]``; cell SLVT 355, cell LVT 295, clock-to-output 62, cell RVT 20, wire 17
