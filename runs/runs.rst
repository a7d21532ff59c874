Layout runs
===========

One row per layout run that decided something, with sign-off's readings where it ran.
WNS and TNS are setup slack over both modes and all corners, hold is the worst hold
slack, and overflow counts the gcell edges over the global router's reserve at the end
of global route. Area is the cell area without fillers, taps and memories.

=============================  =======  ======================  ========  ========  =========  ========  =====  ==========
run                            commit   stage reached           WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um²)
=============================  =======  ======================  ========  ========  =========  ========  =====  ==========
2026-12-19-interval            dd77a38  synthesis, I = 3 to 5   -66       n/a       n/a        n/a       n/a    8,205
2026-12-19-placement           5a7db04  placement, repaired     +35       0         +45        n/a       n/a    8,187
2026-12-20-stock-tree          29e335b  GDS, sign-off subset    +41.7     0         -42.5      111       0      9,103
2026-12-20-clock-trunk, first  0a25873  GDS, sign-off subset    -1,456    -18,890   +8.8       0         0      8,997
2026-12-20-clock-trunk         fc2d0fd  GDS, sign-off subset    +25.8     0         +8.8       0         0      8,997
2026-12-20-signoff             94dd695  GDS, whole sign-off     +25.8     0         +8.1       0         0      8,997
2026-12-20-second-review, 1st  509f387  GDS, whole sign-off     +29.9     0         +0.9       n/a       0      8,978
2026-12-20-second-review       fd1731e  GDS, whole sign-off     +28.6     0         +7.3       142       0      8,967
2026-12-20-spare-cells         469c114  GDS, sign-off subset    +31.9     0         +10.0      1         0      9,086
2026-12-20-congestion          7c68d25  global route            n/a       n/a       n/a        9         n/a    n/a
2026-12-20-clock-skew          aa80011  GDS, sign-off subset    +26.4     0         +9.7       2         n/a    n/a
2026-12-20-port-hold           29aa5b6  GDS, sign-off subset    +34.9     0         +9.7       2         n/a    n/a
2026-12-20-congestion, last    5cfaccd  GDS, sign-off subset    +36.0     0         +10.6      0         n/a    n/a
2026-12-20-closure, first      3f8d3fb  GDS, whole sign-off     +35.3     0         +12.7      2         0      9,164
2026-12-20-closure             98a70ce  GDS, whole sign-off     +35.6     0         +13.4      0         0      9,166
2026-12-20-release-1.0         f8ff0df  GDS, release sign-off   +35.6     0         +13.4      0         0      9,166
2026-12-20-eco-1.1, first      7a02bbb  metal ECO, equivalence  n/a       n/a       n/a        n/a       n/a    9,166
2026-12-20-eco-1.1, second     e15ebba  metal ECO, subset       +35.6     0         +13.4      n/a       0      9,166
2026-12-20-eco-1.1             37ebfb4  metal ECO, whole        +35.6     0         +13.4      n/a       0      9,166
2026-12-20-release-1.1         b15e8bf  metal ECO, release      +35.6     0         +13.4      n/a       0      9,166
2026-12-20-g1200, tree         34710d9  clock tree, estimate    +6.4      0         n/a        1         n/a    n/a
2026-12-20-g1200               86a4b7f  GDS, whole sign-off     +34.5     0         +14.3      1         0      9,172
2026-12-20-release-2.0         56df2b0  GDS, release sign-off   +34.5     0         +14.3      1         0      9,172
2026-12-21-compact, first      42f2b03  GDS, whole sign-off     +36.4     0         +14.1      0         0      9,242
2026-12-21-compact, second     c7dd1b1  GDS, whole sign-off     +36.8     0         +12.1      0         0      9,223
2026-12-21-compact, 80% probe  c7dd1b1  clock tree, estimate    +28.7     0         n/a        0         n/a    n/a
2026-12-21-compact, 72% probe  c7dd1b1  clock tree, estimate    +20.2     0         n/a        2         n/a    n/a
2026-12-21-compact             1a8ebbb  GDS, whole sign-off     +35.3     0         +14.3      5         0      9,166
2026-12-21-release-3.0         3d8b7e5  GDS, release sign-off   +35.3     0         +14.3      5         0      9,166
2026-12-21-gated-mem., first   e4a90af  GDS, stand-in sign-off  +37.3     0         +11.1      10        0      9,043
2026-12-21-gated-memories      9b2e406  GDS, whole sign-off     +34.4     0         +11.7      8         0      9,054
2026-12-21-release-3.1         2d53b85  GDS, release sign-off   +34.4     0         +11.7      8         0      9,054
2026-12-21-revised-bench       09c8ea0  GDS, whole sign-off     +34.4     0         +11.7      8         0      9,054
2026-12-21-signed-off-3.1     8b85690  GDS, release sign-off   +34.4     0         +11.7      8         0      9,054
2026-12-21-store-check         9360690  GDS, whole sign-off     +37.4     0         +12.7      9         0      9,089
2026-12-21-release-3.2         4cd59f1  GDS, release sign-off   +37.4     0         +12.7      9         0      9,089
2026-12-22-release-3.3         0257575  GDS, whole sign-off     +34.2     0         +13.1      19        0      10,091
2026-12-22-signed-off-3.3      2f49337  GDS, release sign-off   +34.2     0         +13.1      19        0      10,091
2026-12-23-rtl-1.5             71909cf  GDS, release sign-off   +34.2     0         +13.1      19        0      10,091
=============================  =======  ======================  ========  ========  =========  ========  =====  ==========

