Lofoten-IQC specification
=========================

Lofoten-IQC computes the taps of the transmit I/Q precompensation filters of one
polarization in the background. It captures a window of the precompensator input
and the DAC input, takes the coherent loopback samples that belong to it, fits a
widely linear model of the loopback path, and adapts the precompensator through
that model. The full-rate filters stay in the transmit slices; this block sends
them a new set of 20 taps on the tap bus at the end of each window. The method
follows *Reduced Complexity Adaptive Background Compensation of Electro-Optic Tx
Impairments in Coherent Optical Transceivers* (Kunst et al.), section 2: the loop
path is estimated in the background and the precompensator error is propagated
back through that estimate.

The block is hardened once as a flat macro, level ``iqc`` (top module ``iqc``), and
the DSP places two copies. Every figure in this document belongs to that level.
Ports, packets and registers are specified in the interface specification
(``doc/interface.rst``). The reference model in ``model/`` implements this
document bit for bit.

Notation
--------

All values are two's complement integers. ``I`` and ``Q`` components are indexed
0 and 1. Tap indices run from -2 to 2 around the centre tap. Two functions fix
every rounding point:

``rnd(v, n)``
   ``v / 2**n`` rounded to nearest, ties away from zero:
   ``sign(v) * floor((abs(v) + 2**(n-1)) / 2**n)``.

``satN(v)``
   ``v`` clamped to ``[-2**(N-1), 2**(N-1) - 1]``.

``floor(v / 2**n)`` is an arithmetic right shift. A left shift is exact.

Core parameter
--------------

The update interval ``I`` is the number of core cycles that every loopback
sample occupies in each pass. It is a package constant, ``IQC_INTERVAL`` in
``rtl/iqc_pkg.sv``, with legal values 3, 4 and 5. The value chosen after the
first synthesis is recorded in the runs and in the README. Every formula below
holds for each legal value.

Window sequence
---------------

A window runs through five phases on the core clock: arm, capture, filter pass,
update pass and commit. The sequencer is idle between windows.

Trigger and arming
~~~~~~~~~~~~~~~~~~

A trigger command (interface specification, commands) is taken only while the
sequencer is idle, the start-up scan of the tap store has finished and the
``freeze`` bit is clear. A trigger that cannot be taken is held as pending if no
other trigger is pending, and is otherwise dropped and counted in
``STATUS.dropped``. A pending trigger is taken in the first cycle in which the
conditions hold. A pending restore is served before a pending trigger.

When a trigger is taken, the sequencer copies ``CONTROL``, ``STEP`` and
``CAPTURE`` into a window snapshot, and the capture unit is armed. Register
writes that arrive later take effect at the next window. A trigger taken in
the cycle after edge ``t`` arms the capture unit for arrivals sampled from edge
``t + 2``. After a commit with a trigger pending, the first arrival that can
align the next window is therefore sampled at ``S + 3``, ``S`` being the strobe
edge (Window timing).

Capture
~~~~~~~

Port inputs are sampled at rising edges of ``clk_core``. The capture rule is
stated in terms of those edges.

1. Armed, the unit waits for a loopback arrival (``lb_valid`` sampled high). Call
   its edge ``t_a``. That arrival only aligns the window and is not stored.
2. Valid capture beats sampled at edges after ``t_a`` are counted. The first
   ``grid_phase`` of them are discarded; the next 256 are window beats 0 to 255.
   Beat ``b`` carries window samples ``4b`` to ``4b+3``. Gaps in ``cap_valid``
   are allowed anywhere.
3. Loopback arrivals sampled at edges after ``t_a`` are numbered ``j = 1, 2, ...``
   in order. The first ``lb_skip`` are discarded; the next 64 fill slots 0 to 63
   with their I, Q and offset, marked present, so arrival ``j`` fills slot
   ``j - lb_skip - 1``.
4. Every arrival is checked against the beat grid. Let ``n(e)`` be the number
   of valid capture beats sampled at edges after ``t_a`` up to and including
   edge ``e``. All beats count here, the ``grid_phase`` beats and the beats
   after beat 255 included. Arrival ``j`` is on the grid when it is sampled at
   an edge with ``4j - 1 <= n(e) <= 4j + 1``.
5. Let ``t_last`` be the edge of the last counted loopback arrival (``t_a`` at
   first) and ``T`` be ``lb_timeout`` (0 means 256). The loopback ends at the
   first of these edges, where ``j`` is the arrival that is due:

   * a time-out at edge ``t_last + T``, when no arrival is sampled at edges
     ``t_last + 1`` to ``t_last + T``
   * an early arrival, when arrival ``j`` is sampled with ``n(e) < 4j - 1``
   * a grid miss, when ``n(e)`` reaches ``4j + 2`` and arrival ``j`` has not
     been sampled. An arrival sampled at that same edge is late and does not
     count.

   At that edge the slot that was due and every later slot are absent, and
   ``lb_valid`` is ignored until the window ends. An end while arrivals are
   still being discarded leaves all 64 slots absent.
6. Capture ends at edge ``E``: the later of the edge that sampled beat 255 and
   the edge at which slot 63 was filled or declared absent. Beats and arrivals
   after their last slot are ignored.

Because the loopback bus has no sequence number, a lost sample would otherwise
let the next one land in its slot and shift the rest of the window by 16
positions. For example, take ``T = 16`` and ``lb_skip = 0`` and lose arrival 21.
Arrival 22 comes about four cycles after arrival 21 was due, well inside the
time-out. Before it comes, ``n(e)`` reaches ``4 * 21 + 2 = 86``, and the grid
miss at that edge declares slots 20 to 63 absent. The tolerance of one beat is less
than half the spacing of four beats, so an arrival is never taken for its
neighbour. The time-out covers what the grid cannot see. When the capture bus
stops, ``n(e)`` stops growing, and a loopback that stops with it is caught only
by the time-out.

Window position
~~~~~~~~~~~~~~~

Loopback slot ``k`` with offset ``o`` belongs to window position
``p = 16k + o``. The slot is *used* when it is present and
``4 <= p <= 1019``, so that the nine reference samples ``p-4`` to ``p+4`` lie in
the window. Unused slots still take their ``I`` cycles in both passes and
change no state.

Filter pass
~~~~~~~~~~~

For each used slot, the filter engine computes the filtered reference at the
five positions ``q = p-2 .. p+2`` with the model taps as they stand at the start
of the pass (the identification loop changes them only in the update pass)::

   r_abc[q] = floor( sum_{j=-2..2} h_ab[j] * s_c[q-j] / 2**10 )

for output ``a``, model input ``b`` and reference component ``c``. The sum is at
most ``5 * 2048 * 2048`` in magnitude, so ``r`` always fits 16 bits and needs no
saturation. The eight values of one position form one 128-bit word of the
filtered-reference banks.

Update pass
~~~~~~~~~~~

Slots are processed in order ``k = 0 .. 63``, one every ``I`` cycles. For each
used slot both loops run on the same sample.

Identification loop. The prediction and error are::

   zhat_a = sum_b sum_{j=-2..2} h_ab[j] * x_b[p-j]
   e_a    = sat12( rnd( z_a * 2**10 - zhat_a, 8 ) )

and, when ``ident_enable`` is set in the window snapshot, each model
accumulator is updated::

   acc_h_ab[j] = sat24( acc_h_ab[j] + floor( e_a * x_b[p-j] * 2**(8 - mu_id) ) )

Precompensator loop. The error compares the loopback sample with the reference
sample at ``p``, scaled to the loopback's 8-bit range::

   e_a = sat12( rnd( s_a[p] - 16 * z_a, 1 ) )

and, when ``precomp_enable`` is set, each precompensator accumulator is updated
with the filtered reference stored in the filter pass::

   g_bc[k]     = sum_a e_a * r_abc[p-k]
   acc_w_bc[k] = sat24( acc_w_bc[k] + floor( g_bc[k] * 2**(8 - mu_pc) ) )

The factor ``2**(8 - mu)`` is a left shift for ``mu < 8`` and an arithmetic right
shift for ``mu > 8``.

Taps. A tap is rounded from its accumulator with ``sat12(rnd(acc, 12))``, so a
tap of 1024 stands for a gain of 1.0. The model taps that the filter engine and
the prediction use are rounded this way, and so are the committed taps.

Delayed LMS schedule. The prediction of slot ``n`` uses the model taps after the
updates of slots ``0 .. n-3`` of the same window (and of every earlier window).
The updates of slots ``n-2`` and ``n-1`` have not landed yet. This lag of three
slots holds for every legal ``I``. The precompensator loop has no such
dependency, because its error does not depend on its own taps.

