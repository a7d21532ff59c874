Lofoten-IQC interface
=====================

This is what the DSP sees of one Lofoten-IQC instance: its ports, the
configuration packets and the registers behind them. The window sequence, the
arithmetic and the reset behaviour that these ports expose are specified in the
Lofoten-IQC specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``clk_mgmt``
     - in
     - 1
     -
     - management clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - (``clk_core``)
     - core reset, active low, sampled by a synchronizer; at least 4 cycles
   * - ``rst_mgmt_n``
     - in
     - 1
     - (``clk_mgmt``)
     - management reset, active low, sampled by a synchronizer; at least 4 cycles
   * - ``cap_valid``
     - in
     - 1
     - ``clk_core``
     - capture beat valid; no back-pressure
   * - ``cap_data``
     - in
     - 160
     - ``clk_core``
     - four samples; sample ``m`` in bits ``40m + 39 : 40m``
   * - ``lb_valid``
     - in
     - 1
     - ``clk_core``
     - loopback sample valid; no back-pressure
   * - ``lb_data``
     - in
     - 20
     - ``clk_core``
     - ``{offset[3:0], zq[7:0], zi[7:0]}``
   * - ``tap_strobe``
     - out
     - 1
     - ``clk_core``
     - high for one cycle when ``tap_data`` carries a new tap set
   * - ``tap_data``
     - out
     - 240
     - ``clk_core``
     - tap ``t`` in bits ``12t + 11 : 12t``; changes only with ``tap_strobe``
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_ready``
     - in, in, out
     - 1, 32, 1
     - ``clk_mgmt``
     - request stream
   * - ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_ready``
     - out, out, in
     - 1, 32, 1
     - ``clk_mgmt``
     - response stream
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chain 7 on ``clk_mgmt``, others ``clk_core``
     - scan chains

Within one capture sample (bits relative to ``40m``): ``[11:0]`` reference I,
``[23:12]`` reference Q, ``[31:24]`` DAC I, ``[39:32]`` DAC Q. Sample ``m`` of
window beat ``b`` is window sample ``4b + m``.

A loopback sample belongs to every 16th window sample, so the loopback runs on
a grid of four capture beats. The environment must keep to that grid. Counting
from the aligning arrival of a window (specification, Capture), arrival ``j``
must be sampled within one beat of the ``4j``-th valid capture beat, and each
arrival must come within ``lb_timeout`` cycles of the one before (0 means 256).
With no capture gaps the arrivals are 2 to 6 cycles apart, so ``lb_timeout``
must be at least 6, and more when the capture bus has gaps. The time-out is
there for a capture bus that stops, because the grid then stands still, and a
loopback that stops with it. An arrival that is lost, late or early ends the
loopback of that window, and its slot and every later slot are absent.

A word moves on a stream when ``valid`` and ``ready`` are both high at a rising
edge of ``clk_mgmt``. ``cfg_in_ready`` may be high before ``cfg_in_valid``.
``cfg_out_valid`` stays high with its word unchanged until it is accepted.
``tap_data`` and ``tap_strobe`` reset to zero. ``cfg_in_ready`` and
``cfg_out_valid`` are low while the management domain is in reset, and after a
core reset as the second figure below gives.

Two figures fix when ``cfg_in_ready`` returns, at the clock frequencies above.
A reset of either side during a request, or a request still in flight when the
core side becomes ready, makes the return later.

* After a response. Let ``v`` be the first ``clk_mgmt`` edge that samples
  ``cfg_out_valid`` high for a response, and ``a`` the edge that accepts its
  last word. ``cfg_in_ready`` is sampled high again first at edge
  ``max(a + 1, v + 3)``. The three cycles after ``v`` let the request level fall
  and the acknowledge follow it back from the core side.
* After a core reset. Let ``r0`` and ``r1`` be the first ``clk_core`` edges that
  sample ``rst_core_n`` low and high. The core side signals ready at core edge
  ``r1 + 34``, 32 cycles after its own reset has ended, so that the management
  side has seen any acknowledge from before the reset. ``cfg_in_ready`` is
  sampled low from the fifth ``clk_mgmt`` edge after core edge ``r0`` until the
  third ``clk_mgmt`` edge after the first one that follows core edge ``r1 + 34``,
  and high at that edge, or one edge later when the synchronizer resolves late.

Packets
-------

A request is one or two words on the request stream, and every request gets
exactly one response on the response stream. The block takes one request at a
time: ``cfg_in_ready`` is low from the last word of a request until the last
word of its response has been accepted.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - opcode: 0 write, 1 read, 2 command, 3 reserved
   * - 29:24
     - zero
   * - 23:16
     - tag, returned in the response
   * - 15:0
     - register address (write, read) or command code

A write is the header followed by one data word. A read and a command are the
header alone. So is a request with the reserved opcode 3, which is answered by a
header alone with status ``ERROR``.

.. list-table:: Response header
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - opcode of the request
   * - 29:28
     - status: 0 ``OK``, 1 ``ERROR`` (unknown address or command, read-only
       register, reserved opcode), 2 ``RESET`` (the core was or went into reset)
   * - 27:24
     - zero
   * - 23:16
     - tag of the request
   * - 15:0
     - address or command code of the request

A read response is the header followed by one data word, which is zero unless
the status is ``OK``. Write and command responses are the header alone. A request
with status other than ``OK`` has no effect. Bits 29:24 of a request header are
ignored.

Commands
--------

.. list-table::
   :header-rows: 1

   * - code
     - command
     - effect
   * - ``0x0001``
     - ``TRIGGER``
     - start a window: taken, held as pending, or dropped and counted (specification, trigger and arming)
   * - ``0x0002``
     - ``RESTORE``
     - reload the precompensator from the newest intact tap-store slot and strobe it (specification, tap store and restore)

