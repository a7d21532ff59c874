Revised testbench for gated memory clocks
=========================================

The testbench's power monitor stopped every run of the 1.2 design at its second
core edge (run 2026-12-21-gated-memories). Commit ``1ac2fa7`` revises the
monitor, the probe package and the four memory models, and nothing else of the
testbench (specification, *Verification*, Power monitor at the memory clock
pins). Commit ``09c8ea0`` gives the eleven non-workload runs of the 1.2 design
rule set 1.2, adds the faults below and retires the stand-in models. The layout
of 3.1 is the one of run 2026-12-21-gated-memories, unchanged.

Older builds under the old and the new monitor
----------------------------------------------

Sign-off's bench and gate-level checks ran on a clean clone of ``2fb8883``,
whose testbench is the locked one, and on the working tree with the testbench
of ``1ac2fa7``, each with its own ``--out`` folder and the same built netlists.
``scripts/compare_bench_logs.py`` then compared each run's log with its twin:

.. list-table::
   :header-rows: 1

   * - build
     - rule set
     - sign-off check
     - logs
     - lines that differ
   * - 1.0 RTL (``signoff/iqc.toml``)
     - 1.0
     - bench
     - 12
     - the revision line, the ``$finish`` line and the simulator's closing lines
   * - 1.1 RTL (``signoff/iqc_1_1.toml``)
     - 1.1
     - bench
     - 12
     - the same three kinds
   * - 3.0, synthesized netlist (``signoff/iqc_compact.toml``)
     - 1.1
     - gatesim, 4 starts each
     - 48
     - the same three kinds
   * - 3.0, routed netlist
     - 1.1
     - gatesim, 4 starts each
     - 48
     - the same three kinds

Every other line is equal: the counts, windows, scenarios, ready figures and
sign-off's own probe lines. The three kinds are:

* one added line, ``power rules 1.1: memory accesses taken at the rising edges
  of the memory clock pins`` (or ``1.0``), which names the revision;
* ``- .../tb/iqc_tb.sv:2739: Verilog $finish``, which names the checkout's
  path and, in the new bench, line 2740, one line lower for the monitor's new
  ``scan_en`` port;
* the simulator's lines with wall time, speed and memory of the host.

The script fails on any other line, as it did on a copy of a workload log with
one access count changed (``UNEXPLAINED ... power totals ...``, exit 1).

Seen failing
------------

``make bench-faults`` plants each fault in a copy and runs one run of the
testbench alone, with the models of ``macros/``, in the simulator. Each run
failed first with the line that names its fault::

    bench-fault-open: u_ref_mem: its clock pin iqc_tb.dut.u_ref_mem.u_ram.clk rose at
      edge 5 without an access, chip enable low, outside shift
    bench-fault-closed: u_dac_mem: chip enable high before edge 435, but no rising edge
      reported at its clock pin iqc_tb.dut.u_dac_mem.u_ram.clk: the memory lost the
      access, or its probe left it out
    bench-fault-drop: u_dac_mem: chip enable high before edge 655, but no rising edge
      reported at its clock pin ...
    bench-fault-stray: the clock pin iqc_tb.dut.u_lb_mem.u_ram.clk rose at 387.469 ns,
      which belongs to no core edge: core edge 437 rose at 387.914 ns
    bench-fault-still: u_lb_mem: chip enable high before edge 437, but no rising edge
      reported at its clock pin iqc_tb.dut.u_lb_mem.u_ram.clk ...
    bench-fault-rules-1.2: u_dac_mem: its clock pin iqc_tb.dut.u_dac_mem.u_ram.clk rose
      at edge 5 without an access, chip enable low, outside shift
    bench-fault-rules-1.2-netlist-3.0: the same line, on the routed 3.0 netlist

``open`` and ``closed`` are faults of ``signoff/iqc_compact_lp.toml``, and
sign-off's faults check caught both: the open gate on the run ``grid`` under 1.2
at edge 5, the closed gate on the workload under 1.1 at edge 497. ``still`` is
the 1.1 RTL, ungated, under its own rule set; the rule-set runs plant nothing
and fail at edge 5, the first judged edge, where the reset has closed every
memory. A run of the bench at a time precision of 10 ps, as the cell models'
time scale gave the own runs before ``792ea40``, failed at its first edge with
``the judgement came in the time step of the core edge: the bench needs a time
precision of 1 ps``.

With the gate probes bound, ``make power-gates``, ``power-gates-1.1`` and
``power-gates-1.2`` passed all twelve runs on the 1.0, 1.1 and 1.2 RTL, and the
memory gate monitor found the edges equal to the accesses in every window.

Sign-off of 3.1
---------------

One whole ``signoff run --record signoff/iqc_compact_lp.toml`` on ``09c8ea0``
passed every check but the lock, which fails on the two revised testbench
files::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 27 locked files are missing or changed: tb/iqc_tb.sv, tb/iqc_tb_power_monitor.sv
    PASS  coverage     5 of 5 items passed, 526 s
    PASS  bench        16 of 16 items passed, 664 s
    PASS  power        4 of 4 items passed, 791 s
    PASS  gatesim      24 of 24 items passed, 893 s
    PASS  ir           2 of 2 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 947 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 233 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iqc_compact_lp (not signed off): 29 passed; failed: lock; not applicable:
      antenna, rebuilt, levels, record