Error power. Each loop sums ``e_I**2 + e_Q**2`` over the used slots of the
window into a 32-bit register (at most ``64 * 2 * 2048**2``, so it cannot
overflow). The registers ``ERRPOW_ID`` and ``ERRPOW_PC`` hold the sums of the
last completed window, whatever the enables.

Update delay. The delay from the loopback-memory read of a slot in the update
pass to the last accumulator update that the slot causes is ``D`` cycles,
counted between the clock edge at which the memory samples the read address and
the edge at which the accumulator register takes the new value. ``D`` is at most
20 for both loops. The frozen values are given in the section on RTL freeze.

Commit
~~~~~~

When both loop pipelines are empty and ``precomp_enable`` is set in the
snapshot, the tap unit commits, unless a restore arrived during the passes
(see Tap store and restore). It writes the tap-store slot (see below), then
drives the 20 rounded precompensator taps on ``tap_data`` with ``tap_strobe``
high for one cycle. With ``precomp_enable`` clear there is no commit, no strobe
and no store write, and the window ends at the same cycle.

Window timing
~~~~~~~~~~~~~

The phases run on fixed counts, so the update time never depends on the data.
With ``E`` the capture-end edge, ``tap_strobe`` is sampled high by the
environment at edge::

   E + 128 * I + 68

so the update time from capture end to the strobe is ``128 * I + 68`` cycles
(580 at ``I = 4``, 708 at ``I = 5``, 452 at ``I = 3``). The requirement allows
``400 + 64 * I`` (656, 720 and 592), which leaves 76, 12 and 140 cycles. The
sequencer is idle again at the edge after the strobe, and a pending trigger is
taken there.

The sequencer enters the filter pass at edge ``E + 2`` and the update pass at
``E + 64 * I + 18``. At ``E + 128 * I + 44`` it enters the commit when
``precomp_enable`` is set in the snapshot; otherwise it is idle from that edge
and takes a pending trigger there. ``WINDOWS``,
``USED`` and the error powers hold the window's final values from
``E + 128 * I + 44``.

The filter pass takes ``64 * I + 16`` cycles and the update pass
``64 * I + 26``: ``64 * I`` for the slots' reads, then the pipelines drain. The
fixed counts are margins over the pipeline depths. The testbench checks the exact
strobe edge in every window.

Tap store and restore
---------------------

