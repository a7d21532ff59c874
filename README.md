# Lofoten-IQC

Lofoten-IQC is the background transmit I/Q calibration engine of a 1.6 Tb/s
coherent optical DSP. It captures 1,024-sample windows of the precompensator
input and the DAC input together with the coherent loopback samples, fits a
widely linear 5-tap model of the loopback path, adapts the widely linear 5-tap
precompensator through that model, and commits 20 new taps to the transmit
slices at the end of every window. It is hardened as one flat ASAP7 macro,
level `iqc`, at 1.125 GHz, and the DSP places one copy per polarization.

<img src="runs/layout_small.png" width="360" alt="routed iqc">

The block is signed off at the block level. The run 2026-12-20-second-review
took commit `fd1731e` through `make gds` and one whole sign-off run to SIGNOFF
PASS in both modes at every corner, with the figures recorded in
`runs/signoff.csv`, and the project's own checks passed on the same layout.
`make signoff` on a clean checkout of commit `c0dfb7c` repeated every recorded
figure exactly (41 minutes on 8 cores). The update interval (5 cycles) and the
update delay (17 cycles) were frozen at the RTL freeze (commit `d55b631`). A
second review of the plan then changed the capture unit's loopback check and
the restore rule, not the datapath. A third review added `STATUS.tag_valid`
(bit 6) and tests for an upset in the tap store and for restores at the end of
the update pass. That RTL change came after the signed-off layout, which has
not been rebuilt with it. The DSP top level has not yet taken the hand-off
views.

## Targets and results

All figures come from the run 2026-12-20-second-review (`runs/`, commit
`fd1731e`) unless the last column names another.

| target | requirement | measured | source |
|---|---|---|---|
| results against the reference model | bit-exact | 12 of 12 bench runs, and on both netlists from four starts each | sign-off bench, gatesim |
| update time, capture end to tap strobe | at most 400 + 64·I = 720 cycles | 708 cycles | `bench_update_cycles` |
| update interval I | 3 to 5, nearest 50,000 cells | 5 | 2026-12-19-interval |
| update delay, loopback read to tap update | at most 20 cycles | 17 (identification), 14 (precompensator) | specification, RTL freeze |
| core clock at SS 0.63 V 100 C | 888.9 ps | setup +28.6 ps | sign-off slack |
| hold at FF, both modes | 8 ps uncertainty | +7.3 ps (shift), +14.0 ps (func) | sign-off slack |
| management clock | 4 ns | met in both modes | sign-off slack |
| cells | about 50,000, at most 100,000 | 58,442 after synthesis | sign-off size |
| clock insertion delay | at most 350 ps | 296.4 ps SS, 177.4 ps FF | clock-tree script |
| clock skew, every sink with the memories | at most 80 ps | 32.7 ps SS, 23.3 ps FF | clock-tree script |
| SLVT share | at most 28% | 8.3% | routed check |
| outline and starting utilization | 1.25 to 1 at 54% | 177.2 by 141.8 um at 54.11% | floorplan check |
| pin sides | capture and taps west, loopback and configuration south, clocks northeast | all 512 signal pins on their edge | floorplan check |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7 | floorplan check, sign-off routing |
| static IR drop | at most 3% per rail | 2.54% (estimate) | sign-off ir |
| register fanout after cloning | at most 24 sinks | at most 24 | routed check |
| DRC, LVS | no error beyond a stock block's | 0 and 0 | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.7% and 99.8% | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | sign-off mutants |

Power (33.5 mW on the workload), IR drop and every path at a memory rest on the
memories' typical-only views and stated power, so those figures are estimates.

## Using the repository

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator and Python 3. The programs for
synthesis, layout, simulation and equivalence, their versions and the steps
they run are listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make test` | model self-test, then sign-off's lock, design, bench, mutant and coverage checks (the CI's test) |
| `make ci-flow` | synthesis and placement, then the floorplan, placed-design, early sign-off and equivalence checks |
| `make gds` | the layout to the merged GDS |
| `make signoff` | the layout, one whole sign-off run, then the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |

`build/` holds every generated file and is never committed. Each stage reruns
only when the content of its inputs changes.

## Open items

- The bank-0 read enable in the sequencer (`rtl/iqc_sequencer.sv`, line 427)
  leaves one control mutant alive: it adds reads whose data no output uses,
  so no test at the ports can catch it.
- A second draw of mutants (`--seed 2`, run 2026-12-20-second-review) passes
  its bars with 28 of 30 and 17 of 20 and leaves five survivors. Four only add
  idle memory reads (the tap store's enable held on, the reference and DAC
  memories' enables) or hold the identification loop's clock gate open, which
  no output shows. The fifth (`rtl/iqc_config_mgmt.sv`, line 115) brings
  `cfg_in_ready` back one management cycle later after each response. The
  interface specification gives no figure for that turnaround, so no test
  written from it can catch the change.
- The intact test of a tap store slot reads the marker, the tag, its
  complement and the tag bits of each data word, not the accumulator bits. An
  upset in the 24 accumulator bits of a data word therefore passes, and a
  restore or start-up loads the damaged value. The `restore` run's upset is
  on a tag bit, which the test does catch.
- DRC runs on a sample of 54 of the die's 270 windows, and the memories are
  black boxes in DRC and LVS.
- The core side of the configuration unit reports ready 32 cycles after its
  reset ends, so that the management side has seen any acknowledge from before
  the reset. The bench does not catch the removal of that hold-off, because
  without it the ready level still falls for five core cycles, which a
  management edge always samples in a simulation without delays.
- The scan inputs keep +7.3 ps of hold at the fast corner in the shift mode,
  against 30 ps aimed at on placement estimates.
- The gate-level `tap_store` run fails from some random power-up states (1 to
  4 of 40 on each netlist), and from one of sign-off's three on one layout so
  far. A random start can write one word into the tap store before the reset
  reaches the tap unit, over the image that the bench loads at time zero (run
  2026-12-20-spare-cells).

## Documents

- `doc/plan.rst`: the specification (window sequence, arithmetic, tap store,
  resets, floorplan, spare cells, clock tree, RTL freeze)
- `doc/interface.rst`: ports, packets and registers
- `doc/integration.rst`: what the top level needs to place, connect and time
  the block
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the run table (`runs.rst`), run records, the update-path stage
  table and the sign-off figures (`signoff.csv`)
- `tests/cases/README.rst`: the test vectors and the bench runs
