Global-route overflow of the second-review layout
=================================================

The second-review layout (commit ``fd1731e``) ended global route with 142 gcell
edges over the 25% reserve, against none at the RTL freeze. We rebuilt it from a
clean build folder and got the same 142 edges, so the run repeats exactly. All of
them were horizontal, all but a few on M6, and all lay between x = 130 and 160 um
below y = 90 um, which is over bank 1 and just west of it::

    [INFO GRT-9010] 142 gcell edges exceed the adjusted capacity by 143 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (134.5, 6.8) (136.8, 9.1) um: 103% of what detailed routing can fill
    [INFO GRT-0018] Total wirelength: 554521 um

Cause
-----

Bank 1 stood flush south with a 19 um band east of it, and the keep-outs of bank 0
and bank 1 abutted. The band and the pocket north of bank 1 were therefore walled
off from the rest of the core by the two memories, and any net from there to the
datapath had to cross a memory, where M6 is the only horizontal layer (the
memories block M1 to M4). The pocket had a soft blockage, the band had none.

We compared the flops in the band (x > 156 um, y < 91 um) in both layouts. The
capture and restore logic that the second review added stayed in the west I/O
band in both (``u_capture``, ``u_taps``, x < 25 um). What moved was the
precompensator lanes. The new logic (about 390 cells) was enough for global
placement to find another solution, in which 259 flops of ``u_precomp.g_lane``
and 167 of ``u_precomp.bank_word`` sat in the band, while at the freeze the band
held 320 filter-lane flops and the identification accumulators and none of the
precompensator. The precompensator lanes talk to their accumulators at x = 15 um
and to bank 1's pins, which face west, so their nets crossed bank 1 in both
directions (for example a bank-1 read bit from the pin at x = 134 um to its
lane at x = 156 um).

Fix
---

Bank 1 now sits in the south-east corner, flush with the east edge, and a channel
as wide as the west band runs between the keep-outs of the two banks (commit
``7c68d25``). No logic is left that can only reach the rest over a memory. Bank
0, the DAC memory and the rest stay where they were. The soft blockage went with
the pocket.

The few edges that were still over the reserve then moved from run to run (2 to
9) and always lay where a net crossed a memory: at bank 0's west edge, and over
the DAC memory. These were critical nets that timing-driven global routing kept
on the straight path. Global route now runs without slack weights
(``-critical_nets_percentage 0``, commit ``5cfaccd``), which detours them and
leaves no edge over the reserve. The detours cost setup slack before the routed
ECO (13.0 ps on the flow's extraction, against 22.3 ps), and the ECO wins it
back with faster cells of the same footprint (see the port hold record).

With the tap-store status bit of the later RTL, one edge at the DAC memory's pin
edge came back, this time after the repairs at the end of the stage. Repair adds
hold buffers near the memory pins, and the incremental updates that follow route
only the nets they touch, in up to three passes. A whole global route with its
congestion rounds now closes the stage (commit ``c1f88ae``), and it ends with
none over the reserve::

    Total          3168667        672726           21.23%             0 /  0 /  0

Two other floorplans were tried and dropped:

* Bank 0 turned to face east (MY), so that both banks' pins face the channel:
  still 2 edges over, and 3% more wire.
* The banks side by side against the east edge with abutting keep-outs, and a
  soft blockage over the pocket north of bank 1: 9 edges over, all over the DAC
  memory, although the wire was shortest (493,669 um).

Results
-------

Global-route figures at the end of the stage (after repair), with the flow as it
stood at each commit.

=========================================  =======  ==========  ==============  ===================
layout                                     commit   edges over  wire (um, GR)   setup at GR (ps)
=========================================  =======  ==========  ==============  ===================
second review, rebuilt                     fd1731e  142         554,521         +20.6
RTL freeze, rebuilt                        d55b631  0           525,810         +19.0
channel between the banks                  7c68d25  9           499,295         +19.9
with the new clock matching and heads      aa80011  2           499,339         +19.6
bank 0 in MY (dropped)                     n/a      2           514,663         +20.8
abutting banks, pocket blocked (dropped)   n/a      9           493,669         +19.4
routed without slack weights               5cfaccd  0           500,562         +18.9
status bit, repairs routed in part         ee25ede  1           498,101         n/a
whole route after the repairs              c1f88ae  0           502,235         +32.1
=========================================  =======  ==========  ==============  ===================

The setup figure is the flow's repair reading on global-route estimates with a
10 ps margin, not sign-off's; the log of ``ee25ede`` was overwritten before it was
read. Detailed routing of the last layout ended with no
violation. What the final layout reads is in the whole sign-off record.
