# Lofoten-IQC

Lofoten-IQC is the background transmit I/Q calibration engine of a 1.6 Tb/s
coherent optical DSP. It captures 1,024-sample windows of the precompensator
input and the DAC input together with the coherent loopback samples, fits a
widely linear 5-tap model of the loopback path, adapts the widely linear 5-tap
precompensator through that model, and commits 20 new taps to the transmit
slices at the end of every window. It is hardened as one flat ASAP7 macro,
level `iqc`, at 1.125 GHz, and the DSP places one copy per polarization.
Release 2.0 is a 1.2 GHz speed grade of it that drops into the same place,
release 3.0 a compact derivative in 85% of the area with a designed pin plan,
release 3.1 that derivative with gated memory clocks, release 3.2 release
3.1 with a tap store that checks every stored bit, and release 3.3 release 3.2
with two faults of the window sequence mended and register copies for the
fanout limit.

<img src="runs/layout_compact_fo_small.png" width="330" alt="routed iqc, release 3.3">

## Release 3.3, window and reset faults mended, register copies

Release 3.3 is RTL revision 1.5 (`eco/rtl-1.5.patch` on the 1.4 RTL, which
is `eco/rtl-1.4.patch` on the 1.3 RTL), laid out as the flow variant
`compact_fo` with every setting of 3.2, in its outline, pin plan and memory
places, and held to the routed 3.1 layout by `[frozen]`. Its sign-off configuration is `signoff/iqc_compact_fo.toml`, with
3.1's locked limits and four planted faults. The function at the ports is
1.3's, bit-exact, but for the two faults below, and so are the update delay
of 17 cycles, the window and restore timing and the port budgets.

- A window without commit now ends with its update pass, at edge
  E + 128·I + 44. Releases 1.0 to 3.2 run an empty commit phase of 25 cycles
  there: `STATUS.state` reads 5, a held trigger starts 24 cycles late, and a
  restore that arrives after the pass waits for it.
- A core reset first sampled four edges before a commit's strobe (r0 = S − 4)
  now leaves no intact slot. Releases 1.0 to 3.2 let the tagged header's
  write, set up one edge before the tap unit's reset edge, land while the
  strobe is blanked, so start-up loads taps that the slices never got.

At every legal update interval each filtered-reference bank is read once for
each of its words in a used slot, 3 and 2 reads as the power rules ask: at
I = 4, where a bank needs one word in two cycles of a slot, it holds its
output for the second (specification, Filtered-reference reads). RTL 1.0 to
1.4 read each bank in all four cycles of a used slot at I = 4; at I = 3 and 5
they meet the rule. At I = 5 the 1.5 RTL synthesizes to the 1.4 netlist byte
for byte, so the layout is 1.4's, and its routed netlist is equivalent to the
1.5 RTL (run 2026-12-23-rtl-1.5). Every file of the 1.5 RTL passes a front end
that keeps to IEEE 1800 with no error or warning (`make rtl-front-end`); the
1.4 RTL fails it, because the sequencer used a name before declaring it.

