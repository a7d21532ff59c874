Grade g1200, placed, ideal clocks
=================================

3342 worst setup endpoints, one path each, from ``path_summary.json``. Counts under 30 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  =======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 30 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  =======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
precompensator products                      193    17       20.0        cell LVT    0                 77                    0                            274            143            184             0            2          0         
other: u_filter.g_lane[].product[][]         632    67       23.1        cell LVT    0                 67                    0                            226            153            237             0            7          0         
prediction sums                              29     3        25.1        cell RVT    0                 84                    0                            237            235            117             0            3          0         
other: u_filter.lane_sum[][]                 88     2        26.6        cell SLVT   0                 88                    0                            226            102            263             0            3          0         
other: u_ident.square[]                      10     1        26.7        cell RVT    0                 63                    0                            176            255            170             0            2          0         
other: u_ident.product[][]                   57     5        27.2        cell SLVT   0                 62                    0                            263            79             296             0            3          0         
prediction products                          81     6        27.6        cell LVT    0                 80                    0                            257            75             263             0            12         0         
accumulator                                  480    0        30.3        cell SLVT   0                 62                    0                            40             2              590             0            4          0         
other: u_precomp.square[]                    9      0        31.2        cell LVT    0                 83                    0                            353            148            81              0            2          0         
gradient                                     48     0        36.0        cell SLVT   0                 56                    0                            119            69             412             0            3          0         
precompensator accumulator                   480    0        37.1        cell SLVT   0                 70                    0                            87             3              518             0            6          0         
update products                              4      0        42.5        cell LVT    0                 61                    0                            216            187            193             0            10         0         
other: u_config.u_core.read_data_q[]         32     0        43.0        cell LVT    0                 69                    0                            241            88             215             0            45         0         
error                                        24     0        49.4        cell SLVT   0                 68                    0                            135            37             457             0            3          0         
other: u_sequencer.fr0_addr[]                8      0        53.0        cell LVT    0                 100                   0                            273            158            97              0            24         0         
precompensator error                         24     0        54.2        cell SLVT   0                 101                   0                            152            49             362             0            6          0         
other: u_sequencer.windows[]                 14     0        56.5        cell SLVT   0                 73                    0                            157            137            268             0            3          0         
other: u_taps.newest_slot_q[]                2      0        65.4        cell LVT    0                 105                   0                            413            60             114             0            1          0         
other: u_ident.errpow_id[]                   11     0        70.6        cell SLVT   0                 53                    0                            219            39             348             0            2          0         
other: u_precomp.errpow_pc[]                 13     0        76.1        cell SLVT   0                 46                    0                            159            41             410             0            2          0         
other: u_taps.newest_tag_q[]                 12     0        79.3        cell LVT    0                 105                   0                            413            48             114             0            2          0         
other: u_taps.newest_valid_q                 1      0        92.2        cell LVT    0                 105                   0                            413            42             114             0            1          0         
other: u_taps.tap_wd_q[]                     24     0        92.2        cell LVT    0                 114                   0                            263            209            28              0            25         0         
other: u_sequencer.ref_addr[]                4      0        113.0       cell RVT    0                 95                    0                            162            347            0               0            7          0         
precompensator delta                         96     0        113.6       cell LVT    0                 84                    0                            248            124            142             0            20         0         
rounded tap                                  124    0        117.8       cell LVT    0                 103                   0                            282            117            107             0            5          0         
other: u_filter.g_lane[].sample_operand[][]  70     0        122.8       cell SLVT   0                 87                    0                            124            139            192             0            61         0         
delta                                        127    0        127.6       cell RVT    0                 91                    0                            86             325            88              0            19         0         
other: u_precomp.precomp_tap[]               117    0        141.4       cell LVT    0                 106                   0                            155            144            190             0            5          0         
other: u_sequencer.dac_ce                    1      0        146.9       cell RVT    0                 90                    0                            0              526            0               0            3          0         
other: u_capture.lb_data_q[]                 20     0        149.3       cell SLVT   448               0                     0                            24             52             84              0            8          0         
other: u_sequencer.fr1_addr[]                6      0        154.4       cell SLVT   0                 101                   0                            186            121            179             0            27         0         
other: u_capture.cap_data_q[]                126    0        155.9       cell SLVT   364               0                     0                            42             63             106             0            23         0         
other: u_taps.read_left_q[]                  3      0        159.3       cell RVT    0                 80                    0                            49             481            0               0            2          0         
other: u_taps.tap_addr_q[]                   5      0        163.3       cell RVT    0                 80                    0                            49             468            0               0            2          0         
other: u_sequencer.dac_addr[]                6      0        163.6       cell RVT    0                 98                    0                            220            262            0               0            9          0         
other: u_taps.state_q[]                      4      0        166.3       cell RVT    0                 109                   0                            156            298            12              0            21         0         
other: u_capture.capturing                   1      0        168.0       cell RVT    0                 124                   0                            35             448            0               0            2          0         
other: u_sequencer.used_count[]              2      0        174.0       cell RVT    0                 94                    0                            215            226            44              0            25         0         
slot decode                                  3      0        180.4       cell RVT    0                 90                    0                            0              488            0               0            3          0         
other: u_sequencer.ref_ce                    1      0        181.8       cell RVT    0                 90                    0                            0              491            0               0            3          0         
other: tap_data[]                            8      0        186.0       cell RVT    0                 62                    0                            0              104            0               0            9          0         
other: u_config.u_core.address_q[]           16     0        540.6       cell RVT    0                 87                    0                            0              136            0               0            11         0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0        558.0       cell RVT    0                 119                   0                            0              87             0               0            5          0         
other: u_config.u_core.data_high_q[]         8      0        561.7       cell RVT    0                 82                    0                            0              105            0               0            2          0         
other: u_config.u_core.opcode_q[]            2      0        563.4       cell RVT    0                 92                    0                            0              124            0               0            11         0         
other: u_config.u_core.data_low_q[]          4      0        567.7       cell RVT    0                 82                    0                            0              105            0               0            3          0         
other: u_config.u_mgmt.out_data_q[]          66     0        582.8       cell RVT    874               42                    0                            0              259            0               0            4          0         
other: u_config.u_mgmt.read_data_q[]         95     0        595.5       cell RVT    0                 95                    0                            0              161            0               0            7          0         
other: u_sync_rst_core.stage_q0              1      0        610.9       cell RVT    19                0                     0                            0              121            0               0            14         3         
other: u_config.u_core.data_middle_q[]       4      0        624.4       cell RVT    0                 81                    0                            0              83             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0        650.8       cell RVT    0                 80                    0                            0              46             0               0            1          0         
other: u_config.u_sync_core_ready.stage_q0   2      0        656.1       cell RVT    0                 98                    0                            0              14             0               0            0          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0        673.7       cell SLVT   0                 109                   0                            0              0              13              0            0          0         
other: u_config.u_mgmt.out_valid_q           2      0        1576.0      cell RVT    902               40                    0                            0              236            0               0            3          0         
other: u_config.u_mgmt.in_ready_q            2      0        1620.0      cell RVT    902               44                    0                            0              219            0               0            2          0         
other: u_config.u_mgmt.state_q[]             6      0        1632.0      cell RVT    902               44                    0                            0              142            0               0            1          0         
other: u_config.u_mgmt.address_q[]           32     0        1642.0      cell RVT    902               43                    0                            0              187            0               0            2          0         
other: u_config.u_mgmt.tag_q[]               16     0        1643.0      cell RVT    902               41                    0                            0              165            0               0            2          0         
other: u_config.u_mgmt.opcode_q[]            4      0        1644.0      cell RVT    902               43                    0                            0              209            0               0            1          0         
other: u_config.u_mgmt.request_q             2      0        1749.0      cell RVT    902               43                    0                            0              153            0               0            1          0         
other: u_config.u_mgmt.data_q[]              32     0        1764.0      cell RVT    902               41                    0                            0              145            0               0            4          0         
other: cfg_out_data[]                        32     0        1854.0      cell RVT    0                 84                    0                            0              126            0               0            4          0         
other: cfg_out_valid                         1      0        1919.0      cell RVT    0                 81                    0                            0              98             0               0            2          0         
other: cfg_in_ready                          1      0        1922.0      cell RVT    0                 82                    0                            0              94             0               0            2          0         
other: u_sync_rst_mgmt.stage_q0              2      0        3589.0      cell RVT    4                 60                    0                            0              109            0               0            12         0         
other: u_sync_rst_mgmt.sync_q                2      0        3642.0      cell RVT    0                 124                   0                            0              34             0               0            5          0         
other: u_config.u_sync_core_ready.sync_q     2      0        3690.0      cell RVT    0                 131                   0                            0              15             0               0            7          0         
other: u_config.u_sync_acknowledge.sync_q    2      0        3692.0      cell RVT    0                 131                   0                            0              15             0               0            7          0         
other: config_mgmt_reset_q                   2      0        3736.0      wire        0                 104                   0                            0              0              0               0            1          0         
===========================================  =====  =======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 20.0 ps: ``u_precomp.g_lane[2].filtered[1][3]`` to ``u_precomp.g_lane[2].product_low[1][20]``; cell LVT 344, cell SLVT 212, cell RVT 118, clock-to-output 70, wire 2
- 20.0 ps: ``u_precomp.g_lane[2].filtered[1][3]`` to ``u_precomp.g_lane[2].product_low[1][19]``; cell LVT 344, cell SLVT 212, cell RVT 118, clock-to-output 70, wire 2
- 23.0 ps: ``u_precomp.g_lane[0].filtered[1][3]`` to ``u_precomp.g_lane[0].product_low[1][19]``; cell LVT 360, cell SLVT 326, clock-to-output 66, wire 2
- 23.0 ps: ``u_precomp.g_lane[0].filtered[1][3]`` to ``u_precomp.g_lane[0].product_low[1][20]``; cell LVT 360, cell SLVT 326, clock-to-output 66, wire 2
- 23.1 ps: ``u_ident.model_tap[135]`` to ``u_filter.g_lane[4].product[1][21]``; cell LVT 312, cell SLVT 279, cell RVT 79, clock-to-output 70, wire 3
- 23.4 ps: ``u_precomp.g_lane[1].filtered[0][3]`` to ``u_precomp.g_lane[1].product_low[0][19]``; cell LVT 393, cell SLVT 280, clock-to-output 67, wire 4
- 23.4 ps: ``u_precomp.g_lane[1].filtered[0][3]`` to ``u_precomp.g_lane[1].product_low[0][20]``; cell LVT 393, cell SLVT 280, clock-to-output 67, wire 4
- 23.6 ps: ``u_ident.model_tap[13]`` to ``u_filter.g_lane[0].product[1][23]``; cell SLVT 340, cell RVT 200, cell LVT 149, clock-to-output 63, wire 2
- 24.2 ps: ``u_filter.g_lane[3].sample_operand[1][1]`` to ``u_filter.g_lane[3].product[1][20]``; cell LVT 356, cell SLVT 291, clock-to-output 71, cell RVT 20, wire 3
- 24.3 ps: ``u_ident.model_tap[61]`` to ``u_filter.g_lane[2].product[0][23]``; cell SLVT 331, cell LVT 282, clock-to-output 69, cell RVT 65, wire 4
- 24.5 ps: ``u_ident.model_tap[13]`` to ``u_filter.g_lane[1].product[1][17]``; cell LVT 293, cell SLVT 270, cell RVT 116, clock-to-output 63, wire 4
- 24.7 ps: ``u_ident.model_tap[87]`` to ``u_filter.g_lane[3].product[2][20]``; cell RVT 249, cell LVT 221, cell SLVT 205, clock-to-output 63, wire 5