The tap store (``u_tap_mem``, 64 words of 28 bits) keeps three slots of 21
words at word addresses ``21*s`` to ``21*s + 20`` for slot ``s = 0, 1, 2``.
Word 63 is unused.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - ``21*s``
     - header: ``{4'b1010, tag[11:0], ~tag[11:0]}``; all zeros while a commit is under way
   * - ``21*s + 1 + t``
     - ``{tag[3:0], acc_w[t][23:0]}`` for precompensator accumulator ``t = 0 .. 19``

A slot is *intact* when its header carries the marker ``4'b1010`` and a tag
whose complement matches, and each of its 20 data words carries the low four
bits of that tag. Tag ``a`` is newer than tag ``b`` when ``(a - b) mod 4096`` is
between 1 and 2047. To find the newest intact slot, the intact slots are taken
in index order, and a slot replaces the one chosen so far only when its tag is
newer. For tags written by commits this is the slot with the newest tag, the
lowest index on a tie. The rule also settles tags that do not order, such as 0,
1365 and 2730, which only a forged or random store can hold.

A commit with tag ``g`` into slot ``s`` writes, one word a cycle: the header as
all zeros, the 20 data words, then the header with the tag and its complement.
A core reset that cuts a commit short therefore always leaves a slot that is
not intact. The tap unit sets up each store access one edge ahead and stops at
its first reset edge, ``r0 + 3``. It therefore holds back the tagged header
when the synchronized reset is already high at the edge that sets the write
up, so that a commit whose strobe is not sent never writes its tagged header. The memory samples the 22 writes at the 22 edges before the edge at
which the environment samples the strobe. After the commit, slot
``s`` is the newest and the next commit goes to ``(s + 1) mod 3`` with tag
``g + 1`` (mod 4096).

The store is not cleared at power-up and holds random data. Random words
pass the intact test with a probability of 2^-96 a slot (marker, complement and
20 tag nibbles), so start-up after power-up keeps the identity.

Start-up. When a core reset ends, the tap unit reads all 63 words, finds the
newest intact slot, resumes the tag after it and points the next commit at the
following slot. It then loads the precompensator accumulators from that slot,
without a strobe, so the first commit after a reset starts from the taps that
the slices already hold. With no intact slot, the accumulators keep their reset
value (the identity), the next commit goes to slot 0 with tag 1, and nothing is
loaded. The start-up scan ends within 128 cycles of the reset's end. Triggers
and restores taken in the meantime are pending.

Restore. A restore command, sent after a laser retune, is served while the
sequencer is idle. The tap unit reads the 21 words of the newest intact slot
known to it and checks them all before it loads anything. If the slot is intact,
it loads the 20 precompensator accumulators and drives their rounded taps on the
tap bus with a strobe. The strobe is sampled 50 edges after the edge at which
``STATUS.state`` turns to 6, at every ``I``. The store is not written. Neither
``CONTROL.precomp_enable`` nor the snapshot's copy has any say here, because the
enable only gates the commit at the end of a window. If there is no newest slot,
or the read finds it no longer intact, nothing is loaded, no strobe is sent and
``STATUS.restore_failed`` is set until the next restore starts or a core reset.
A commit leaves it set.

The newest slot known to the tap unit is the one that start-up found or the
last commit wrote, and ``STATUS.tag_valid`` and ``STATUS.last_tag`` report it.
Only commits write the store, but an upset in the array can still damage that
slot after its commit. A restore then fails as above and does not fall back to
an older slot. The tap unit keeps the slot and its tag, so the next commit
still goes to the following slot with the following tag. If it forgot them,
that commit would go to slot 0 with tag 1, and an older slot with a higher tag
would win the next start-up scan. The start-up scan passes over the damaged
slot and loads the newest slot that is still intact, so a core reset is the way
back to stored taps after a failed restore.

A restore that meets a window is handled by the phase the window has reached
when the command arrives at the sequencer:

.. list-table::
   :header-rows: 1

   * - phase
     - outcome
   * - armed, capture
     - The window is dropped at once. The capture unit stops and ignores both
       buses until the next trigger arms it, no pass runs, and the model, the
       precompensator accumulators, ``WINDOWS``, ``USED`` and the error powers
       keep their values. The sequencer goes to idle and serves the restore.
   * - filter pass, update pass
     - Both passes run to their end and change the model, the accumulators,
       ``WINDOWS``, ``USED`` and the error powers as in any window. No commit
       follows (no store write, no window strobe), and the restore is served
       when the update pass ends, so it reloads the last slot committed before
       it.
   * - commit, start-up, restore
     - The restore is pending and is served once the sequencer is idle. A
       second pending restore is ignored.

Dropping the window while armed is also the way out when the loopback is lost
during a retune, because no time-out covers the armed state and the aligning
arrival may never come. In the passes we drop the commit and not the passes:
the restore discards their updates to the precompensator anyway, and the
result then does not depend on the cycle at which the restore arrived. A
trigger that is pending when the restore arrives stays pending and is taken
after the restore.

The boundary between the passes and the commit is exact. A restore that
arrives in the last cycle of the update pass is in the pass, so the commit is
dropped and the restore is served as the pass ends. One that arrives in the
next cycle finds the commit started: the window commits and strobes, and the
restore then reloads the slot just written and strobes the same taps again.
With ``precomp_enable`` clear in the snapshot the window has no commit, so the
sequencer is idle in that cycle and serves the restore at once.

Reset values
------------

Model accumulators reset to zero, so the model taps start at zero. The
precompensator accumulators reset to the identity: ``acc_w_II[0]`` and
``acc_w_QQ[0]`` are ``2**22`` (taps of 1024) and every other is zero. The
start-up scan then replaces them from the tap store when an intact slot exists.
A commit only happens while ``precomp_enable`` is set. Together these keep the
slices' taps in place across a core reset: without them the first window after
a reset would strobe taps computed from a zero model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - logic
   * - ``clk_core``
     - 1.125 GHz (888.9 ps)
     - 100 MHz
     - everything but the management side of the configuration unit
   * - ``clk_mgmt``
     - 250 MHz, asynchronous to ``clk_core``
     - 100 MHz
     - packet streams and the management side of the handshakes

Each reset port is active low and is sampled by a two-stage synchronizer of
scan flops in its own domain, so assertion and release are both synchronous.
A reset must be held low for at least 4 rising edges of its own clock. With
``r0`` the first ``clk_core`` edge that samples ``rst_core_n`` low and ``r1``
the first that samples it high, the core reset reaches the registers through
two levels of reset registers, each a set of copies that drive at most 22
sinks apiece (*Register copies*):

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - reset at edges
     - running from
   * - first
     - the sequencer's phase, pending commands, snapshot enables, pulses, clock
       enables and memory pins; the capture unit; the tap unit's sequence,
       store port, strobe, tap bus and load enable; the configuration
       handshake
     - ``r0 + 3`` to ``r1 + 2``
     - ``r1 + 3``
   * - second
     - the filter engine; the identification and precompensator loops
       (pipelines, error powers, accumulators, rounded taps); the sequencer's
       tick and counters; ``CONTROL``, ``STEP`` and ``CAPTURE``; the tap
       unit's slot check and newest-slot record
     - ``r0 + 4`` to ``r1 + 3``
     - ``r1 + 4``

No port and no memory sees the second level's extra edge: its registers are
idle while the first level holds the sequencer and the tap unit, and nothing
reads them before ``r1 + 4``. Every clock gate is open from ``r0 + 3`` to
``r1 + 4``, so each gated register sees its reset. The management reset passes
through one reset register in its own domain. Internal registers therefore take
their reset values within 4 edges of the first edge that samples the reset
low, and leave reset within 4 edges of the first edge that samples it high.

A reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core
     - The window under way is abandoned, pending triggers and restores are
       cleared, configuration registers and counters return to their defaults,
       the model returns to zero and the precompensator to the identity, then
       the start-up scan reloads it. The tap store keeps its contents.
       ``tap_strobe`` is low. A configuration request in flight is answered
       with status ``RESET`` and has no effect. ``cfg_in_ready`` is low until
       the core has left reset.
   * - management
     - A packet partly received is dropped, and a response not yet accepted is
       lost. The core keeps every register and any window under way. A request
       that had already reached the core takes effect. ``cfg_in_ready`` is low
       until the management side has left reset and the handshake is idle.

Configuration requests cross by four-phase request and acknowledge handshakes
whose idle level is the reset level on both sides. The request data is held
stable while the request is high (a qualified crossing through a two-flop
synchronizer). After its own reset, the core side acknowledges a request that
it finds already high without acting on it, and marks the response ``RESET``.
Each domain's reset is synchronized into the other. The management side keeps
``cfg_in_ready`` low while either domain is in reset.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Clock gates (``iqc_clock_gate``, an integrated clock-gating cell with its test
enable on ``scan_en``) switch off the filter engine outside the filter pass, the
two loops outside the update pass and the capture write staging outside
capture. A gate is open during its phase, while its pipeline still holds a
valid slot, while its unit's reset is asserted and for two cycles after it, and
for any load or clear aimed at the unit (a restore or start-up load, a
configuration write). Port registers are never gated: they hold with a data
enable, so that their clock arrival stays at the mean of the tree.

Every flip-flop is a scan flop on one of 8 chains (``scan_in[7:0]``,
``scan_out[7:0]``, one ``scan_en``). Chains 0 to 6 are on ``clk_core`` and chain
7 on ``clk_mgmt``, so no chain crosses clocks, and none ends on a synchronizer's
first stage. In the RTL the scan outputs are tied low; the chains are stitched
after placement. Each chain starts at the ungated flop of its clock nearest its
``scan_in`` pin, so that the scan input's path is short and its capture clock
arrives near the mean of the tree. The spare flops of the layout are not on the
chains (see the section on spare cells).

Every port path keeps at least 15 ps of hold slack at the fast corner in both
modes. A top level reads hold inside an ASAP7 block 4 to 6 ps worse than the
block alone, so this leaves about 10 ps to the top. After detailed routing the
flow measures each port's hold on extracted wires and pads any path that is
short of 15 ps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - written
     - read
   * - ``u_dac_mem``
     - fakeram_256x64
     - word ``b``: DAC samples ``4b .. 4b+3``, ``{xq3, xi3, ..., xq0, xi0}``, 8 bits each
     - capture
     - update pass
   * - ``u_ref_mem``
     - fakeram_256x128
     - word ``b``: reference samples ``4b .. 4b+3``, ``{sq3, si3, ..., sq0, si0}``, 12 bits each in bits 95:0
     - capture
     - both passes
   * - ``u_fr_mem0``
     - fakeram_256x128
     - positions ``p-2``, ``p`` and ``p+2`` of slot ``k`` at ``3k``, ``3k+1``, ``3k+2``
     - filter pass
     - update pass
   * - ``u_fr_mem1``
     - fakeram_256x128
     - positions ``p-1`` and ``p+1`` of slot ``k`` at ``2k`` and ``2k+1``
     - filter pass
     - update pass
   * - ``u_lb_mem``
     - fakeram7_64x21
     - slot ``k``: ``{present, offset[3:0], zq[7:0], zi[7:0]}``
     - capture
     - both passes
   * - ``u_tap_mem``
     - fakeram7_64x28
     - three tap-store slots
     - commit
     - start-up, restore

A filtered-reference word holds ``r_abc`` at bits ``16*(4a + 2b + c)`` upwards.
The SRAM views have typical timing only (clock to output 218 ps, setup and hold
50 ps), so every read is registered at the macro, and timing that rests on them
is an estimate.

Power rules
-----------

A memory is enabled only for an access whose data is used, and a clock gate is
open only while its registers have work. The rules are stated at the pins: an
access is a rising edge of ``clk_core`` at which a memory samples ``ce`` high,
and a gate is open at an edge when it passes that edge to its branch. Edges are
numbered as in the capture rule. For a window, ``t_a`` and ``E`` are the
aligning and capture-end edges, ``S = E + 128 * I + 68`` is the strobe edge,
``u`` is the number of used slots and ``n`` the number of slots filled. The
window's accesses fall into three spans:

* capture, edges ``t_a + 3`` to ``E + 2``
* filter pass, edges ``E + 3`` to ``E + 64 * I + 18``
* update pass, edges ``E + 64 * I + 19`` to ``E + 128 * I + 44``

.. list-table::
   :header-rows: 1

   * - memory or gate
     - enabled or open at
   * - ``u_dac_mem``
     - 256 writes in the capture, one per window beat, and 2 reads per used
       slot in the update pass
   * - ``u_ref_mem``
     - 256 writes in the capture, 3 reads per used slot in the filter pass and
       1 in the update pass
   * - ``u_fr_mem0``
     - 3 writes per used slot in the filter pass and 3 reads per used slot in
       the update pass
   * - ``u_fr_mem1``
     - 2 writes per used slot in the filter pass and 2 reads per used slot in
       the update pass
   * - ``u_lb_mem``
     - ``n`` writes in the capture and 64 reads in each pass, one per slot
   * - ``u_tap_mem``
     - after a core reset, 63 reads at edges ``r1 + 4`` to ``r1 + 66`` and then
       the 20 data words of the newest intact slot, all within 128 cycles of
       ``r1``. For a commit, 22 writes at edges ``S - 22`` to ``S - 1``. For a
       restore that has reached the core, 21 reads and then the 20 data words
       again when the slot is intact
   * - filter engine gate
     - the filter pass
   * - identification loop gate
     - the update pass
   * - precompensator loop gate
     - the update pass, and two and three edges after each read of the 20 data
       words that load its accumulators
   * - capture staging gate
     - edges ``t_a + 2`` to ``E + 1``

Outside these edges every memory is disabled and every gate closed. A window
dropped in the armed state or in capture has no passes.

A core reset overrides the table. With ``r0`` the first edge that samples
``rst_core_n`` low and ``r1`` the first that samples it high, no memory is
enabled from ``r0 + 4`` to ``r1 + 3``, and every gate is open from ``r0 + 3`` to
``r1 + 4``, so that the gated registers see the reset. A window under way keeps
its accesses and gates up to ``r0 + 3`` and then ends, with one exception: a
commit whose strobe would be sampled at ``r0 + 4`` leaves out its tagged header
at ``r0 + 3``, so that the cut commit leaves no intact slot (*Tap store and
restore*).

Release 1.0 broke two of these rules, and release 1.1 brings both within
them as a metal-only change (*Release 1.1*). In 1.0 both loop gates took the
sequencer's loop enable, which also stayed on while the tap unit worked, from
its first store access of a start-up, commit or restore to the fifth edge after
its last, and for one edge on a restore that found no slot. The filter engine
wrote the filtered words of every slot, used or not, 192 to bank 0 and 128 to
bank 1 in each filter pass. In 1.1 the loop enable follows the update pass
alone, since the precompensator's accumulator loads open its gate on their own,
and the filter engine tells the sequencer when a used slot is in its write
cycles (``valid[7]`` to ``valid[11]`` at ``I = 5``), which qualifies both banks'
chip enables. The write enables, addresses and data stay as in 1.0, because
a bank ignores them while its chip enable is low. The testbench counts both
breaks, reports them for 1.0 and fails on them for 1.1 (*Testbench vectors*,
Checks at the pins).

Floorplan
---------

The outline is a rectangle 1.25 wide to 1 high, sized so that the synthesized
cells and the six memories fill 54% of the core. It was derived once, at RTL
freeze (commit ``d55b631``, ``I = 5``, 58,054 cells of 7,767 um² and 5,065 um²
of memories), and is fixed from then on, because the DSP top level floorplans
against it. For a margin ``m`` of 2.16 um on every side and a die height ``H``,
the core area ``A`` fixes ``H`` through ``(1.25 H - 2m)(H - 2m) = A``. The core
height is then rounded to whole rows (0.27 um) and the width to whole sites
(0.054 um).

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 177.174, 141.750
     - 177.174 by 141.750 (25,114 um²)
   * - core
     - 2.160, 2.160
     - 175.014, 139.590
     - 172.854 by 137.430 (23,755 um²)

A later netlist moves the starting utilization instead of the outline. The
floorplan check reports it against 54% and fails outside 53 to 55%.

The memories follow the data flow from west to east. Every memory has its pins
on one edge (M4), so each is turned in R0 or MY to face the logic it serves.

.. list-table::
   :header-rows: 1

   * - memory
     - place
     - pins face
   * - tap store
     - west I/O band, a fifth of the way up
     - east
   * - reference memory
     - flush north, east of the I/O band
     - east, towards the filter engine
   * - loopback memory
     - flush south below the reference memory, by the loopback pins
     - west
   * - DAC memory
     - flush south in its own column below the filter engine
     - east, towards the identification loop
   * - filtered-reference bank 0
     - flush north, one channel west of bank 1
     - west, towards the filter engine
   * - filtered-reference bank 1
     - flush south in the south-east corner
     - west, towards the precompensator loop

The west I/O band is 14% of the core width and holds the capture input
registers, the tap output registers and the tap store. The filter engine fills
the space between the reference memory and bank 0, the loops sit between the
DAC memory and the banks, and the configuration unit sits in the south-east
between its pins and the clock corner. A channel as wide as the west band runs
between the two banks' keep-outs, so the logic north of bank 1 reaches the rest
through it. With bank 1 away from the east edge, the strip east of both banks
could only talk to the rest over the memories, where M6 is the one horizontal
layer, and global route overflowed there. Two tall memories never share a column:
the reference memory (84 um) over the DAC memory (42 um) would leave 11.4 um of
the 137.4 um core height between them, which their two keep-outs take almost
whole. Each memory has a 5 um keep-out, and every row piece left between two
keep-outs is at least 16 um wide so that the well taps reach it.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``cap_*``, ``tap_*``
     - west
   * - ``lb_*``
     - south, 2% to 30% of the width from the west
   * - ``scan_*``
     - south, 40% to 62%
   * - ``cfg_*``
     - south, 66% to 98%
   * - ``clk_core``, ``clk_mgmt``, ``rst_core_n``, ``rst_mgmt_n``
     - north, 86% to 98%, at the northeast corner

Signals route on M1 to M7. The power grid has M1 and M2 rails, straps up to M9,
and grids over the memories, whose supply pins are on M4. The M8 and M9 straps
are the block's supply pins.

Spare cells
-----------

We expect the block's first changes after release to be metal-only, so the
layout carries spare cells for them. Their number is about 1% of the cells of
the synthesized netlist. We count against that netlist rather than the placed
design, because a change rewires logic and never needs a spare for a buffer,
tap or repair cell. The spares sit in clusters, and each cluster holds the
cells below, all RVT like two thirds of the synthesized logic, with one
tie-high and one tie-low cell of its own.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - inputs tied
   * - ``nand2``
     - NAND2x1
     - 2
     - low
   * - ``nor2``
     - NOR2x1
     - 2
     - high
   * - ``inv``
     - INVx2
     - 2
     - high
   * - ``buf``
     - BUFx2
     - 2
     - high
   * - ``ao22``
     - AO22x1
     - 1
     - low
   * - ``ao21``
     - AO21x1
     - 1
     - low
   * - ``aoi21``
     - AOI21x1
     - 1
     - low
   * - ``flop``
     - SDFHx1
     - 1
     - low, clock and scan pins included

The kit has no 2:1 multiplexer, so a change that needs one takes the AO22 and
one of the inverters for the select. NAND inputs are tied low and NOR inputs
high, so that each spare leaks through two transistors in series. The spare
flop is the scan flop of the block's own registers. Its clock is tied low with
its data, scan enable and scan input, which keeps the spares off the clock tree
and the scan chains, and a change that uses one can stitch it into a chain with
the same metal change. Outputs are left open.

The clusters stand on a grid of 9 by 9 equal tiles over the core, at the centre
of each tile, so the pitch is 19.21 um across and 15.27 um up. A point gets no
cluster when the square of 4 um centred on it reaches a memory's keep-out.
That leaves 51 of the 81 points. The west
I/O band keeps its clusters, because one takes 1.4 um² of the band's
3,300 um², next to the capture and tap registers that a change there would
touch. Each cluster is two abutting rows about 2.6 um long, and every cell lies
within 2 um of its point.

.. list-table::
   :header-rows: 1

   * - item
     - per cluster
     - block
   * - spare cells
     - 12
     - 612 (1.05% of 58,322 synthesized cells)
   * - tie cells
     - 2
     - 102
   * - flops among the spares
     - 1
     - 51
   * - area with the ties
     - 1.40 um²
     - 71.4 um² (0.30% of the core)

The floorplan stage inserts the clusters after the taps and before global
placement. Every spare is fixed there, and the spares and tie nets are marked
dont_touch, so placement, buffer removal, repair, the clock tree and filling
leave them alone.
The floorplan and routed checks fail when a cluster is missing or incomplete,
when a cell is not fixed within 2 um of its point, when an input is off its
cluster's tie net or an output is wired, or when the spares come to less than
0.9% or more than 1.1% of the synthesized cells. The routed check also fails
when a spare's cell, place or orientation differs from the floorplan's.

Instances are named ``spare_<cluster>_<kind>_<n>``, where the cluster is
``x<column>y<row>`` on the grid counted from the south-west (``spare_x4y4_nand2_1``).
The ties are ``spare_<cluster>_tiehi`` and ``spare_<cluster>_tielo``, on the nets
``spare_tie_<cluster>_high`` and ``spare_tie_<cluster>_low``.

Clock tree
----------

``clk_core`` enters at the northeast corner, while the port registers and the
multiplier arrays lie west and centre, up to 150 um of wire away. A tree grown
from the pin alone would spend most of the 350 ps insertion limit on that
distance and balance the gated branches only coarsely. The tree is therefore
built in three parts.

1. A trunk of two large LVT buffers carries the clock from the pin to the centre
   of the ``clk_core`` registers, on twice the width and spacing.
2. The four clock gates (filter engine, identification loop, precompensator
   loop, capture staging) and the root of the free branch sit at the trunk's
   end, and the tree step builds one balanced branch below each, with LVT
   buffers of size 8 and larger and the clock's wire estimate taken on M5.
3. Each memory's clock pin gets its own buffer, fed from one of the four
   nearest nets of the free branch and sized to the branch's mean. The branches
   are then matched to the latest one by a buffer in front of an early root,
   in the size that brings the branch nearest, kept only where it does, and by
   the size of each root cell.

The port registers are on the free branch and never behind a gate, so their
arrival stays at the mean. ``clk_mgmt`` has its own small tree in the
south-east. The tree's figures are in the run records.

Numbers and orders
------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - note
   * - reference sample ``s``
     - 12
     - precompensator input
   * - DAC sample ``x``
     - 8
     -
   * - loopback sample ``z``
     - 8
     - with a 4-bit offset
   * - taps ``h``, ``w``
     - 12
     - 1024 is a gain of 1.0
   * - accumulators
     - 24
     - saturating, tap times ``2**12``
   * - errors
     - 12
     - rounded, then saturated
   * - filtered reference ``r``
     - 16
     - floor of the sum over ``2**10``
   * - step sizes ``mu_id``, ``mu_pc``
     - 4
     - gradient times ``2**(8 - mu)``
   * - error power
     - 32
     - per loop and window

Tap ``t`` of the model is ``h_ab[j]`` with ``t = 10a + 5b + (j + 2)``. Tap ``t`` of
the precompensator is ``w_bc[k]`` with ``t = 10b + 5c + (k + 2)``, where the
precompensator output ``b`` is formed from reference component ``c``. The same
index orders the accumulators, the tap store, the readback registers and the
tap bus (``tap_data[12t + 11 : 12t]``).

RTL freeze
----------

The RTL is frozen at ``I = 5`` (commit ``d55b631``). The update delay is frozen
with it, and the reference model and the testbench hold the design to the lag
that follows from it.

.. list-table::
   :header-rows: 1

   * - loop
     - update delay ``D`` (cycles)
     - limit
   * - identification, ``8 + I + 2 * floor(I/2)``
     - 17
     - 20
   * - precompensator, ``9 + I``
     - 14
     - 20

The identification loop's multipliers are shared in time within each slot:
the prediction of slot ``n`` takes the first two of its five cycles and the
update of slot ``n-1`` the next two, so the update of slot ``n`` reaches the
rounded taps in time for the prediction of slot ``n+3`` and never for slot
``n+2``. The routed slack of each stage of the update path is in the stage
table of the run records. Later RTL changes need a reason from a report, a
review or a failing test.

Release 1.1
-----------

Release 1.1 is the first change after release, and it is metal-only. It keeps
every cell and place of the 1.0 layout, fill included, with its ports, pins,
outline and clock tree, and brings the two loop gates and the filtered-reference
banks within the power rules (*Power rules*). The RTL change is a patch to the
1.0 RTL (``eco/rtl-1.1.patch``), which make applies to a copy, so that the 1.0
sources stay as they are and still build the 1.0 layout.

The change is made by hand in the routed 1.0 database, since no tool computes a
functional patch. We read the synthesized 1.0 netlist around the three
registers whose next state changes and rewire it as follows:

* ``u_sequencer.loop_clk_en``: its AO221 takes the tap unit's busy term on one
  input, which goes to the tie-low net of the nearest spare cluster.
* The used-slot term: two NAND2, a NOR2 and an AOI21 of one cluster form
  ``valid[7] | ... | valid[11]`` from the flops' inverted outputs.
* ``u_sequencer.fr0_ce`` and ``u_sequencer.fr1_ce``: synthesis shares each
  bank's write-or-read term with the bank's address register, so the new enable
  term is built beside it (an AO21, a NOR2 and an inverter for bank 0, an AOI21
  and an AO22 for bank 1) and feeds only the enable flop's AND gate.

Each group takes its spares from the nearest cluster that holds all the kinds
it needs, measured from the centre of the pins that it connects. The ECO script
(``eco/metal_eco.tcl``) checks the cell types and connections that it relies on
before it edits anything, and fails when the layout differs. Only the nets that
change are routed again. The detailed router otherwise also moves wires of
untouched nets beside the new ones, so the nets within 10 um of a changed net's
pins are held as special nets while it runs. A second routing pass with nothing
held must then find no violation, and every other net must keep its wire
exactly. Sign-off proves the changed netlist equal to the synthesized 1.1
netlist and to the 1.1 RTL, and holds the base layers, ports, pins, pin order,
outline and clock tree to the 1.0 layout.

Speed grade 1.2 GHz
-------------------

The speed grade runs ``clk_core`` at 1.2 GHz (833.3 ps) and is otherwise
release 1.1. Its results are bit-exact with 1.1, and every cycle count stays as
it was, so the update delay is 17 cycles at ``I = 5`` and the update time
708 cycles. The grade is the 1.1 RTL laid out anew: synthesis, floorplan,
placement, clock tree and routing start again from that RTL, and no cell or
wire is taken from the 1.0 layout.

The grade is pin-compatible with 1.1, so the top level swaps one abstract for
the other and moves nothing. The outline is the same 177.174 by 141.750 um, and
so are the ports, the pin shapes, the pin order and the edges. The pin placer
is not allowed to choose. Every one of the 512 signal pins is placed from a
committed list (``flow/pin_places.tcl``) that ``scripts/pin_places.py``
generates from the routed 1.0 layout, whose pins 1.1 kept. Sign-off's frozen
check holds the grade's ports, pins, pin order and outline against the routed
1.0 layout.

.. list-table::
   :header-rows: 1

   * - target
     - 1.2 GHz grade
   * - ``clk_core``, setup at SS 0.63 V 100 C
     - 833.3 ps, uncertainty 25 ps
   * - hold at FF, every clock
     - uncertainty 8 ps
   * - ``clk_mgmt``
     - 250 MHz, asynchronous to ``clk_core``
   * - scan shift
     - 100 MHz on both clocks
   * - capture input ``cap_*``
     - arrives at most 360 ps after the edge
   * - loopback input ``lb_*``
     - arrives at most 445 ps after the edge
   * - tap output ``tap_*``
     - valid at least 445 ps before the next edge
   * - configuration ``cfg_*``
     - 1.8 ns each way
   * - hold of every port path at FF, both modes
     - at least +15 ps
   * - clock insertion delay, clock skew
     - at most 350 ps, at most 80 ps
   * - SLVT cells
     - at most 28% of the cells, LVT unrestricted
   * - register fanout
     - at most 24 sinks
   * - static IR drop
     - at most 3% per rail at the grade's workload power
   * - layers
     - signals on M1 to M7, M8 and M9 for power

Only the core period differs from 1.0. The port budgets keep the absolute
times of 1.0 rather than their share of the period, because the neighbours'
wires do not get faster with the block's clock. The whole cut falls on the
block's side: after the 360 ps budget and the 25 ps uncertainty, a capture
input has 448.3 ps left to its register, against 503.9 ps in 1.0.

The grade is closed by implementation alone. The means are synthesis, the
choice of threshold voltage within the SLVT share, sizing, placement and
floorplan, and the clock tree. The RTL stays the 1.1 RTL unchanged. A path that
only an RTL change would close is not closed here. It is reported with the
stage it lies in, its slack and the RTL change it would need.

The functional SDC takes the core period from ``IQC_CORE_PERIOD`` and uses
888.9 ps when it is unset, so 1.0 and 1.1 still build as before. The grade's
flow variant is ``g1200``, and its sign-off configuration is
``signoff/iqc_g1200.toml``.

Closure
~~~~~~~

The grade closed in its first layout, with the synthesis settings, floorplan
and memory places of 1.0 (run 2026-12-20-g1200). Synthesis at 833.3 ps and the
repair at placement, after the tree and on the routed layout met the period
with the SLVT share at 8.9%. Sign-off read +34.5 ps of setup slack at SS and
+14.3 ps of hold at FF. Every stage of the update path keeps at least 30 ps, so
no path needed an RTL change. The worst runs from ``product_low`` to
``gradient`` in the precompensator, through a carry chain of majority cells,
and the next stages within a few ps are the accumulators and the products.
The power on the workload is 35.1 mW, of which the memories take 24.9 mW,
because their views charge every clock edge and so grow with the clock.

Compact derivative
------------------

The compact derivative is the 1.1 function, bit-exact and with the same update
delay of 17 cycles, in an outline of 85% of the area. It is the 1.1 RTL laid
out anew on every layer at 1.125 GHz, with a pin plan of its own in place of
the pin placer's choice. All six memories keep their full size, and the eight
scan chains and a spare-cell set like that of 1.0 stay. Its flow variant is
``compact``, and its sign-off configuration is ``signoff/iqc_compact.toml``,
which reads the derivative's own limits. Releases 1.0, 1.1 and 2.0 build as
before.

.. list-table::
   :header-rows: 1

   * - target
     - compact derivative
   * - outline
     - 1.25 wide to 1 high, die area at most 21,350 um²
   * - ``clk_core``, setup at SS 0.63 V 100 C
     - 888.9 ps, uncertainty 25 ps
   * - hold at FF, every clock
     - uncertainty 8 ps
   * - ``clk_mgmt``, scan shift
     - 250 MHz, and 100 MHz on both clocks
   * - port budgets
     - capture 360 ps, loopback and tap 445 ps, configuration 1.8 ns
   * - hold of every port path at FF, both modes
     - at least +15 ps
   * - clock insertion delay, clock skew
     - at most 350 ps, at most 80 ps
   * - SLVT cells, register fanout
     - at most 28% of the cells, at most 24 sinks
   * - static IR drop
     - at most 3% per rail
   * - layers
     - signals on M1 to M7, M8 and M9 for power
   * - pin edges
     - capture and tap west, loopback, configuration and scan south, clocks
       and resets at the northeast corner

The ports keep the names and directions of 1.1, and sign-off's frozen check
holds them to the routed 1.0 layout. Pins, outline, cells and wires are new.

Outline
~~~~~~~

The outline is derived like the 1.0 outline, but from the area limit rather
than from a utilization. With a margin ``m`` of 2.16 um and a die height
``H``, a die of ``1.25 H`` by ``H`` stays within 21,350 um² for
``H <= 130.69 um``. The core height ``H - 2m`` is then rounded down to whole
rows (468 rows of 0.27 um), which gives ``H = 130.680 um``. The width
``1.25 H = 163.350 um`` leaves a core exactly 2,945 sites (0.054 um) wide.

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 163.350, 130.680
     - 163.350 by 130.680 (21,346.6 um²)
   * - core
     - 2.160, 2.160
     - 161.190, 128.520
     - 159.030 by 126.360 (20,095.0 um²)

The synthesized 1.1 netlist has 58,517 cells of 7,797 um², and the memories
take 5,065 um², so the starting utilization is 64.0% (54% in 1.0). The
floorplan check holds it to 64% within one point, and the routed check holds
the final utilization to 75%, the same 11 points above the start as the 65%
of 1.0.

Floorplan
~~~~~~~~~

At 5 um the six keep-outs would take up to 4,600 um² of the 20,095 um² core,
and the 1.1 cells would stand at over 80% of what is left. The keep-outs are
therefore 2 um wide on every side, as wide as the memory power grid's halo,
and every memory except the tap store stands flush with a core edge, where it
needs none. Keep-outs and the row pieces dropped between them then take
1,352 um², and 13,678 um² of rows remain for the cells (15,210 um² in 1.0).
Every row piece left between two keep-outs is still at least 16 um wide, so
that the well taps reach it.

The memories follow the data flow from west to east, as in 1.0, with two
changes. The west I/O band is as narrow as the strip rule allows (18 um), and
the tap store leaves the band for the column of the reference memory, so that
no memory stands in front of the west pins.

.. list-table::
   :header-rows: 1

   * - memory
     - place (lower left, um)
     - pins face
   * - reference memory
     - flush north, east of the I/O band (20.16, 44.54)
     - east, towards the filter engine
   * - tap store
     - below the reference memory, over the M8 straps at 27.3 and 30.5 um
       (20.16, 27.50)
     - east, towards the tap unit
   * - loopback memory
     - flush south below both, under the M9 straps at 28.1 and 31.3 um
       (26.36, 2.16)
     - west, towards the loopback registers
   * - DAC memory
     - flush south, one strip east of that column (56.88, 2.16)
     - east, towards the identification loop
   * - filtered-reference bank 0
     - flush north, one strip east of the DAC memory (93.60, 44.54)
     - west, towards the filter engine
   * - filtered-reference bank 1
     - flush south-east in the corner (144.47, 2.16)
     - west, towards the precompensator loop

The two small memories stand under pairs of supply straps. They draw their
supply through only one or two M5 straps each, and between two strap pairs the
loopback memory read the block's worst static IR drop (2.98%).

The channels between the memory columns are one strip wide (16 um plus the
two keep-outs) where two keep-outs face each other in height. Between bank 0
and bank 1 a channel of 30 um stays open, so that the logic north of bank 1
reaches the rest through it and no island forms east of the banks. The
placement density, the taps and the spare-cell grid are set as in 1.0, except
that the spares stand on 9 by 8 tiles with a clearance of 3 um (see Spare
cells).

Pin plan
~~~~~~~~

Every signal pin is placed from ``flow/pin_plan.toml``, which
``scripts/pin_plan.py`` turns into ``place_pin`` commands
(``flow/pin_plan.tcl``). Each bus stands in one band of its edge, in bit order
and on one layer, with its valid, ready or strobe after the highest bit. The
layers and pin shapes are those of 1.1, so the abstracts agree pin by pin: M4
pins of 0.084 by 0.024 um on the west edge, whose tracks run east to west, and
M5 pins of 0.024 by 0.084 um on the south and north edges. The pitch is
0.24 um, five tracks of either layer, which leaves four tracks between two
pins for the block's own wires at the edge. Every centre lies on a track.

.. list-table::
   :header-rows: 1

   * - bus
     - edge, layer
     - span (um)
     - order
     - first pin (centre, um)
   * - ``tap_data[0:239]``, ``tap_strobe``
     - west, M4
     - 14.028 to 71.628 up
     - bit 0 at the south end, strobe at the north end
     - y = 14.028
   * - ``cap_data[0:159]``, ``cap_valid``
     - west, M4
     - 76.044 to 114.444 up
     - bit 0 at the south end, valid at the north end
     - y = 76.044
   * - ``lb_data[0:19]``, ``lb_valid``
     - south, M5
     - 8.028 to 12.828 across
     - bit 0 at the west end, valid at the east end
     - x = 8.028
   * - ``cfg_in_data[0:31]``, ``cfg_in_valid``, ``cfg_in_ready``
     - south, M5
     - 32.508 to 40.428 across
     - bit 0 at the west end, then valid and ready
     - x = 32.508
   * - ``cfg_out_data[0:31]``, ``cfg_out_valid``, ``cfg_out_ready``
     - south, M5
     - 40.908 to 48.828 across
     - bit 0 at the west end, then valid and ready
     - x = 40.908
   * - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``
     - south, M5
     - 80.028 to 83.868 across
     - ``scan_in[0]`` at the west end, ``scan_en`` at the east end
     - x = 80.028
   * - ``clk_core``, ``clk_mgmt``, ``rst_core_n``, ``rst_mgmt_n``
     - north, M5
     - 150.012 to 151.452 across, at 0.48 um
     - in that order from the west
     - x = 150.012

The bands follow the data flow. On the west edge the tap band lies south, by
the tap store and the tap unit's output registers, and the capture band north,
by the capture registers and the reference memory that takes three fifths of
each capture word. Capture and tap do not interleave, and 4.4 um of edge lie
between them. Both run from bit 0 at the south, so the transmit slice meets
them in the order of its own buses. On the south edge the loopback band lies
below the I/O band by the loopback memory, and the two configuration bands
lie between the loopback memory and the DAC memory, where the placer puts the
configuration unit. The scan band goes east of the DAC memory, since the
chains are stitched by place after it is known. No pin stands in front of a
memory.

An own check (``make pin-plan-check``) holds the routed DEF's pins to the
plan: edge, band, order, layer, shape and place, and that the DEF and the plan
list the same 512 signal pins. ``make pin-plan-selftest`` swaps two capture
pins in a copy of the DEF and requires the check to fail on it.

Closure
~~~~~~~

The derivative closed at the full outline (run 2026-12-21-compact). On the
way the configuration bands moved to where the placer puts the configuration
unit, an input buffer that the placement repair had folded into logic was put
back, and the loopback memory and the tap store moved under pairs of supply
straps, which brought the worst static IR drop from 2.98% to 2.57%. Sign-off read +35.3 ps
of setup slack at SS and +14.3 ps of hold at FF, with the cells and memories
at 71.3% of the core. Every limit of 1.1 is met with about the same margin,
and 4% less wire. What limits a smaller outline is the width of the memory
columns, about 17,800 um² of die with this floorplan.

Gated memory clocks
-------------------

Release 3.1 is the compact derivative with a clock gate on each of the six
memories. It is RTL revision 1.2, which is the 1.1 RTL plus the six gates
(``eco/rtl-1.2.patch`` on the 1.1 copy), laid out as the flow variant
``compact_lp`` in the outline, pin plan and memory places of 3.0. The function
is that of 1.1, bit-exact, with the update delay of 17 cycles, and the
abstract equals that of 3.0, so that the top level can take either.

Each memory's clock runs only in the cycles that access it. The kit's memory
views charge every edge at the clock pin the same, with ``ce`` high or low,
and in 3.0 the memories hung on the free branch of the tree, so all six paid
for every cycle.

Power rule
~~~~~~~~~~

A memory's gate passes an edge of ``clk_core`` to the memory exactly when the
memory samples ``ce`` high at that edge, that is, at the accesses of the table
in *Power rules*. At every other edge the memory's clock pin stays low. This
adds to the rules above and changes none of them. There is no exception for a
core reset, because no memory is enabled from ``r0 + 4`` to ``r1 + 3`` and so
none is clocked there either. In scan shift (``scan_en`` high) every gate is
open, as the loop gates are.

.. list-table::
   :header-rows: 1

   * - gate
     - memory
     - enable
     - driven by
   * - ``u_dac_gate``
     - ``u_dac_mem``
     - ``dac_ce``
     - sequencer register
   * - ``u_ref_gate``
     - ``u_ref_mem``
     - ``ref_ce``
     - sequencer register
   * - ``u_fr0_gate``
     - ``u_fr_mem0``
     - ``fr0_ce``
     - sequencer register
   * - ``u_fr1_gate``
     - ``u_fr_mem1``
     - ``fr1_ce``
     - sequencer register
   * - ``u_lb_gate``
     - ``u_lb_mem``
     - ``lb_ce``
     - sequencer register
   * - ``u_tap_gate``
     - ``u_tap_mem``
     - ``tap_ce``
     - tap unit register ``tap_ce_q``

Each gate is the kit's integrated clock-gating cell, as for the loop gates, and
stands in ``iqc.sv`` beside the memory's wrapper. Its enable is the memory's own
chip enable, which is a register output. The register is loaded at the edge
before the access, so the enable is valid for the whole cycle ahead of the
edge that it lets through, and the memory still sees ``ce`` high at that edge.
The gate's latch is open while the clock is low and closes at the rising edge.
Its test enable is ``scan_en``.

The enable is timed as a clock-gating check at the gate's clock pin, setup at
the rising edge and hold after it. That pin lies one gate delay earlier in the
tree than the memory's clock pin, about 30 ps at SS, so the enable path loses
that much of the period against a register path of the same length. The path
is one register and a wire across the core, and ``make gate-checks`` reads at
least +366.9 ps of setup at SS and +128.4 ps of hold at FF at the six gates,
in both modes.

In shift the memories are clocked at every shift edge with whatever ``ce``,
``we``, address and data the chains hold, so their contents are not kept
across a scan test, exactly as in 3.0.

Power estimate
~~~~~~~~~~~~~~

The 3.0 workload (sign-off's power run of ``iqc_compact``, 33.26 mW over
9,932.7 ns, 11,174 cycles) counts these accesses at the memory pins over its
eight windows (``make power-totals``):

.. list-table::
   :header-rows: 1

   * - memory
     - accesses
     - share of cycles
     - clock power, 3.0 (mW)
     - clock power, gated (mW)
   * - ``u_dac_mem``
     - 3,060
     - 27.4%
     - 3.03
     - 0.83
   * - ``u_ref_mem``
     - 4,072
     - 36.4%
     - 3.03
     - 1.10
   * - ``u_fr_mem0``
     - 3,036
     - 27.2%
     - 3.03
     - 0.82
   * - ``u_fr_mem1``
     - 2,024
     - 18.1%
     - 3.03
     - 0.55
   * - ``u_lb_mem``
     - 1,536
     - 13.7%
     - 3.03
     - 0.42
   * - ``u_tap_mem``
     - 239
     - 2.1%
     - 3.03
     - 0.06
   * - total
     - 13,967
     - 20.8%
     - 18.16
     - 3.78

The memory views charge 1.345 pJ at each rising and falling clock edge, which is
3.03 mW a memory at this clock. Gated to its accesses, the six memories draw
3.78 mW, 14.38 mW less. The fixed 4.6 mW per-memory figure of the limits does
not move. The six gates and their feeds toggle at every edge, at a few fJ each,
about 0.02 mW. The estimate for 3.1 is therefore 18.9 mW, against the 22 mW
ceiling, with no saving counted in the tree or the logic. The estimate was
written after the first trial layout and before sign-off had read its power.

Layout
~~~~~~

The flow variant ``compact_lp`` takes the settings of ``compact`` unchanged:
outline, pin plan, memory places and keep-outs, spare cells and grid. The
clock tree hooks find each memory gate by the memory clock pin that it drives.
Before the tree is built the gate stands beside that pin and its clock pin
comes off the clock, and once the tree stands it joins the free branch in the
memory's place. Its feed is the net of the free branch, at any level, or the
trunk's end, that brings the memory's clock pin nearest the branch's mean
arrival, with or without a buffer. The own clock check counts the six memory
clock pins among the sinks.

The flow's shift-mode hold pass leaves out the capture, loopback and
configuration inputs in this variant. With ``scan_en`` at 1 a scan flop takes
SI, and its D pin keeps only the cell's default hold arc, so in shift these
paths do not exist. The functional pass already holds them to 15 ps, and the
shift pass cannot see the functional setup that its padding costs. In 3.0 the
pass padded them to 30 ps and left the loopback inputs at -45.7 ps of setup
after the tree.

Closure
~~~~~~~

The derivative closed in 3.0's floorplan at the first attempt (run
2026-12-21-gated-memories). Sign-off read +34.4 ps of setup at SS and
+11.7 ps of hold at FF, the own clock check 290.3 ps of insertion and 45.4 ps
of skew over 7,132 sinks, and the abstract is equal to 3.0's. Under the
revised testbench (see *Verification*) one whole sign-off run of that layout
read 18.73 mW on the workload, against the estimate of 18.9 mW (run
2026-12-21-revised-bench), and the release run from a clean checkout passed
every check (run 2026-12-21-signed-off-3.1). Of the 14.53 mW saved,
14.37 mW come from the memories' clock pins, which the kit's views charge per
edge, enabled or not. The tree draws 0.04 mW more, for the six gates, and the
logic 0.20 mW less. A memory whose view charges a disabled edge far less than
an access would show far less saving.