`make directed` runs the project's directed testbench on the 1.5 RTL at I = 5:
the window without commit, a core reset for every r0 from S − 8 to S − 1, and
the accesses of all six memories in both passes of three windows, counted at
the memory clock pins and held to the power rules. `make directed-intervals`
runs it at I = 3 and 4, and `make bench-intervals` runs the sign-off bench's
twelve runs there, with vectors written at that interval beside the committed
ones. The first two cases fail on 1.3 (`make directed-1.3-fails`), the third
fails on 1.4 at I = 4 on the reads of both banks (`make directed-1.4-fails`),
and the sign-off bench stops there at the first bank's reads (`make
bench-1.4-i4-fails`). The locked model,
vectors and testbench are unchanged and `make test-1.5` passes them.

The fanout limit is now checked as the requirements count it: the routed
check walks every register's output through buffers and inverters to each
pin and port it reaches, clock and scan enable apart, and its self-test fails
a register that reaches 25 sinks (`make routed-check-selftest`). Counted that
way every earlier layout misses it by far (3.2: 329 registers over 24 sinks,
the worst with 608). RTL 1.4 spreads the core reset over two levels of
register copies and copies the pipeline valids, selects, enables and loop
stages (specification, Register copies): 1,670 more registers and 6.5% more
cell area. **The limit is still missed**: on the routed 3.3 layout 100 of
8,915 registers drive more than 24 sinks, the worst a model tap with 67, and
all but one of them are multiplier or square operands. The copies also take
the final utilization to 75.9%, over the routed check's 75%. Both stand in
`signoff/pending`.

CI now runs the placed-design check and the equivalence of the placed
netlist with the RTL on the flows of 3.2 and 3.3 (`ci-flow-compact-sc`,
`ci-flow-compact-fo`), not only on the 1.0 flow.

`make release-3.3` on commit `2f49337`, whose RTL and flow are those of the
layout, ran from an empty build folder: it rebuilt the layout, passed one
whole sign-off run at the release bars (SIGNOFF PASS, 31 checks, among them
the lock, the four planted faults and the record with all 18 figures equal),
ran the own checks with the routed check's two misses above and no other
failure, and wrote the views. The views' timing models are written one corner
a session, so the fast model keeps the fast clock-to-output (193 ps against
371 ps slow on `tap_data[171]`). Their trial top read 0 misses at SS, TT and
FF, its grid landed on every M9 strap of both copies, and 3.3's abstract is
equal to 3.1's (run 2026-12-22-signed-off-3.3). The target exits 1 on the
routed check's misses. On the 1.5 RTL, `make release-3.3` on commit
`71909cf` passed the same way on the same layout: SIGNOFF PASS with the
record 18 of 18 equal, the own checks with the same two misses and no other
failure, the routed netlist equivalent to the 1.5 RTL, and the same views
(run 2026-12-23-rtl-1.5).

Releases 1.0 to 3.2 keep their RTL and so keep both faults, and their layouts
miss the fanout limit (1.0 and 1.1: 288 registers over 24, worst 629; 2.0:
321, 632; 3.0: 304, 626; 3.1: 259, 635; 3.2: 329, 608). Their release targets
now fail the routed check on it.

| figure | 3.2 | 3.3 |
|---|---|---|
| setup slack, SS | +37.4 ps | +34.2 ps |
| hold slack, FF | +12.7 ps | +13.1 ps |
| power on the workload (estimate) | 18.75 mW | 20.80 mW |
| internal, switching, leakage | 9.88, 3.43, 0.84 mW | 11.47, 3.46, 0.84 mW |
| clock network, memories | 1.94, 9.28 mW | 2.40, 9.29 mW |
| static IR drop, worst rail (estimate) | 0.72% | 0.77% |
| synthesized cells, registers | 58,312, 7,245 | 63,235, 8,915 |
| cell area | 9,089 um² | 10,091 um² |
| registers over 24 sinks, worst (routed check) | 329, 608 | 100, 67 |
| clock insertion and skew, SS, memory pins included (own check) | 281.1 and 35.0 ps | 303.2 and 55.0 ps |
| gcell edges over the reserve at global route | 9, none short of tracks | 19, none short of tracks |
| DRC, sampled windows | 0 | 0 |

The 3.2 column is run 2026-12-21-store-check (commit `9360690`), the 3.3
column run 2026-12-22-release-3.3 on the layout of commit `0257575`.

## Release 3.2, word check of the tap store

Release 3.2 fixes the one failure that the tap store must not have. In 1.0 to
3.1 the intact test of a slot reads the marker, the tag and its complement,
and the tag nibble of each data word, but none of the 24 accumulator bits. An
upset in one of those 480 bits of a slot passes, and a restore after a laser
retune, or the start-up after a core reset, loads the damaged accumulator. The
restore also strobes its rounded tap, and the slice precompensates with it
until the next commit. In RTL revision 1.3 (`eco/rtl-1.3.patch` on the 1.2
RTL) each data word carries the tag nibble XOR the parity of its accumulator
bits by position mod 4. Every single flip in a slot and every burst of 2 to 4
adjacent bits of a data word then fails the test, random words still pass at
2^-96 a slot, and a slot cut short by a core reset is still never intact
(specification, Word check of the tap store). The 1.2 RTL fails the 3.2 run
`restore_1_3` at the restore after an accumulator upset, because it loads the
damaged word and strobes (`make bench-fault-store-1.2`).

3.2 is a drop-in for 3.1. Outside the store's data words the function is 1.2's,
bit-exact, with the update delay of 17 cycles, the start-up scan within 128
cycles and the restore strobe's timing unchanged. The tap memory sees the same
accesses, so the power rules of 1.2 hold as they are. It is a new layout of
the 1.3 RTL with every setting of 3.1 (flow variant `compact_sc`) in 3.1's
outline, pin plan and memory places, held to the routed 3.1 layout by
`[frozen]`. Its sign-off configuration is `signoff/iqc_compact_sc.toml`, which
reads 3.1's locked limits with their 22 mW ceiling on the workload. The store
does not outlive a power-down and only the block writes it, so a 3.2 part
never reads a slot in the 1.2 format.

Release 3.2 is commit `4cd59f1`. `make release-3.2` on a clean checkout of it,
with an empty build folder and HOME, laid out 3.2, 3.1 and 3.0, passed one
whole sign-off run at the release bars (SIGNOFF PASS, 31 checks, among them
the lock, the four faults that it plants, two in the memory gates and two in
the word check, the goals and the record with all 18 figures equal), passed
every own check of 3.1 and the store check's unit testbench, and wrote the
views, whose trial top passed and whose abstract equals 3.1's. On the same
commit `make release-3.1`, `release-3.0`, `release-2.0` and `release-1.1`
passed from clean checkouts, each with SIGNOFF PASS at the release bars and
every recorded figure equal (run 2026-12-21-release-3.2). The layout is the one of run 2026-12-21-store-check
(commit `9360690`), whose figures follow.

| figure | 3.1 | 3.2 |
|---|---|---|
| setup slack, SS | +34.4 ps | +37.4 ps |
| hold slack, FF | +11.7 ps | +12.7 ps |
| port hold, FF, both modes (own check) | +18.6 ps | +18.6 ps |
| power on the workload (estimate) | 18.73 mW | 18.75 mW |
| internal, switching, leakage | 9.91, 3.38, 0.84 mW | 9.88, 3.43, 0.84 mW |
| clock network, memories | 1.98, 9.28 mW | 1.94, 9.28 mW |
| static IR drop, worst rail (estimate) | 0.78% | 0.72% |
| synthesized cells, SLVT share of logic cells | 57,732, 6.6% | 58,312, 8.0% |
| clock insertion and skew, SS, memory pins included (own check) | 290.3 and 45.4 ps | 281.1 and 35.0 ps |
| gcell edges over the reserve at global route | 8, none short of tracks | 9, none short of tracks |
| DRC, sampled windows | 0 | 0 |

The 3.1 power and IR figures are sign-off's on commit `09c8ea0` (run
2026-12-21-revised-bench), the rest run 2026-12-21-gated-memories. The 3.2
column is run 2026-12-21-store-check. Every target of 3.1 holds on 3.2.

## Release 3.1, gated memory clocks

Release 3.1 is the compact derivative with a clock gate on each of the six
memories, which opens only in the cycles that read or write that memory. The
RTL is revision 1.2, the 1.1 RTL plus the six gates (`eco/rtl-1.2.patch`),
with the 1.1 function, bit-exact, and the update delay of 17 cycles at
1.125 GHz. It is laid out as the flow variant `compact_lp` in 3.0's outline,
pin plan and memory places, and its abstract is equal to 3.0's, so the top
level can take either. Its sign-off configuration is
`signoff/iqc_compact_lp.toml`, which reads its own locked limits, with a
ceiling of 22 mW on the workload.

Release 3.1 is signed off at commit `8b85690`. `make release-3.1` on a clean
checkout of that commit, with an empty build folder and HOME, laid out 3.1
and 3.0, passed one whole sign-off run at the release bars (SIGNOFF PASS, 31
checks, among them the lock, both faults that it plants in the memory gates,
the goals and the record with all 18 figures equal), passed every own check,
and wrote the views, whose trial top passed and whose abstract equals 3.0's.
On the same commit `make release-3.0`, `release-2.0` and `release-1.1` passed
from clean checkouts in the same way, each with SIGNOFF PASS at the release
bars, the lock and all 18 recorded figures equal (run
2026-12-21-signed-off-3.1).

The testbench's power monitor is revised for gated memory clocks (commit
`1ac2fa7`), and the lock holds that revision: the memory models report each
rising edge at their clock pin with the `ce` and `we` that the memory samples
there, and the monitor credits it to the core edge in whose time step it
comes (specification, *Verification*, Power monitor at the memory clock
pins). Eleven runs of 3.1 take rule set 1.2, under which every memory clock
edge outside shift must be an access; the workload keeps rule set 1.1, which
the limits name.

The revised monitor keeps rule sets 1.0 and 1.1 as they were: on the 1.0 and
1.1 RTL and on both 3.0 netlists every log line under the old and the new
monitor is equal, but for one line that names the revision and the
simulator's own closing lines. It fails on a gate held open, a gate closed on
an access, a probe that leaves out one access, a memory clock edge off the
core edges, and a still memory clock on an ungated build, each with the
message that names it (`make bench-faults`).

The saving comes from the memories' clock pins. The kit's memory views charge
1.345 pJ at every rising and falling clock edge, enabled or not, so in 3.0 the
six memories drew 18.18 mW whatever they did. Gated to their accesses, 20.8%
of the cycles, they draw 4.68 mW. The clock network draws 0.04 mW more, for
the six gates, and the rest of the logic 0.20 mW less. A memory whose view
charges a disabled edge far less than an access would show far less saving.

| figure | 3.0 | 3.1 |
|---|---|---|
| power on the workload (estimate) | 33.26 mW | 18.73 mW |
| internal, switching, leakage | 24.32, 3.48, 0.87 mW | 9.91, 3.38, 0.84 mW |
| clock network, memories | 1.94, 23.65 mW | 1.98, 9.28 mW |
| workload energy | 330.4 nJ | 186.0 nJ |
| static IR drop, worst rail (estimate) | 2.57% | 0.78% |
| setup slack, SS | +35.3 ps | +34.4 ps |
| hold slack, FF | +14.3 ps | +11.7 ps |
| port hold, FF, both modes (own check) | +18.8 ps | +18.6 ps |
| clock insertion and skew, SS, memory pins included (own check) | 279.9 and 22.5 ps | 290.3 and 45.4 ps |
| SLVT share of logic cells | 10.6% | 6.6% |
| wire length | 373,964 um | 369,354 um |
| gcell edges over the reserve at global route | 5 | 8, none short of tracks |
| DRC, sampled windows | 0 | 0 |

The 3.0 column is run 2026-12-21-release-3.0 (commit `3d8b7e5`), its power
classes from the whole run of `iqc_compact` in run 2026-12-21-revised-bench.
The 3.1 power, energy and IR figures are sign-off's on commit `09c8ea0` (run
2026-12-21-revised-bench), the rest run 2026-12-21-gated-memories (layout
commit `9b2e406`), whose layout this is. The memories' figure includes the
limits' fixed 4.6 mW. Every target of 3.0 holds on 3.1. The finding of the 3.0
review on hold repair is fixed for 3.1 in the flow's shift-mode hold pass; the
global-route overflow over bank 0 is not, and rose from 5 to 8 edges, one track
each, with detailed routing clean (design review, Release 3.0 review).

## Release 3.0, the compact derivative

Release 3.0 is commit `3d8b7e5`. It is the 1.1 function, bit-exact and with
the same update delay of 17 cycles, at the specification's 1.125 GHz, laid out
anew from the 1.1 RTL in a die of 163.350 by 130.680 um (21,346.6 um², at
most 21,350 by its limits, 85% of 1.0's). Its flow variant is `compact`, and
its sign-off configuration `signoff/iqc_compact.toml` reads the derivative's
own limits, which differ from the block's only in the outline. The ports keep
their names and directions, held to the routed 1.0 layout by `[frozen]`.

Its pins follow a designed plan instead of the pin placer. Each bus stands in
one band of its edge, in bit order, at a 0.24 um pitch on the layers and
shapes of 1.1, with its valid, ready or strobe after the highest bit, and
capture and tap no longer interleave. `flow/pin_plan.toml` states the plan,
`scripts/pin_plan.py` writes `flow/pin_plan.tcl` from it, and `make
pin-plan-check` holds the routed DEF to it (and fails on a copy with two pins
swapped). The neighbours' table is in the integration notes, section Compact
derivative. The floorplan keeps the 1.0 data flow from west to east with 2 um
keep-outs, five memories flush with a core edge and the two small memories
under pairs of supply straps (specification, section Compact derivative).

The derivative closed at the full outline (run 2026-12-21-compact, commit
`1a8ebbb`): one whole sign-off run passed (SIGNOFF PASS, 29 checks), so did
every own check, and the views' trial top and `compare-lef --same-pins`
against 1.1. `make release-3.0` on a clean checkout of `3d8b7e5`, with an
empty build folder and HOME, laid the derivative out again, passed one whole
sign-off run at the release bars (SIGNOFF PASS, 30 checks, all 18 recorded
figures equal), every own check and the trial top (run
2026-12-21-release-3.0). On the same commit `make release-2.0` and
`make release-1.1` passed from clean checkouts with all recorded figures
equal.

| figure | 1.1 | compact |
|---|---|---|
| die, core area | 25,114.4, 23,755.3 um² | 21,346.6, 20,095.0 um² |
| final utilization, cells and memories | 60.3% | 71.3% |
| wire length | 391,927 um | 373,964 um |
| setup slack, SS | +35.6 ps | +35.3 ps |
| hold slack, FF | +13.4 ps | +14.3 ps |
| port hold, FF, both modes (own check) | +26.6 ps | +18.8 ps |
| clock insertion and skew, SS (own check) | 297.7 and 36.9 ps | 279.9 and 22.5 ps |
| SLVT, LVT share of logic cells | 9.6%, 24.8% | 10.6%, 24.8% |
| power on the workload (estimate) | 33.38 mW | 33.26 mW |
| static IR drop, worst rail (estimate) | 2.53% | 2.57% |
| gcell edges over the reserve at global route | 0 | 5, none short of tracks |
| DRC, sampled windows | 0 | 0 |

The 1.1 column comes from the run 2026-12-20-eco-1.1 (commit `37ebfb4`), with
the tree and global-route figures of the 1.0 layout it keeps
(2026-12-20-closure). Every target of the derivative is met. Still open are the
top level's use of its views, the estimates that rest on the memories'
typical-only views (power, IR drop and memory paths), and the items under Open
items, which hold for it as for 1.1. Global route of the final layout ended
with 5 gcell edges over the 25% reserve by one track each, over bank 0 on M6,
none of them short of tracks, and detailed routing ended clean.

## Release 2.0, the 1.2 GHz speed grade

Release 2.0 is commit `56df2b0`. It is the 1.1 function, bit-exact and with
the same update delay of 17 cycles, laid out anew from the 1.1 RTL with
`clk_core` at 833.3 ps (flow variant `g1200`, sign-off configuration
`signoff/iqc_g1200.toml`). The RTL is the 1.1 patch on the 1.0 sources,
unchanged. Every other target is that of 1.0, and the port budgets keep their
absolute times. The grade is pin-compatible with 1.1: the outline, ports, pin
shapes, pin order and edges are those of the routed 1.0 layout, which
`flow/pin_places.tcl` (written by `scripts/pin_places.py`) places and
sign-off's `[frozen]` check holds. Its abstract equals 1.1's, so the top swaps
one for the other.

The grade closed in its first layout, with no change to synthesis settings,
floorplan or memory places: the repair at placement, after the tree and on the
routed layout met 833.3 ps with the SLVT share at 8.9% (run 2026-12-20-g1200).
`make release-2.0` on a clean checkout, with an empty build folder and HOME,
laid out the grade and the 1.0 layout that `[frozen]` reads, passed one whole
sign-off run at the release bars (SIGNOFF PASS, 30 checks, every
recorded figure equal), passed every own check, and wrote the views with their
trial top (run 2026-12-20-release-2.0). `make release-1.1` on the same commit
still passed with all recorded figures equal, and so did `make release` (1.0)
on commit `1139a82`, which adds only records.

The 1.1 column comes from the run 2026-12-20-eco-1.1 (commit `37ebfb4`), the
grade's from the run 2026-12-20-g1200 (commit `86a4b7f`), which the release
run repeated.

| figure | 1.1 | 1.2 GHz grade |
|---|---|---|
| period of `clk_core` | 888.9 ps | 833.3 ps |
| setup slack, SS | +35.6 ps | +34.5 ps |
| hold slack, FF | +13.4 ps | +14.3 ps |
| port hold, FF, both modes (own check) | +26.6 ps | +22.1 ps |
| clock latency and skew, SS | 251.0 and 24.2 ps | 258.5 and 22.7 ps |
| SLVT, LVT share of logic cells | 9.6%, 24.8% | 8.9%, 27.0% |
| power on the workload (estimate) | 33.38 mW | 35.11 mW |
| of which the memories | 23.65 mW | 24.85 mW |
| static IR drop, worst rail (estimate) | 2.53% | 2.68% |
| synthesized cells | 58,517 | 57,979 |
| update delay, stage table | 17 cycles | 17 cycles (`runs/update_path_g1200.rst`) |

The power rises with the clock, 1.20 mW of it in the memories. Their views
charge the clock pin 1.345 pJ at every edge whatever the chip enable, and the
memories are never gated, so their share grows in proportion to the frequency
whatever the logic does. The workload's energy fell slightly (331.6 to
330.0 nJ).

Every target of the grade is met in sign-off and the own checks. Still open
are the top level's use of the views, which lies outside this repository, and
the estimates that rest on the memories' typical-only views (power, IR drop and
memory paths). The items under Open items hold for the grade as for 1.1.

## Release 1.1

Release 1.1 is commit `b15e8bf`. It is a metal-only change of the 1.0
layout that brings the loop clock gates and the filtered-reference bank enables
within the specification's power rules. The loop enable no longer stays on
while the tap unit works, and both banks are enabled only for used slots. The
RTL change is a patch on 1.0 (`eco/rtl-1.1.patch`), and `eco/metal_eco.tcl`
makes it in the routed 1.0 database with nine spare cells of two clusters and
one input moved to a tie-low net, then routes the 29 nets that change and no
other. No cell is added, removed, moved or resized, so the base layers are those
of 1.0, and so are the ports, pins, outline and clock tree. The change touches
M1 to M7 and their vias, and not M8 or M9.

`make release-1.1` on a clean checkout, with an empty build folder and HOME,
rebuilt the 1.0 layout, applied the change, passed one whole sign-off run at
the release bars with `[frozen]` holding the layout to 1.0 (SIGNOFF PASS,
every figure equal to `runs/signoff.csv`), passed every own check on the
changed layout, and wrote the views, whose abstract equals the 1.0 layout's
(run 2026-12-20-release-1.1).

The 1.0 column comes from the run 2026-12-20-closure (commit `98a70ce`), the
1.1 column from the run 2026-12-20-eco-1.1 (commit `37ebfb4`), which the
release run repeated, and the workload counts from `make power-totals` at the
same commit. The `--seed 2` draws come from the runs 2026-12-20-mutants and
2026-12-20-bench-1.1.

| figure | 1.0 | 1.1 |
|---|---|---|
| setup slack, SS | +35.6 ps | +35.6 ps |
| hold slack, FF | +13.4 ps | +13.4 ps |
| spare cells free | 612 | 603 (NAND2 2, NOR2 2, AOI21 2, AO21, AO22 and INV in use) |
| nets routed by the change | | 29 |
| bank 0 and bank 1 accesses per workload window | 381.8 and 254.5 | 379.5 and 253.0 |
| loop-gate open edges per workload window | 377.4 | 346.0 |
| power on the workload (estimate) | 33.54 mW | 33.38 mW |
| update delay, stage table | 17 cycles | 17 cycles, unchanged |
| mutants, default draw and `--seed 2` | 30/30, 20/20 and 29/30, 20/20 | the same on the 1.1 RTL |

Sign-off's power cannot show the bank saving. The memories' clocks are never
gated, and their Liberty views charge the clock pin 1.345 pJ at every rising
and falling edge, enabled or not. Sign-off also adds the fixed per-memory
figures of its limits (`[power.macro_mw]`, 4.6 mW for the six memories). The
memories' 23.65 mW of the 33.38 mW (`macro_power_mw`) is therefore the same in
1.0 and 1.1, and sign-off's power shows only the loop gates' saving (run
2026-12-20-eco-1.1).

The hand-off views of 1.1 carry a corrected abstract, in which the M8 and M9
obstructions let the top's supply grid reach the straps (`EXCEPTPGNET`). It
differs from the abstract delivered with 1.0 in those two lines, and equals
what this checkout writes for the 1.0 layout.

`make release` still rebuilds and signs off the 1.0 layout from this checkout:
on a clean checkout of commit `c22b340` it passed sign-off at the release bars
(28 checks, all 18 recorded 1.0 figures equal), every own check and the trial
top, in 20 minutes. Its views carry the same corrected abstract. The 1.0 deliverables as
delivered are rebuilt by `make release` on a checkout of commit `f8ff0df`.

## Release 1.0

Release 1.0 is commit `f8ff0df`. `make release` on a clean checkout of it, with
an empty build folder and HOME, rebuilt the layout, passed one whole sign-off
run at the release bars (SIGNOFF PASS, every figure equal to
`runs/signoff.csv`), passed every one of the project's own checks on that
layout, and wrote the hand-off views, which a trial top of two copies (R0 and
MY) read and held to the block's own timing (run 2026-12-20-release-1.0). The
block is signed off at its own level. The DSP top level's acceptance of the
views (exit criterion 3) lies outside this repository, and the open items
below stay open.

The release repeats the layout of the run 2026-12-20-closure, which took
commit `98a70ce` through `make gds` and one whole sign-off run to SIGNOFF PASS
in both modes at every corner, with the figures recorded in `runs/signoff.csv`,
and the project's own checks passed on the same layout. `make signoff` on a
clean checkout of commit `9d7dc9e`, with an empty build folder and HOME,
rebuilt the layout, passed sign-off with all 18 recorded figures equal, and
passed every own check, in 21 minutes on 8 cores. The update interval
(5 cycles) and the update delay (17 cycles) were frozen at the RTL freeze
(commit `d55b631`), and so was the outline, which the flow now takes as fixed
figures. Later reviews changed the capture unit's loopback check, the restore
rule and the tap store's status (`STATUS.tag_valid`), not the datapath. The
layout since then has a channel between the banks, port paths held to 15 ps
of hold by a routed ECO stage, and 612 spare cells for metal-only changes. The
DSP top level has not yet taken the hand-off views.

## Targets and results

The figures are those of release 3.3, the current design, from run
2026-12-22-release-3.3 on the layout of commit `0257575` (records in
`83c80bb`) unless the last column names another source. Run
2026-12-22-signed-off-3.3 (`make release-3.3` on commit `2f49337`) rebuilt
that layout and read the 18 recorded sign-off figures and the own checks'
figures again, equal, and run 2026-12-23-rtl-1.5 (commit `71909cf`) read them
again on the 1.5 RTL, equal. The tables under each release give the figures
of the earlier layouts.

| target | requirement | measured on 3.3 | source |
|---|---|---|---|
| results against the reference model | bit-exact | 16 of 16 bench runs, 24 of 24 gate-level runs | sign-off bench, gatesim |
| update time, capture end to tap strobe | at most 400 + 64·I = 720 cycles | 708 cycles | `bench_update_cycles` |
| update interval I | 3 to 5, nearest 50,000 cells | 5 | run 2026-12-19-interval, commit `dd77a38` |
| update delay, loopback read to tap update | at most 20 cycles | 17 (identification), 14 (precompensator) | specification, `runs/update_path_compact_fo.rst` |
| core clock at SS 0.63 V 100 C | 888.9 ps | setup +34.2 ps | sign-off slack |
| hold at FF, both modes | 8 ps uncertainty | +13.1 ps | sign-off slack |
| hold of every port path at FF, both modes | at least 15 ps | +21.3 ps | port hold check |
| management clock | 4 ns | met in both modes | sign-off slack |
| cells | about 50,000, at most 100,000 | 63,235 after synthesis | sign-off size |
| spare cells | about 1% of the cells | 588 in 49 clusters (0.93%), 686 with their ties | routed check |
| clock insertion delay | at most 350 ps | 303.2 ps SS, 185.2 ps FF | clock-tree script |
| clock skew, every sink with the memories | at most 80 ps | 55.0 ps SS, 45.1 ps FF | clock-tree script |
| SLVT share | at most 28% | 6.6% | routed check |
| outline of the compact derivative | at most 21,350 um², fixed | 163.350 by 130.680 um, 21,346.6 um² | sign-off goals, floorplan check |
| starting utilization | 68% with the register copies (64% in 3.2) | 68.08% | floorplan check |
| final utilization | at most 75% | **75.9%, missed** (signoff/pending) | routed check |
| global route | no gcell edge over the 25% reserve | **19 edges over by one track each, none short of tracks; missed**, detailed routing clean | flow log |
| pin plan | every bus in its band and bit order | all 512 signal pins on their edge, band, order, layer and place | pin-plan check |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7 | floorplan check, sign-off routing |
| static IR drop | at most 3% per rail | 0.77% (estimate) | sign-off ir |
| power on the workload | at most 22 mW | 20.80 mW (estimate) | sign-off power |
| memory accesses of both passes at every legal I | the power rules' counts, e.g. 3 and 2 bank reads a used slot | equal at I = 3, 4 and 5, all six memories; 24 of 24 bench runs at I = 3 and 4 | run 2026-12-23-rtl-1.5, commit `71909cf` |
| RTL portable to other tools (IEEE 1800) | every name declared before use | 18 files of the 1.5 RTL, 0 errors, 0 warnings through a standard front end | run 2026-12-23-rtl-1.5, commit `71909cf` |
| register fanout after cloning | at most 24 sinks, clock and scan enable apart | **100 of 8,915 registers over 24, worst 67 (a model tap); missed** (signoff/pending) | routed check |
| DRC | no error beyond a stock block's | 0 | sign-off drc |
| coverage | 90% of lines and branches | 97.7% and 98.2% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | passed (one control mutant survives, see Open items) | sign-off mutants |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC | written; a trial top of two copies from the views read 0 misses at SS, TT and FF, abstract equal to 3.1's | run 2026-12-22-signed-off-3.3, commit `2f49337` (layout of `0257575`) |

Power, IR drop and every path at a memory rest on the memories'
typical-only views, whose power is charged per clock edge and not per
access, so those figures are estimates.

## Using the repository

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys with its built-in
`read_slang` (for `make rtl-front-end`) and Python 3. The programs for
synthesis, layout, simulation and equivalence, their versions and the steps
they run are listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make test` | model self-test and `make vectors-check`, then sign-off's lock, design, bench, mutant and coverage checks on the 1.0 RTL, the 1.1 RTL, the 1.2 RTL (eleven runs under rule set 1.2), the 1.3 RTL and the 1.5 RTL, and the 1.1 RTL's bench at the grade's period, three at a time, then `make directed`, `directed-intervals`, `directed-1.3-fails`, `directed-1.4-fails`, `bench-intervals`, `bench-1.4-i4-fails`, `rtl-front-end` and `rtl-front-end-1.4-fails` (the CI's test) |
| `make ci-flow` | synthesis and placement, then the floorplan, placed-design, early sign-off and equivalence checks |
| `make gds` | the layout to the merged GDS |
| `make signoff` | the layout, one whole sign-off run, then the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC, with their manifest, then the trial top that reads them and lands a supply grid on both copies |
| `make views VIEW_RESULTS=DIR VIEW_DIR=DIR TRIAL_DIR=DIR` | the same from another folder of final results, such as a metal-only release's, into folders of its own |
| `make compare-lef LEF_BASE=FILE LEF_NEW=FILE` | two releases' abstracts, equal when they match line by line without comment lines, otherwise the difference and a failure |
| `make release` | `make signoff` at sign-off's release bars, then `make views` (release 1.0) |
| `make eco-gds` | the 1.0 layout, then the metal-only change of 1.1 on it, to its GDS |
| `make signoff-1.1` | the 1.1 layout, one whole sign-off run with `signoff/iqc_1_1.toml`, then the own checks on it |
| `make views-1.1` | the views of 1.0 and of 1.1, each with its trial top, and the two abstracts compared |
| `make release-1.1` | `make signoff-1.1` at sign-off's release bars, then `make views-1.1` |
| `make power-totals` | memory accesses and gate-open edges of the workload on the 1.0 and 1.1 RTL |
| `make g1200-gds` | the 1.2 GHz grade's layout to its GDS (also `g1200-synth`, `-place`, `-cts`, `-grt`) |
| `make g1200-path-summary` | the grade's worst setup paths after the tree, by stage of the update path and by cause (`SUMMARY_DEF=` and `SUMMARY_CLOCKS=ideal` for the placed layout) |
| `make test-g1200` | sign-off's design and bench checks with the grade's configuration, every run at 0.8333 ns |
| `make signoff-g1200` | the grade's layout and the 1.0 layout, one whole sign-off run with `signoff/iqc_g1200.toml`, then `make own-checks-g1200` |
| `make views-g1200` | the grade's views and trial top, and its abstract compared with 1.1's |
| `make release-2.0` | `make signoff-g1200` at sign-off's release bars, then `make views-g1200` |
| `make pin-places` | `flow/pin_places.tcl` written again from the routed 1.0 layout |
| `make compact-gds` | the compact derivative's layout to its GDS (also `compact-synth`, `-floorplan`, `-place`, `-cts`, `-grt`) |
| `make compact-path-summary` | the derivative's worst setup paths after the tree, by stage and by cause |
| `make compact-images` | the derivative's placed picture, congestion map and layout pictures in `runs/` |
| `make pin-plan` | `flow/pin_plan.tcl` written again from `flow/pin_plan.toml` |
| `make pin-plan-check`, `make pin-plan-selftest` | the routed pins against the plan, and the same check on a copy with two pins swapped, which must fail |
| `make ci-flow-compact` | the derivative through placement, its floorplan and pin-plan checks and the early sign-off run (in CI) |
| `make signoff-compact` | the derivative's layout and the 1.0 layout, one whole sign-off run with `signoff/iqc_compact.toml`, then `make own-checks-compact` |
| `make views-compact` | the derivative's views and trial top, and its abstract compared with 1.1's pin by pin |
| `make release-3.0` | `make signoff-compact` at sign-off's release bars, then `make views-compact` |
| `make lp-rtl` | the 1.2 RTL, the 1.1 copy with `eco/rtl-1.2.patch`, in `build/eco/1.2` |
| `make compact-lp-gds` | the 3.1 layout to its GDS (also `compact-lp-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-images`) |
| `make compact-lp-path-summaries` | 3.1's worst setup paths, placed and after the tree, by stage and by cause, with the clock-gate enables as a group |
| `make power-gates-1.2` | the twelve 1.2 runs with the loop gates probed and the memory gate check (`NETLIST=` for a netlist) |
| `make memory-gate-selftest` | a memory gate held open on the workload, whose rule set 1.1 allows it, which the memory gate check must fail |
| `make bench-faults` | the testbench alone on five planted faults of memory clocks and probes, on rule set 1.2 on the ungated 1.1 RTL, and the 1.2 RTL under `restore_1_3` (`bench-fault-store-1.2`), each of which must fail with its own message (`bench-fault-rules-1.2-netlist-3.0` on the routed 3.0 netlist) |
| `make gate-checks`, `make gate-checks-selftest` | the clock-gating checks at the six memory gates, setup at SS and hold at FF in both modes, and the same on 3.0, which must fail |
| `make ci-flow-compact-lp` | 3.1 through placement with its checks, the early sign-off run, the memory gate check and the bench faults (in CI) |
| `make signoff-compact-lp` | 3.1's layout and 3.0's, one whole sign-off run with `signoff/iqc_compact_lp.toml`, then `make own-checks-compact-lp` |
| `make views-compact-lp` | 3.1's views and trial top, and its abstract held equal to 3.0's |
| `make release-3.1` | `make signoff-compact-lp` at sign-off's release bars, then `make views-compact-lp` |
| `make sc-rtl` | the 1.3 RTL, the 1.2 copy with `eco/rtl-1.3.patch`, in `build/eco/1.3` |
| `make vectors-check`, `make vectors-check-selftest` | both vector generators run again into `build/vectors/` and compared with the committed files, and the compare seen failing on a changed word |
| `make test-1.3` | sign-off's lock, design, bench, mutant and coverage checks on the 1.3 RTL |
| `make store-check-unit`, `make store-check-unit-selftest` | the unit testbench of the 1.3 word check, every flip and burst of up to 4 bits under every tag nibble, and the same on a copy without accumulator bit 23, which must fail |
| `make power-gates-1.3` | the twelve 1.3 runs with the loop gates probed and the memory gate check (`NETLIST=` for a netlist) |
| `make compact-sc-gds` | the 3.2 layout to its GDS (also `compact-sc-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-images`) |
| `make compact-sc-path-summaries` | 3.2's worst setup paths, placed and after the tree, by stage and by cause, with the clock-gate enables as a group |
| `make ci-flow-compact-sc` | 3.2 through placement with its checks, the placed-design check, equivalence of the placed netlist with the 1.3 RTL, the early sign-off run, the memory gate check and the store check's unit testbench (in CI) |
| `make signoff-compact-sc` | 3.2's layout, 3.1's and 3.0's, one whole sign-off run with `signoff/iqc_compact_sc.toml`, then `make own-checks-compact-sc` |
| `make views-compact-sc` | 3.2's views and trial top, and its abstract held equal to 3.1's |
| `make release-3.2` | `make signoff-compact-sc` at sign-off's release bars, then `make views-compact-sc` |
| `make fo-rtl` | the 1.5 RTL, the 1.4 copy with `eco/rtl-1.5.patch`, in `build/eco/1.5` |
| `make fo14-rtl` | the 1.4 RTL, the 1.3 copy with `eco/rtl-1.4.patch`, in `build/eco/1.4` |
| `make test-1.5` | sign-off's lock, design, bench, mutant and coverage checks on the 1.5 RTL |
| `make directed`, `make directed-intervals` | the directed testbench on the 1.5 RTL at I = 5, then at I = 3 and 4: the two faults mended in 1.4 and the memory accesses of both passes at the memory clock pins |
| `make directed-1.3-fails`, `make directed-1.4-fails` | its first two cases on 1.3 and its third on 1.4 at I = 4, each of which must fail |
| `make bench-intervals`, `make bench-1.4-i4-fails` | the twelve 1.5 runs of the sign-off bench with the gates probed at I = 3 and 4, and its workload run on 1.4 at I = 4, which must fail on the filtered-reference reads |
| `make rtl-front-end`, `make rtl-front-end-1.4-fails` | every file of the 1.5 RTL through a front end that keeps to IEEE 1800, and the 1.4 RTL, which must fail |
| `make routed-check-selftest` | the routed check's fanout count on two small layouts: 25 sinks through a buffer and an inverter must fail, 24 must pass |
| `make power-gates-1.5` | the 1.5 runs with the loop gates probed and the memory gate check (`NETLIST=` for a netlist) |
| `make compact-fo-gds` | the 3.3 layout to its GDS (also `compact-fo-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-images`) |
| `make compact-fo-path-summaries` | 3.3's worst setup paths, placed and after the tree, by stage and by cause |
| `make ci-flow-compact-fo` | 3.3 through placement with its checks, the placed-design check, equivalence of the placed netlist with the 1.5 RTL, the early sign-off run, the memory gate check and the store check's unit testbench (in CI) |
| `make signoff-compact-fo` | 3.3's layout, 3.1's and 3.0's, one whole sign-off run with `signoff/iqc_compact_fo.toml`, then `make own-checks-compact-fo` |
| `make views-compact-fo` | 3.3's views and trial top, and its abstract held equal to 3.1's |
| `make release-3.3` | `make signoff-compact-fo` at sign-off's release bars, then `make views-compact-fo` |

