# psd_engine

`psd_engine` is the random-vibration PSD equalization engine of a two-shaker vibration control
processor. It takes two accelerometer channels on a valid/ready link, averages their 2x2 cross-spectral
matrix per frequency bin, corrects the drive spectral matrix from the error against the reference through
the stored inverse frequency response, and synthesizes the random drive that its drive port plays one
sample pair per strobe. It is one flat block in sky130hd at 75 MHz, with about 36,000 cells, ten 512x32
SRAMs and one complex MAC lane. It comes in two revisions: rev A, and rev B, an ECO of rev A's signed-off
database that adds a drive-limit clamp, moves the drive pins to the north half of the east edge and takes
tighter port budgets.

![Final routed layout of rev B](doc/layout.png)

The picture is rev B's final routed layout (`make picture`): the SRAMs stand in two rows against the north
and south edges, the logic fills the central channel between them, and the data channels between the
macros carry their wiring.

## Status

Both revisions pass the whole sign-off from one `make signoff` on a clean checkout: rev A with
`SIGNOFF PASS` (30 checks passed, the rest not applicable) and rev B, the ECO of rev A's final database,
with `SIGNOFF PASS` (32 passed, the frozen check of the ECO and its four clamp faults included), both
with the release bars. The project's own checks pass on both: the proof of the synthesized and the final netlist against the RTL,
the clock report at every corner, the clock load margin, the reset check from an unknown state, the scan
shift through every chain, the floorplan check, and on rev B the ECO limits. `make views` then wrote and
checked the hand-off views of both revisions, with timing models of both modes.

Three proofs take each level from RTL to gates. Sign-off's `equiv` proves the final netlist against the
synthesized one in full. Its `rtl` check of the synthesized netlist against the RTL leaves 572 of
19,382 compare points (rev B 574 of 19,388), the multiplier products and sums of products, to 20,000
random cycles, as its note says. `make rtl-proof-reva` and `make rtl-proof-revb` prove both netlists of
each level against its RTL in full (verification plan, Proof from RTL to gates; `runs/proof_01_rtl_to_gates.rst`).

Release 1.0.1 is commit `e7c61e3`. Every figure below comes from its clean-checkout run
`make signoff SIGNOFF_ARGS=--release` followed by `make views` (run record `runs/release_1_0_1.rst`, which
compares each figure of this table with that run). Every figure of release 1.0 (commit `7ef13ab`,
`runs/release_1_0.rst`) repeated, since both databases rebuild from unchanged RTL, constraints, flow and
ECO scripts. Since 1.0:

- the synthesized and final netlists of both levels are proved against their RTL in `make signoff`,
  and the records say which check proves which points,
- the hand-off views have Liberty of mode `shift` at three corners for both revisions, checked against
  sign-off's shift slack,
- rev B's bench places the fourth clamped request on a phase end, a frame end and an overrunning frame
  end (design review RB-4), and rev B's sign-off plants four faults in the clamp, each caught,
- a run count that START and ABORT do not clear changes no output, which a proof in CI shows, since no
  bench can catch it,
- the README gives the port slacks, and the integration notes the power by class.

The sign-off runs that first recorded the figures are `runs/signoff_08_reva.rst` and
`runs/signoff_09_revb.rst`.

Open: nothing is pending, so there is no `signoff/pending` file. The weak spots are listed in the
integration notes (What was not checked): SRAM timing rests on a typical-only view with a 10% derate,
so every path through an SRAM is an estimate, and minimum fill density is not judged by the kit's deck. The
verification plan lists its own: rev B's bench ends three runs with unknown drive words in the
simulator's four-state mode (sign-off's two-state runs pass), and the RB-4 cases sit inside `test=clamp`
because sign-off allows a bench twelve runs.

