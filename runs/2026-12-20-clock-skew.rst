Clock skew by branch
====================

Skew over every ``clk_core`` sink rose from 19.4 ps at the RTL freeze to 32.7 ps
at SS (23.3 ps at FF) on the second-review layout. The project's clock report
gives the latency of each branch, and on the rebuilt second-review layout (commit
``fd1731e``, routed, the flow's extraction, SS) it read::

    branch                    sinks    min ps    max ps   mean ps  skew ps
    free                        945     242.8     265.5     260.9     22.8
    u_filter_gate.u_icg        2344     265.2     275.5     270.5     10.2
    u_ident_gate.u_icg         1683     250.8     260.6     256.5      9.7
    u_precomp_gate.u_icg       1979     256.7     268.3     263.2     11.5
    u_stage_gate.u_icg          181     259.5     262.3     260.7      2.8

The filter engine's branch had moved. It was 10 ps later than the free branch and
set the top of the spread, while the loopback memory's clock (242.8 ps) set the
bottom.

Cause
-----

The branch matching after the tree put a ``BUFx4`` in front of each branch root
that was more than 14 ps earlier than the latest branch. The filter branch was
18.6 ps early, and the buffer added 28.1 ps, so the branch ended 9.5 ps late and
became the latest of all. The root sizing that follows leaves the latest branch
alone, so the overshoot stayed::

    clock tree finish: branch means u_filter_gate.u_icg 286.6, ..., u_precomp_gate.u_icg 301.7 ps
    clock tree finish: branch means ..., u_precomp_gate.u_icg 300.6, u_filter_gate.u_icg 314.7 ps

At the freeze no branch was between 14 ps and 28 ps early, so the fixed step
happened to land. The trunk was not at fault. It has the same two ``BUFx16f``
stages in both layouts (151 um at the freeze, 156 um now), and every branch
hangs on its last net.

Fix
---

A matching buffer now takes the size (``BUFx2`` to ``BUFx6f``) that brings its
branch nearest the target, and stays only if that is nearer than without it.
The root sizing then skips only the branch that set the target (commit
``3a27654``). On placement estimates the branch means came within 5 ps of each
other (286.6 to 291.6 ps, against 297.9 to 314.7 ps).

With the branches matched, the memories' clock pins set the spread. Each memory
has a buffer of its own beside its clock pin, fed from the free branch and sized
to its mean on placement estimates. Feeds high in the tree reach the pin over
long wires, which the estimates read late, so such a memory came out early once
routed. We tried four ways to pick the feed, each on the same placement:

===========================================  =============  =============  =================================
memory buffer feed                           skew SS (ps)   skew FF (ps)   spread set by
===========================================  =============  =============  =================================
one or two levels above the nearest leaf     30.3           22.8           bank 0 229.7 ps (early)
the four nearest nets of the free branch     22.9           21.7           bank 1 258.0 ps (late)
the two nearest nets at each level           30.5           22.6           bank 0 227.3 ps (early)
the nearest within 40 um only                59.6           43.3           reference memory 294.7 ps (late)
===========================================  =============  =============  =================================

The four nearest nets gave the least skew and are kept. Those feeds are leaves
and lower levels, whose short wires the estimates read well enough, and even
their fastest buffer left two memories 10 to 12 ps late.

On the layout of commit ``aa80011`` (same tree as ``3a27654``), routed, SS::

    skew: 22.9 ps, latency 235.1 to 258.0 ps, mean 244.9 ps (limit 80.0)
    branch                    sinks    min ps    max ps   mean ps  skew ps
    free                        945     235.1     258.0     242.3     22.9
    u_filter_gate.u_icg        2344     237.3     246.5     241.4      9.2
    u_ident_gate.u_icg         1683     246.8     253.7     250.3      6.9
    u_precomp_gate.u_icg       1979     242.1     250.3     246.1      8.3
    u_stage_gate.u_icg          181     239.3     241.3     240.6      2.1

=====================================  ==============  ==============
``clk_core``, routed                   second review   after the fix
=====================================  ==============  ==============
skew over every sink, SS / FF (ps)     32.7 / 23.3     22.9 / 21.7
spread of branch means, SS (ps)        14.0            9.7
insertion delay, SS (ps)               296.4           276.2
port registers from the mean, SS (ps)  -5.6            -8.4
=====================================  ==============  ==============

The free branch with its memories (22.9 ps) is now the largest part of the
spread.

With the spare cells and the tap-store status bit the placement changed, and
the four nearest nets of the free branch around the banks were all leaves. The
banks' clocks then came out 26 to 37 ps late even with the largest buffer, and
the skew over every sink rose to 44.5 ps at SS. Leaving out the top two levels,
whose long wires the estimates read late, and taking the two nearest nets on
each level below them (commit ``98a70ce``) brought it to 36.9 ps:

===============================================  ============  ============
memory buffer feed, final placement              skew SS (ps)  skew FF (ps)
===============================================  ============  ============
the four nearest nets of the free branch         44.5          30.0
the two nearest nets on each level but the top   36.9          32.3
===============================================  ============  ============

On the final layout the branch means lie within 6.5 ps of each other (244.7 to
251.2 ps at SS), and the spread comes from the memories: both banks and the
reference memory at 275.8 to 278.0 ps, 27 to 29 ps after the mean of every
sink (248.6 ps). The free branch has few registers in the east, so its nets
near the banks sit deep in the tree, and a feed from the top of the tree came
out 13 to 18 ps early once routed (the table above). No feed that the
placement estimates can judge lands the banks on the mean, so this stays open
at 36.9 ps (limit 80). A tuning of the memory buffers on extracted wires in
the routed ECO would be the next step.
