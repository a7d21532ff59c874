Word check of the tap store: release 3.2
========================================

Release 3.2 is RTL revision 1.3, the 1.2 RTL with a check nibble in every data
word of the tap store (Lofoten-IQC specification, Word check of the tap
store), laid out as the flow variant ``compact_sc`` with every setting of 3.1.
The change is two ``iqc_store_check`` instances in the tap unit, an XOR tree of
six inputs per check bit on the write data and on the read return. The layout
closed at the first attempt, and one whole sign-off run passed every check
but the record, which has no rows for a new configuration until a run writes
them (commit ``9360690``, ``signoff run -j 8 signoff/iqc_compact_sc.toml``)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 304 s
    PASS  slack        36 of 36 items passed, 359 s
    PASS  bench        16 of 16 items passed, 1363 s
    PASS  mutants      2 of 2 items passed, 1463 s
    PASS  faults       4 of 4 items passed, 238 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for iqc_compact_sc: run once with --record, and commit it
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=58312 die_area_um2=21347
      core_area_um2=20095 cell_area_um2=9089 wire_length_um=3.713e+05 power_mw=18.753
      period_ns=0.8889 setup_slack_ns=0.037438 hold_slack_ns=0.012732 ...
    SIGNOFF FAIL iqc_compact_sc (not signed off): 30 passed; failed: record

A second whole run with ``--record`` on the same layout read the same figures
and wrote the 16 rows of ``iqc_compact_sc`` into ``runs/signoff.csv``::

    PASS  faults       4 of 4 items passed, 286 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqc_compact_sc: 30 passed; not applicable: antenna, rebuilt, levels, record

.. image:: layout_compact_sc_small.png
   :width: 560
   :alt: release 3.2, routed

The tap unit before routing
---------------------------

The check sits on two register-to-register paths of the tap unit, so we read
them at placement, with ideal clocks, before routing
(``make compact-sc-path-summaries``). The write path gained the parity tree
behind the 20-to-1 multiplexer of ``commit_word`` and lost 68 ps against 3.1,
but keeps +65.0 ps; the read path's tree sits between ``rd_q`` and
``slot_intact_q`` and keeps +191.0 ps. Neither needed a change in the RTL.

==========================================  ===============  ===============
endpoints, SS, worst setup                  3.1              3.2
==========================================  ===============  ===============
``u_taps.tap_wd_q``, placed                 +133.0 ps        +65.0 ps
``u_taps.slot_intact_q``, placed            +195.7 ps        +191.0 ps
``u_taps.tap_wd_q``, after the tree         +101.7 ps        +93.6 ps
``u_taps.slot_intact_q``, after the tree    +186.1 ps        +165.2 ps
worst path of the block, placed             +41.9 ps         +30.2 ps
worst path of the block, after the tree     +5.3 ps          +11.3 ps
==========================================  ===============  ===============

The 3.1 figures come from ``runs/path_summary_compact_lp_placed.rst`` and
``runs/path_summary_compact_lp_tree.rst``, the 3.2 figures from the files of
the same names with ``compact_sc``. The worst path of 3.2 is a filter product
when placed and a filter lane sum after the tree.

Testbench and faults
--------------------

The bench passed all 12 runs of ``eco/design-1.3.json``. In ``restore_1_3``
the upset flips accumulator bit 20 of word 8 after its third write, which moves
that tap from 23 to 279, and the restore after it sends no strobe::

    tap store upset: bit 20 of word 8 flipped after 3 writes
    op 49 RESTORE            : no strobe

In ``tap_store_1_3`` check bit 3 of data word 19 of slot 1 flips after the
commit of tag 5, the restore fails, and the restore after the core reset
strobes the taps of tag 4 from slot 0::

    tap store upset: bit 27 of word 41 flipped after 2 writes
    op 48 RESTORE            : no strobe
    op 54 RESTORE            : taps strobed 53 edges after the request

