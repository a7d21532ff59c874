Compact derivative after the clock tree (4_cts), SS, propagated clocks
======================================================================

3342 worst setup endpoints, one path each, from ``path_summary.json``. Counts under 0 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 0 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
other: u_capture.lb_data_q[]                 20     13      -45.7       cell RVT    449               0                     0                            129            236            0               0            5          0         
precompensator products                      161    0       16.2        cell LVT    0                 114                   0                            309            177            132             0            2          0         
other: u_filter.g_lane[].product[][]         576    0       16.5        cell SLVT   0                 76                    0                            247            131            258             0            8          0         
other: u_precomp.square[]                    8      0       16.6        cell LVT    0                 147                   0                            363            147            80              0            2          0         
prediction products                          86     0       16.7        cell SLVT   0                 69                    0                            228            129            288             0            16         0         
delta                                        238    0       24.8        cell RVT    0                 95                    0                            41             462            34              0            16         0         
prediction sums                              30     0       26.2        cell LVT    0                 106                   0                            445            102            71              0            2          0         
other: u_sequencer.windows[]                 13     0       31.5        cell LVT    0                 89                    0                            426            168            44              0            1          0         
other: u_filter.lane_sum[][]                 81     0       31.5        cell SLVT   0                 107                   0                            244            71             310             0            4          0         
other: u_sequencer.fr0_addr[]                8      0       33.9        cell RVT    0                 132                   0                            0              601            0               0            6          0         
other: u_ident.square[]                      8      0       36.0        cell LVT    0                 87                    0                            410            132            102             0            1          0         
other: u_ident.product[][]                   21     0       36.9        cell SLVT   0                 87                    0                            221            75             363             0            7          0         
accumulator                                  480    0       36.9        cell SLVT   0                 83                    0                            56             2              590             0            6          0         
other: u_taps.tap_wd_q[]                     22     0       38.3        cell RVT    0                 124                   0                            111            401            37              0            16         0         
other: u_config.u_core.read_data_q[]         29     0       39.8        cell RVT    0                 95                    0                            162            238            175             0            41         0         
error                                        24     0       41.6        cell SLVT   0                 85                    0                            117            13             515             0            3          0         
precompensator delta                         96     0       43.1        cell RVT    0                 94                    0                            116            396            66              0            28         0         
other: u_capture.cap_data_q[]                152    0       44.1        cell RVT    363               0                     0                            0              275            92              0            5          0         
update products                              22     0       46.0        cell SLVT   0                 104                   0                            201            108            281             0            10         0         
gradient                                     55     0       50.3        cell SLVT   0                 85                    0                            58             132            418             0            10         0         
precompensator accumulator                   480    0       52.4        cell SLVT   0                 109                   0                            72             4              543             0            4          0         
other: u_taps.newest_tag_q[]                 12     0       53.5        cell RVT    0                 136                   0                            193            434            0               0            2          0         
other: u_taps.newest_slot_q[]                2      0       56.2        cell RVT    0                 141                   0                            168            479            0               0            1          0         
other: u_ident.errpow_id[]                   14     0       58.5        cell SLVT   0                 92                    0                            37             22             578             0            4          0         
other: u_precomp.errpow_pc[]                 13     0       64.5        cell SLVT   0                 113                   0                            33             28             555             0            2          0         
other: u_taps.newest_valid_q                 1      0       76.7        cell RVT    0                 141                   0                            168            444            0               0            2          0         
precompensator error                         24     0       78.2        cell LVT    0                 73                    0                            350            80             174             0            5          0         
other: u_sequencer.ref_ce                    1      0       104.2       cell RVT    0                 138                   0                            61             465            0               0            11         0         
other: u_filter.g_lane[].sample_operand[][]  137    0       109.2       cell RVT    0                 105                   0                            59             349            83              0            49         0         
other: u_sequencer.dac_ce                    1      0       110.5       cell RVT    0                 138                   0                            0              560            0               0            4          0         
other: u_precomp.precomp_tap[]               27     0       120.3       cell LVT    0                 139                   0                            244            163            107             0            3          0         
other: u_sequencer.read_active               1      0       136.2       cell RVT    0                 150                   0                            42             488            0               0            3          0         
other: u_sequencer.fr1_addr[]                1      0       146.4       cell RVT    0                 150                   0                            132            387            0               0            18         0         
rounded tap                                  18     0       148.3       cell SLVT   0                 133                   0                            226            80             193             0            15         0         
other: u_config.u_core.status_q[]            1      0       148.6       cell RVT    0                 83                    0                            0              586            0               0            8          0         
other: u_taps.tap_addr_q[]                   4      0       157.8       cell RVT    0                 108                   0                            157            349            46              0            2          0         
other: u_taps.slot_intact_q                  1      0       161.5       cell RVT    0                 149                   0                            93             403            0               0            15         0         
slot decode                                  1      0       161.9       cell RVT    0                 138                   0                            0              505            0               0            4          0         
other: u_capture.dac_wd[]                    48     0       163.3       cell RVT    0                 112                   0                            40             435            0               0            20         0         
other: u_capture.ref_stage[]                 64     0       163.6       cell RVT    0                 112                   0                            40             434            0               0            21         0         
sample window                                2      0       164.2       cell RVT    0                 110                   0                            0              508            0               0            17         0         
other: u_sequencer.dac_addr[]                4      0       165.5       cell RVT    0                 150                   0                            181            308            0               0            4          0         
other: u_sequencer.ref_addr[]                5      0       167.1       cell RVT    0                 140                   0                            111            399            0               0            4          0         
other: u_capture.lb_valid_q                  1      0       173.0       cell RVT    449               0                     0                            33             145            0               0            3          0         
other: u_capture.beat_skip[]                 1      0       178.6       cell RVT    0                 132                   0                            163            353            0               0            2          0         
other: u_taps.state_q[]                      1      0       181.9       cell RVT    0                 92                    0                            126            427            0               0            9          0         
other: u_sequencer.dropped[]                 3      0       182.4       cell LVT    0                 108                   0                            301            148            75              0            5          0         
other: u_sequencer.fr0_ce                    1      0       182.8       cell RVT    0                 150                   0                            0              475            0               0            10         0         
other: u_capture.capturing                   1      0       183.6       cell RVT    0                 109                   0                            0              531            0               0            2          0         
other: u_config.u_core.address_q[]           16     0       619.5       cell RVT    0                 90                    0                            0              103            0               0            1          0         
other: u_config.u_mgmt.out_data_q[]          66     0       658.1       cell RVT    874               45                    0                            0              205            3               0            1          0         
other: u_config.u_core.opcode_q[]            2      0       658.9       cell RVT    0                 91                    0                            0              99             0               0            1          0         
other: u_config.u_mgmt.read_data_q[]         96     0       663.4       cell RVT    0                 95                    0                            0              131            0               0            1          0         
other: u_sync_rst_core.stage_q0              1      0       665.6       cell RVT    9                 0                     0                            0              189            0               0            1          1         
other: u_config.u_core.data_middle_q[]       4      0       677.3       cell RVT    0                 90                    0                            0              80             0               0            0          0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0       681.2       cell RVT    0                 117                   0                            0              50             0               0            1          0         
other: u_config.u_core.data_low_q[]          4      0       682.8       cell RVT    0                 92                    0                            0              66             0               0            0          0         
other: u_config.u_core.data_high_q[]         8      0       686.7       cell RVT    0                 88                    0                            0              74             0               0            0          0         
other: u_config.u_sync_core_ready.stage_q0   2      0       708.5       cell RVT    0                 103                   0                            0              13             0               0            0          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0       733.8       cell RVT    0                 91                    0                            0              15             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0       737.7       cell RVT    0                 91                    0                            0              26             0               0            0          0         
other: u_config.u_mgmt.opcode_q[]            4      0       1440.0      cell RVT    903               46                    0                            0              281            0               0            2          0         
other: u_config.u_mgmt.tag_q[]               16     0       1506.0      cell RVT    903               45                    0                            0              254            0               0            2          0         
other: u_config.u_mgmt.address_q[]           32     0       1507.0      cell RVT    903               45                    0                            0              238            0               0            1          0         
other: u_config.u_mgmt.out_valid_q           2      0       1661.0      cell RVT    902               45                    0                            0              181            0               0            1          0         
other: u_config.u_mgmt.state_q[]             6      0       1673.0      cell RVT    902               45                    0                            0              131            0               0            0          0         
other: u_config.u_mgmt.data_q[]              32     0       1683.0      cell RVT    903               44                    0                            0              167            0               0            1          0         
other: u_config.u_mgmt.in_ready_q            1      0       1694.0      cell RVT    1804              0                     0                            0              340            0               0            2          0         
other: u_config.u_mgmt.request_q             2      0       1723.0      cell RVT    902               44                    0                            0              149            0               0            1          0         
other: cfg_out_data[]                        32     0       1869.0      cell RVT    0                 90                    0                            0              105            0               0            2          0         
other: cfg_in_ready                          1      0       1890.0      cell RVT    0                 107                   0                            0              101            0               0            3          0         
other: cfg_out_valid                         1      0       1909.0      cell RVT    0                 93                    0                            0              96             0               0            2          0         
other: u_sync_rst_mgmt.stage_q0              2      0       3591.0      cell RVT    2                 58                    0                            0              153            0               0            21         0         
other: u_config.u_sync_acknowledge.sync_q    2      0       3741.0      cell RVT    0                 93                    0                            0              13             0               0            0          0         
other: config_mgmt_reset_q                   2      0       3743.0      wire        0                 99                    0                            0              0              0               0            1          0         
other: u_sync_rst_mgmt.sync_q                2      0       3753.0      cell RVT    0                 88                    0                            0              10             0               0            0          0         
other: u_config.u_sync_core_ready.sync_q     2      0       3754.0      cell RVT    0                 88                    0                            0              10             0               0            0          0         
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- -45.7 ps: ``lb_valid`` to ``u_capture.lb_data_q[11]``; input delay 449, cell RVT 272, cell LVT 135, wire 6
- -44.3 ps: ``lb_valid`` to ``u_capture.lb_data_q[10]``; input delay 449, cell RVT 272, cell LVT 135, wire 5
- -43.8 ps: ``lb_valid`` to ``u_capture.lb_data_q[19]``; input delay 449, cell RVT 271, cell LVT 135, wire 6
- -43.4 ps: ``lb_valid`` to ``u_capture.lb_data_q[18]``; input delay 449, cell RVT 271, cell LVT 135, wire 5
- -43.3 ps: ``lb_valid`` to ``u_capture.lb_data_q[13]``; input delay 449, cell RVT 271, cell LVT 135, wire 5
- -42.9 ps: ``lb_valid`` to ``u_capture.lb_data_q[15]``; input delay 449, cell RVT 271, cell LVT 135, wire 5
- -42.9 ps: ``lb_valid`` to ``u_capture.lb_data_q[17]``; input delay 449, cell RVT 271, cell LVT 135, wire 5
- -41.4 ps: ``lb_valid`` to ``u_capture.lb_data_q[9]``; input delay 449, cell RVT 269, cell LVT 135, wire 5
- -17.3 ps: ``lb_valid`` to ``u_capture.lb_data_q[4]``; input delay 449, cell RVT 263, cell LVT 114, wire 6
- -17.2 ps: ``lb_valid`` to ``u_capture.lb_data_q[8]``; input delay 449, cell RVT 264, cell LVT 114, wire 5
- -15.6 ps: ``lb_valid`` to ``u_capture.lb_data_q[6]``; input delay 449, cell RVT 263, cell LVT 114, wire 6
- -13.7 ps: ``lb_valid`` to ``u_capture.lb_data_q[7]``; input delay 449, cell RVT 262, cell LVT 114, wire 5
