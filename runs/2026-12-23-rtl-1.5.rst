RTL 1.5: filtered-reference reads at every interval, declaration order
======================================================================

RTL revision 1.5 is ``eco/rtl-1.5.patch`` on the 1.4 RTL (commit ``524fa98``).
It changes two things:

* ``precomp_word`` (package) gives a bank no read in a cycle whose word is the
  one that bank delivered last in the slot, so the precompensator's lanes take
  the bank's held output. At ``I = 4`` the four cycles of a slot need the
  words {p−2, p−1}, {p−1, p}, {p, p+1} and {p+1, p+2}; RTL 1.0 to 1.4 read
  bank 0 at p−2, p, p, p+2 and bank 1 at p−1, p−1, p+1, p+1, 4 reads of each a
  used slot. At ``I = 3`` and ``I = 5`` the function's values are unchanged.
* ``iqc_sequencer`` declares ``commit_enable`` with the phase logic's other
  signals, before the ``UPDATE`` case that tests it. In 1.4 the declaration
  came about 70 lines after that use.

Netlist and layout
------------------

Synthesis of the 1.5 RTL at ``I = 5``, once on 4 threads into a scratch
folder (``make synth`` with the variant's settings) and once on 8 into
``build/compact_fo/synth`` (``make compact-fo-gds``), wrote a netlist equal byte
for byte to the 1.4 netlist of the 3.3 layout
(63,235 cells). The floorplan's stamp holds the netlist's checksum, so ``make
compact-fo-gds`` reran synthesis alone and kept the routed 3.3 layout of run
2026-12-22-release-3.3. Equivalence of that routed netlist (``6_final.odb``)
with the 1.5 RTL, scan enable held at 0::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 6
    real 0m33.6s

Checks at the three intervals
-----------------------------

The directed testbench's third item counts the accesses of the six memories
at their clock pins in both passes of three windows (the first with 64 used
slots, the other two with 62). On the 1.5 RTL it reads the same counts at
``I = 3``, 4 and 5 (``make directed``, ``make directed-intervals``), and every
count equals the power rules' (reads of DAC, reference, bank 0, bank 1,
loopback and tap memory, then writes)::

    item 3: window 0, 64 used slots, filter pass: reads 0 192 0 0 64 0, writes 0 0 192 128 0 0
    item 3: window 0, 64 used slots, update pass: reads 128 64 192 128 64 0, writes 0 0 0 0 0 0
    item 3: window 1, 62 used slots, filter pass: reads 0 186 0 0 64 0, writes 0 0 186 124 0 0
    item 3: window 1, 62 used slots, update pass: reads 124 62 186 124 64 0, writes 0 0 0 0 0 0

Items 1 and 2 pass at ``I = 3`` and 4 as well. The whole bench takes 4
seconds at ``I = 5`` and 2 to 3 at the others. On the 1.4 RTL at ``I = 4``
(``make directed-1.4-fails``)::

    DIRECTED FAIL: item 3: I = 4, window 0 with 64 used slots: u_fr_mem0 has 256 reads in the update pass, expected 192
    DIRECTED FAIL: item 3: I = 4, window 0 with 64 used slots: u_fr_mem1 has 256 reads in the update pass, expected 128

``make bench-intervals`` ran the twelve runs of ``eco/design-1.5.json`` with
the loop gates probed and the memory gate monitor at ``I = 3`` and 4, with
vectors from both generators written at that interval into the run folders:
24 of 24 runs passed, taps, strobes and readbacks bit-exact against the
model's vectors and every memory and gate within the power rules (1 minute).
On the 1.4 RTL at ``I = 4`` (``make bench-1.4-i4-fails``) the workload run
stops at the first bank::

    BENCH FAIL: power rule: u_fr_mem0: 256 reads in the update pass, expected 192 (64 slots present, 64 used)

No other memory's count differs from the power rules at any interval in
these runs, so the repeated read was the only one of its kind that they
show.

Front end
---------

