Release 3.2 placed (3_place), SS, ideal clocks
==============================================

3352 worst setup endpoints, one path each, from ``path_summary.json``, ``path_summary_gates.json``. Counts under 0 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 0 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
other: u_filter.g_lane[].product[][]         726    0       30.2        cell SLVT   0                 97                    0                            201            177            214             0            16         0         
other: u_filter.lane_sum[][]                 83     0       32.0        cell SLVT   0                 94                    0                            245            119            248             0            4          0         
precompensator products                      189    0       33.9        cell LVT    0                 94                    0                            257            164            197             0            2          0         
other: u_ident.product[][]                   52     0       34.0        cell LVT    0                 68                    0                            307            123            243             0            6          0         
prediction products                          84     0       40.0        cell SLVT   0                 70                    0                            247            104            282             0            21         0         
gradient                                     43     0       47.6        cell SLVT   0                 82                    0                            146            56             419             0            3          0         
accumulator                                  480    0       51.7        cell SLVT   0                 83                    0                            98             9              523             0            5          0         
other: u_ident.square[]                      9      0       54.6        cell LVT    0                 83                    0                            375            53             200             0            2          0         
other: u_ident.errpow_id[]                   12     0       56.2        cell SLVT   0                 116                   0                            77             33             488             0            2          0         
other: u_precomp.errpow_pc[]                 12     0       56.4        cell SLVT   0                 106                   0                            79             25             521             0            2          0         
prediction sums                              30     0       62.0        cell LVT    0                 92                    0                            425            83             104             0            4          0         
other: u_config.u_core.read_data_q[]         31     0       64.2        cell LVT    0                 75                    0                            263            159            166             0            21         0         
other: u_taps.tap_wd_q[]                     26     0       65.0        cell RVT    0                 102                   0                            149            325            78              0            18         0         
error                                        24     0       81.3        cell SLVT   0                 89                    0                            139            20             474             0            3          0         
other: u_sequencer.windows[]                 10     0       83.6        cell SLVT   0                 116                   0                            47             117            409             0            1          0         
other: u_precomp.square[]                    8      0       87.9        cell LVT    0                 122                   0                            281            50             238             0            2          0         
precompensator accumulator                   480    0       90.8        cell SLVT   0                 67                    0                            78             61             500             0            4          0         
other: u_sequencer.fr0_addr[]                8      0       91.7        cell RVT    0                 122                   0                            258            282            3               0            16         0         
other: u_taps.newest_tag_q[]                 12     0       102.0       cell LVT    0                 100                   0                            428            141            36              0            2          0         
other: u_precomp.precomp_tap[]               166    0       108.7       cell RVT    0                 104                   0                            107            402            36              0            2          0         
other: u_taps.newest_slot_q[]                2      0       123.5       cell LVT    0                 100                   0                            428            142            36              0            1          0         
delta                                        112    0       141.1       cell RVT    0                 87                    0                            137            348            49              0            12         0         
other: u_taps.newest_valid_q                 1      0       143.0       cell LVT    0                 100                   0                            417            118            42              0            1          0         
rounded tap                                  57     0       145.6       cell RVT    0                 97                    0                            234            232            74              0            8          0         
precompensator error                         22     0       146.4       cell SLVT   0                 71                    0                            163            72             336             0            4          0         
other: u_filter.g_lane[].sample_operand[][]  216    0       156.8       cell RVT    0                 129                   0                            63             383            28              0            39         0         
other: u_sequencer.dac_ce                    1      0       156.8       cell RVT    0                 120                   0                            0              535            0               0            4          0         
other: u_capture.lb_data_q[]                 20     0       159.0       cell RVT    449               0                     0                            0              211            0               0            1          0         
other: u_sequencer.ref_ce                    1      0       162.1       cell RVT    0                 120                   0                            0              513            0               0            7          0         
precompensator delta                         18     0       162.5       cell SLVT   0                 105                   0                            96             88             323             0            25         0         
other: u_taps.state_q[]                      4      0       169.9       cell RVT    0                 99                    0                            75             485            0               0            2          0         
other: u_sequencer.dac_addr[]                7      0       171.3       cell RVT    0                 124                   0                            248            264            0               0            4          0         
other: tap_strobe                            1      0       175.7       cell RVT    0                 110                   0                            0              120            0               0            13         0         
other: u_precomp.g_lane[].filtered[][]       16     0       180.1       cell RVT    0                 99                    0                            62             443            0               0            36         0         
other: u_capture.beat_skip[]                 2      0       182.7       cell RVT    0                 140                   0                            82             419            0               0            7          0         
other: u_taps.slot_intact_q                  1      0       191.0       cell RVT    0                 102                   0                            141            381            0               0            5          0         
slot decode                                  1      0       192.9       cell RVT    0                 120                   0                            0              497            0               0            4          0         
other: u_sequencer.fr0_ce                    1      0       193.7       cell RVT    0                 124                   0                            239            255            0               0            15         0         
other: u_sequencer.fr1_addr[]                1      0       194.4       cell RVT    0                 126                   0                            226            254            0               0            21         0         
other: u_sequencer.lb_addr[]                 6      0       195.8       cell RVT    0                 100                   0                            104            354            61              0            3          0         
other: u_sequencer.ref_addr[]                1      0       201.1       cell RVT    0                 126                   0                            138            363            0               0            4          0         
other: u_capture.cap_data_q[]                22     0       204.3       cell LVT    364               0                     0                            101            59             86              0            7          0         
other: u_capture.capturing                   1      0       205.8       cell RVT    0                 100                   0                            51             456            16              0            2          0         
other: u_config.u_core.status_q[]            1      0       208.3       cell RVT    0                 116                   0                            139            237            111             0            10         0         
clock-gate enables                           10     0       528.2       cell RVT    0                 107                   0                            0              81             0               0            5          0         
other: u_config.u_core.address_q[]           16     0       627.8       cell RVT    0                 82                    0                            0              105            0               0            2          0         
other: u_config.u_mgmt.out_data_q[]          66     0       643.6       cell RVT    875               42                    0                            0              199            0               0            1          0         
other: u_config.u_core.opcode_q[]            2      0       655.9       cell RVT    0                 84                    0                            0              102            0               0            1          0         
other: u_config.u_core.data_middle_q[]       4      0       679.6       cell RVT    0                 81                    0                            0              79             0               0            0          0         
other: u_config.u_mgmt.read_data_q[]         96     0       679.8       cell RVT    0                 90                    0                            0              144            0               0            1          0         
other: u_config.u_core.data_low_q[]          4      0       681.7       cell RVT    0                 82                    0                            0              75             0               0            0          0         
other: u_config.u_core.data_high_q[]         8      0       687.4       cell RVT    0                 82                    0                            0              74             0               0            0          0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0       706.8       cell RVT    0                 103                   0                            0              36             0               0            0          0         
other: u_config.u_sync_core_ready.stage_q0   2      0       716.3       cell RVT    0                 90                    0                            0              15             0               0            0          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0       737.8       cell SLVT   0                 88                    0                            0              0              13              0            0          0         
other: u_config.u_sync_request.stage_q0      1      0       739.3       cell RVT    0                 82                    0                            0              25             0               0            0          0         
other: u_sync_rst_core.stage_q0              1      0       753.2       cell RVT    23                0                     0                            0              58             0               0            3          4         
other: u_config.u_mgmt.address_q[]           32     0       1628.0      cell RVT    902               40                    0                            0              202            0               0            2          0         
other: u_config.u_mgmt.out_valid_q           1      0       1703.0      cell RVT    1804              0                     0                            0              349            0               0            1          0         
other: u_config.u_mgmt.tag_q[]               16     0       1722.0      cell RVT    902               40                    0                            0              169            0               0            1          0         
other: u_config.u_mgmt.opcode_q[]            4      0       1722.0      cell RVT    902               46                    0                            0              169            0               0            1          0         
other: u_config.u_mgmt.in_ready_q            2      0       1744.0      cell RVT    902               39                    0                            0              160            0               0            1          0         
other: u_config.u_mgmt.state_q[]             6      0       1751.0      cell RVT    902               43                    0                            0              122            0               0            0          0         
other: u_config.u_mgmt.data_q[]              32     0       1755.0      cell RVT    902               41                    0                            0              152            0               0            2          0         
other: u_config.u_mgmt.request_q             2      0       1798.0      cell RVT    902               39                    0                            0              133            0               0            1          0         
other: cfg_out_data[]                        32     0       1882.0      cell RVT    0                 82                    0                            0              105            0               0            2          0         
other: cfg_out_valid                         1      0       1891.0      cell RVT    0                 104                   0                            0              104            0               0            1          0         
other: cfg_in_ready                          1      0       1923.0      cell RVT    0                 82                    0                            0              94             0               0            2          0         
other: u_sync_rst_mgmt.stage_q0              2      0       3679.0      cell RVT    2                 52                    0                            0              102            0               0            26         0         
other: u_config.u_sync_acknowledge.sync_q    2      0       3738.0      cell RVT    0                 92                    0                            0              13             0               0            1          0         
other: u_sync_rst_mgmt.sync_q                2      0       3747.0      cell RVT    0                 85                    0                            0              12             0               0            0          0         
other: u_config.u_sync_core_ready.sync_q     2      0       3754.0      cell RVT    0                 83                    0                            0              10             0               0            0          0         
other: config_mgmt_reset_q                   2      0       3758.0      wire        0                 89                    0                            0              0              0               0            0          0         
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 30.2 ps: ``u_filter.g_lane[0].sample_operand[3][2]`` to ``u_filter.g_lane[0].product[3][21]``; cell SLVT 281, cell LVT 237, cell RVT 141, clock-to-output 127, wire 3
- 30.7 ps: ``u_ident.model_tap[182]`` to ``u_filter.g_lane[7].product[0][23]``; cell LVT 406, cell SLVT 314, clock-to-output 65, wire 5
- 32.0 ps: ``u_filter.g_lane[3].product[4][3]`` to ``u_filter.lane_sum[3][13]``; cell RVT 274, cell SLVT 271, cell LVT 161, clock-to-output 92, wire 2
- 33.9 ps: ``u_precomp.g_lane[0].filtered[0][9]`` to ``u_precomp.g_lane[0].product_high[0][18]``; cell LVT 374, cell SLVT 208, cell RVT 114, clock-to-output 91, wire 2
- 34.0 ps: ``u_ident.g_lane[8].update[1]`` to ``u_ident.product[8][15]``; cell LVT 481, cell SLVT 265, clock-to-output 50, wire 3
- 34.3 ps: ``u_precomp.g_lane[0].filtered[0][9]`` to ``u_precomp.g_lane[0].product_high[0][19]``; cell LVT 383, cell SLVT 208, cell RVT 114, clock-to-output 91, wire 2
- 35.3 ps: ``u_filter.g_lane[6].sample_operand[1][1]`` to ``u_filter.g_lane[6].product[1][21]``; cell LVT 522, cell SLVT 175, clock-to-output 82, wire 3
- 35.4 ps: ``u_ident.g_lane[8].update[1]`` to ``u_ident.product[8][13]``; cell LVT 441, cell SLVT 265, clock-to-output 50, cell RVT 28, wire 3
- 35.6 ps: ``u_filter.g_lane[1].sample_operand[2][0]`` to ``u_filter.g_lane[1].product[2][20]``; cell LVT 387, cell SLVT 192, cell RVT 118, clock-to-output 89, wire 5
- 36.6 ps: ``u_ident.g_lane[8].update[1]`` to ``u_ident.product[8][17]``; cell LVT 399, cell SLVT 332, clock-to-output 50, wire 3
- 36.8 ps: ``u_filter.g_lane[1].sample_operand[2][0]`` to ``u_filter.g_lane[1].product[2][21]``; cell LVT 381, cell SLVT 192, cell RVT 118, clock-to-output 89, wire 5
- 36.9 ps: ``u_filter.g_lane[7].sample_operand[0][0]`` to ``u_filter.g_lane[7].product[0][21]``; cell LVT 469, cell SLVT 197, clock-to-output 125, wire 4
