Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each row gives the failing case, its
severity, what was changed, and the bench run or flow run that covers it.
Bench runs are named by their ``+case`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A trigger lands on any core cycle, so the first captured beat can start
       anywhere in a 16-sample loopback group. Triggers one to three cycles
       apart put the samples 0, 12, 8 and 4 positions off, and no skip count
       in whole loopback samples removes that.
     - high
     - The trigger only arms. The window starts ``grid_phase`` valid beats
       after a loopback arrival, so it always starts on the loopback grid.
     - bench ``grid``: grid phases 0 to 3 against the model
   * - R2
     - A command sent as a toggle leaves the level at 1 after an odd number of
       commands. A reset of either side alone then shows a false edge, which
       starts a window or a restore that nobody sent.
     - high
     - Four-phase handshakes idle at the reset level on both sides. After its
       reset the core acknowledges a request it finds high without acting on
       it. Each reset is synchronized into the other domain, and
       ``cfg_in_ready`` is low while either is in reset.
     - bench ``core_reset``, ``mgmt_reset``: each reset alone after an odd
       number of triggers and restores, in mid-traffic, with an access in the
       first cycle after release
   * - R3
     - After a core reset the model taps are zero, so the first commit strobes
       the accumulators' reset value and silences the polarization.
     - high
     - Precompensator accumulators reset to the identity and are reloaded from
       the newest intact tap-store slot without a strobe. A commit happens only
       while the precompensator loop is enabled.
     - bench ``core_reset`` and ``tap_store``: a core reset while the slices
       hold calibrated taps, then a window; ``tap_data`` may change only with
       a strobe
   * - R4
     - Tag counter and slot pointer restart at a core reset while the store
       keeps its words, so tags are reused and a commit cut short leaves a
       torn slot that still looks valid.
     - high
     - The header is written invalid first and valid last, with the tag and its
       complement. The start-up scan resumes tag and pointer after every core
       reset, and a restore checks all 21 words before loading.
     - bench ``core_reset``, ``tap_store``, ``restore``: commits across two
       core resets, cuts mid-slot (two in a row), restores, tags resumed
   * - R5
     - With clock gates closed outside their phases, gated flops miss the
       synchronous reset, the last samples' updates stay in the pipeline, and
       a restore into the idle loop is lost.
     - high
     - A gate's enable includes its pipeline's valid bits, the unit's reset
       held two cycles past the reset tree, and every load or clear. The
       commit waits for empty pipelines.
     - sign-off gate-level simulation from random and all-ones starts; bench
       ``core_reset`` (reset in mid-pass) and ``restore`` (restore while idle)
   * - R6
     - At 0.12 to 0.13 um² per instance the core is about 163 by 130 um. The
       reference memory (84 um) stacked on the DAC memory (42 um) leaves 2 to
       4 um against 10 um of halo.
     - high
     - The DAC memory has its own column, flush south below the filter engine.
       Two tall macros share a column only if their heights and halo fit.
     - first floorplan, held to its keep-outs by the floorplan check
   * - R7
     - The loopback bus has no sequence number. A sample one cycle late lands
       in the next slot and the 53 samples after it sit 16 positions off.
     - medium
     - The loopback of a window ends at the first time-out, grid miss or early
       arrival (the grid check came with S2). Every later slot is then absent
       and ``lb_valid`` is ignored until capture ends.
     - bench ``absent``: a late sample, a stalled loopback stream, a lost
       arrival inside the time-out and two kinds of early arrival
   * - R8
     - A trigger taken during the passes starts a capture that overwrites
       words the update pass has still to read.
     - medium
     - A trigger is taken only while idle. One early trigger is held, a second
       is dropped and counted.
     - bench ``triggers``: triggers in mid-capture, mid-pass and mid-commit
   * - R9
     - Gated branches below a hand-built trunk balance coarsely (84 ps of skew
       with 72 gates against 80), one gate costs 21 to 28 ps, the port
       registers must stay within 30 ps of the mean, and an RVT tree over this
       distance is about 360 ps long.
     - medium
     - Port registers are not gated, the gates sit at the trunk's end, gated
       and free branches are matched after the tree, and clock buffers are
       LVT.
     - clock-tree run: insertion, skew per branch and port-register arrival by
       the clock-tree script
   * - R10
     - A fixed split of the identification multipliers between prediction and
       update gives a delay of 10 + 2·I (20 at I = 5), with nothing left for a
       late timing fix.
     - medium
     - The loop's multipliers are time-shared within each slot, which keeps
       the delay at 8 + I + 2·floor(I/2), 17 cycles at the chosen I = 5.
     - stage table of the update path; bench checks of the lag against the
       model in every run
   * - R11
     - With the bank interleave, merged passes need three writes and three
       reads of bank 0 per sample, so I = 6, not 5.
     - low
     - The plan's figure was corrected. No design change.
     - none needed
   * - R12
     - Asynchronous reset assertion needs flops with an asynchronous clear,
       and the kit has no such scan flop.
     - low
     - Both resets are sampled synchronously by scan flops. The minimum reset
       length is 4 cycles of the reset's own clock.
     - bench ``core_reset``, ``mgmt_reset``: the shortest legal reset pulse in
       each domain
   * - R13
     - A cell ceiling of 50,000 and sign-off goals on clock latency and skew
       were proposed.
     - low
     - Not changed. Synthesis settings alone move the cell count by about
       half, so the ceiling is twice the estimate, and sign-off's clock figures
       leave out the SRAM clock pins, so the project's clock-tree script
       measures insertion and skew over every sink.
     - clock-tree script (from the first routed run)

Second review
-------------

A second reading of the plan worked six more cases through it after the RTL
freeze. Three were already handled by the specification as written, one needed
only a test, and two changed the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At power-up the tap store holds random words. If start-up judged a slot
       by its header alone, a 4-bit tag would match its complement in one of
       three slots in 18% of power-ups, and random accumulators would replace
       the identity and be committed at the first window.
     - high
     - None needed. Start-up applies the full 21-word intact test (marker,
       12-bit tag and complement, the tag's low bits in every data word), so
       a random slot passes with a probability of 2^-96. The plan now states
       this and how tags that do not order are settled.
     - bench ``restore`` (random store at power-up, headers drawn to pass a
       header-only test) and ``tap_store`` (a forged newest slot with one bad
       data word)
   * - S2
     - With a long time-out (16 cycles), a lost loopback sample lets the next
       one arrive inside the time-out and land in its slot, and every later
       sample sits 16 positions off. No slot is marked absent.
     - high
     - Every arrival, skipped ones included, is checked against the four-beat
       grid with a tolerance of one beat. An early arrival, or a grid miss,
       ends the loopback like a time-out.
     - bench ``absent``: a lost arrival at slot 20 with a 16-cycle time-out,
       a loss among the skipped arrivals, two kinds of early arrival
   * - S3
     - A restore that waits for idle is blocked for ever by a window armed
       while the loopback is lost, and one served after the window's commit
       reloads the taps that window has just trained across the retune.
     - high
     - A restore drops an armed or capturing window at once. In the passes it
       drops only the commit, and it is served when the update pass ends.
     - bench ``restore`` (restore while armed without loopback, in capture,
       in the update pass), ``triggers`` (restores in the filter pass, and
       while armed under freeze with a trigger held)
   * - S4
     - The plan says a commit happens only while the precompensator loop is
       enabled. A tap unit that gates its strobe with the enable loads a
       restore without sending it, so the slices keep their old taps.
     - medium
     - None needed in the RTL. The plan now says that the enable gates only
       the commit at the end of a window.
     - bench ``enables``: restores with the loop disabled, one of them after
       the enable was cleared in the update pass
   * - S5
     - The shortest core reset (4 core cycles, 3.6 ns) is shorter than a
       management period, so the management side might never see it and
       report a lost write as done.
     - medium
     - None needed. The core side holds its ready level low for the reset and
       32 cycles after it, and answers a request in flight with ``RESET``.
     - bench ``core_reset``: shortest resets one core cycle apart across
       reads, writes and triggers, and at every management phase while idle,
       with ``cfg_in_ready`` seen low after each
   * - S6
     - A core reset that clears the acknowledge and the read data after the
       management side's first synchronizer stage has caught the acknowledge
       returns zeros with good status.
     - medium
     - None needed. The response registers have no reset and change only for
       a new transfer, which the 32-cycle hold-off keeps away until the
       management side has taken the response.
     - bench ``core_reset``: reads of ``ID`` cut by shortest resets at every
       core-cycle offset around the acknowledge

Third review
------------

A third reading of the plan looked for cases that no test could reach and for
register fields that read the same in two states. It found three. Two needed
only a statement in the plan and a test, and one added a ``STATUS`` bit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - An upset in the tap store array after a commit leaves the newest slot
       no longer intact. Only commits write the store, so the restore's
       branch for such a slot never ran, and the plan did not say whether a
       restore falls back to an older slot or what ``STATUS`` shows after it.
     - medium
     - None needed in the RTL. The plan now says that the restore fails
       without falling back, that the tap unit keeps the slot and its tag so
       the tag order holds, and that the next start-up passes over the damaged
       slot. The tap store's memory model takes an upset from a plusarg.
     - bench ``restore``: a tag bit of the newest slot flipped after its
       commit, two failed restores, ``STATUS``, a core reset that loads the
       older slot, and the slot written again
   * - T2
     - A restore that reaches the sequencer in the last cycle of the update
       pass, or in the cycle after it, falls between two rows of the restore
       rule, and no test put one there.
     - medium
     - None needed in the RTL. The plan now states the boundary: the last
       cycle is in the pass and drops the commit, the next cycle meets the
       commit and the restore follows it.
     - bench ``restore``: one restore in each of the two cycles, placed from
       the restore path's timing measured at the ports
   * - T3
     - ``STATUS.last_tag`` reads 0 with no intact slot and also for a real
       tag 0 after the tags wrap from 4095, so software cannot tell an empty
       store from a calibrated one.
     - low
     - ``STATUS`` bit 6, ``tag_valid``, is set while the tap unit knows a
       newest slot. The RTL change is limited to that status output.
     - bench ``tap_store`` (tag 0 after the wrap, before and after a core
       reset) and ``restore`` (a random store with no intact slot)

Release 1.1 review
------------------

Release 1.1 brings the RTL within the power rules. The loop enable no longer
follows the tap unit, and the banks are enabled only for used slots. With the
loop gates no longer held open by the tap unit, we worked through every case
in which they had covered something else. None needed a further change, and
each is now a directed test whose effect the bench shows at the pins. The runs
pass ``+power_rules=1.1``, and the gate parts run in ``make power-gates-1.1``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A restore that reaches the core during an update pass is served after
       it. If the restore cut the loop enable short, the last slots' updates
       would stay in the pipeline, and a load through a closed gate would be
       lost.
     - high
     - None needed. The update pass keeps the loop enable, and the
       precompensator gate takes each load and the edge after it.
     - bench ``restore`` (flags 5 and 7), ``enables`` (flag 5 with the loop
       off), ``triggers`` (restores in the filter pass): both loop gates open
       at all 346 update-pass edges, then the precompensator gate open at the
       21 edges after the 20 loads
   * - P2
     - A core reset that falls during a tap unit access no longer finds the
       loop gates open, so only the reset override opens them for the reset.
     - high
     - None needed. The override does not depend on the loop enable.
     - bench ``core_reset``, ``restore``, ``tap_store`` (``WINDOW_CUT``): the
       reset sampled low inside a commit's writes, no memory enabled from
       ``r0 + 4`` to ``r1 + 3`` and every gate open from ``r0 + 3`` to
       ``r1 + 4``
   * - P3
     - A core reset in the filter pass meets the filter gate open and the loop
       gates closed, and each must be open for the reset.
     - medium
     - None needed.
     - bench ``core_reset``: a reset in the filter pass and one in the update
       pass, each seen in its pass, with the same reset checks as P2
   * - P4
     - A restore that finds no slot opened both loop gates for one edge in
       1.0, with nothing to load.
     - low
     - Removed with the loop enable's tap unit term.
     - bench ``restore``: the two restores that the model marks as finding no
       slot read no store word, load nothing and open no loop gate
   * - P5
     - Start-up after a core reset loads the precompensator accumulators with
       the loop gates no longer held open by the tap unit.
     - high
     - None needed. The precompensator gate takes every load.
     - every ``CORE_RESET`` of ``core_reset``, ``restore`` and ``tap_store``:
       one scan of 63 words, a load of 20 exactly when the model finds an
       intact slot, the precompensator gate open at its 21 edges, and no other
       loop-gate edge
   * - P6
     - A commit reads the accumulators and writes the store while the loop
       gates are now closed.
     - medium
     - None needed. The commit reads registers and clocks no gated one.
     - every window with ``precomp_enable``: one burst of 22 writes ending at
       the strobe, with no loop-gate edge outside the update pass
   * - P7
     - A window with no used slot must leave both banks disabled in its filter
       pass, where 1.0 wrote 192 and 128 words.
     - low
     - Removed with the banks' used-slot enable.
     - bench ``absent``: the two windows with no used slot write nothing to
       either bank, and the passes still run
   * - P8
     - A window with every slot used must keep all 192 and 128 writes.
     - medium
     - None needed.
     - bench ``absent`` (positions 4 and 1019), ``workload`` and most cases:
       192 and 128 writes in the filter pass
   * - P9
     - A window dropped while armed or in capture has no passes, so neither
       bank nor any pass gate may move for it.
     - medium
     - None needed.
     - bench ``restore`` (``RESTORE`` while armed, flag 4): no window memory
       access and no filter, identification or staging gate edge after the
       drop

Release 2.0 review
------------------

The review of release 2.0 found the pins of the 1.0 family hard to meet from
the transmit slice, and a misleading comment in the block's locked limits.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R1
     - In releases 1.0 to 2.0 the pin placer chose the places. The 240 tap
       data pins lie inside the span of the 160 capture data pins, and walking
       up each bus by bit index the place turns back 31 and 124 times, so the
       slice must cross its own wires.
     - medium
     - The compact derivative places every pin from a plan, one band a bus in
       bit order. The 1.0 family keeps its pins, because its abstract is
       frozen, and the integration notes now say that its buses interleave and
       that the LEF gives each pin.
     - ``make pin-plan-check`` on the derivative's routed DEF, which also
       fails on a copy with two capture pins swapped (run 2026-12-21-compact);
       ``compare-lef --same-pins`` against 1.1
   * - R2
     - The block's limits call the per-memory power "macro power for IR
       analysis", while sign-off also adds it to the block's power.
     - low
     - The derivative's limits say so. The block's file keeps its comment, so
       that released commits still pass the lock.
     - the derivative's sign-off run reads ``macro_power_mw`` of 23.65 mW, of
       which the six memories' fixed figures are 4.6 mW

Release 3.0 review
------------------

The review of release 3.0 found a global-route overflow over bank 0 and hold
repair on the loopback inputs far beyond what their budget needs. The memory
clock gates of release 3.1 added five cases of their own, three of them in the
testbench's power monitor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R1
     - Global route of the final 3.0 layout ended with 5 gcell edges over
       the 25% reserve on M6 at bank 0, one track each.
     - low
     - None landed. The edges lie at the first gcells over a memory's edge,
       where M6 is the one horizontal layer. About 460 nets have pins on both
       sides of bank 0, among them the filter engine's, which the placer puts
       on both sides (944 and 1,364 registers), and the DAC memory faces east
       while 137 of its 138 pin nets end west of it. Flipping the DAC memory,
       bank 0 or both gave 10, 5 and 1 edges, the last two with the clock
       skew at 82 and 83 ps, so 3.1 keeps 3.0's floorplan. Over bank 0's edge
       the extra demand is its own read data, which jogs onto M5 over the
       bank to reach the read muxes south-east of it.
     - run 2026-12-21-gated-memories: 8 edges on the 3.1 layout, all with
       free tracks, and detailed routing clean
   * - R2
     - The tree stage put 365 ps of cells on the 20 loopback input paths and
       left them at -45.7 ps of setup at SS.
     - medium
     - Fixed in the flow's shift-mode hold pass, for 3.1. With ``scan_en`` at
       1 a scan flop takes SI, and the D pin keeps only the cell's default
       hold arc, so the pass padded the functional inputs to its 30 ps margin
       on paths that do not exist in shift, and it cannot see functional
       setup. It now leaves out the capture, loopback and configuration
       inputs, which the functional pass holds to 15 ps.
     - run 2026-12-21-gated-memories: the shift pass pads 9 endpoints with 29
       cells (282 before), the loopback paths keep +5.3 ps after the tree,
       and the capture and loopback inputs end with 489 hold cells of
       38.8 um² (3.0: 706 of 60.8 um²)
   * - M1
     - A memory gate held open passed the sign-off testbench, which saw only
       the chip enables.
     - medium
     - Rule set 1.2 of the testbench: outside shift, every rising edge at a
       memory's clock pin is an access. The own memory gate check also holds
       each memory's clock-pin edges to its accesses, window by window.
     - ``make bench-fault-open`` and sign-off's fault
       ``memory_gate_held_open``: with ``u_ref_gate`` tied open the testbench
       fails at the first judged edge; ``make memory-gate-selftest``: the own
       check fails on the workload, whose rule set 1.1 allows the edge
   * - M2
     - A memory gate closed for an access must not go unseen.
     - high
     - None needed in the design. The testbench now names the lost access.
     - ``make bench-fault-closed`` and sign-off's fault
       ``memory_gate_closed_on_writes``: with ``u_dac_gate`` closed for writes
       the testbench fails at the first write, whose ``ce`` was high with no
       edge at the clock pin
   * - M3
     - The testbench's power monitor wanted a report from every memory probe
       at each falling core edge, and a memory model reported at its own
       clock pin, so every run of a design with gated memory clocks stopped at
       the second edge (``BENCH FAIL: power rule: the probe
       iqc_tb.dut.u_dac_mem.u_ram saw no falling clock edge before edge 2``).
     - high
     - Fixed in the testbench, not the design. The memory models report each
       rising edge at their clock pin with the ``ce`` and ``we`` sampled there,
       and each change of ``ce``; the monitor credits each edge to the core
       edge in whose time step it comes and judges that edge 1 ps later. The
       stand-in models of the first 3.1 runs are retired.
     - every sign-off run of 3.1 (bench, gate-level, coverage, mutants,
       power); the logs of the 1.0 and 1.1 RTL and of the 3.0 netlists under
       the old and the new monitor (*Verification*, Power monitor at the
       memory clock pins)
   * - M4
     - Reading a missing falling edge as "no access" would lose the first
       access after every idle cycle, which has no falling edge before it.
     - high
     - Accesses are taken at the rising edges, never inferred from a missing
       edge. A ``ce`` that is high with no rising edge fails the run.
     - ``make bench-fault-drop``: a probe that leaves out one access of
       ``u_dac_mem`` fails the run at that edge
   * - M5
     - A memory clock edge between core edges, or a glitch, would be taken as
       an access of a core edge.
     - medium
     - An edge belongs to a core edge only in that edge's time step, and only
       the first; any other fails with its time and pin.
     - ``make bench-fault-stray``: ``u_lb_gate`` on the inverted core clock
       fails at the first loopback access; ``make bench-fault-still``: the
       loopback memory's clock held low on the ungated 1.1 RTL fails at its
       first enabled edge

Release 3.1 review
------------------

The review of release 3.1 took up the gap in the tap store's intact test that
had stood among the open items since 1.0. It is closed in release 3.2 only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - S1
     - The intact test of a tap-store slot skips the 24 accumulator bits of
       each data word. An upset in one of them passes, and a restore loads the
       damaged accumulator and strobes its rounded tap, which the slice then
       uses until the next commit. On the 1.2 RTL under ``restore_1_3`` the
       restore after the upset strobes where no strobe is due.
     - high
     - RTL 1.3, release 3.2: each data word carries the tag nibble XOR the
       parity of its accumulator bits by position mod 4, and the intact test
       compares that check (specification, Word check of the tap store).
       Releases 1.0 to 3.1 keep the gap.
     - ``make bench-fault-store-1.2`` (the failing case); the 3.2 runs
       ``restore_1_3`` and ``tap_store_1_3``; sign-off's faults
       ``read_check_ignores_accumulator`` and ``write_without_parity``;
       ``make store-check-unit`` and its self-test; the 1.3 model tests

Release 3.2 review
------------------

The review of release 3.2 found two faults that every release since 1.0 has,
one limit that no layout met, and a CI flow that never proved the shipped
netlist. Release 3.3 (RTL 1.4) closes T1, T2 and T4. It meets the fanout
limit of T3 on the resets, pipeline valids, enables and addresses, but not
on the multiplier and square operands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - T1
     - A window without commit runs an empty commit phase of 25 cycles after
       its update pass. ``STATUS`` reports state 5, a held trigger starts 24
       cycles late, and a restore that arrives after the pass waits for it.
     - low
     - RTL 1.4: the sequencer goes idle at the end of the update pass when the
       snapshot's ``precomp_enable`` is clear (specification, Window timing).
       Releases 1.0 to 3.2 keep it.
     - ``make directed``, item 1, and ``make directed-1.3-fails``
   * - T2
     - A core reset first sampled four edges before a commit's strobe blanks
       the strobe but not the tagged header's write, set up one edge earlier.
       Start-up then loads a slot whose taps the slices never got.
     - medium
     - RTL 1.4: the tap unit holds back the tagged header when the
       synchronized reset is already high at the edge that sets the write up
       (specification, Tap store and restore). No other memory keeps its
       contents across a core reset. Releases 1.0 to 3.2 keep it.
     - ``make directed``, item 2 (``r0`` from ``S - 8`` to ``S - 1``), and
       ``make directed-1.3-fails``
   * - T3
     - The routed check counted only the pins on a register's own net, which
       the flow's fanout repair keeps within 24, so it could not fail. Counted
       through buffers and inverters, the routed 3.2 layout has 329 registers
       over 24 sinks, the worst with 608.
     - medium
     - The routed check walks buffers and inverters, with a self-test on two
       small layouts. RTL 1.4 spreads the core reset over two levels of
       reset copies and clones the pipeline, enable and operand registers
       (specification, Register copies). On the routed 3.3 layout 100 of
       8,915 registers still drive more than 24 sinks, the worst (a model
       tap) 67: the limit is missed and listed as open.
     - ``make routed-check-selftest``; the routed check on 3.3, which fails
   * - T4
     - CI ran the placed-design check and equivalence only on the base flow's
       1.0 RTL, so a change that broke the shipped netlist or its supplies
       passed.
     - medium
     - ``ci-flow-compact-sc`` and ``ci-flow-compact-fo`` run both checks on
       their placed netlists.
     - ``.ci/run``
