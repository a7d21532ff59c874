Release 3.1 after the clock tree (4_cts), SS, propagated clocks
===============================================================

3352 worst setup endpoints, one path each, from ``path_summary.json``, ``path_summary_gates.json``. Counts under 0 ps are of these paths only. Written by ``scripts/path_summary.py``.

Mean delay of each part over a group's paths:

===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
group                                        paths  < 0 ps  worst (ps)  main cause  input delay (ps)  clock-to-output (ps)  memory clock-to-output (ps)  cell LVT (ps)  cell RVT (ps)  cell SLVT (ps)  fanout (ps)  wire (ps)  input (ps)
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========
other: u_capture.lb_data_q[]                 20     0       5.3         cell RVT    448               0                     0                            74             168            66              0            2          0         
precompensator products                      213    0       18.5        cell LVT    0                 120                   0                            254            168            167             0            3          0         
other: u_filter.g_lane[].product[][]         627    0       18.6        cell SLVT   0                 80                    0                            227            155            246             0            6          0         
prediction products                          124    0       18.9        cell SLVT   0                 85                    0                            229            141            248             0            22         0         
other: u_filter.lane_sum[][]                 95     0       22.9        cell LVT    0                 103                   0                            318            129            172             0            2          0         
prediction sums                              32     0       23.9        cell LVT    0                 99                    0                            386            115            120             0            3          0         
other: u_ident.product[][]                   22     0       31.5        cell LVT    0                 79                    0                            311            160            188             0            6          0         
gradient                                     43     0       39.2        cell SLVT   0                 81                    0                            94             86             442             0            2          0         
precompensator accumulator                   480    0       46.2        cell SLVT   0                 92                    0                            85             91             461             0            4          0         
error                                        24     0       51.7        cell SLVT   0                 97                    0                            150            24             467             0            3          0         
other: u_config.u_core.read_data_q[]         32     0       56.2        cell RVT    0                 98                    0                            208            198            176             0            23         0         
accumulator                                  480    0       57.8        cell SLVT   0                 84                    0                            53             3              589             0            4          0         
other: u_precomp.square[]                    9      0       59.8        cell RVT    0                 123                   0                            184            289            95              0            2          0         
other: u_precomp.errpow_pc[]                 14     0       61.1        cell SLVT   0                 112                   0                            31             32             545             0            1          0         
other: u_capture.cap_data_q[]                160    0       61.5        cell RVT    363               0                     0                            0              234            56              0            6          0         
other: u_ident.square[]                      8      0       76.0        cell SLVT   0                 120                   0                            193            110            270             0            2          0         
other: u_ident.errpow_id[]                   14     0       80.5        cell SLVT   0                 90                    0                            99             43             473             0            2          0         
other: u_sequencer.windows[]                 19     0       82.7        cell RVT    0                 116                   0                            91             306            147             0            3          0         
precompensator error                         26     0       82.8        cell SLVT   0                 98                    0                            195            80             317             0            4          0         
other: u_filter.g_lane[].sample_operand[][]  89     0       89.1        cell RVT    0                 106                   0                            49             353            85              0            31         0         
other: u_sequencer.fr0_addr[]                8      0       96.4        cell RVT    0                 112                   0                            198            267            101             0            18         0         
other: u_taps.tap_wd_q[]                     24     0       101.7       cell RVT    0                 113                   0                            146            310            86              0            19         0         
delta                                        169    0       104.5       cell RVT    0                 104                   0                            22             439            46              0            10         0         
precompensator delta                         85     0       123.8       cell RVT    0                 114                   0                            141            329            56              0            15         0         
other: u_sequencer.ref_ce                    1      0       138.7       cell RVT    0                 96                    0                            62             472            0               0            28         0         
other: u_taps.newest_slot_q[]                2      0       138.9       cell LVT    0                 115                   0                            368            96             94              0            2          0         
rounded tap                                  56     0       154.7       cell RVT    0                 111                   0                            49             461            10              0            6          0         
other: u_taps.newest_tag_q[]                 12     0       158.6       cell LVT    0                 115                   0                            368            88             94              0            2          0         
other: u_precomp.precomp_tap[]               45     0       160.1       cell RVT    0                 123                   0                            44             465            0               0            2          0         
other: u_sequencer.read_active               1      0       170.0       cell RVT    0                 132                   0                            0              504            0               0            5          0         
other: u_sequencer.fr0_ce                    1      0       176.1       cell RVT    0                 113                   0                            194            229            76              0            20         0         
sample window                                1      0       177.7       cell RVT    0                 115                   0                            189            305            0               0            15         0         
other: u_taps.tap_addr_q[]                   3      0       181.3       cell RVT    0                 113                   0                            48             480            0               0            3          0         
other: u_filter.window[][][]                 12     0       181.8       cell RVT    0                 94                    0                            109            353            64              0            13         0         
other: u_sequencer.dac_ce                    1      0       182.3       cell RVT    0                 96                    0                            0              530            0               0            3          0         
other: u_sequencer.write_active              1      0       185.8       cell RVT    0                 132                   0                            75             395            0               0            22         0         
other: u_taps.slot_intact_q                  1      0       186.1       cell RVT    0                 89                    0                            106            426            0               0            13         0         
other: u_sequencer.write_slot[]              6      0       186.7       cell RVT    0                 132                   0                            75             390            0               0            22         0         
other: u_capture.lb_filled[]                 3      0       187.7       cell RVT    0                 110                   0                            106            350            68              0            2          0         
other: u_sequencer.ref_addr[]                1      0       193.7       cell RVT    0                 132                   0                            55             448            0               0            4          0         
other: u_sequencer.dac_addr[]                1      0       195.6       cell RVT    0                 132                   0                            157            327            0               0            4          0         
other: u_taps.tap_data_q[]                   30     0       196.6       cell RVT    0                 101                   0                            96             380            33              0            17         0         
other: u_sequencer.lb_addr[]                 4      0       198.5       cell RVT    0                 110                   0                            106            336            68              0            3          0         
other: u_capture.cap_valid_q                 1      0       204.1       cell RVT    364               0                     0                            0              172            25              0            18         0         
clock-gate enables                           10     0       215.0       cell RVT    0                 109                   0                            5              153            0               0            8          0         
other: u_config.u_core.address_q[]           16     0       643.7       cell RVT    0                 89                    0                            0              103            0               0            1          0         
other: u_config.u_mgmt.out_data_q[]          66     0       644.5       cell RVT    874               47                    0                            0              187            3               0            2          0         
other: u_config.u_core.opcode_q[]            2      0       656.6       cell RVT    0                 94                    0                            0              101            0               0            0          0         
other: u_config.u_mgmt.read_data_q[]         96     0       670.4       cell RVT    0                 95                    0                            0              117            0               0            1          0         
other: u_config.u_core.data_high_q[]         8      0       678.5       cell RVT    0                 89                    0                            0              77             0               0            0          0         
other: u_config.u_core.data_low_q[]          4      0       683.0       cell RVT    0                 88                    0                            0              77             0               0            0          0         
other: u_config.u_core.data_middle_q[]       4      0       684.6       cell RVT    0                 88                    0                            0              79             0               0            0          0         
other: u_sync_rst_core.stage_q0              1      0       690.9       cell RVT    3                 0                     0                            0              172            0               0            0          0         
other: u_config.u_sync_acknowledge.stage_q0  2      0       706.2       cell RVT    0                 92                    0                            0              22             0               0            0          0         
other: u_config.u_sync_mgmt_reset.stage_q0   1      0       710.1       cell RVT    0                 118                   0                            0              26             0               0            0          0         
other: u_config.u_sync_request.stage_q0      1      0       739.9       cell RVT    0                 89                    0                            0              25             0               0            0          0         
other: u_config.u_sync_core_ready.stage_q0   2      0       742.7       cell RVT    0                 86                    0                            0              13             0               0            0          0         
other: u_config.u_mgmt.address_q[]           32     0       1536.0      cell RVT    902               44                    0                            0              219            0               0            2          0         
other: u_config.u_mgmt.tag_q[]               16     0       1588.0      cell RVT    902               44                    0                            0              176            0               0            1          0         
other: u_config.u_mgmt.opcode_q[]            4      0       1619.0      cell RVT    902               48                    0                            0              197            0               0            2          0         
other: u_config.u_mgmt.out_valid_q           1      0       1656.0      cell RVT    1803              0                     0                            0              357            0               0            1          0         
other: u_config.u_mgmt.state_q[]             6      0       1699.0      cell RVT    902               44                    0                            0              120            0               0            1          0         
other: u_config.u_mgmt.data_q[]              32     0       1715.0      cell RVT    902               44                    0                            0              153            0               0            2          0         
other: u_config.u_mgmt.in_ready_q            2      0       1721.0      cell RVT    902               42                    0                            0              153            0               0            0          0         
other: u_config.u_mgmt.request_q             2      0       1753.0      cell RVT    902               43                    0                            0              130            0               0            1          0         
other: cfg_out_data[]                        32     0       1845.0      cell RVT    0                 89                    0                            0              108            0               0            2          0         
other: cfg_out_valid                         1      0       1869.0      cell RVT    0                 113                   0                            0              102            0               0            1          0         
other: cfg_in_ready                          1      0       1903.0      cell RVT    0                 89                    0                            0              92             0               0            1          0         
other: u_sync_rst_mgmt.stage_q0              2      0       3580.0      cell RVT    2                 43                    0                            0              176            0               0            20         0         
other: u_sync_rst_mgmt.sync_q                2      0       3611.0      cell RVT    0                 117                   0                            0              83             0               0            20         0         
other: u_config.u_sync_acknowledge.sync_q    2      0       3733.0      cell RVT    0                 95                    0                            0              11             0               0            0          0         
other: u_config.u_sync_core_ready.sync_q     2      0       3743.0      cell RVT    0                 88                    0                            0              10             0               0            0          0         
other: config_mgmt_reset_q                   2      0       3755.0      wire        0                 95                    0                            0              0              0               0            0          0         
===========================================  =====  ======  ==========  ==========  ================  ====================  ===========================  =============  =============  ==============  ===========  =========  ==========