Verification
------------

The reference model (``model/iqc_model.py``) follows this document at window
level: given the window snapshot, the captured samples and the loopback slots
it returns the new accumulators, the taps, the error powers and the tap-store
writes. The testbench drives the ports by the capture rule above, compares
``tap_data`` and the readback registers bit for bit against vectors that the
model writes into ``tests/cases/``, and checks the strobe edge against the
window timing. One run is a sustained workload of back-to-back windows; it
prints ``FIGURE update_cycles N`` (the worst window) and ``FIGURE interval I``,
and gives the activity for power.

Power monitor at the memory clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's power monitor takes each memory's accesses as the memory takes
them. The memory models of ``macros/`` report every rising edge at their clock
pin, with the ``ce`` and ``we`` that the memory samples there, and every change
of ``ce``. The RTL and the netlists are simulated without delays, so a memory's
clock pin rises in the time step of the core edge that clocks it, gated or not.
The monitor samples its ports at each rising edge of ``clk_core`` and judges
that edge 1 ps later, once every memory edge of its time step has come:

* A memory whose clock pin rose once in that time step, with ``ce`` high, made
  an access at that edge, a write if ``we`` was high. The power rules count and
  place these accesses as before.
* A memory whose clock pin did not rise made no access. If its ``ce`` was high
  before the edge, the run fails: the memory lost an access, or its probe left
  it out.