`build/` holds every generated file and is never committed. Each stage reruns
only when the content of its inputs changes.

## Open items

- The clock skew over every sink is 36.9 ps at SS, more than the second
  review's 32.7 ps, although the branch matching now holds the branches within
  6.5 ps. Both banks and the reference memory are clocked 27 to 29 ps after the
  mean, because the free branch has few registers near them and placement
  estimates misjudge the long wires of a feed from the top of the tree
  (run 2026-12-20-clock-skew).
- The identification loop's clock gate held open (mutant 21 of the `--seed 2`
  draw) survives sign-off's mutant check, because sign-off's bench may not
  reach the clock gates. `make power-gates`, one of the project's own checks,
  probes the gates on the RTL and catches it (run 2026-12-20-mutants).
- In 1.0 the RTL goes beyond two power rules of the specification (the loop
  gates during tap unit work, and bank writes of unused slots). Release 1.1
  brings both within the rules, and its bench fails on either.
- The bench moves its inputs on falling edges of `clk_core`, and one such edge
  in about 4,000 lies exactly on a rising edge of `clk_mgmt`. Sign-off's
  simulator then showed a request word to the bench's monitors and not to the
  design, and failed a shifted `tap_store` run. The bench now raises such a
  word one core cycle later and counts how often it does (0 in every run).
  The reset itself is still moved on those edges, and the stream check's one
  edge of slack there was not swept (run 2026-12-20-bench-1.1).
