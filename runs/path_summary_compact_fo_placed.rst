Release 3.3 placed (3_place), SS, ideal clocks
==============================================

3352 worst setup endpoints, one path each, from ``path_summary.json``, ``path_summary_gates.json``. Counts under 0 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 0 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
other: u_filter.lane_sum[][]                 85     0       35.7        cell SLVT   0                 97                    0                            242            109            255             0            3          0         
other: u_filter.g_lane[].product[][]         631    0       35.8        cell SLVT   0                 82                    0                            236            150            234             0            7          0         
prediction sums                              34     0       36.5        cell LVT    0                 104                   0                            330            97             196             0            4          0         
precompensator products                      199    0       37.5        cell LVT    0                 84                    0                            266            220            124             0            3          0         
other: u_precomp.square[]                    14     0       44.0        cell LVT    0                 84                    0                            313            176            133             0            2          0         
other: u_ident.product[][]                   90     0       47.3        cell LVT    0                 82                    0                            290            150            183             0            3          0         
prediction products                          51     0       49.0        cell LVT    0                 71                    0                            313            60             234             0            27         0         
other: u_config.u_core.read_data_q[]         32     0       49.9        cell SLVT   0                 76                    0                            232            77             296             0            20         0         
accumulator                                  480    0       52.2        cell SLVT   0                 76                    0                            50             13             576             0            3          0         
gradient                                     52     0       53.1        cell SLVT   0                 87                    0                            151            95             352             0            5          0         
other: u_ident.product_sign[][]              20     0       53.1        cell LVT    0                 76                    0                            329            73             265             0            11         0         
precompensator accumulator                   480    0       67.5        cell SLVT   0                 88                    0                            67             38             505             0            3          0         
rounded tap                                  157    0       70.8        cell LVT    0                 109                   0                            286            218            31              0            10         0         
other: u_ident.square[]                      12     0       70.8        cell SLVT   0                 104                   0                            229            61             296             0            2          0         
other: u_taps.tap_wd_q[]                     24     0       71.5        cell RVT    0                 102                   0                            167            341            28              0            11         0         
other: u_precomp.errpow_pc[]                 13     0       75.7        cell SLVT   0                 95                    0                            71             100            415             0            2          0         
error                                        24     0       80.2        cell SLVT   0                 79                    0                            143            5              481             0            2          0         
other: u_sequencer.fr0_addr[]                8      0       91.4        cell LVT    0                 92                    0                            270            314            0               0            15         0         
other: u_ident.errpow_id[]                   13     0       97.2        cell SLVT   0                 81                    0                            30             84             468             0            2          0         
other: u_taps.newest_tag_q[]                 12     0       102.1       cell LVT    0                 95                    0                            428            139            31              0            1          0         
precompensator error                         24     0       112.1       cell SLVT   0                 74                    0                            164            144            305             0            2          0         
other: u_capture.capturing                   1      0       127.9       cell LVT    0                 83                    0                            246            197            159             0            9          0         
other: u_capture.lb_filled[]                 7      0       132.7       cell LVT    0                 83                    0                            264            136            159             0            11         0         
other: u_taps.newest_slot_q[]                2      0       136.1       cell LVT    0                 95                    0                            342            217            31              0            1          0         
other: u_sequencer.windows[]                 10     0       138.1       cell RVT    0                 93                    0                            113            427            6               0            2          0         
other: u_precomp.precomp_tap[]               92     0       144.4       cell RVT    0                 116                   0                            161            326            27              0            2          0         
other: u_precomp.error_sign[]                2      0       147.8       cell SLVT   0                 74                    0                            162            155            274             0            2          0         
delta                                        144    0       157.8       cell RVT    0                 148                   0                            63             385            12              0            5          0         
other: u_taps.tap_addr_q[]                   6      0       160.5       cell RVT    0                 99                    0                            169            377            0               0            2          0         
other: u_sequencer.fr0_ce                    1      0       166.0       cell RVT    0                 103                   0                            118            422            0               0            21         0         
other: u_ident.error_sign[]                  2      0       169.3       cell SLVT   0                 78                    0                            16             39             516             0            3          0         
other: u_sequencer.fr1_addr[]                5      0       169.6       cell RVT    0                 102                   0                            109            396            0               0            18         0         
other: u_taps.newest_known_q                 1      0       177.9       cell LVT    0                 95                    0                            405            113            31              0            1          0         
other: u_taps.newest_valid_q                 1      0       177.9       cell LVT    0                 95                    0                            363            156            31              0            1          0         
other: u_capture.lb_data_q[]                 20     0       180.8       cell LVT    448               0                     0                            135            53             0               0            3          0         
other: u_capture.cap_data_q[]                160    0       185.5       cell RVT    364               0                     0                            0              253            0               0            7          0         
other: u_sequencer.dac_ce                    1      0       187.4       cell RVT    0                 142                   0                            104            379            0               0            2          0         
precompensator delta                         28     0       189.3       cell RVT    0                 150                   0                            76             333            30              0            17         0         
other: u_ident.square_copy[]                 1      0       190.9       cell RVT    0                 59                    0                            0              507            68              0            8          0         
other: u_ident.square_input[]                1      0       192.3       cell RVT    0                 59                    0                            0              505            68              0            8          0         
other: u_capture.capture_done                1      0       192.6       cell LVT    0                 83                    0                            206            181            159             0            9          0         
other: u_capture.lb_done                     1      0       193.5       cell RVT    0                 83                    0                            180            206            159             0            9          0         
other: u_ident.square_split[]                1      0       194.7       cell RVT    0                 59                    0                            0              503            68              0            8          0         
other: u_capture.cap_valid_q                 1      0       195.1       cell RVT    364               0                     0                            0              257            0               0            17         0         
other: u_sequencer.dropped[]                 2      0       199.5       cell RVT    0                 90                    0                            0              542            0               0            1          0         
other: u_sequencer.mu_pc[]                   8      0       203.3       cell RVT    0                 104                   0                            0              371            119             0            16         0         
other: u_sequencer.dac_addr[]                1      0       208.7       cell RVT    0                 104                   0                            0              518            0               0            1          0         
other: u_precomp.square_input[]              1      0       211.9       cell RVT    0                 142                   0                            0              475            0               0            3          0         
other: u_sequencer.mu_id[]                   34     0       214.6       cell RVT    0                 104                   0                            0              315            124             0            38         0         
other: u_precomp.square_split[]              1      0       220.1       cell RVT    0                 142                   0                            0              469            0               0            3          0         
other: u_precomp.square_copy[]               1      0       221.5       cell RVT    0                 142                   0                            0              467            0               0            3          0         
slot decode                                  4      0       221.5       cell RVT    0                 142                   0                            104            319            0               0            15         0         
other: u_sequencer.fr1_ce                    1      0       226.3       cell RVT    0                 102                   0                            107            349            0               0            18         0         
other: u_capture.dac_wd[]                    1      0       226.5       cell RVT    0                 102                   0                            74             388            0               0            32         0         
other: u_sequencer.lb_addr[]                 2      0       228.0       cell LVT    0                 83                    0                            180            170            159             0            11         0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0       439.6       cell RVT    0                 148                   0                            0              225            0               0            24         0         
clock-gate enables                           10     0       537.1       cell RVT    0                 113                   0                            5              88             0               0            6          0         
other: u_config.u_core.address_q[]           16     0       630.6       cell RVT    0                 81                    0                            0              115            0               0            2          0         
other: u_config.u_mgmt.out_data_q[]          66     0       641.8       cell RVT    875               42                    0                            0              188            0               0            2          0         
other: u_config.u_core.opcode_q[]            2      0       660.2       cell RVT    0                 85                    0                            0              100            0               0            0          0         
other: u_config.u_core.data_high_q[]         8      0       680.3       cell RVT    0                 82                    0                            0              75             0               0            0          0         
other: u_config.u_core.data_middle_q[]       4      0       686.5       cell RVT    0                 81                    0                            0              76             0               0            0          0         
other: u_config.u_core.data_low_q[]          4      0       689.9       cell RVT    0                 80                    0                            0              74             0               0            0          0         
other: u_config.u_mgmt.read_data_q[]         96     0       691.7       cell RVT    0                 92                    0                            0              142            0               0            2          0         
other: u_config.u_sync_core_ready.stage_q0   2      0       723.6       cell RVT    0                 82                    0                            0              19             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0       731.4       cell RVT    0                 88                    0                            0              27             0               0            0          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0       737.9       cell LVT    0                 80                    0                            14             0              0               0            0          0         
other: u_sync_rst_core.stage_q0              1      0       820.1       cell RVT    3                 0                     0                            0              26             0               0            0          0         
other: u_config.u_mgmt.address_q[]           32     0       1618.0      cell RVT    903               41                    0                            0              207            0               0            1          0         
other: u_config.u_mgmt.tag_q[]               16     0       1707.0      cell RVT    904               40                    0                            0              170            0               0            1          0         
other: u_config.u_mgmt.opcode_q[]            4      0       1707.0      cell RVT    904               43                    0                            0              170            0               0            2          0         
other: u_config.u_mgmt.out_valid_q           1      0       1712.0      cell RVT    1805              0                     0                            0              338            0               0            2          0         
other: u_config.u_mgmt.data_q[]              32     0       1718.0      cell RVT    904               42                    0                            0              165            0               0            1          0         
other: u_config.u_mgmt.in_ready_q            2      0       1753.0      cell RVT    902               42                    0                            0              154            0               0            1          0         
other: u_config.u_mgmt.state_q[]             6      0       1760.0      cell RVT    903               40                    0                            0              126            0               0            1          0         
other: u_config.u_mgmt.request_q             2      0       1769.0      cell RVT    904               42                    0                            0              145            0               0            0          0         
other: cfg_out_data[]                        32     0       1863.0      cell RVT    0                 83                    0                            0              113            0               0            3          0         
other: cfg_out_valid                         1      0       1876.0      cell RVT    0                 108                   0                            0              114            0               0            2          0         
other: cfg_in_ready                          1      0       1907.0      cell RVT    0                 86                    0                            0              104            0               0            3          0         
other: config_mgmt_reset_q                   2      0       3638.0      cell RVT    0                 110                   0                            0              38             0               0            14         0         
other: u_sync_rst_mgmt.stage_q0              2      0       3674.0      cell RVT    23                39                    0                            0              59             0               0            14         10        
other: u_sync_rst_mgmt.sync_q                2      0       3736.0      cell RVT    0                 93                    0                            0              13             0               0            1          0         
other: u_config.u_sync_acknowledge.sync_q    2      0       3751.0      cell RVT    0                 84                    0                            0              11             0               0            0          0         
other: u_config.u_sync_core_ready.sync_q     2      0       3756.0      cell RVT    0                 81                    0                            0              10             0               0            0          0         
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 35.7 ps: ``u_filter.g_lane[6].product[3][7]`` to ``u_filter.lane_sum[6][15]``; cell SLVT 286, cell RVT 212, cell LVT 199, clock-to-output 97, wire 3
- 35.8 ps: ``u_ident.model_tap[133]`` to ``u_filter.g_lane[4].product[1][19]``; cell LVT 313, cell SLVT 211, cell RVT 190, clock-to-output 62, wire 8
- 35.8 ps: ``u_filter.g_lane[0].sample_operand[3][1]`` to ``u_filter.g_lane[0].product[3][23]``; cell SLVT 409, cell RVT 167, cell LVT 123, clock-to-output 82, wire 6
- 36.4 ps: ``u_ident.model_tap[51]`` to ``u_filter.g_lane[0].product[4][20]``; cell LVT 360, cell SLVT 354, clock-to-output 66, wire 4
- 36.5 ps: ``u_ident.product[8][0]`` to ``u_ident.prediction[1][20]``; cell LVT 350, cell SLVT 232, cell RVT 115, clock-to-output 95, wire 3
- 36.7 ps: ``u_ident.product[8][0]`` to ``u_ident.prediction[0][20]``; cell LVT 350, cell SLVT 232, cell RVT 115, clock-to-output 95, wire 3
- 36.8 ps: ``u_ident.model_tap[108]`` to ``u_filter.g_lane[2].product[4][22]``; cell SLVT 401, cell LVT 229, clock-to-output 88, cell RVT 64, wire 3
- 37.3 ps: ``u_ident.model_tap[75]`` to ``u_filter.g_lane[2].product[1][23]``; cell SLVT 406, cell LVT 149, cell RVT 130, clock-to-output 88, wire 10
- 37.5 ps: ``u_ident.model_tap[51]`` to ``u_filter.g_lane[0].product[4][22]``; cell SLVT 392, cell LVT 326, clock-to-output 66, wire 4
- 37.5 ps: ``u_precomp.g_lane[0].filtered[1][2]`` to ``u_precomp.g_lane[0].product_low[1][20]``; cell LVT 404, cell SLVT 172, cell RVT 143, clock-to-output 63, wire 2
- 37.5 ps: ``u_ident.model_tap[108]`` to ``u_filter.g_lane[2].product[4][19]``; cell LVT 301, cell SLVT 297, clock-to-output 91, cell RVT 90, wire 2
- 37.6 ps: ``u_ident.model_tap[51]`` to ``u_filter.g_lane[0].product[4][21]``; cell SLVT 385, cell LVT 328, clock-to-output 66, wire 4