* A rising edge at any other time, or a second one in the same time step,
  belongs to no core edge, and the run fails with its time and pin. A glitch on
  a gated clock that the simulator shows as an edge is one of these.
* The run also fails if the judgement falls in the time step of the edge
  itself, which a time precision coarser than 1 ps would cause.

Rule set 1.2 (``+power_rules=1.2``) adds the rule of *Gated memory clocks* to
those of 1.1: outside scan shift, every rising edge at a memory's clock pin is
an access of that memory, and the first edge that is not fails the run. The
sign-off runs of the 1.2 design take 1.2, except the workload, which keeps 1.1,
as the limits name its run. Rule sets 1.0 and 1.1 keep their rules, counts and
messages. The checks of the list above hold under every rule set; on a design
whose memory clocks are not gated, a correct run never trips them.

The monitor used to read ``ce`` and ``we`` at each falling edge of the memory's
clock pin, for the rising edge after it, and wanted a report from every memory
before each core edge. A gated memory clock stays low in the cycles without an
access, so every run of the 1.2 design stopped at its second edge. A missing
falling edge can't be read as "no access" either: the first access after an
idle cycle has no falling edge before it, so a capture would count 255 writes
where the memory took 256.

The testbench alone fails on each of these faults with the message that names
it (``make bench-faults``): ``u_ref_gate`` held open and ``u_dac_gate`` closed
on writes, under 1.2 (both also faults that sign-off plants in 3.1), the probe
of ``u_dac_mem`` leaving out one access, ``u_lb_gate`` clocked by the inverted
core clock, and the loopback memory's clock pin held low on the ungated 1.1
RTL. Rule set 1.2 on the 1.1 RTL and on the routed 3.0 netlist fails at the
first memory clock edge without an access (``make bench-fault-rules-1.2`` and
``bench-fault-rules-1.2-netlist-3.0``).