The response to a command is ``OK`` once the core has registered it, whether the
command is taken at once, held or dropped.

Registers
---------

Addresses are word addresses. Unlisted addresses read and write as ``ERROR``.
Writes to read-only registers are ``ERROR`` and change nothing. Reserved bits
read as zero and ignore writes. Every register is in the core domain and
returns to its reset value on a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x49514301``
     - block identifier and version
   * - ``0x001``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` ident_enable, ``[1]`` precomp_enable, ``[2]`` freeze
   * - ``0x002``
     - ``STEP``
     - RW
     - ``0x00000C08``
     - ``[3:0]`` mu_id, ``[11:8]`` mu_pc
   * - ``0x003``
     - ``CAPTURE``
     - RW
     - ``0x00400000``
     - ``[3:0]`` grid_phase, ``[11:8]`` lb_skip, ``[23:16]`` lb_timeout
   * - ``0x004``
     - ``STATUS``
     - RO
     - see below
     - ``[2:0]`` state, ``[3]`` trigger pending, ``[4]`` restore pending,
       ``[5]`` restore_failed, ``[6]`` tag_valid, ``[15:8]`` dropped,
       ``[27:16]`` last tag
   * - ``0x005``
     - ``WINDOWS``
     - RO
     - 0
     - completed windows, wrapping at ``2**32``
   * - ``0x006``
     - ``ERRPOW_ID``
     - RO
     - 0
     - identification error power of the last completed window
   * - ``0x007``
     - ``ERRPOW_PC``
     - RO
     - 0
     - precompensator error power of the last completed window
   * - ``0x008``
     - ``USED``
     - RO
     - 0
     - ``[6:0]`` used loopback slots in the last completed window
   * - ``0x010`` to ``0x023``
     - ``MODEL_TAP[t]``
     - RO
     - 0
     - model tap ``t``, sign-extended
   * - ``0x030`` to ``0x043``
     - ``PRECOMP_TAP[t]``
     - RO
     - identity
     - precompensator tap ``t`` rounded from its accumulator, sign-extended

``STATUS.state`` is 0 idle, 1 armed (waiting for the aligning loopback arrival),
2 capture, 3 filter pass, 4 update pass, 5 commit, 6 restore and 7 start-up.
``STATUS.dropped`` saturates at 255. ``STATUS.tag_valid`` is set while the tap
unit knows a newest slot, found by start-up or written by a commit, and
``STATUS.last_tag`` is then that slot's tag. With no intact slot both read zero.
Tag 0 is a real tag once the tags have wrapped from 4095, so only ``tag_valid``
tells it from an empty store. An upset in the store changes neither field until
the next start-up, and a restore that finds the slot damaged sets
``restore_failed``. ``WINDOWS`` counts windows that reached the end of the
update pass, with or without a commit. ``tag_valid`` and ``last_tag`` take a
commit's tag at the edge at which ``tap_strobe`` rises.
``STATUS.restore_pending`` is set while a restore waits: through the passes,
the commit, start-up or another restore, and for one cycle after a restore
drops a window that was armed or in capture.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``TRIGGER`` while a window runs or during start-up
     - held as pending if none is; otherwise dropped and ``STATUS.dropped`` counts it
   * - ``TRIGGER`` while ``freeze`` is set
     - held as pending (or dropped) until ``freeze`` is cleared
   * - ``RESTORE`` while ``freeze`` is set
     - served as usual, because ``freeze`` holds only triggers
   * - ``RESTORE`` while armed or in capture
     - the window is dropped without a pass or a count, and the restore is served at once
   * - ``RESTORE`` in the filter or update pass, its last cycle included
     - the passes complete and count, the commit is dropped, and the restore is served after the update pass; a second restore in the passes is ignored
   * - ``RESTORE`` in the commit, during start-up or during a restore
     - held as pending; a second pending restore is ignored; served before a pending trigger
   * - ``freeze`` set during a window
     - the window runs to its end; no further window starts
   * - write to ``CONTROL``, ``STEP`` or ``CAPTURE`` during a window
     - the register changes at once and the window keeps its snapshot
   * - read of ``MODEL_TAP``, ``PRECOMP_TAP`` or the error powers during a window
     - returns the value at the cycle the core executes the read; which update it includes is not specified, and during an update pass the error powers hold the running sum of that window, to which a slot's ``e_I**2`` and ``e_Q**2`` are added in separate cycles
   * - any request while the core is in reset
     - not accepted from the fifth ``clk_mgmt`` edge after ``r0`` on, where ``cfg_in_ready`` is low (After a core reset). A request taken between ``r0`` and that edge is answered as one in flight (next row) when its request level is already up as the core side's reset begins, and otherwise it is sent into the reset and executes once the core side is ready again
   * - request in flight when a core reset starts
     - response with status ``RESET``, no effect
   * - write whose data word is still to come when a core reset starts
     - the data word waits while ``cfg_in_ready`` is low, and the write executes after the reset
   * - ``cfg_out_ready`` held low
     - the response waits and ``cfg_in_ready`` stays low; nothing is lost
   * - core reset while a response waits
     - ``cfg_out_valid`` falls during the reset, and the words of the response that were not yet accepted are offered again afterwards
   * - write packet cut by a management reset after its header
     - dropped without a response; the next word after the reset is a new header
   * - management reset while a response waits
     - the response is lost; the request's effect on the core stands if the core had executed it
   * - restore and commit
     - cannot meet: a restore is served only while the sequencer is idle
