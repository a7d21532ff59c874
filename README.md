# Lofoten-IQC

Lofoten-IQC is the background transmit I/Q calibration engine of a 1.6 Tb/s
coherent optical DSP. It captures 1,024-sample windows of the precompensator
input and the DAC input together with the coherent loopback samples, fits a
widely linear 5-tap model of the loopback path, adapts the widely linear 5-tap
precompensator through that model, and commits 20 new taps to the transmit
slices at the end of every window. It is hardened as one flat ASAP7 macro,
level `iqc`, at 1.125 GHz, and the DSP places one copy per polarization.

<img src="runs/placement.png" width="360" alt="placed iqc">

The design is not signed off. The RTL, the reference model and the testbench
pass, and the full-size design is placed with its floorplan, scan flops and
power grid. Clock tree, routing, GDS and a whole sign-off run are still open.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| results against the reference model | bit-exact | 12 of 12 bench runs pass | `make test`, commit `895acf0` |
| update time, capture end to tap strobe | at most 400 + 64·I = 720 cycles | 708 cycles (`bench_update_cycles`) | `make test`, commit `895acf0` |
| update interval I | 3 to 5, nearest 50,000 cells | 5 (61,519 cells) | runs/2026-12-19-interval.rst |
| update delay, loopback read to tap update | at most 20 cycles | 17 cycles | specification, RTL |
| core clock, SS 0.63 V 100 C | 888.9 ps | +35 ps placed, ideal clocks | runs/2026-12-19-placement.rst |
| cells | about 50,000, at most 100,000 | 61,057 after synthesis | runs/2026-12-19-placement.rst |
| SLVT share | at most 28% | 8.9% synthesis, 7.5% placed | runs/2026-12-19-placement.rst |
| outline | 1.25 to 1 at 54% | 179.9 by 143.9 um at 54.08% | runs/2026-12-19-placement.rst |
| pin sides | capture and taps west, loopback and configuration south, clocks northeast | held by the floorplan check | runs/2026-12-19-placement.rst |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `make test`, commit `895acf0` |
| clock insertion and skew | at most 350 ps and 80 ps | not yet measured | |
| static IR drop | at most 3% per rail | not yet measured | |
| register fanout after cloning | at most 24 sinks | not yet measured | |
| hold at FF, shift mode, DRC, LVS | sign-off | not yet run | |

## Using the repository

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator and Python 3. The programs for
synthesis, layout, simulation and equivalence, their versions and the steps
they run are listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make test` | model self-test, then sign-off's lock, design, bench and mutant checks |
| `make synth` | full-size synthesis at the slow corner |
| `make place` | floorplan, scan flops, memories, power grid and placement |
| `make ci-flow` | placement, then the floorplan, placed-design, early sign-off and equivalence checks |
| `make signoff` | the whole sign-off run |

`build/` holds every generated file and is never committed. Each stage reruns
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification (window sequence, arithmetic, tap store,
  resets, clocks, memories)
- `doc/interface.rst`: ports, packets and registers
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: run records
- `tests/cases/README.rst`: the test vectors and the bench runs