The 1.2 RTL fails the same ``restore_1_3`` run where the finding says
(``make bench-fault-store-1.2``)::

    bench-fault-store-1.2: PASS, the bench failed with: BENCH FAIL: op 49 RESTORE: 1 strobes;
      expected 0 (case restore_1_3, op 49, core edge 29614, time 26327000)

Sign-off planted four faults, and the bench failed each. Both faults of the
word check fail first in ``enables`` at its first restore of an intact slot,
because a check that leaves the accumulator out on one side only rejects most
good words::

    write_without_parity: caught by bench:run/case=enables,seed=6,power_rules=1.2:
      BENCH FAIL: op 27 RESTORE            : 0 strobes; expected 1 ...
    read_check_ignores_accumulator: caught by bench:run/case=enables,seed=6,power_rules=1.2:
      BENCH FAIL: op 27 RESTORE            : 0 strobes; expected 1 ...

The unit testbench of ``iqc_store_check`` and its self-test::

    store check: 254 accumulators under 16 tags, 430784 flips and bursts, 0 misses
    STORE CHECK PASS
    STORE CHECK FAIL: tag 0, word 0800000: a flip of bits 23 to 23 passes
    store-check-unit-selftest: the check without accumulator bit 23 fails, as it must

Mutants (30 of 30 and 20 of 20) and coverage (949 of 949 lines, 414 of 414
branches) passed on the 1.3 RTL. The model self-test (55 tests) and ``make
vectors-check`` passed: the locked generator rewrote its 14 files and the 1.3
generator its 4, each byte-equal to the committed copy.

Against 3.1
-----------

======================================================  ======================  ======================
figure                                                  3.1                     3.2
======================================================  ======================  ======================
setup slack, SS                                         +34.4 ps                +37.4 ps
hold slack, FF                                          +11.7 ps                +12.7 ps
port hold, FF, both modes (own check)                   +18.6 ps                +18.6 ps
power on the workload (estimate)                        18.73 mW                18.75 mW
internal, switching, leakage                            9.91, 3.38, 0.84 mW     9.88, 3.43, 0.84 mW
clock network, memories                                 1.98, 9.28 mW           1.94, 9.28 mW
workload energy                                         186.0 nJ                186.3 nJ
static IR drop, VDD and VSS (estimate)                  0.78%, 0.71%            0.72%, 0.65%
synthesized cells                                       57,732                  58,312
cell area                                               9,054 um²               9,089 um²
SLVT share of logic cells                               6.6%                    8.0%
clock insertion and skew, SS, with memory pins (own)    290.3 and 45.4 ps       281.1 and 35.0 ps
wire length                                             369,354 um              371,305 um
gcell edges over the reserve at global route            8                       9, none short of tracks
DRC, sampled windows                                    0                       0
update delay, stage table                               17 cycles               17 cycles
======================================================  ======================  ======================

The 3.1 column is sign-off's whole run on ``09c8ea0`` (run
2026-12-21-revised-bench) for power and IR drop and the run
2026-12-21-gated-memories for the rest. The 3.2 column is the first whole run
above and the own checks on the same layout. The synthesized netlist has 580
cells more than 3.1's: the two check trees are a few tens of XOR cells, and
the rest is synthesis placing its choices differently around them. Global
route ended with 9 gcell edges over the reserve on M6 at bank 0, one track
each, where 3.1 had 8 (design review, R1), and detailed routing ended clean.

Own checks
----------

Every own check of 3.1 ran on this layout and passed, but the gate checks'
self-test, which reads the 3.0 layout and did not change: the clock tree at
both corners, the floorplan and routed checks, the stage table (17 cycles,
every stage met), port hold (0 of 485 and 503 ports under 15 ps), scan shift,
reset from X on the RTL and the netlist, equivalence with the 1.3 RTL, the
memory gate check in every run on the RTL and on the routed netlist, the
memory gate self-test, the bench faults, the gate checks at SS and FF in both
modes, the pin plan with its self-test, and the store check's unit testbench.
