Release 3.2 after the clock tree (4_cts), SS, propagated clocks
===============================================================

3352 worst setup endpoints, one path each, from ``path_summary.json``, ``path_summary_gates.json``. Counts under 0 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 0 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
other: u_filter.lane_sum[][]                 88     0       11.3        cell LVT    0                 102                   0                            296            79             228             0            4          0         
precompensator products                      193    0       15.8        cell LVT    0                 111                   0                            257            153            191             0            2          0         
other: u_ident.product[][]                   48     0       19.1        cell SLVT   0                 86                    0                            246            108            292             0            8          0         
other: u_filter.g_lane[].product[][]         603    0       20.6        cell LVT    0                 102                   0                            227            150            232             0            6          0         
prediction sums                              32     0       23.4        cell LVT    0                 115                   0                            322            209            65              0            4          0         
prediction products                          92     0       23.6        cell SLVT   0                 78                    0                            221            125            281             0            20         0         
gradient                                     44     0       24.3        cell SLVT   0                 92                    0                            115            64             444             0            3          0         
accumulator                                  480    0       39.2        cell SLVT   0                 92                    0                            97             6              523             0            5          0         
precompensator delta                         96     0       40.6        cell RVT    0                 108                   0                            158            307            100             0            25         0         
other: u_config.u_core.read_data_q[]         11     0       40.7        cell SLVT   0                 90                    0                            199            34             398             0            36         0         
other: u_ident.errpow_id[]                   12     0       42.3        cell SLVT   0                 127                   0                            80             26             489             0            2          0         
other: u_precomp.errpow_pc[]                 13     0       50.4        cell SLVT   0                 117                   0                            57             25             528             0            2          0         
other: u_ident.square[]                      9      0       51.5        cell LVT    0                 115                   0                            348            72             184             0            2          0         
other: u_capture.lb_data_q[]                 20     0       52.1        cell RVT    449               0                     0                            0              288            0               0            1          0         
error                                        24     0       66.5        cell SLVT   0                 102                   0                            124            95             413             0            3          0         
other: u_precomp.square[]                    8      0       70.1        cell SLVT   0                 133                   0                            241            83             254             0            2          0         
precompensator accumulator                   480    0       85.1        cell SLVT   0                 73                    0                            102            42             495             0            4          0         
other: u_taps.tap_wd_q[]                     19     0       93.6        cell RVT    0                 116                   0                            61             332            125             0            16         0         
precompensator error                         23     0       95.7        cell RVT    0                 85                    0                            186            210            183             0            6          0         
delta                                        167    0       110.6       cell RVT    0                 95                    0                            57             339            105             0            12         0         
other: u_sequencer.windows[]                 27     0       114.2       cell RVT    0                 115                   0                            38             316            176             0            3          0         
other: u_capture.cap_data_q[]                157    0       117.4       cell RVT    363               0                     0                            57             140            83              0            8          0         
update products                              1      0       125.3       cell LVT    0                 159                   0                            305            125            81              0            9          0         
other: u_sequencer.dac_ce                    1      0       143.3       cell RVT    0                 89                    0                            0              575            0               0            6          0         
other: u_sequencer.ref_ce                    1      0       145.8       cell RVT    0                 89                    0                            0              554            0               0            8          0         
other: u_precomp.precomp_tap[]               81     0       146.4       cell RVT    0                 119                   0                            34             465            20              0            2          0         
rounded tap                                  84     0       152.8       cell RVT    0                 112                   0                            126            320            68              0            10         0         
other: tap_strobe                            1      0       155.4       cell RVT    0                 111                   0                            37             76             0               0            13         0         
other: u_taps.state_q[]                      4      0       155.8       cell RVT    0                 109                   0                            67             495            0               0            2          0         
other: u_taps.newest_tag_q[]                 12     0       163.3       cell RVT    0                 113                   0                            41             384            103             0            3          0         
other: u_sequencer.dropped[]                 5      0       164.2       cell RVT    0                 114                   0                            43             425            45              0            3          0         
other: u_sequencer.ref_addr[]                1      0       164.8       cell RVT    0                 89                    0                            0              566            0               0            5          0         
other: u_taps.slot_intact_q                  1      0       165.2       cell RVT    0                 110                   0                            141            381            0               0            5          0         
other: u_filter.g_lane[].sample_operand[][]  96     0       165.7       cell RVT    0                 118                   0                            48             337            88              0            35         0         
other: u_sequencer.dac_addr[]                2      0       170.5       cell RVT    0                 89                    0                            0              546            0               0            5          0         
other: u_capture.lb_wd[]                     15     0       172.7       cell RVT    0                 110                   0                            82             407            16              0            6          0         
other: u_capture.beat_skip[]                 3      0       174.1       cell RVT    0                 149                   0                            82             404            0               0            7          0         
other: u_taps.tap_addr_q[]                   6      0       176.8       cell RVT    0                 110                   0                            192            331            0               0            6          0         
slot decode                                  3      0       180.2       cell RVT    0                 89                    0                            0              526            0               0            5          0         
other: u_config.u_core.busy_q                1      0       181.9       cell RVT    0                 126                   0                            0              484            44              0            5          0         
other: u_taps.newest_slot_q[]                2      0       181.9       cell RVT    0                 111                   0                            44             369            112             0            3          0         
other: u_config.u_core.lb_skip_q[]           4      0       186.9       cell RVT    0                 96                    0                            0              299            223             0            13         0         
other: u_config.u_core.grid_phase_q[]        4      0       187.0       cell RVT    0                 96                    0                            0              296            223             0            13         0         
other: u_taps.newest_valid_q                 1      0       189.1       cell RVT    0                 111                   0                            44             362            112             0            3          0         
other: u_capture.capturing                   1      0       194.4       cell RVT    0                 105                   0                            0              523            0               0            2          0         
other: u_sequencer.phase[]                   2      0       195.6       cell RVT    0                 117                   0                            47             418            47              0            2          0         
other: u_precomp.g_lane[].filtered[][]       4      0       197.8       cell RVT    0                 97                    0                            95             387            0               0            35         0         
other: u_config.u_core.lb_timeout_q[]        8      0       201.2       cell RVT    0                 96                    0                            0              302            218             0            13         0         
other: u_capture.lb_valid_q                  1      0       203.1       cell RVT    449               0                     0                            0              124            0               0            1          0         
other: u_sequencer.used[]                    7      0       205.7       cell RVT    0                 110                   0                            38             412            44              0            4          0         
other: u_taps.read_left_q[]                  1      0       205.8       cell RVT    0                 117                   0                            178            314            0               0            6          0         
other: u_capture.ref_stage[]                 1      0       206.5       cell RVT    0                 106                   0                            49             408            0               0            21         0         
clock-gate enables                           10     0       231.5       cell RVT    0                 116                   0                            0              142            0               0            10         0         
other: u_config.u_core.address_q[]           16     0       626.3       cell RVT    0                 88                    0                            0              105            0               0            2          0         
other: u_config.u_core.opcode_q[]            2      0       654.9       cell RVT    0                 91                    0                            0              102            0               0            1          0         
other: u_config.u_mgmt.out_data_q[]          66     0       665.3       cell RVT    875               45                    0                            0              195            3               0            2          0         
other: u_config.u_mgmt.read_data_q[]         96     0       675.1       cell RVT    0                 98                    0                            0              144            0               0            1          0         
other: u_config.u_core.data_middle_q[]       4      0       679.0       cell RVT    0                 88                    0                            0              79             0               0            0          0         
other: u_config.u_core.data_low_q[]          4      0       681.4       cell RVT    0                 89                    0                            0              75             0               0            0          0         
other: u_config.u_core.data_high_q[]         8      0       687.5       cell RVT    0                 89                    0                            0              74             0               0            0          0         
other: u_sync_rst_core.stage_q0              1      0       694.3       cell RVT    23                0                     0                            0              130            0               0            3          4         
other: u_config.u_sync_acknowledge.stage_q0  2      0       700.3       cell RVT    0                 102                   0                            0              21             0               0            1          0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0       705.9       cell RVT    0                 110                   0                            0              36             0               0            0          0         
other: u_config.u_sync_core_ready.stage_q0   2      0       710.9       cell RVT    0                 98                    0                            0              15             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0       738.7       cell RVT    0                 89                    0                            0              25             0               0            0          0         
other: u_config.u_mgmt.address_q[]           32     0       1562.0      cell RVT    902               43                    0                            0              212            0               0            2          0         
other: u_config.u_mgmt.opcode_q[]            4      0       1651.0      cell RVT    902               49                    0                            0              191            0               0            1          0         
other: u_config.u_mgmt.out_valid_q           1      0       1669.0      cell RVT    1804              0                     0                            0              349            0               0            2          0         
other: u_config.u_mgmt.tag_q[]               16     0       1692.0      cell RVT    902               44                    0                            0              169            0               0            1          0         
other: u_config.u_mgmt.in_ready_q            2      0       1713.0      cell RVT    902               43                    0                            0              160            0               0            0          0         
other: u_config.u_mgmt.state_q[]             6      0       1717.0      cell RVT    902               47                    0                            0              122            0               0            0          0         
other: u_config.u_mgmt.data_q[]              32     0       1726.0      cell RVT    902               44                    0                            0              152            0               0            2          0         
other: u_config.u_mgmt.request_q             2      0       1769.0      cell RVT    902               42                    0                            0              132            0               0            0          0         
other: cfg_out_data[]                        32     0       1871.0      cell RVT    0                 89                    0                            0              105            0               0            2          0         
other: cfg_out_valid                         1      0       1879.0      cell RVT    0                 111                   0                            0              104            0               0            1          0         
other: cfg_in_ready                          1      0       1912.0      cell RVT    0                 89                    0                            0              94             0               0            2          0         
other: u_sync_rst_mgmt.stage_q0              2      0       3687.0      cell RVT    2                 56                    0                            0              102            0               0            26         0         
other: u_config.u_sync_acknowledge.sync_q    2      0       3730.0      cell RVT    0                 99                    0                            0              13             0               0            1          0         
other: u_sync_rst_mgmt.sync_q                2      0       3744.0      cell RVT    0                 92                    0                            0              12             0               0            0          0         
other: u_config.u_sync_core_ready.sync_q     2      0       3751.0      cell RVT    0                 90                    0                            0              10             0               0            0          0         
other: config_mgmt_reset_q                   2      0       3757.0      wire        0                 96                    0                            0              0              0               0            0          0         
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 11.3 ps: ``u_filter.g_lane[0].product[2][6]`` to ``u_filter.lane_sum[0][13]``; cell LVT 361, cell SLVT 276, clock-to-output 91, cell RVT 74, wire 4
- 14.0 ps: ``u_filter.g_lane[0].product[2][6]`` to ``u_filter.lane_sum[0][15]``; cell LVT 392, cell SLVT 305, clock-to-output 91, wire 4
- 15.8 ps: ``u_precomp.g_lane[3].lane_error[1][0]`` to ``u_precomp.g_lane[3].product_low[1][18]``; cell LVT 357, cell SLVT 250, clock-to-output 110, cell RVT 62, wire 4
- 16.0 ps: ``u_precomp.g_lane[3].lane_error[1][0]`` to ``u_precomp.g_lane[3].product_low[1][19]``; cell LVT 357, cell SLVT 331, clock-to-output 110, wire 4
- 16.3 ps: ``u_precomp.g_lane[3].lane_error[1][0]`` to ``u_precomp.g_lane[3].product_low[1][20]``; cell LVT 357, cell SLVT 331, clock-to-output 110, wire 4
- 18.3 ps: ``u_filter.g_lane[6].product[3][8]`` to ``u_filter.lane_sum[6][15]``; cell SLVT 413, cell LVT 217, clock-to-output 106, cell RVT 45, wire 3
- 19.0 ps: ``u_filter.g_lane[0].product[2][6]`` to ``u_filter.lane_sum[0][14]``; cell LVT 387, cell SLVT 305, clock-to-output 91, wire 4
- 19.1 ps: ``u_ident.g_lane[6].update[1]`` to ``u_ident.product[6][17]``; cell SLVT 342, cell LVT 287, clock-to-output 80, cell RVT 71, wire 4
- 19.1 ps: ``u_precomp.g_lane[2].filtered[0][9]`` to ``u_precomp.g_lane[2].product_high[0][16]``; cell LVT 373, cell SLVT 177, cell RVT 155, clock-to-output 87, wire 2
- 19.3 ps: ``u_ident.g_lane[6].update[1]`` to ``u_ident.product[6][18]``; cell SLVT 367, cell LVT 277, clock-to-output 80, cell RVT 71, wire 4
- 19.5 ps: ``u_ident.g_lane[6].update[1]`` to ``u_ident.product[6][16]``; cell SLVT 342, cell LVT 227, cell RVT 145, clock-to-output 80, wire 4
- 19.5 ps: ``u_precomp.g_lane[2].filtered[0][9]`` to ``u_precomp.g_lane[2].product_high[0][17]``; cell LVT 426, cell SLVT 177, clock-to-output 87, cell RVT 86, wire 2