The 12 worst paths:

- 5.3 ps: ``lb_valid`` to ``u_capture.lb_data_q[11]``; input delay 448, cell RVT 191, cell LVT 74, cell SLVT 66, wire 2
- 5.3 ps: ``lb_valid`` to ``u_capture.lb_data_q[0]``; input delay 448, cell RVT 191, cell LVT 74, cell SLVT 66, wire 2
- 6.1 ps: ``lb_valid`` to ``u_capture.lb_data_q[18]``; input delay 448, cell RVT 190, cell LVT 74, cell SLVT 66, wire 2
- 6.4 ps: ``lb_valid`` to ``u_capture.lb_data_q[12]``; input delay 448, cell RVT 190, cell LVT 74, cell SLVT 66, wire 2
- 6.6 ps: ``lb_valid`` to ``u_capture.lb_data_q[15]``; input delay 448, cell RVT 190, cell LVT 74, cell SLVT 66, wire 2
- 6.7 ps: ``lb_valid`` to ``u_capture.lb_data_q[7]``; input delay 448, cell RVT 190, cell LVT 74, cell SLVT 66, wire 2
- 6.9 ps: ``lb_valid`` to ``u_capture.lb_data_q[6]``; input delay 448, cell RVT 190, cell LVT 74, cell SLVT 66, wire 2
- 7.0 ps: ``lb_valid`` to ``u_capture.lb_data_q[14]``; input delay 448, cell RVT 190, cell LVT 74, cell SLVT 66, wire 1
- 7.0 ps: ``lb_valid`` to ``u_capture.lb_data_q[13]``; input delay 448, cell RVT 191, cell LVT 74, cell SLVT 66, wire 1
- 7.1 ps: ``lb_valid`` to ``u_capture.lb_data_q[17]``; input delay 448, cell RVT 189, cell LVT 74, cell SLVT 66, wire 2
- 7.7 ps: ``lb_valid`` to ``u_capture.lb_data_q[9]``; input delay 448, cell RVT 189, cell LVT 74, cell SLVT 66, wire 2
- 8.0 ps: ``lb_valid`` to ``u_capture.lb_data_q[8]``; input delay 448, cell RVT 189, cell LVT 74, cell SLVT 66, wire 2