The own memory gate check (``make power-gates-1.2``) is bound into the memory
models beside the testbench and counts each memory's clock-pin edges and
accesses in each window. ``make memory-gate-selftest`` ties ``u_ref_gate``
open on the workload, whose rule set 1.1 allows that, and sees the check fail.

Word check of the tap store
---------------------------

Release 3.2 is RTL revision 1.3, the 1.2 RTL with a check nibble in each data
word of the tap store (``eco/rtl-1.3.patch`` on the 1.2 copy). In 1.2 the
intact test reads the marker, the tag and its complement, and the tag nibble
of each data word, but none of the 24 accumulator bits. An upset in one of
those 480 bits of a slot passes, and a restore then loads the damaged
accumulator, strobes its rounded tap, and the slice precompensates with it
until the next commit. The store exists for that restore, so 1.3 closes the
gap. Everything else is as in 1.2.

Data words
~~~~~~~~~~

Data word ``t`` of a slot is ``{check[3:0], acc_w[t][23:0]}`` with::

   check = tag[3:0] ^ p,   p[i] = XOR of acc_w[t][j] over j mod 4 = i

so ``p[0]`` folds bits 0, 4, 8 up to 20, and ``p[3]`` bits 3, 7 up to 23. A
data word passes the intact test when its check field equals the check that
the slot's tag and the word's own accumulator field give. The header, the slot
layout, the commit order (zeroed header, 20 data words, tagged header), the
tag order, start-up, restore and the newest-slot rule are those of *Tap store
and restore*. The tap unit computes the check once for the write data and once
for the read return (``iqc_store_check``), each an XOR tree of six inputs per
bit between two registers.

