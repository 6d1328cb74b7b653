# psd_engine

`psd_engine` is the random-vibration PSD equalization engine of a two-shaker vibration control
processor. It takes two accelerometer channels on a valid/ready link, averages their 2x2 cross-spectral
matrix per frequency bin, corrects the drive spectral matrix from the error against the reference through
the stored inverse frequency response, and synthesizes the random drive that its drive port plays one
sample pair per strobe. It is one flat block in sky130hd at 75 MHz, with about 33,000 cells before scan,
ten 512x32 SRAMs and one complex MAC lane.

![Placed layout](doc/layout.png)

The picture is the placed design (`make place picture`): the SRAMs stand in two rows against the north
and south edges, and the logic fills the central channel between them.

## Status

Rev A is placed on its designed floorplan and is not signed off. Clock tree, routing, GDS and the whole
sign-off run are in progress. Rev B (the ECO) is not started. The figures below come from commit
`HEAD` of this README's last update and the runs named in each row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 after placement | 13.333 ns, slack >= -0.67 ns at this stage | +0.575 ns | `runs/place_05.rst` |
| hold at ff_n40C_1v95 after placement | >= 0 | +0.133 ns (ideal clocks) | `runs/place_05.rst` |
| utilization at the floorplan | 46% of the rows that may hold cells | 46.1% | `runs/place_05.rst` |
| loop time, frame end to committed drive | 23,000 cycles with one lane (20,000 locked) | 16,679 cycles | bench `test=workload`, sign-off function run |
| drive strobe to drive word | 3 cycles, fixed | 3 at every request | bench assertion, `test=strobe` |
| bench runs | all pass | 11 of 11 | sign-off function run |
| mutants | 85% of 30, 70% of 20 in control | passed, 5 survivors | sign-off function run |
| coverage | 90% lines and branches | passed | sign-off function run |
| insertion delay, skew | <= 3.5 ns, <= 0.6 ns | not measured on a final tree | |
| static IR drop | 3% per rail | not run at sign-off | |
| port budgets rev A | 5.3 ns in, 6.0 ns out | constrained, not yet timed after routing | |

Open items are listed in `signoff/pending`.

## Using the repository

The test command is `make ci`. It runs the model's self-checks, the sign-off command's function groups
(bench and mutants), the reset check from an unknown state, the flow through placement with the
floorplan check and the early sign-off run, the equivalence proof of the placed netlist against the RTL,
and the scan shift simulation.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/psd_engine/synth/` |
| `make place` | floorplan, power grid, pins, scan and placement in `build/psd_engine/` |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make reset-x`, `make scan-shift` | the project's own simulation checks |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files, and a stage is
redone when the content of its inputs changes.

The machine needs the sign-off command `signoff`, OpenROAD-flow-scripts, OpenROAD, Verilator, Yosys,
KLayout and the sky130A PDK with its SRAM macros. Synthesis, the router, the simulator and the
equivalence checker are the team's own tools, described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the design, its budgets, floorplan, clocking and power grid
- `doc/interface.rst`: ports, packets, memories, drive timing and arithmetic
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for the chip team
- `runs/index.rst`: the table of flow runs and their records
