The 1.1 bench: power rules as failures, directed tests, mutant draws
===================================================================

Release 1.1 stops the loop enable from following the tap unit and enables the
filtered-reference banks only for used slots. The 1.0 bench models the frozen
RTL, so on the 1.1 RTL it stopped at the first filter pass (189 bank-0 writes
where it expected 192). The power monitor now takes a rule set. Without a
plusarg it counts the two excesses of 1.0 as before, and with
``+power_rules=1.1``, which every run of ``eco/design-1.1.json`` passes, it
fails them. It then expects 3 and 2 bank writes per used slot, fails any
loop-gate edge outside the update pass other than the precompensator gate's
two and three edges after each load read, and holds both loop gates open at
every edge of every update pass and the precompensator gate at every load edge.

The cases that the review of 1.1 singled out (*Design review*, Release 1.1
review) are shown at the pins. The bench reads the monitor's counts around
each one and prints them, and under the 1.1 rules a scenario that did not show
fails the run. Two flags from the model tell the bench what to expect: a
``RESTORE`` with no slot known, and a ``CORE_RESET`` whose start-up loads a
slot. The core reset scene gained a reset in the filter pass. The bench judges
these counts six edges after it moves on, so its stimulus keeps the 1.0 timing
(see below).

What was run
------------

On the last commit of this work, at 6 threads:

* ``make test`` on the 1.0 RTL (model self-test, lock, design, bench, mutants
  and coverage)
* ``make bench-1.1``, then ``signoff run signoff/iqc_1_1.toml --only
  design,bench,mutants,coverage -j 6`` with the default draw and with
  ``--seed 2``
* ``make power-gates`` (1.0 runs on the 1.0 RTL) and ``make power-gates-1.1``
  on the 1.1 RTL and, with ``NETLIST=``, on the synthesized 1.1 netlist (``make
  synth RTL_LIST=build/eco/1.1/files.f``, 58,517 cells)
* the 1.1 runs on the 1.0 RTL, with sign-off's bench (a copy of
  ``eco/design-1.1.json`` pointed at ``rtl/``) and with the gates probed
* five faults planted in copies of the 1.1 RTL, a rule set that does not
  exist, and a vector whose restore flag was flipped, none of them committed

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 RTL, 1.0 rules
     - 1.1 RTL, 1.1 rules
   * - sign-off bench
     - 12 of 12 runs, ``bench_update_cycles`` 708
     - 12 of 12 runs, ``bench_update_cycles`` 708
   * - gates probed, RTL
     - 12 of 12, 251 waived loop-gate edges in the workload
     - 12 of 12, loop gates open at 2,768 of 2,768 update-pass edges in the
       workload, 0 edges elsewhere
   * - gates probed, synthesized netlist
     - not run
     - 12 of 12, the same counts as the RTL (9 minutes)
   * - mutants, default draw
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20 (one proved equivalent and redrawn)
   * - mutants, ``--seed 2``
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20, survivor 21
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100% (945 lines, 414 branches)

The 1.0 column of the mutant and coverage rows is the earlier record
(2026-12-20-mutants). With the gates probed, the ``core_reset`` run now counts
17,058 waived edges on the 1.0 RTL instead of 16,968, because of its added
reset in the filter pass.

Survivor 21 of ``--seed 2`` holds the identification gate open
(``gate_reset_q`` stuck at 1 in ``ident_gate_enable``), as it did on 1.0.
Sign-off's bench sees no gate, because it may not bind a probe into the design.
Planted in a copy of the 1.1 RTL, it fails all twelve runs of ``make
power-gates-1.1`` at the first edge::

    BENCH FAIL: power rule: u_ident_gate open at edge 56, in no window phase, outside the update pass, while the tap unit works

Each new failure seen once
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - fault
     - first failure
   * - 1.1 rules on the 1.0 RTL, sign-off's bench
     - 11 of 12 runs: ``filtered-reference writes for unused slots in the
       filter pass of the window with E 4412: 192 to u_fr_mem0 and 128 to
       u_fr_mem1, where 63 used slots allow 189 and 126`` (the ``config``
       window uses all 64 slots)
   * - 1.1 rules on the 1.0 RTL, gates probed
     - 12 of 12 runs: ``u_ident_gate open at edge 56, in no window phase,
       outside the update pass, while the tap unit works``
   * - identification gate enabled one edge late
     - ``u_ident_gate closed at edge 2895, in the update pass of the window
       with E 2556``
   * - precompensator gate without the edge after a load
     - ``u_precomp_gate closed at edge 5402, which a load read at edge 5399 or
       5400 asks for``
   * - gates opened one edge late by a core reset
     - ``u_filter_gate closed at edge 4, the third after the core reset
       sampled low at edge 1``
   * - ``+power_rules=1.2``
     - ``+power_rules=1.2 names no rule set; 1.0 and 1.1 are known``
   * - a restore that finds a damaged slot flagged as finding none
     - ``power rule scenario not seen: op 49 RESTORE: 1 store checks and 0
       loads``

A timing shift that the stream check caught
-------------------------------------------

A first version of the bench waited four core edges after each restore and
eight after each start-up before it read the counts. That moved every later
request in ``tap_store`` by a few core cycles, and sign-off's simulator then
failed the run after its last shortest core reset, on the 1.0 and the 1.1 RTL
alike::

    core reset for 4 cycles, 3 commands since the last one
    BENCH FAIL: cfg_in_ready high while a response is still due (configuration streams, management edge 3901, time 15601000)

The simulator of the own checks passed the same runs. We did not find the
cause, because a traced build of sign-off's bench took too long to compile. The configuration
unit is not part of the 1.1 change, and the bench now keeps the 1.0 timing, so
this run no longer reaches that phase. It stays open. A short core reset at
that phase of a request may answer too early, or the stream check may be too
strict there, and only a sweep of the reset's phase against the first request
after it will tell.

Not checked
-----------

The gate rules run only where the gates are probed. Sign-off's bench, its
mutant draws and its gate simulation do not see them, so survivor 21 stays. The
netlist mode ran on the synthesized 1.1 netlist only, because no layout of the
metal-only change exists yet. Gate simulation, equivalence and the layout
checks were not run on 1.1.
