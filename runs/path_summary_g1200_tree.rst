Grade g1200, clock tree built and repaired
==========================================

3342 worst setup endpoints, one path each, from ``path_summary.json``. Counts under 30 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  =======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 30 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  =======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
other: u_capture.lb_data_q[]                 20     20       6.4         cell RVT    449               0                     0                            60             177            34              0            8          0         
accumulator                                  480    4        10.0        cell SLVT   0                 70                    0                            40             1              587             0            4          0         
error                                        24     3        12.1        cell SLVT   0                 63                    0                            89             17             520             0            3          0         
prediction sums                              28     8        15.5        cell LVT    0                 140                   0                            321            87             119             0            6          0         
other: u_filter.g_lane[].product[][]         562    83       16.7        cell SLVT   0                 69                    0                            187            93             317             0            8          0         
prediction products                          127    32       16.8        cell SLVT   0                 73                    0                            157            68             381             0            11         0         
precompensator products                      164    22       16.8        cell SLVT   0                 85                    0                            236            122            243             0            3          0         
other: u_capture.cap_data_q[]                157    6        18.4        cell RVT    364               0                     0                            42             189            81              0            20         0         
other: u_filter.lane_sum[][]                 78     5        20.8        cell SLVT   0                 89                    0                            195            87             320             0            3          0         
gradient                                     46     4        23.7        cell SLVT   0                 61                    0                            134            74             417             0            3          0         
precompensator accumulator                   480    0        33.1        cell SLVT   0                 79                    0                            83             6              522             0            6          0         
other: u_taps.tap_wd_q[]                     24     0        33.6        cell RVT    0                 112                   0                            47             511            0               0            20         0         
other: u_config.u_core.read_data_q[]         30     0        35.4        cell SLVT   0                 71                    0                            215            57             267             0            45         0         
other: u_precomp.square[]                    8      0        36.2        cell LVT    0                 89                    0                            323            125            140             0            2          0         
precompensator error                         24     0        40.1        cell SLVT   0                 81                    0                            94             22             457             0            5          0         
other: u_taps.newest_tag_q[]                 10     0        41.3        cell SLVT   0                 111                   0                            22             106            389             0            2          0         
other: u_ident.square[]                      7      0        51.5        cell LVT    0                 116                   0                            318            106            132             0            2          0         
other: u_filter.g_lane[].sample_operand[][]  104    0        62.1        cell RVT    0                 87                    0                            54             288            131             0            59         0         
other: u_precomp.errpow_pc[]                 11     0        64.8        cell SLVT   0                 52                    0                            191            23             409             0            2          0         
delta                                        124    0        65.0        cell RVT    0                 100                   0                            49             392            51              0            19         0         
other: u_sequencer.windows[]                 23     0        70.3        cell RVT    0                 88                    0                            115            285            140             0            8          0         
update products                              1      0        76.0        cell SLVT   0                 80                    0                            179            123            272             0            11         0         
other: u_ident.errpow_id[]                   10     0        82.9        cell SLVT   0                 60                    0                            204            15             379             0            2          0         
other: u_sequencer.fr0_addr[]                5      0        89.8        cell LVT    0                 109                   0                            217            186            123             0            15         0         
other: u_sequencer.mu_pc[]                   3      0        95.5        cell RVT    0                 89                    0                            168            368            0               0            28         0         
precompensator delta                         83     0        105.8       cell RVT    0                 105                   0                            103            333            69              0            25         0         
other: u_taps.tap_addr_q[]                   6      0        108.5       cell RVT    0                 90                    0                            107            453            0               0            6          0         
other: u_capture.lb_valid_q                  1      0        109.5       cell RVT    449               0                     0                            25             153            0               0            0          0         
other: u_sequencer.dac_ce                    1      0        111.0       cell RVT    0                 96                    0                            36             516            0               0            3          0         
other: tap_data[]                            230    0        115.0       cell RVT    0                 67                    0                            0              94             0               0            6          0         
other: u_precomp.precomp_tap[]               40     0        118.9       cell RVT    0                 125                   0                            73             231            188             0            5          0         
other: u_sequencer.tick[]                    6      0        124.4       cell RVT    0                 89                    0                            210            338            0               0            4          0         
rounded tap                                  44     0        128.3       cell SLVT   0                 113                   0                            168            112            216             0            8          0         
other: u_sequencer.mu_id[]                   4      0        133.7       cell RVT    0                 89                    0                            168            352            0               0            35         0         
other: u_taps.newest_slot_q[]                2      0        135.2       cell SLVT   0                 113                   0                            40             38             433             0            1          0         
other: u_sequencer.ident_enable              1      0        136.7       cell RVT    0                 89                    0                            168            360            0               0            7          0         
other: u_sequencer.dac_addr[]                1      0        137.1       cell RVT    0                 96                    0                            36             502            0               0            3          0         
other: u_sequencer.precomp_enable            1      0        137.9       cell RVT    0                 89                    0                            168            370            0               0            8          0         
other: u_sequencer.ref_addr[]                2      0        137.9       cell RVT    0                 104                   0                            146            369            0               0            5          0         
other: u_filter.window[][][]                 8      0        139.2       cell RVT    0                 119                   0                            148            274            46              0            27         0         
other: u_sequencer.filter_clk_en             1      0        143.8       cell RVT    0                 89                    0                            210            328            0               0            3          0         
slot decode                                  3      0        145.7       cell RVT    0                 96                    0                            36             479            0               0            3          0         
other: u_sequencer.ref_ce                    1      0        146.2       cell RVT    0                 96                    0                            36             481            0               0            3          0         
other: u_taps.state_q[]                      4      0        147.5       cell RVT    0                 90                    0                            79             437            0               0            17         0         
other: u_sequencer.trigger_pending           1      0        148.0       cell RVT    0                 90                    0                            142            363            0               0            7          0         
other: u_taps.newest_valid_q                 1      0        149.1       cell SLVT   0                 113                   0                            25             42             433             0            1          0         
other: u_sequencer.phase[]                   3      0        150.2       cell RVT    0                 89                    0                            210            324            0               0            3          0         
sample window                                5      0        152.2       cell RVT    0                 132                   0                            0              459            0               0            16         0         
other: tap_strobe                            1      0        157.6       cell RVT    0                 88                    0                            0              87             0               0            2          0         
other: u_config.u_core.address_q[]           16     0        538.5       cell RVT    0                 96                    0                            0              136            0               0            11         0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0        559.6       cell RVT    0                 128                   0                            0              87             0               0            5          0         
other: u_config.u_core.data_high_q[]         8      0        560.3       cell RVT    0                 91                    0                            0              105            0               0            2          0         
other: u_config.u_core.opcode_q[]            2      0        562.2       cell RVT    0                 101                   0                            0              124            0               0            11         0         
other: u_config.u_core.data_low_q[]          4      0        566.5       cell RVT    0                 91                    0                            0              105            0               0            2          0         
other: u_sync_rst_core.stage_q0              1      0        583.2       cell RVT    18                0                     0                            0              159            0               0            14         2         
other: u_config.u_mgmt.read_data_q[]         95     0        599.6       cell RVT    0                 105                   0                            0              161            0               0            7          0         
other: u_config.u_mgmt.out_data_q[]          66     0        608.4       cell RVT    874               47                    0                            2              256            1               0            3          0         
other: u_config.u_core.data_middle_q[]       4      0        623.3       cell RVT    0                 90                    0                            0              83             0               0            0          0         
other: u_config.u_sync_core_ready.stage_q0   2      0        651.5       cell RVT    0                 108                   0                            0              14             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0        653.9       cell RVT    0                 89                    0                            0              46             0               0            1          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0        655.0       cell RVT    0                 119                   0                            0              19             0               0            0          0         
other: u_config.u_mgmt.address_q[]           32     0        1549.0      cell RVT    902               48                    0                            0              213            0               0            2          0         
other: u_config.u_mgmt.out_valid_q           2      0        1552.0      cell RVT    902               45                    0                            0              237            0               0            1          0         
other: u_config.u_mgmt.opcode_q[]            4      0        1552.0      cell RVT    902               47                    0                            0              237            0               0            1          0         
other: u_config.u_mgmt.in_ready_q            2      0        1600.0      cell RVT    902               49                    0                            0              219            0               0            1          0         
other: u_config.u_mgmt.state_q[]             6      0        1607.0      cell RVT    902               49                    0                            0              148            0               0            1          0         
other: u_config.u_mgmt.tag_q[]               16     0        1622.0      cell RVT    902               45                    0                            0              175            0               0            2          0         
other: u_config.u_mgmt.request_q             2      0        1725.0      cell RVT    902               48                    0                            0              153            0               0            1          0         
other: u_config.u_mgmt.data_q[]              32     0        1740.0      cell RVT    902               45                    0                            0              145            0               0            4          0         
other: cfg_out_data[]                        32     0        1835.0      cell RVT    0                 93                    0                            0              126            0               0            4          0         
other: cfg_out_valid                         1      0        1897.0      cell RVT    0                 90                    0                            0              98             0               0            2          0         
other: cfg_in_ready                          1      0        1901.0      cell RVT    0                 91                    0                            0              94             0               0            2          0         
other: u_sync_rst_mgmt.stage_q0              2      0        3593.0      cell RVT    4                 64                    0                            0              132            0               0            12         0         
other: u_sync_rst_mgmt.sync_q                2      0        3642.0      cell RVT    0                 134                   0                            0              34             0               0            5          0         
other: u_config.u_sync_core_ready.sync_q     2      0        3670.0      cell RVT    0                 140                   0                            0              15             0               0            7          0         
other: u_config.u_sync_acknowledge.sync_q    2      0        3671.0      cell RVT    0                 140                   0                            0              15             0               0            7          0         
other: config_mgmt_reset_q                   2      0        3728.0      wire        0                 113                   0                            0              0              0               0            1          0         
===========================================  =====  =======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 6.4 ps: ``lb_valid`` to ``u_capture.lb_data_q[0]``; input delay 449, cell RVT 180, cell LVT 60, cell SLVT 34, wire 8
- 7.9 ps: ``lb_valid`` to ``u_capture.lb_data_q[4]``; input delay 449, cell RVT 179, cell LVT 60, cell SLVT 34, wire 7
- 8.0 ps: ``lb_valid`` to ``u_capture.lb_data_q[12]``; input delay 449, cell RVT 180, cell LVT 60, cell SLVT 34, wire 8
- 8.4 ps: ``lb_valid`` to ``u_capture.lb_data_q[3]``; input delay 449, cell RVT 179, cell LVT 60, cell SLVT 34, wire 7
- 8.6 ps: ``lb_valid`` to ``u_capture.lb_data_q[10]``; input delay 449, cell RVT 179, cell LVT 60, cell SLVT 34, wire 7
- 8.7 ps: ``lb_valid`` to ``u_capture.lb_data_q[5]``; input delay 449, cell RVT 179, cell LVT 60, cell SLVT 34, wire 7
- 8.8 ps: ``lb_valid`` to ``u_capture.lb_data_q[14]``; input delay 449, cell RVT 178, cell LVT 60, cell SLVT 34, wire 9
- 9.2 ps: ``lb_valid`` to ``u_capture.lb_data_q[6]``; input delay 449, cell RVT 178, cell LVT 60, cell SLVT 34, wire 7
- 9.5 ps: ``lb_valid`` to ``u_capture.lb_data_q[11]``; input delay 449, cell RVT 178, cell LVT 60, cell SLVT 34, wire 8
- 9.7 ps: ``lb_valid`` to ``u_capture.lb_data_q[8]``; input delay 449, cell RVT 178, cell LVT 60, cell SLVT 34, wire 7
- 10.0 ps: ``lb_valid`` to ``u_capture.lb_data_q[7]``; input delay 449, cell RVT 178, cell LVT 60, cell SLVT 34, wire 7
- 10.0 ps: ``u_ident.delta[2][1]`` to ``u_ident.accumulator[12][11]``; cell SLVT 596, clock-to-output 92, cell LVT 40, wire 6