``make rtl-front-end`` elaborates the 18 files of the 1.5 RTL with Yosys's
``read_slang``, the clock-gate cell and the memories as black boxes from
their Liberty views, and ``hierarchy -check``::

    rtl-front-end: 18 files of the 1.5 RTL: Build succeeded: 0 errors, 0 warnings

On the 1.4 RTL (``make rtl-front-end-1.4-fails``)::

    .../build/eco/1.4/rtl/iqc_sequencer.sv:166:31: error: identifier 'commit_enable' used before its declaration

The same front end, run by hand, passed the 1.0, 1.1, 1.2 and 1.3 RTL and the
1.5 copies at ``I = 3`` and 4 with 0 errors and 0 warnings.

Sign-off's checks of the RTL
----------------------------

``make test-1.5`` (sign-off's lock, design, bench, mutant and coverage checks
on the 1.5 RTL, 8 threads, 8 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        16 of 16 items passed, 183 s
    PASS  coverage     5 of 5 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 484 s
            note: survivor 96 (control): .../iqc_ident.sv:242: u_ident.error_valid[0] inverted ...
    figures: bench_update_cycles=708 bench_interval=5

Control mutant 96 survives as on 1.4.

Release run on the 1.5 RTL
--------------------------

``make release-3.3`` then ran on commit ``71909cf`` (8 threads, 23:56 to 01:21,
85 minutes, beside two CI runs for most of that time). The build folder held the
three layouts, whose stamps were unchanged, so it went straight to the whole
sign-off run, with the configuration reading ``eco/design-1.5.json`` and its
four faults planted in the 1.5 copy::

    PASS  faults       4 of 4 items passed, 430 s
    PASS  ir           2 of 2 items passed, 1897 s
    PASS  mutants      2 of 2 items passed, 2009 s
    PASS  rtl          7 of 7 items passed, 2022 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=708 bench_interval=5 synth_cells=63235 die_area_um2=21347
      core_area_um2=20095 cell_area_um2=10091 wire_length_um=4.0667e+05 power_mw=20.804
      period_ns=0.8889 setup_slack_ns=0.034234 hold_slack_ns=0.013134 ...
    SIGNOFF PASS iqc_compact_fo: 31 passed; not applicable: antenna, rebuilt, levels

The own checks read as in run 2026-12-22-signed-off-3.3, failing only on the
routed check's two listed misses (100 of 8,915 registers over 24 sinks, worst
``u_ident.model_tap[47]`` with 67; final utilization 75.92% against 75%). The
routed netlist is EQUIVALENT to the 1.5 RTL, the memory gate check passed all
twelve runs on the 1.5 RTL and on the routed netlist with 0 failures, scan
shift and reset from X passed, port hold is at least 21.3 ps, the insertion
delay 303.2 ps at SS and 185.2 ps at FF, the skew 55.0 and 45.1 ps, and every
self-test failed where it must. The views were written again from the same
layout: ``tap_data[171]``'s first clock-to-output entry reads 370.6 ps slow,
257.6 ps typical and 192.9 ps fast, the trial top read 0 misses at SS, TT and
FF, its grid 0 misses, and the abstract is equal to 3.1's (4,185 lines). The
target exits 1 on the routed check's misses.

CI
--

``.ci/run`` on a clean clone of commit ``71909cf`` with an empty HOME failed:
``directed-1.4-fails`` named the 1.4 RTL through a variable that
``grade/compact_fo.mk`` sets after ``tools/verif.mk`` is read, so a clean
checkout had no 1.4 copy to take. With the copies named by path (commit
``9629052``), ``.ci/run`` on a clean clone with an empty HOME exited 0 in 43
minutes: DIRECTED PASS at I = 5, 3 and 4, both failing runs on 1.3 and 1.4 as
they must, the 24 runs at I = 3 and 4, the bench on 1.4 at I = 4 and the front
end on 1.4 failing as they must, and EQUIVALENT on the placed netlists of 1.0,
3.2 and 3.3.

.. image:: layout_compact_fo_small.png
   :width: 560
   :alt: release 3.3, routed (the layout of run 2026-12-22-release-3.3, which the 1.5 RTL keeps)