- In releases 1.0 to 3.1 the intact test of a tap store slot reads the
  marker, the tag, its complement and the tag bits of each data word, not the
  accumulator bits. An upset in the 24 accumulator bits of a data word
  therefore passes, and a restore or start-up loads the damaged value. The
  `restore` run's upset is on a tag bit, which the test does catch. Release
  3.2 closes this (design review, S1).
- In 3.2 two flips four bits apart in one data word, or a burst longer than
  4 bits, can cancel in the check and pass, as can a data word left from a
  commit whose tag shares the low nibble, 16 commits of that slot back. The
  specification bounds single flips and bursts of up to 4 bits only.
- DRC runs on a sample of 54 of the die's 270 windows, and the memories are
  black boxes in DRC and LVS. The spares' tie cells add markers of two rules
  that sign-off counts among those stock blocks break.
- Register-to-register hold keeps +13.4 ps at FF. The 15 ps asked of port paths
  for the top level's flat timing was not asked of internal paths.
- The signal pins of the base flow follow placement within their edge spans,
  so their exact places can move from one layout to the next. The grade places
  them from `flow/pin_places.tcl`, the 1.0 layout's.
- The grade's register-to-register hold keeps +14.3 ps at FF, and its port
  hold +22.1 ps. Like 1.0, internal paths were not held to 15 ps.
