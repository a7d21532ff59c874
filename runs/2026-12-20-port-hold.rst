Hold at the ports and the routed ECO
====================================

Shift-mode hold at FF on the scan inputs was +7.3 ps on the second-review
layout, and a top level reads hold inside an ASAP7 block 4 to 6 ps worse than the
block alone. Every routed port path now has to keep 15 ps in both modes at FF.

Before
------

On the rebuilt second-review layout (commit ``fd1731e``), the project's port
check of each input and output on the flow's extraction read, at FF in shift
mode::

    1.70 scan_in[4]   u_filter.lane_sum[6][12]$_DFFE_PP_/SI
    7.36 scan_in[3]   u_filter.g_lane[7].product[4][14]$_DFFE_PP_/SI
   10.07 scan_in[2]   u_filter.ref_word[0][17]$_DFFE_PP_/SI
   11.51 scan_in[0]   u_capture.cap_data_q[27]$_DFFE_PP_/SI
   16.29 scan_in[1]   u_capture.lb_data_q[6]$_DFFE_PP_/SI
   19.11 cap_data[157] u_capture.cap_data_q[157]$_DFFE_PP_/D

Sign-off had read +7.3 ps on ``scan_in[4]``, so this extraction reads these
paths about 5 ps worse than sign-off's. Only the scan inputs fell short. Their
first flops hung on the filter's gated branch, which was 10 ps late (see the
clock skew record), and the input delay counts from the mean arrival. In the
worst path the capture clock reached the flop 30 ps after the mean with the 5%
derate, while the data path was a port, one ``BUFx6f`` and 34 ps of wire. The
chains are stitched as strips across the core, so chain 4 started at the
south-west corner of its strip wherever that was, up to 60 um from its port.

Fix
---

Each chain now starts at the ungated flop of its clock nearest its scan input,
taken from whichever strip holds it, and the rest keeps its order (commit
``aa80011``). The heads are the configuration unit's core-side registers beside
the scan pins. The shift-mode pass after the tree then pads short, well
estimated paths.

What routing leaves is caught by a stage on the detailed-routed database
(``flow/routed_eco.tcl``, run by ``make gds`` once for each mode). It extracts
the wires, measures the worst hold of every port, pads the ports short of 15 ps
with the repair command limited to port paths, legalizes only the new and
resized cells, routes their nets again and measures once more. It fails the
build if a port is still short. In the functional mode it also gives faster
cells of the same footprint to paths short of 30 ps of setup, which won back
what the detours of the global route cost (see the congestion record).

On the layout of ``aa80011`` no port was short, so the stage changed nothing::

    port hold shift before: 503 ports timed, 0 under 15.0 ps, worst {cfg_in_data[3]} 24.42
    port hold func before: 485 ports timed, 0 under 15.0 ps, worst {cfg_in_data[3]} 24.42

To see it work, we ran it on the same routed database with a target of 32 ps.
It padded 57 ports, routed 1,223 nets again with no violation, and passed::

    port hold shift before: 503 ports timed, 57 under 32.0 ps, worst lb_valid 22.39
    port hold ECO: 671 cells new or changed, 1223 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    port hold shift after: 503 ports timed, 0 under 32.0 ps, worst {cfg_in_data[13]} 37.55

With a target of 400 ps, which no padding can reach on the outputs, the stage
stopped the build as it should::

    port hold shift before: 503 ports timed, 503 under 400.0 ps, worst {tap_data[33]} 22.26
    Error: routed_eco.tcl, 142 port hold ECO: ports still under 400 ps in mode shift

After
-----

==========================================  ==============  ===============
worst port hold at FF (ps)                  second review   commit 5cfaccd
==========================================  ==============  ===============
shift mode, flow's extraction               +1.7            +22.3
functional mode, flow's extraction          +19.1           +22.3
both modes, sign-off's parasitics           +7.3            +32.5
==========================================  ==============  ===============

The sign-off row of commit ``5cfaccd`` comes from the same port check on the
parasitics and effective SDC that sign-off's slack check wrote for that layout.
Sign-off itself reports the worst hold over all paths, which is a
register-to-register scan path (``u_sequencer.stage[7]`` to an accumulator's
scan input, +10.6 ps). Register paths keep the flow's 15 ps margin on placement
estimates and were not asked to keep 15 ps once routed. The final figures are in
the whole sign-off record.