Sign-off refuses a pending row for its lock check (``SIGNOFF ERROR:
signoff/pending: iqc_compact_lp:lock: the lock can't be left open``), so the run
ends in SIGNOFF FAIL with the lock as its one failed check, not in SIGNOFF OPEN.
Mutants: 30 of 30 and 20 of 20 caught; coverage 945 of 945 lines and 414 of 414
branches. The record added the four figures that the testbench's stop had left
out: ``bench_interval``, ``bench_update_cycles``, ``power_mw`` and
``update_margin_cycles``.

Sign-off's power on the workload, by class, against 3.0 (the ``iqc_compact``
run below) and the stand-in run (run 2026-12-21-gated-memories):

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 3.1, stand-in run
     - 3.1, this run
   * - total (at most 22 mW)
     - 33.26 mW
     - 18.73 mW
     - 18.73 mW
   * - internal
     - 24.32 mW
     - 9.91 mW
     - 9.91 mW
   * - switching
     - 3.48 mW
     - 3.38 mW
     - 3.38 mW
   * - leakage
     - 0.87 mW
     - 0.84 mW
     - 0.84 mW
   * - clock network
     - 1.94 mW
     - 1.98 mW
     - 1.98 mW
   * - memories (with the limits' fixed 4.6 mW)
     - 23.65 mW
     - 9.28 mW
     - 9.28 mW
   * - workload energy
     - 330.4 nJ
     - 186.0 nJ
     - 186.0 nJ
   * - static IR drop, VDD and VSS
     - 2.57%
     - 0.78% and 0.71%
     - 0.78% and 0.71%

Internal, switching and leakage add up to the Liberty power; the total adds the
limits' fixed memory figure of 4.6 mW. This run and the stand-in run agree to
every digit: both simulate the same routed netlist on the same workload, and
the memories take the same accesses, now counted at their clock pins. The
layout did not change, so no own check or view was redone for it.

Older configurations
--------------------

One whole sign-off run each, on ``09c8ea0``, under the revised testbench:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - record
     - mutants, coverage
   * - ``iqc_1_1``
     - 29 passed; failed: lock
     - 18 of 18 equal
     - 30 of 30, 20 of 20; 945 of 945 lines, 414 of 414 branches
   * - ``iqc_g1200``
     - 29 passed; failed: lock
     - 18 of 18 equal
     - 30 of 30, 20 of 20; 945 of 945 lines, 414 of 414 branches
   * - ``iqc_compact``
     - 29 passed; failed: lock
     - 18 of 18 equal
     - 30 of 30, 20 of 20; 945 of 945 lines, 414 of 414 branches

Each lock check fails on the same two files, for the reason above. Mutants
and coverage are as before the revision. The power classes of 3.0 in the table
above are those of this ``iqc_compact`` run (33.26 mW), whose recorded figures
equal those of run 2026-12-21-release-3.0.

Release targets before the lock takes the revision
--------------------------------------------------

``make release-3.1`` ran on a fresh clone of ``871001c``, with an empty build
folder and an empty HOME and the locked limits beside it, on 8 threads, beside
the CI run. It laid out the 1.2 RTL and 3.0 again, ran every step and exited 2
after 42 minutes, because sign-off at the release bars failed the lock, and
only the lock::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 27 locked files are missing or changed: tb/iqc_tb.sv, tb/iqc_tb_power_monitor.sv
    PASS  bench        16 of 16 items passed, 591 s
    PASS  gatesim      24 of 24 items passed, 722 s
    PASS  faults       2 of 2 items passed, 224 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL iqc_compact_lp (not signed off): 30 passed; failed: lock; not applicable:
      antenna, rebuilt, levels

Every own check passed: the memory gate check in all twelve runs on the RTL and
on the routed netlist, its self-test, the seven bench faults (among them rule
set 1.2 on the routed 3.0 netlist), the gate checks and their self-test, the
pin plan and its self-test, and the checks of ``make own-checks``. The views of
3.0 and 3.1 were written, both trial tops read 0 misses, and 3.1's abstract is
equal to 3.0's (4,185 lines besides comments).

``make release-3.0`` and ``make release-2.0`` ran the same way on ``8fdc794``,
side by side. Each laid out its layout and 1.0's again and exited 2 after 39
and 40 minutes, with sign-off at the release bars failing the lock alone::

    SIGNOFF FAIL iqc_compact (not signed off): 29 passed; failed: lock; not applicable:
      antenna, rebuilt, levels, faults
    SIGNOFF FAIL iqc_g1200 (not signed off): 29 passed; failed: lock; not applicable:
      antenna, rebuilt, levels, faults

Both records were 18 of 18 equal, and every own check passed. These release
targets stop before the views when sign-off fails, so ``make views-compact``
and ``make views-g1200`` then ran in the same checkouts: every trial top read 0
misses at each corner, both grids landed, 3.0's abstract had the same 514 pins
as 1.1's, and 2.0's was equal to 1.1's (4,187 lines besides comments).

``make release-1.1`` on ``f481ce0`` laid out 1.0 and its metal-only change
again and exited 2 after 38 minutes, with the same one failure
(``SIGNOFF FAIL iqc_1_1 (not signed off): 29 passed; failed: lock``), the
record 18 of 18 equal and every own check passed. ``make views-1.1`` then ran
in that checkout: both trial tops read 0 misses, and 1.1's abstract was equal
to 1.0's (4,187 lines besides comments).

So each of the four release targets fails at the lock check alone, until the
lock takes the revised testbench.