The spare-cell layout passed 17 sign-off checks, all that the spares touch. Its
area counts the spares and their ties (67.2 um²).

The closure rows come from the layouts of the global-route, clock and port-hold
work, read by sign-off's timing checks alone (``--only timing`` or ``--only
slack``), and then from two whole runs. The spare-cell row is the spares'
branch before it joined that work. Both closure layouts passed sign-off; the
first still had 2 gcell edges over the reserve and the banks' clocks late.

Both second-review layouts passed sign-off. The first kept too little hold at the
scan inputs, and its global-route log was overwritten by the second run before
its overflow was read.

The first sign-off of the trunk layout failed only on the scan ports' functional
budget, which the SDC of ``fc2d0fd`` makes false. The layout itself did not change.
The interval and placement rows read slack with ideal clocks on placement wire
estimates (synthesis's own estimate for the interval row, at ``I = 5``), and n/a
marks what the stage had not reached. The whole sign-off run ended in SIGNOFF PASS.

The 1.1 rows are metal-only changes of the 1.0 layout, so no global route ran
and their overflow is n/a. The first failed sign-off's equivalence check on the
banks' address registers, the second moved one untouched net, and the third
passed one whole sign-off run (run 2026-12-20-eco-1.1).

The g1200 rows are the 1.2 GHz grade, a new layout of the 1.1 RTL at 833.3 ps,
so their slack is against that period. The tree row reads setup on the
placement estimate with the clock tree built (``make g1200-path-summary``).
The grade went from it to routing with no change, and its first routed layout
passed one whole sign-off run (run 2026-12-20-g1200), then the release run on a
clean checkout (run 2026-12-20-release-2.0).

The compact rows are the compact derivative, a new layout of the 1.1 RTL at
888.9 ps in a die of 21,346.6 um². The first failed sign-off's port buffer
check on ``cap_valid``, the second passed with 2.98% of static IR drop, and the
last, with the two small memories under supply straps, passed at 2.57% (run
2026-12-21-compact). The probe rows are the second layout's floorplan in dies
of 80% and 72% of 1.0's, taken to global route only. The release row is
``make release-3.0`` on a clean checkout, with releases 2.0 and 1.1 run again
on the same commit (run 2026-12-21-release-3.0).

The gated-memory rows are release 3.1, the 1.2 RTL with a clock gate on each
memory laid out in 3.0's outline. The first row is the first layout whose
gates take their feeds from any level of the tree, read by a whole stand-in
sign-off run (``signoff/iqc_compact_lp_probe.toml``), whose design check
failed only for the module that it binds into the testbench. The last row
is the layout of the fixed shift-mode hold pass, whose whole sign-off run
ended in SIGNOFF OPEN, with the seven checks that run the testbench open (run
2026-12-21-gated-memories). The release row is ``make release-3.1`` on a clean
checkout, whose release bars failed those seven, with releases 3.0, 2.0 and
1.1 run again on the same commit (run 2026-12-21-release-3.1).

The revised-bench row is the same 3.1 layout under the testbench revised for
gated memory clocks. Its whole sign-off run passed every check but the lock,
which fails until the lock takes the revised testbench (run
2026-12-21-revised-bench).

The release row below the revised-bench row is ``make release-3.1`` on a clean
checkout once the lock held the revised testbench: SIGNOFF PASS at the release
bars with the lock, and releases 3.0, 2.0 and 1.1 passed on the same commit
(run 2026-12-21-signed-off-3.1).

The store-check row is release 3.2, the 1.3 RTL with a check nibble in each
tap-store data word, laid out with every setting of 3.1. Its first whole
sign-off run passed every check but the record, and a second run with
``--record`` wrote its figures (run 2026-12-21-store-check). The release row
is ``make release-3.2`` on a clean checkout, with releases 3.1, 3.0, 2.0 and
1.1 run again on the same commit (run 2026-12-21-release-3.2).

The release-3.3 row is release 3.3, the 1.4 RTL laid out with every setting of
3.2 in its outline: one whole sign-off run with ``--record`` (run
2026-12-22-release-3.3, on the layout of commit ``0257575``). The signed-off
row is ``make release-3.3`` on commit ``2f49337``, whose RTL and flow are the
same, from an empty build folder: SIGNOFF PASS at the release bars with the
record 18 of 18 equal, the views with a trial top of 0 misses and an abstract
equal to 3.1's (run 2026-12-22-signed-off-3.3). The rtl-1.5 row is ``make release-3.3``
on the 1.5 RTL, which synthesizes to the same netlist at ``I = 5``, on the
same layout: SIGNOFF PASS at the release bars with the record 18 of 18 equal
(run 2026-12-23-rtl-1.5).
