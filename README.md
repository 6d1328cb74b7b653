# psd_engine

`psd_engine` is the random-vibration PSD equalization engine of a two-shaker vibration control
processor. It takes two accelerometer channels on a valid/ready link, averages their 2x2 cross-spectral
matrix per frequency bin, corrects the drive spectral matrix from the error against the reference through
the stored inverse frequency response, and synthesizes the random drive that its drive port plays one
sample pair per strobe. It is one flat block in sky130hd at 75 MHz, with about 32,000 cells before scan,
ten 512x32 SRAMs and one complex MAC lane.

![Placed layout](doc/layout.png)

The picture is the placed design (`make place picture`): the SRAMs stand in two rows against the north
and south edges, and the logic fills the central channel between them.

## Status

Rev A passes the whole sign-off (`SIGNOFF PASS`, 29 checks passed and the rest not applicable, both
modes, slow, typical and fast corners), and the project's own checks pass on the same layout. The RTL is
frozen, with the outline recorded in the specification. The figures below come from `make signoff` on
the tree of commit `d53a609` (run record `runs/signoff_07_met5_open.rst`), whose recorded figures equal
those of the clean-clone run `runs/signoff_06_clean.rst`. The hand-off views of that layout are written
by `make views` and described in `doc/integration.rst`.

Still open: rev B, the ECO with the drive-limit clamp and the moved drive pins, is not started. Its test
plan is in `doc/verification.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup slack, every mode and corner | >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +2.148 ns | sign-off `slack` |
| hold slack, every mode and corner | >= 0, 0.05 ns uncertainty | +0.070 ns | sign-off `slack` |
| port budgets rev A | 5.3 ns in, 6.0 ns out, from the mean clock arrival | met | sign-off `sdc`, `slack`, `clocks` |
| insertion delay, registers and SRAM clock pins | <= 3.5 ns | 3.344 ns (slow corner) | `make clock-report` |
| clock skew, registers and SRAM clock pins | <= 0.6 ns | 0.230 ns (slow corner) | `make clock-report` |
| static IR drop | 3% per rail | 0.44% (8.0 mV) | sign-off `ir` |
| DRC, LVS, antennas, routing | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| utilization at the floorplan | 46% of the rows that may hold cells | 45.2% | `make check-floorplan` |
| outline | about 1.3 : 1 | 2,309.20 x 1,759.84 um | sign-off `placement` |
| loop time, frame end to committed drive | 23,000 cycles with one lane (20,000 locked) | 16,742 cycles | bench `test=workload` |
| drive strobe to drive word | 3 cycles, fixed | 3 at every request | bench assertion |
| cells | about 36,000 (72,000 ceiling) | 32,261 synthesized, 36,704 placed | sign-off `size`, `placement` |
| power, workload | none | 71.8 mW | sign-off `power` |
| coverage | 90% of lines and branches | 99.9% and 99.8% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | sign-off `mutants` |
| scan | 8 chains within 5% | 780 or 781 flops each, shift passes | `make scan-shift` |

No item is pending, so there is no `signoff/pending` file.

## Using the repository

The test command is `make ci`. It runs the model's self-checks, the sign-off command's function groups
(bench, coverage and mutants), the reset check from an unknown state, the flow through placement with the
floorplan check and the early sign-off run, the equivalence proof of the placed netlist against the RTL,
and the scan shift simulation.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/psd_engine/synth/` |
| `make place` | floorplan, power grid, pins, scan and placement in `build/psd_engine/` |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make reset-x`, `make scan-shift` | the project's own simulation checks |
| `make route`, `make final` | routed database, and the GDS merged with the SRAM and cell layouts |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks |
| `make views` | LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode, checked |
| `make picture` | `doc/layout.png` from the placed design |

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
- `doc/verification.rst`: the testbench runs, the project's own checks and the rev B test plan
- `runs/index.rst`: the table of flow runs and their records