- Releases 1.0 to 2.0 keep the pin placer's places, in which the capture and
  tap buses interleave and neither is in bit order. Only the compact derivative
  has a pin plan.
- The compact derivative's register-to-register hold keeps +14.3 ps at FF and
  its port hold +18.8 ps. Its global route ended with 5 gcell edges over the
  reserve (none short of tracks), where an earlier layout of it had none.
- The power monitor credits a memory clock edge to a core edge only in that
  edge's time step, which holds because the RTL and the netlists are simulated
  without delays. A simulation with delays in the clock tree would put every
  memory edge later and fail each one; it would need a window of time per
  core edge instead.
- The workload runs under rule set 1.1, as the limits name its run, so on 3.1
  the rule that every memory clock edge is an access is judged on the other
  eleven runs, and on the workload only by the own memory gate check.
- 3.1's global route ends with 8 gcell edges over the reserve, one track each
  and none short of tracks, at the edges of bank 0 and the DAC memory. About
  450 nets cross bank 0, and flipping the memories moved the count (1 to 10)
  without removing it or broke the clock tree (run 2026-12-21-gated-memories).
- 3.1's register-to-register hold keeps +11.7 ps at FF, and its port hold
  +18.6 ps. The clock tree's skew over every sink is 45.4 ps at SS, set by
  bank 0's clock pin 28 ps before the mean.
