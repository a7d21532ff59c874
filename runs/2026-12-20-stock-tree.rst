First routed layout, stock clock tree
=====================================

We took the RTL of commit ``d1a25ca`` (``I = 5``, 58,054 cells after synthesis)
from placement to a routed, filled layout and GDS with the flow of commit
``29e335b``. The eight scan chains were stitched after the first global placement,
the clock tree was built by the tree step from the clock pin with the four clock
gates moved to the centre of the ``clk_core`` registers, and the memory clock pins
were hung on the nearest register leaf after the tree. Detailed routing finished
with no violation, and sign-off ran on ``6_final.def`` with the slack, electrical,
clocks, SDC, exception, placement, memory, grid, routing and antenna checks.

What failed
-----------

Sign-off failed four checks. Two came from the scan ports, which the functional SDC
then left without port budgets and under false paths that matched nothing::

    FAIL  constrained  17 of 19 items passed
            fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/iqc_func.sdc:81, ...

The SDC now gives these ports their shift budget in both modes (commit ``a59a611``).

Shift-mode hold missed at the ports that feed a first flop directly::

    fail hold/shift/SS: -0.042486 ns (at least 0), rst_core_n to u_sync_rst_core.stage_q0$_DFF_P_/D; 6 of 15003 endpoints miss, by 0.1376 ns in all

The functional SDC drops hold from the reset ports, and the flow repaired hold in the
functional mode alone, so these short paths were never padded. The flow now runs a
hold repair under the shift SDC after the tree (``flow/shift_hold.tcl``).

Five clock pins, among them the reset synchronizer's, saw a slew of 109 ps at the
typical corner against 60 ps. They hung on the long root net of the stock tree.

Clock tree
----------

The project's clock report (``make clock-report``) on the routed layout:

=====================  =========  =========
figure, slow corner    stock      limit
=====================  =========  =========
insertion delay (ps)   337.1      350
skew (ps)              65.4       80
free branch skew (ps)  65.4
port registers (ps)    +15.7      30
=====================  =========  =========

The gated branches matched within 9 ps of each other, but the memories were clocked
up to 58 ps after the free branch's registers (``u_fr_mem0`` at 317 ps), because each
memory clock pin loads 25 fF and hung on a leaf 58 um away. That set both the
insertion delay and the skew.

Routing
-------

Global route ended with 111 gcell edges one track over the 25% reserve, all with free
tracks, most of them on M6 over bank 0, where only M6 runs horizontally. Detailed
routing took 14 s and left no violation. Sign-off's figures: setup slack +41.7 ps
(functional, slow), cell area 9,103 um², utilization 60.1%.
