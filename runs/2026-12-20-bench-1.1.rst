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

The simulator of the own checks passed the same runs.

The cause is in the bench, and the RTL answers as the interface specification
asks. After a core reset the bench raises the first request word at once, at
the falling edge of ``clk_core`` that releases the reset. The core period
(889 ps at 1 ps resolution) and the 4 ns management period put one falling edge
in 4,000 exactly on a rising edge of ``clk_mgmt``, and with the shifted timing
the release of the last 4-cycle reset in ``tap_store`` fell on one, at
15,597,370 ps. The request word is a nonblocking drive, so the design and
every monitor should see the old ``cfg_in_valid`` at that edge. Sign-off's
simulator showed the new value to the bench's own ``clk_mgmt`` processes and
the old one to the design. A trace added to a scratch copy of the shifted
bench shows the split (``TRM`` lines are printed by a bench process at each
rising edge of ``clk_mgmt``, ``st`` and ``req`` are the management side's
state and request level)::

    TRV 15597370 valid 1 rstc 1
    TRM 15597370 me3900 ce17545 | valid 1 data 40ea0004 ready 1 | ovalid 0 oready 1 odata 00030041 | st 0 req 0 ack 0 cready 1 rstc 1
    TRM 15601370 me3901 ce17549 | valid 0 data 915dd322 ready 1 | ovalid 0 oready 0 odata 00030041 | st 0 req 0 ack 0 cready 1 rstc 1
    BENCH FAIL: cfg_in_ready high while a response is still due (configuration streams, management edge 3901, time 15601000)

The stream monitor counted the STATUS read as taken at edge 3900, and the
bench dropped ``cfg_in_valid`` for the same reason, but the management side
stayed in its header state with no request raised, so ``cfg_in_ready`` was
rightly high at edge 3901. The request never reached the core, which is why
neither the reset's phase nor the RTL's handling of requests in flight matters
here. ``short_resets_across_requests`` in the ``core_reset`` run already sweeps
a shortest core reset across a read, a write and a trigger in steps of one core
cycle, and both simulators agree with the specification there (OK and run
before the reset, ``RESET`` with no effect, or run after it).

The bench now raises such a word one core cycle later when the falling edge is
exactly on a rising edge of ``clk_mgmt``, and ``+release_sweep`` adds a scene
of nine shortest resets released one core cycle apart around such an edge,
each followed at once by a STATUS read. In all nine the read was taken within
one management cycle of the release and answered ``OK`` after start-up. A
4-cycle reset is over before ``cfg_in_ready`` falls at the fifth ``clk_mgmt``
edge after ``r0``, so the interface specification's row for a request while
the core is in reset holds only from that edge on, as its ready figure says.

.. list-table::
   :header-rows: 1

   * - run
     - sign-off's simulator
     - simulator of the own checks
   * - ``tap_store`` with the shifted timing, old bench
     - fails at management edge 3901
     - passes
   * - ``tap_store`` with the shifted timing, fixed bench
     - passes, 5 windows committed
     - passes
   * - ``core_reset +release_sweep``, without the fix
     - fails with the same message at the reset released 0 ps after a
       ``clk_mgmt`` edge (step 0)
     - passes, the word taken one management cycle later at step 0
   * - ``core_reset +release_sweep``, fixed bench
     - passes, one word moved
     - passes, one word moved, taken at the same edge as before

On the fixed bench ``make test`` passed at 4 threads. Each of the twelve runs
prints the same lines as before apart from the line that counts moved words,
which reads 0 in all of them, so their timing is unchanged. The 1.0 rules gave
mutants 30 of 30 and 20 of 20 and coverage of 945 of 945 lines and 412 of 412
branches, and the 1.1 rules gave 30 of 30, 20 of 20, 945 of 945 and 414 of 414.

The shifted bench and the sweep without the fix were scratch copies and are
not committed. The bench still lowers and raises ``rst_core_n`` at falling
edges of ``clk_core``. The design samples it only on ``clk_core``, but the
stream check samples it on ``clk_mgmt``, so at such an edge the two simulators
can place a core reset one management edge apart in that check. Its windows
allow one edge at each end, and no run failed on it, but this was not swept.

Not checked
-----------

The gate rules run only where the gates are probed. Sign-off's bench, its
mutant draws and its gate simulation do not see them, so survivor 21 stays. The
netlist mode ran on the synthesized 1.1 netlist only, because no layout of the
metal-only change exists yet. Gate simulation, equivalence and the layout
checks were not run on 1.1.