- 3.2 keeps the items of 3.1 that concern its layout and testbench: the
  workload under rule set 1.1, the monitor's crediting in simulations without
  delays, and global route, here with 9 gcell edges over the reserve, one
  track each. Its register-to-register hold keeps +12.7 ps at FF and its port
  hold +18.6 ps (run 2026-12-21-store-check).

- Release 3.3 misses the register fanout limit: 100 of 8,915 registers drive
  more than 24 sinks on the routed layout (24 model-tap bits up to 67, 64
  filter sample-operand bits up to 28, 11 precompensator filtered-sample bits
  up to 34, one configuration address bit with 25). Copies of those operands
  need about 3% more cell area than the outline has: copies made by
  synthesis left 26 registers over, took the routed utilization to 78.2%,
  dropped one copy from the scan chain and failed sign-off's check of the RTL's
  registers against the netlist (run 2026-12-22-release-3.3).
- Release 3.3's final utilization is 75.9%, over the routed check's 75%, and
  its global route ends with 19 gcell edges over the reserve, one track each
  and none short of tracks; detailed routing ends clean.
- The routed check now counts fanout through buffers and inverters, so the
  release targets of 1.0 to 3.2 (`make release`, `release-1.1` to
  `release-3.2`) fail their own checks on it. Their sign-off is unchanged.
