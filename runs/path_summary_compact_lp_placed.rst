Release 3.1 placed (3_place), SS, ideal clocks
==============================================

3352 worst setup endpoints, one path each, from ``path_summary.json``, ``path_summary_gates.json``. Counts under 0 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 0 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
precompensator products                      203    0       41.9        cell LVT    0                 115                   0                            240            137            211             0            2          0         
other: u_filter.g_lane[].product[][]         631    0       42.8        cell SLVT   0                 82                    0                            209            135            268             0            9          0         
prediction products                          52     0       45.4        cell SLVT   0                 83                    0                            210            138            264             0            19         0         
update products                              15     0       45.9        cell SLVT   0                 91                    0                            229            176            238             0            13         0         
other: u_ident.product[][]                   78     0       51.7        cell SLVT   0                 74                    0                            244            116            281             0            9          0         
other: u_filter.lane_sum[][]                 92     0       57.6        cell SLVT   0                 94                    0                            228            123            253             0            2          0         
prediction sums                              32     0       60.2        cell LVT    0                 96                    0                            311            115            177             0            4          0         
other: u_precomp.errpow_pc[]                 15     0       65.1        cell SLVT   0                 103                   0                            29             36             537             0            2          0         
gradient                                     43     0       65.5        cell SLVT   0                 72                    0                            66             105            449             0            2          0         
other: u_config.u_core.read_data_q[]         32     0       72.0        cell SLVT   0                 82                    0                            128            152            285             0            37         0         
accumulator                                  480    0       76.4        cell SLVT   0                 77                    0                            44             3              598             0            4          0         
rounded tap                                  67     0       78.2        cell RVT    0                 101                   0                            61             460            0               0            6          0         
precompensator accumulator                   480    0       79.1        cell SLVT   0                 90                    0                            93             26             496             0            4          0         
error                                        24     0       85.6        cell SLVT   0                 88                    0                            110            30             488             0            3          0         
other: u_ident.square[]                      9      0       89.9        cell LVT    0                 108                   0                            243            123            199             0            1          0         
other: u_sequencer.windows[]                 31     0       90.4        cell RVT    0                 105                   0                            138            278            113             0            5          0         
other: u_precomp.square[]                    9      0       93.3        cell LVT    0                 109                   0                            299            73             198             0            2          0         
precompensator error                         26     0       97.0        cell SLVT   0                 86                    0                            204            78             315             0            4          0         
precompensator delta                         96     0       97.8        cell RVT    0                 124                   0                            179            288            46              0            12         0         
other: u_ident.errpow_id[]                   14     0       99.7        cell SLVT   0                 88                    0                            36             39             525             0            3          0         
other: u_sequencer.fr0_addr[]                8      0       115.1       cell RVT    0                 100                   0                            196            268            101             0            19         0         
delta                                        130    0       123.7       cell RVT    0                 100                   0                            7              459            52              0            11         0         
other: u_taps.tap_wd_q[]                     24     0       133.0       cell RVT    0                 105                   0                            170            251            110             0            18         0         
other: u_sequencer.ref_ce                    1      0       135.3       cell RVT    0                 85                    0                            63             490            0               0            26         0         
other: u_taps.newest_slot_q[]                2      0       146.1       cell LVT    0                 130                   0                            413            64             69              0            2          0         
other: u_taps.newest_tag_q[]                 12     0       153.9       cell LVT    0                 130                   0                            398            49             84              0            1          0         
other: u_taps.newest_valid_q                 1      0       166.0       cell LVT    0                 130                   0                            398            43             84              0            2          0         
other: u_capture.lb_data_q[]                 20     0       170.9       cell LVT    448               0                     0                            74             61             66              0            1          0         
other: u_precomp.precomp_tap[]               72     0       174.2       cell RVT    0                 115                   0                            59             425            17              0            2          0         
other: u_sequencer.dac_ce                    1      0       176.0       cell RVT    0                 85                    0                            0              545            0               0            3          0         
other: u_filter.g_lane[].sample_operand[][]  74     0       182.9       cell RVT    0                 99                    0                            53             309            122             0            33         0         
other: u_taps.tap_addr_q[]                   6      0       190.0       cell RVT    0                 102                   0                            88             419            0               0            2          0         
other: u_sequencer.read_active               1      0       190.6       cell RVT    0                 121                   0                            0              505            0               0            5          0         
other: u_filter.window[][][]                 16     0       192.4       cell RVT    0                 88                    0                            97             362            58              0            13         0         
other: u_sequencer.write_active              1      0       194.7       cell RVT    0                 121                   0                            51             433            0               0            22         0         
other: u_taps.slot_intact_q                  1      0       195.7       cell RVT    0                 125                   0                            48             453            0               0            10         0         
other: u_sequencer.write_slot[]              6      0       195.8       cell RVT    0                 121                   0                            51             428            0               0            22         0         
other: u_sequencer.ref_addr[]                2      0       203.8       cell RVT    0                 110                   0                            27             485            0               0            4          0         
other: u_taps.tap_data_q[]                   30     0       204.4       cell RVT    0                 91                    0                            96             422            0               0            18         0         
other: u_sequencer.fr1_addr[]                1      0       205.8       cell LVT    0                 103                   0                            271            138            88              0            27         0         
other: u_sequencer.dac_addr[]                7      0       206.0       cell RVT    0                 121                   0                            156            278            40              0            5          0         
other: u_sequencer.fr0_ce                    1      0       207.7       cell RVT    0                 101                   0                            191            226            73              0            22         0         
other: u_sequencer.dropped[]                 3      0       212.3       cell RVT    0                 105                   0                            87             272            152             0            6          0         
other: u_capture.cap_data_q[]                144    0       218.3       cell RVT    364               0                     0                            82             149            0               0            5          0         
other: u_sequencer.used[]                    7      0       222.4       cell RVT    0                 105                   0                            138            306            43              0            7          0         
clock-gate enables                           10     0       564.3       cell RVT    0                 97                    0                            11             69             0               0            2          0         
other: u_config.u_mgmt.out_data_q[]          66     0       637.4       cell RVT    875               43                    0                            0              195            0               0            1          0         
other: u_config.u_core.address_q[]           16     0       645.1       cell RVT    0                 82                    0                            0              103            0               0            1          0         
other: u_config.u_core.opcode_q[]            2      0       657.6       cell RVT    0                 87                    0                            0              100            0               0            1          0         
other: u_config.u_mgmt.read_data_q[]         96     0       675.5       cell RVT    0                 87                    0                            0              119            0               0            1          0         
other: u_config.u_core.data_high_q[]         8      0       679.6       cell RVT    0                 82                    0                            0              77             0               0            0          0         
other: u_config.u_core.data_middle_q[]       4      0       683.5       cell RVT    0                 81                    0                            0              79             0               0            0          0         
other: u_config.u_core.data_low_q[]          4      0       683.7       cell RVT    0                 81                    0                            0              77             0               0            0          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0       709.3       cell RVT    0                 83                    0                            0              22             0               0            0          0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0       710.2       cell RVT    0                 110                   0                            0              26             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0       739.9       cell RVT    0                 81                    0                            0              25             0               0            0          0         
other: u_config.u_sync_core_ready.stage_q0   2      0       748.4       cell RVT    0                 77                    0                            0              13             0               0            0          0         
other: u_sync_rst_core.stage_q0              1      0       819.3       cell RVT    3                 0                     0                            0              26             0               0            0          0         
other: u_config.u_mgmt.address_q[]           32     0       1619.0      cell RVT    902               40                    0                            0              206            0               0            1          0         
other: u_config.u_mgmt.tag_q[]               16     0       1620.0      cell RVT    902               41                    0                            0              178            0               0            1          0         
other: u_config.u_mgmt.out_valid_q           1      0       1696.0      cell RVT    1804              0                     0                            0              356            0               0            1          0         
other: u_config.u_mgmt.opcode_q[]            4      0       1705.0      cell RVT    902               44                    0                            0              173            0               0            1          0         
other: u_config.u_mgmt.state_q[]             6      0       1739.0      cell RVT    902               40                    0                            0              120            0               0            0          0         
other: u_config.u_mgmt.data_q[]              32     0       1751.0      cell RVT    902               41                    0                            0              153            0               0            3          0         
other: u_config.u_mgmt.in_ready_q            2      0       1758.0      cell RVT    902               39                    0                            0              153            0               0            1          0         
other: u_config.u_mgmt.request_q             2      0       1794.0      cell RVT    902               40                    0                            0              130            0               0            0          0         
other: cfg_out_data[]                        32     0       1867.0      cell RVT    0                 82                    0                            0              108            0               0            2          0         
other: cfg_out_valid                         1      0       1890.0      cell RVT    0                 106                   0                            0              102            0               0            1          0         
other: cfg_in_ready                          1      0       1924.0      cell RVT    0                 82                    0                            0              92             0               0            1          0         
other: u_sync_rst_mgmt.stage_q0              2      0       3595.0      cell RVT    2                 39                    0                            0              176            0               0            20         0         
other: u_sync_rst_mgmt.sync_q                2      0       3622.0      cell RVT    0                 112                   0                            0              83             0               0            20         0         
other: u_config.u_sync_acknowledge.sync_q    2      0       3748.0      cell RVT    0                 87                    0                            0              11             0               0            0          0         
other: config_mgmt_reset_q                   2      0       3756.0      wire        0                 87                    0                            0              0              0               0            0          0         
other: u_config.u_sync_core_ready.sync_q     2      0       3758.0      cell RVT    0                 80                    0                            0              10             0               0            0          0         
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 41.9 ps: ``u_precomp.g_lane[2].lane_error[1][0]`` to ``u_precomp.g_lane[2].product_low[1][18]``; cell SLVT 344, cell LVT 276, clock-to-output 87, cell RVT 75, wire 3
- 42.8 ps: ``u_filter.g_lane[1].sample_operand[1][11]`` to ``u_filter.g_lane[1].product[1][21]``; cell LVT 323, cell RVT 210, clock-to-output 124, cell SLVT 120, wire 2
- 45.4 ps: ``u_ident.model_tap[135]`` to ``u_ident.product[1][13]``; cell SLVT 254, cell LVT 224, cell RVT 203, clock-to-output 81, wire 14
- 45.8 ps: ``u_filter.g_lane[1].sample_operand[1][11]`` to ``u_filter.g_lane[1].product[1][20]``; cell LVT 320, cell RVT 210, clock-to-output 124, cell SLVT 120, wire 2
- 45.9 ps: ``u_ident.error[1][0]`` to ``u_ident.product[6][12]``; cell LVT 253, cell SLVT 221, cell RVT 207, clock-to-output 92, wire 12
- 46.0 ps: ``u_ident.model_tap[135]`` to ``u_ident.product[1][17]``; cell SLVT 333, cell LVT 234, cell RVT 114, clock-to-output 81, wire 14
- 46.5 ps: ``u_ident.model_tap[135]`` to ``u_ident.product[1][18]``; cell SLVT 343, cell LVT 224, cell RVT 114, clock-to-output 81, wire 14
- 46.7 ps: ``u_filter.g_lane[0].sample_operand[2][0]`` to ``u_filter.g_lane[0].product[2][22]``; cell SLVT 309, cell LVT 237, clock-to-output 116, cell RVT 106, wire 4
- 46.8 ps: ``u_ident.model_tap[135]`` to ``u_ident.product[1][19]``; cell SLVT 307, cell LVT 269, cell RVT 114, clock-to-output 81, wire 14
- 49.8 ps: ``u_ident.model_tap[135]`` to ``u_ident.product[1][14]``; cell SLVT 254, cell LVT 252, cell RVT 171, clock-to-output 81, wire 14
- 50.1 ps: ``u_ident.model_tap[135]`` to ``u_ident.product[1][16]``; cell SLVT 281, cell LVT 224, cell RVT 171, clock-to-output 81, wire 14
- 50.6 ps: ``u_ident.error[1][0]`` to ``u_ident.product[6][14]``; cell LVT 304, cell SLVT 242, cell RVT 120, clock-to-output 92, wire 13
