Compact derivative placed (3_place), SS, ideal clocks
=====================================================

3342 worst setup endpoints, one path each, from ``path_summary.json``. Counts under 0 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 0 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
other: u_filter.g_lane[].product[][]         602    0       25.7        cell SLVT   0                 66                    0                            241            153            249             0            8          0         
prediction products                          88     0       27.8        cell LVT    0                 87                    0                            281            156            202             0            8          0         
precompensator products                      182    0       28.6        cell LVT    0                 90                    0                            311            188            122             0            2          0         
prediction sums                              32     0       33.5        cell RVT    0                 84                    0                            227            304            98              0            2          0         
update products                              30     0       33.8        cell LVT    0                 72                    0                            315            135            205             0            9          0         
other: u_filter.lane_sum[][]                 88     0       40.2        cell SLVT   0                 90                    0                            234            93             298             0            4          0         
gradient                                     66     0       42.1        cell SLVT   0                 75                    0                            56             165            371             0            12         0         
other: u_precomp.square[]                    8      0       44.5        cell LVT    0                 70                    0                            367            156            123             0            1          0         
other: u_ident.errpow_id[]                   14     0       48.4        cell SLVT   0                 74                    0                            40             22             584             0            4          0         
other: u_config.u_core.read_data_q[]         25     0       48.4        cell LVT    0                 84                    0                            220            123            235             0            28         0         
other: u_ident.square[]                      8      0       52.0        cell LVT    0                 79                    0                            370            114            141             0            2          0         
error                                        24     0       60.0        cell SLVT   0                 78                    0                            139            7              500             0            3          0         
accumulator                                  480    0       61.2        cell SLVT   0                 74                    0                            70             2              581             0            6          0         
other: u_precomp.errpow_pc[]                 14     0       62.8        cell SLVT   0                 77                    0                            46             33             560             0            2          0         
precompensator accumulator                   480    0       66.8        cell SLVT   0                 95                    0                            52             16             556             0            4          0         
other: u_ident.product[][]                   24     0       72.3        cell LVT    0                 66                    0                            314            123            203             0            3          0         
other: u_sequencer.fr0_addr[]                6      0       99.3        cell RVT    0                 103                   0                            167            398            20              0            5          0         
precompensator error                         24     0       108.2       cell LVT    0                 64                    0                            361            110            142             0            5          0         
other: u_sequencer.windows[]                 13     0       108.9       cell SLVT   0                 87                    0                            317            114            147             0            6          0         
other: u_taps.newest_slot_q[]                2      0       110.5       cell LVT    0                 101                   0                            488            97             34              0            2          0         
other: u_taps.newest_tag_q[]                 12     0       113.9       cell LVT    0                 100                   0                            494            63             41              0            2          0         
delta                                        170    0       132.8       cell RVT    0                 81                    0                            97             392            59              0            13         0         
other: u_precomp.precomp_tap[]               69     0       138.1       cell LVT    0                 124                   0                            332            139            47              0            3          0         
rounded tap                                  69     0       139.1       cell LVT    0                 115                   0                            373            85             66              0            8          0         
precompensator delta                         93     0       142.0       cell SLVT   0                 134                   0                            177            104            215             0            19         0         
other: u_capture.cap_data_q[]                160    0       143.0       cell RVT    363               0                     0                            0              278            0               0            5          0         
other: u_taps.tap_wd_q[]                     26     0       143.0       cell RVT    0                 105                   0                            191            299            33              0            21         0         
other: u_taps.tap_addr_q[]                   6      0       149.0       cell RVT    0                 96                    0                            192            374            0               0            1          0         
other: u_sequencer.dac_ce                    1      0       153.9       cell RVT    0                 127                   0                            72             463            0               0            3          0         
other: u_filter.g_lane[].sample_operand[][]  96     0       158.8       cell RVT    0                 89                    0                            137            195            154             0            55         0         
other: u_sequencer.ref_ce                    1      0       160.6       cell RVT    0                 127                   0                            132            368            0               0            12         0         
other: u_taps.state_q[]                      4      0       167.7       cell RVT    0                 104                   0                            207            224            92              0            19         0         
other: u_capture.lb_data_q[]                 20     0       171.1       cell LVT    448               0                     0                            135            55             0               0            2          0         
other: u_sequencer.ref_addr[]                2      0       171.8       cell RVT    0                 91                    0                            56             502            0               0            1          0         
other: u_taps.slot_intact_q                  1      0       172.7       cell RVT    0                 137                   0                            93             403            0               0            15         0         
sample window                                7      0       174.5       cell RVT    0                 102                   0                            84             411            0               0            14         0         
other: u_taps.newest_valid_q                 1      0       182.4       cell LVT    0                 101                   0                            488            49             0               0            1          0         
other: u_capture.beat_skip[]                 1      0       193.1       cell RVT    0                 121                   0                            163            352            0               0            2          0         
other: u_sequencer.read_active               1      0       196.9       cell RVT    0                 108                   0                            175            338            0               0            3          0         
other: u_capture.capturing                   1      0       201.4       cell RVT    0                 97                    0                            0              531            0               0            2          0         
slot decode                                  1      0       202.4       cell RVT    0                 127                   0                            72             408            0               0            3          0         
other: u_filter.fr1_wd[]                     45     0       204.2       cell RVT    0                 89                    0                            59             391            37              0            37         0         
other: u_taps.read_left_q[]                  1      0       204.3       cell RVT    0                 96                    0                            153            368            0               0            2          0         
other: u_sequencer.fr1_addr[]                1      0       212.0       cell LVT    0                 108                   0                            313            172            0               0            16         0         
other: u_capture.beat_index[]                1      0       213.0       cell RVT    0                 122                   0                            165            326            0               0            6          0         
other: u_config.u_core.address_q[]           16     0       619.8       cell RVT    0                 83                    0                            0              103            0               0            1          0         
other: u_config.u_mgmt.out_data_q[]          66     0       639.1       cell RVT    875               42                    0                            0              213            0               0            2          0         
other: u_config.u_core.opcode_q[]            2      0       656.6       cell RVT    0                 84                    0                            0              99             0               0            1          0         
other: u_config.u_mgmt.read_data_q[]         96     0       671.1       cell RVT    0                 87                    0                            0              131            0               0            1          0         
other: u_config.u_core.data_middle_q[]       4      0       675.5       cell RVT    0                 83                    0                            0              80             0               0            0          0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0       677.8       cell RVT    0                 110                   0                            0              49             0               0            1          0         
other: u_config.u_core.data_low_q[]          4      0       680.7       cell RVT    0                 85                    0                            0              66             0               0            0          0         
other: u_config.u_core.data_high_q[]         8      0       684.6       cell RVT    0                 81                    0                            0              74             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0       735.9       cell RVT    0                 84                    0                            0              26             0               0            0          0         
other: u_config.u_sync_core_ready.stage_q0   2      0       738.6       cell LVT    0                 82                    0                            12             0              0               0            0          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0       739.1       cell SLVT   0                 86                    0                            0              0              13              0            0          0         
other: u_sync_rst_core.stage_q0              1      0       793.3       cell RVT    10                0                     0                            0              41             0               0            1          1         
other: u_config.u_mgmt.tag_q[]               16     0       1538.0      cell RVT    903               42                    0                            0              254            0               0            2          0         
other: u_config.u_mgmt.address_q[]           32     0       1539.0      cell RVT    903               41                    0                            0              216            0               0            1          0         
other: u_config.u_mgmt.opcode_q[]            4      0       1539.0      cell RVT    903               43                    0                            0              254            0               0            2          0         
other: u_config.u_mgmt.out_valid_q           2      0       1692.0      cell RVT    902               41                    0                            0              181            0               0            1          0         
other: u_config.u_mgmt.data_q[]              32     0       1714.0      cell RVT    903               41                    0                            0              166            0               0            2          0         
other: u_config.u_mgmt.in_ready_q            1      0       1723.0      cell RVT    1804              0                     0                            0              339            0               0            2          0         
other: u_config.u_mgmt.state_q[]             6      0       1732.0      cell RVT    902               42                    0                            0              119            0               0            0          0         
other: u_config.u_mgmt.request_q             2      0       1772.0      cell RVT    902               40                    0                            0              141            0               0            1          0         
other: cfg_out_data[]                        32     0       1881.0      cell RVT    0                 83                    0                            0              105            0               0            2          0         
other: cfg_in_ready                          1      0       1897.0      cell RVT    0                 100                   0                            0              101            0               0            2          0         
other: cfg_out_valid                         1      0       1916.0      cell RVT    0                 86                    0                            0              96             0               0            1          0         
other: u_sync_rst_mgmt.stage_q0              2      0       3584.0      cell RVT    2                 55                    0                            0              153            0               0            21         0         
other: u_config.u_sync_acknowledge.sync_q    2      0       3744.0      cell RVT    0                 86                    0                            0              13             0               0            0          0         
other: config_mgmt_reset_q                   2      0       3749.0      wire        0                 92                    0                            0              0              0               0            1          0         
other: u_sync_rst_mgmt.sync_q                2      0       3755.0      cell RVT    0                 81                    0                            0              10             0               0            0          0         
other: u_config.u_sync_core_ready.sync_q     2      0       3756.0      cell RVT    0                 81                    0                            0              10             0               0            0          0         
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 25.7 ps: ``u_ident.model_tap[26]`` to ``u_filter.g_lane[1].product[2][22]``; cell SLVT 296, cell RVT 273, cell LVT 172, clock-to-output 48, wire 6
- 27.8 ps: ``u_ident.model_tap[74]`` to ``u_ident.product[6][18]``; cell LVT 353, cell SLVT 252, cell RVT 107, clock-to-output 90, wire 2
- 28.4 ps: ``u_ident.model_tap[26]`` to ``u_filter.g_lane[1].product[2][21]``; cell RVT 273, cell SLVT 259, cell LVT 207, clock-to-output 48, wire 6
- 28.6 ps: ``u_precomp.g_lane[3].lane_error[0][2]`` to ``u_precomp.g_lane[3].product_high[0][17]``; cell LVT 389, cell RVT 166, cell SLVT 130, clock-to-output 106, wire 2
- 28.9 ps: ``u_ident.model_tap[74]`` to ``u_ident.product[6][14]``; cell LVT 336, cell RVT 191, cell SLVT 184, clock-to-output 90, wire 2
- 31.5 ps: ``u_ident.model_tap[121]`` to ``u_ident.product[0][17]``; cell SLVT 375, cell LVT 181, cell RVT 169, clock-to-output 68, wire 9
- 32.1 ps: ``u_precomp.g_lane[1].filtered[0][9]`` to ``u_precomp.g_lane[1].product_high[0][19]``; cell LVT 506, cell SLVT 194, clock-to-output 86, wire 2
- 32.8 ps: ``u_ident.model_tap[121]`` to ``u_ident.product[0][18]``; cell SLVT 371, cell LVT 182, cell RVT 169, clock-to-output 68, wire 9
- 33.1 ps: ``u_ident.model_tap[74]`` to ``u_ident.product[6][16]``; cell LVT 303, cell SLVT 212, cell RVT 192, clock-to-output 90, wire 2
- 33.5 ps: ``u_ident.product[4][5]`` to ``u_ident.prediction[1][22]``; cell LVT 285, cell RVT 218, cell SLVT 198, clock-to-output 79, wire 3
- 33.8 ps: ``u_ident.error[1][1]`` to ``u_ident.product[7][19]``; cell LVT 357, cell SLVT 292, clock-to-output 75, cell RVT 51, wire 10
- 33.9 ps: ``u_ident.model_tap[74]`` to ``u_ident.product[6][15]``; cell LVT 303, cell RVT 209, cell SLVT 184, clock-to-output 90, wire 2