- Releases 1.0 to 3.2 keep both faults that 1.4 mends: a window without
  commit holds state 5 for 25 cycles after its update pass, and a core reset
  first sampled at r0 = S − 4 leaves an intact slot of taps that were never
  strobed.
- Sign-off's control mutant 96 of 3.3 (the identification loop's error-sign
  enable) survives. A reading of the RTL found that it changes no value that
  reaches a port, so no test was added; this was not proved.
- The directed testbench does not drive an arrival at t + 1, a core reset
  while a response header waits, or a restore or pending trigger right after
  a window without commit.
- Equivalence of a netlist that differs from the RTL ends INCONCLUSIVE after
  about 12 minutes rather than with a counterexample; CI counts that as a
  failure.

## Documents

- `doc/plan.rst`: the specification (window sequence, arithmetic, tap store,
  resets, floorplan, spare cells, clock tree, RTL freeze)
- `doc/interface.rst`: ports, packets and registers
- `doc/integration.rst`: what the top level needs to place, connect and time
  the block
- `doc/design_review.rst`: the review findings and what covers each
- `eco/`: release 1.1, the RTL patch, the metal-only change, its make include
  and design description (`signoff/iqc_1_1.toml` is its sign-off configuration),
  and the patches and design descriptions of the 1.2 to 1.5 RTL
- `runs/`: the run table (`runs.rst`), run records, the update-path stage
  table and the sign-off figures (`signoff.csv`)
- `tests/cases/README.rst`: the test vectors and the bench runs