Why the check meets its bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A single flip of accumulator bit ``j`` changes ``p[j mod 4]`` and nothing
  else, and a flip of check bit ``i`` changes the stored check and nothing
  else. Either way the two sides differ. The header catches its own flips as
  before: the marker is compared whole, and a flip in the tag or in its
  complement breaks the complement.
* A burst of 2 to 4 adjacent accumulator bits covers distinct residues mod 4,
  so it changes as many distinct bits of ``p``. A burst that runs from the top
  accumulator bits into the check bits, ``k`` bits below bit 24 and ``m``
  above with ``k + m`` at most 4, changes ``p`` in bits ``4 - k`` to 3 and the
  stored check in bits 0 to ``m - 1``. These sets don't meet, so the
  difference is never zero. A burst inside the check field changes only the
  stored check.
* For any accumulator field and tag, exactly one of the 16 check values
  passes. A random word therefore passes with probability 2^-4, as the bare
  tag nibble did, and a random slot with 2^-96 (4 marker bits, 12 complement
  bits and 20 data words of 4 bits each), so start-up after power-up keeps the
  identity.
* A commit zeroes the header first and writes the tagged header last, so a
  slot that a core reset cut short has no marker and is never intact.
* A data word left from an older commit with tag ``g'`` passes under tag
  ``g`` only when ``g'`` and ``g`` share the low nibble, exactly as in 1.2.
  Successive commits to one slot carry tags 3 apart, so the nearest such word
  is 16 commits of that slot old.