| Target | Limit (rev A / rev B) | Rev A | Rev B |
|---|---|---|---|
| setup slack, every mode and corner | >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +1.420 ns | +0.489 ns |
| hold slack, every mode and corner | >= 0, 0.05 ns uncertainty | +0.134 ns | +0.134 ns |
| port setup slack at the port budgets, from the mean clock arrival | >= 0 with 5.3 / 6.7 ns in, 6.0 / 7.3 ns out | in +1.571 ns (`rsp_ready`), out +2.907 ns (`rsp_data[25]`) | in +0.489 ns (`rsp_ready`), out +1.608 ns (`rsp_data[25]`) |
| port hold slack, fast corner | >= 0 | in +0.188 ns (`in_data[31]`), out +0.291 ns (`drv_data[20]`) | in +0.188 ns (`in_data[31]`), out +0.309 ns (`drv_data[3]`) |
| insertion delay, registers and SRAM clock pins, slow corner | <= 3.5 ns | 3.176 ns | 3.177 ns |
| clock skew, registers and SRAM clock pins, slow corner | <= 0.6 ns | 0.196 ns | 0.195 ns |
| static IR drop | 3% per rail | 0.44% (7.95 mV) | 0.44% (7.96 mV) |
| DRC, LVS, antennas, routing | clean | clean | clean |
| drive strobe to drive word | one count, at most 7, the same in both | 3 at every request | 3 at every request |
| loop time, frame end to committed drive | 23,000 cycles with one lane | 16,742 cycles | 16,742 cycles |
| outline | 4,063,823 um2, frozen | 2,309.20 x 1,759.84 um | the same |
| utilization at the floorplan | 46% of the rows that may hold cells | 45.2% | 45.2% (rev A's floorplan) |
| cells | about 36,000 (72,000 ceiling) | 32,261 synthesized, 36,306 placed | 32,517 resynthesized, 36,367 placed |
| ECO limits | <= 2% of cells added or moved, clock tree, SRAMs and other pins unchanged | | 62 of 36,306 changed (0.17%), every limit met |
| power, workload | none | 71.5 mW | 71.6 mW |
| coverage | 90% of lines and branches | 99.9% and 99.8% | 99.9% and 99.8% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| scan | 8 chains within 5% | 780 or 781 flops, shift passes | 780 to 782 flops, shift passes |
| proof from RTL to gates | complete | synthesized and final netlists EQUIVALENT | synthesized and final netlists EQUIVALENT |

Each figure comes from the sign-off command's report (`build/signoff_full` for rev A, `build/signoff_revb`
for rev B) or from the project's own checks in the same run (`make clock-report`, `make revb-clock-report`,
`make check-eco`, `make check-floorplan`, `make scan-shift`).

## Using the repository

The test command is `make ci`. It runs the model's self-checks, the credit proof of the reply buffer,
the sign-off command's function groups (bench, coverage and mutants) for rev A and for rev B's patched
sources, the reset check from an unknown state on both, the flow through placement with the floorplan
check and the early sign-off run, the equivalence proofs of the synthesized and the placed netlist
against the RTL, and the scan shift simulation.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/psd_engine/synth/` |
| `make place` | floorplan, power grid, pins, scan and placement in `build/psd_engine/` |
| `make route`, `make final` | rev A's routed database, and the GDS merged with the SRAM and cell layouts |
| `make revb-final` | rev B: the patched sources in `build/revb/src`, their synthesis, the ECO on rev A's final database and its GDS |
| `make signoff` | both levels to GDS, the sign-off of each and the project's own checks on each |
| `make views` | LEF, Liberty per mode and corner, netlists, SPEF per corner and SDC per mode of both revisions, checked |
| `make check-eco` | rev B's ECO limits against rev A's final layout |
| `make rtl-proof-reva`, `make rtl-proof-revb` | the synthesized and the final netlist of each level proved equal to its RTL (part of `make signoff`) |
| `make equiv`, `make formal` | equivalence of the placed netlist with the RTL, and the credit proof |
| `make picture` | `doc/layout.png` from rev B's final layout |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files, and a stage is
redone when the content of its inputs changes. Rev A's RTL, constraints and flow scripts stay as they are
since rev B began, so that `make` rebuilds the database that the ECO starts from. Rev B's RTL, bench and
model changes are patches in `eco/`, applied to a copy.

The machine needs the sign-off command `signoff`, OpenROAD-flow-scripts, OpenROAD, Verilator, Yosys with
SymbiYosys, KLayout and the sky130A PDK with its SRAM macros. Synthesis, the router, the simulator and the
equivalence checker are the team's own tools, described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the design, its budgets, floorplan, clocking, power grid and the rev B plan
- `doc/interface.rst`: ports, packets, memories, drive timing, the clamp and arithmetic
- `doc/design_review.rst`: the review findings of the plan and of the rev B plan, and the tests that cover them
- `doc/integration.rst`: notes for the chip team on both revisions
- `doc/verification.rst`: the testbench runs of both revisions and the project's own checks
- `runs/index.rst`: the table of flow, ECO and sign-off runs and their records