The check bounds nothing beyond these. Two flips four bits apart in one data
word fold into the same parity bit and cancel, and so can longer bursts.

Compatibility
~~~~~~~~~~~~~

The store is not kept across a power-down, and only the block writes it. A 3.2
part therefore never reads a slot written in the 1.2 format, and no conversion
exists. The store's accesses, their cycles and the memory's enables are those
of 1.2, so the power rules of 1.2 hold unchanged, and so do the update delay
of 17 cycles, the start-up scan within 128 cycles and the restore strobe's
timing. Every register, bus and status bit behaves as in 1.2.

Verification
~~~~~~~~~~~~

The model's 1.3 revision (``model/iqc_model_1_3.py``) imports the locked model
and replaces only the data words and the intact test. The generator
``tests/cases/gen_cases_1_3.py`` runs the locked generator's cases with that
revision and writes ``restore_1_3`` and ``tap_store_1_3`` beside the 1.2
vectors, which stay as they are and regenerate byte-equal (``make
vectors-check``). The 3.2 configuration runs these two in place of
``restore`` and ``tap_store``:

.. list-table::
   :header-rows: 1

   * - run
     - upset and outcome
   * - ``restore_1_3``
     - the steps of ``restore``, with the upset moved from the check field to
       accumulator bit 20 of the same word (word 8, data word 7 of slot 0,
       after its third write), which moves that tap from 23 to 279. The
       restore after it loads nothing, sends no strobe and sets
       ``restore_failed``, and the core reset after that loads tag 6 from
       slot 2 and resumes with tag 7
   * - ``tap_store_1_3``
     - the steps of ``tap_store``, then the commit of tag 5 to slot 1, whose
       data word 19 takes an upset in check bit 3 (bit 27 of word 41, after
       its second write). A restore fails in the same way, and after a core
       reset a restore strobes the taps of tag 4 from slot 0

The 1.2 RTL fails ``restore_1_3`` at that restore, because it loads the damaged
word and strobes (``make bench-fault-store-1.2``). Sign-off plants two faults
of the word check in 3.2, a read check that folds in no accumulator bit and a
write that leaves the parity out, and the bench must fail both. The unit
testbench of ``iqc_store_check`` (``make store-check-unit``) writes 254
accumulators under each of the 16 tag nibbles and fails unless the unflipped
word passes and each of its 106 single flips and bursts of 2 to 4 adjacent
bits fails. A copy that leaves accumulator bit 23 out of the parity fails it
(``make store-check-unit-selftest``).

Release 3.3
-----------

Release 3.3 is RTL revision 1.5 (``eco/rtl-1.5.patch`` on the 1.4 copy, which
is ``eco/rtl-1.4.patch`` on the 1.3 copy), laid out as the flow variant
``compact_fo`` with every setting of 3.2, in its outline and with its pins. It mends two faults that every earlier release has
and spreads register fanout over copies. The function at the ports is 1.3's,
bit-exact, but for the two faults, and so are the update delay of 17 cycles,
the window and restore timing and the port budgets.

* A window without commit ends with its update pass at ``E + 128 * I + 44``
  (*Window timing*). Earlier releases ran an empty commit phase of 25 cycles
  there: ``STATUS.state`` read 5, a held trigger was taken 24 cycles late and
  a restore that arrived after the pass waited.
* A core reset first sampled at ``r0 = S - 4`` stops the strobe at the tap
  unit's reset edge ``S - 1``, where the tagged header's write, set up at
  ``S - 2``, still landed. Start-up then loaded taps that the slices never
  got. The tap unit now leaves that write out (*Tap store and restore*).

Register copies
~~~~~~~~~~~~~~~

No register may drive more than 24 sinks, counted through buffers and
inverters to every cell pin, memory pin and port, with clock and scan enable
pins apart. Synthesis keeps every register as written, so the copies are in
the RTL, each at the same pipeline level as its source, loading the same next
value and sharing its reset:

* the core reset as two levels of reset copies (*Clocks and resets*);
* the filter's valid and window stages, its alignment and operand selects;
* the step sizes, decoded for each loop lane at the window snapshot;
* the sequencer's slot and select stages and update strobes;
* the loops' busiest stages: DAC words, samples, predictions, errors, and the
  squarer operands, whose square is formed from two halves;
* the tap unit's read return and its load enable.

The copies add 1,670 registers and 4,923 cells (area +6.5%) to the netlist, so
in the same outline 3.3 starts at 68% utilization (64% in 3.2), and the
floorplan check holds it there within one point.

The limit is missed mostly on the multiplier and square operands: the model taps,
the filter's sample operands and the precompensator's filtered samples, whose
readers are the partial products that synthesis builds. On the routed 3.3
layout 100 of its 8,915 registers drive more than 24 sinks: 24 model-tap bits
(up to 67 sinks), 64 sample-operand bits (up to 28), 11 filtered-sample bits
(up to 34) and one bit of the configuration address (25). A sign bit of a
model tap reaches about 30 cells in each of the two filter products it feeds.
Copies of the operands for each half of a split product, or operands stored
as radix-4 Booth digits, cost about 3% more cell area, which this outline
does not have: the routed utilization of 3.3 is already 75.9%, over the 75%
that the routed check allows, and copies made by synthesis took it to 78.2%
(run 2026-12-22-release-3.3).

Filtered-reference reads
~~~~~~~~~~~~~~~~~~~~~~~~

The precompensator loop has ``L`` lanes, the fewest that finish the 20 values
of a slot in ``I`` cycles with the values of each cycle in at most two
neighbouring filtered words: 8 at ``I = 3``, 5 at ``I = 4`` and 4 at ``I = 5``.
Cycle ``i`` of a slot takes the values ``i * L`` to ``i * L + L - 1``, value
``v`` needs the filtered word ``d = v / 4`` (position ``p - 2 + d``), and bank
``d mod 2`` holds that word. Each bank delivers the one word that a cycle
needs from it, read two edges ahead, and holds its output while it is not
enabled. A bank whose last word delivered in the slot is the one that a cycle
needs is not read again. At ``I = 4`` the four cycles need the words {0, 1},
{1, 2}, {2, 3} and {3, 4}, so bank 0 reads words 0, 2 and 4 and bank 1 words 1
and 3, once each, as at ``I = 3`` and ``I = 5``, where no bank needs one word in
two cycles. Every legal ``I`` thus gives the 3 and 2 reads a used slot of
*Power rules*. RTL 1.0 to 1.4 read a bank in every cycle that needs it, 4
reads of each bank a used slot at ``I = 4``. At ``I = 5`` revisions 1.4 and 1.5
synthesize to the same netlist, byte for byte, so 3.3's layout serves both.

The 1.5 RTL declares every name before its first use, as IEEE 1800 requires.
``make rtl-front-end`` elaborates every file of it with a front end that keeps
to the standard (slang, in Yosys) and fails on any error, warning or
unresolved instance.
