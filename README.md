# psd_engine

`psd_engine` is the random-vibration PSD equalization engine of a two-shaker vibration control
processor. It takes two accelerometer channels on a valid/ready link, averages their 2x2 cross-spectral
matrix per frequency bin, corrects the drive spectral matrix from the error against the reference through
the stored inverse frequency response, and synthesizes the random drive that its drive port plays one
sample pair per strobe. It is one flat block in sky130hd at 75 MHz, with about 36,000 cells, ten 512x32
SRAMs and one complex MAC lane. It comes in three revisions: rev A; rev B, an ECO of rev A's signed-off
database that adds a drive-limit clamp, moves the drive pins to the north half of the east edge and takes
tighter port budgets; and rev C, rev B's function at half its power, a new implementation with gated SRAM
clocks and register banks on rev B's outline and pins, as a drop-in for rev B. Rev C's base now carries
85 islands of spare cells and a metal revision code, and rev C1 is a metal-only change of it that moves the
drive clamp to three quarters of full scale and sets the revision code to 1. Rev D is rev C1's function at
100 MHz, a new implementation from synthesis on rev C's floorplan and rev C1's outline, pins and met5
straps, with one new register stage, a skid register behind `rsp_ready`, and four port faults of rev C1
mended: input words acted on in order behind a held pair or a LOAD, one scale for both channels of a drive
pair, and a limit on a loop's wait for its output half that held the input link while the drive port made
no request.

![Final routed layout of rev C](doc/layout.png)

The picture is the final routed layout of rev C's spare base (`make picture`, run signoff_11_revc): the
SRAMs stand in two rows against the north and south edges, the logic and the spare islands fill the
central channel between them, and the data channels between the macros carry their wiring.

![Rev C1's changed nets](doc/layout_revc1_change.png)

The second picture shows rev C1's metal change (`make revc1-picture`, from rev C1's final layout): the 132
changed nets in green over the window that holds them. Most lie near the drive port at the east edge,
and a few long nets reach spare buffers and islands further west.

![Final routed layout of rev D](doc/layout_revd.png)

The third picture is rev D's final routed layout (`make revd-picture`, run signoff_13_revd at commit
`6784b0a`): the same SRAM rows and channels as rev C, with rev D's own placement, tree and routing in the
central channel.

## Status

Release 1.3 is commit `8649023`: a clean checkout with an empty build folder ran `make signoff
SIGNOFF_ARGS=--release` and `make views`, with `SIGNOFF PASS` at all five levels (rev A 30 checks, rev B,
rev C, rev C1 and rev D 32 each), every own check passing and the views of all five levels passing their
check (run record `runs/release_1_3.rst`). The run was not uninterrupted: a CI dry run beside it ran the
machine out of memory, the kernel killed the sign-off processes of rev B, rev C and rev C1, and the same
checkout ran those three levels' sign-off targets again, then `make views`. Rev A to rev C1 repeat release
1.2's final DEFs and netlists byte for byte and every figure of their sign-off reports. The table's
figures for rev A to rev C1 come from this release. Its rev D is superseded by the rev D below.

Rev D (100 MHz) is rev C1's function at 10.0 ns with four port faults of rev C1 mended (interface note,
Rev D), laid out again from synthesis and signed off at commit `6784b0a`: `make signoff-revd
SIGNOFF_ARGS=--record` gave `SIGNOFF PASS` (31 checks, six planted faults caught) with every own check
passing, and `make views-revd` passed its check against that run (run record
`runs/signoff_13_revd.rst`). Later commits change only documents and rev D's extra bench. Setup is +0.906
ns, hold +0.121 ns, power 41.17 mW against 50 mW, IR drop 0.253%, the latest clock sink 3.465 ns (skew
0.526 ns), with pins, outline and met5 frozen against rev C1. Rev D's clock ECO found nothing to edit on
this layout (root cell 17.8 um from the clock mux, tree under 3.45 ns in its session). On release 1.3's
layout (commit `8649023`) the same script moved the mux beside a root 269 um away (run record
`runs/eco_04_revd_clock.rst`). The trial that decided rev D's stages and its first layout are in
`runs/trial_01_revd.rst` and `runs/signoff_12_revd.rst`. Rev A to rev C1 keep the four faults.

Release 1.2 is commit `338ff0c`: a clean checkout with an empty build folder ran `make signoff
SIGNOFF_ARGS=--release` and `make views` with `SIGNOFF PASS` at all four levels (rev A 30 checks, rev B 32,
rev C 32, rev C1 32) and every own check passing, and the views of all four levels passed their check (run
record `runs/release_1_2.rst`). Rev A's and rev B's figures repeat release 1.1's, and rev C's and rev C1's
repeat those of their own sign-off runs.

Release 1.1 is commit `79da014`, with rev A, rev B and rev C signed off (`runs/release_1_1.rst`). Its rev C
has no spare cells, and it stays buildable from that commit.

Rev C's base is now rebuilt with the spares and the revision code that a metal change needs
(specification, Rev C1; run records `runs/spares_01_base.rst` and `runs/signoff_11_revc.rst`). 992 spare
cells in 57 coarse and 28 dense islands, 57 of them flops on the clock tree and off the chains, and four
code cells reach the layout as planned, and the floorplan check holds the islands to their grid, kinds
and reach (at most 87.8 um from any logic cell of the channel). It passes the whole sign-off with
`SIGNOFF PASS` (31 checks, its three planted faults caught): setup +1.024 ns, hold +0.034 ns, 36.85 mW on
the workload against the 50 mW goal, 0.24% of IR drop. Its own checks pass: the proofs of its synthesized
and final netlists against its RTL, the clock report (3.414 ns of insertion and 0.464 ns of skew at the
slow corner, over every register, SRAM and spare flop clock pin), the load budget of every clock leaf
(smallest 20 fF, 45 fF on a leaf with a spare flop), the reset check, the scan shift, the floorplan
check, the gate activity check, the wrapper and unit proofs and the four-state runs.

Rev C1 is the scripted metal change on rev C's final database (run record `runs/eco_03_revc1.rst`). It
drives 17 nets anew from 70 spares in 24 islands, proves every changed cone by SAT, changes 132 nets and
routes 131 of them on met1 to met3 (+18.5 mm of wire), and adds, removes or moves no cell. Its sign-off
holds the outline, the pins and every base layer, li1 and the layers from via3 up to rev C's. The GDS
comparison finds every layer but mcon, met1 to met3 and their fill equal to rev C's. The clamp paths lose
about 2.5 ns of setup slack, and the tightest of them, into the loop sequencer's phase and start flops,
keeps +1.747 ns.

Open: RV-D5 of the design review (a clamp change like rev C1's would cost 2.5 ns on the clamp paths into
the loop sequencer, which keep +1.509 ns on rev D's layout at 10.0 ns), rev D's three surviving mutants in
sign-off's count, which runs the locked bench alone (two proved unable to change an output of their
unit under stated assumptions, `make revd-link-proof` and `make revd-readback-select-proof`, and the
request interval bank's gate held open, which the extra bench's `first_interval` run catches), and
`signoff/pending`, which holds eight rows of the project's own checks, each with its cause:

- `revc_four_state-overrun`, `revc_four_state-reset_mid`, `revc_four_state-reset_min`: in four-state
  simulation these runs end with unknown drive words on every revision. The locked bench starts their last
  loop on tables that it never loads, and the simulator takes the product 0 x X as X. The design plays the
  same words whatever those tables hold, since the gain is 0 (verification plan, Rev B runs). The runs
  pass in sign-off's two-state bench.
- `revd_four_state-overrun`, `revd_four_state-reset_mid`, `revd_four_state-reset_min`: the same three runs
  on rev D, which runs rev C1's locked bench.
- `revc_unit_proof-fft_engine`, `revc_unit_proof-drive_synth`: the equivalence checker leaves the proofs of
  rev C's `fft_engine` and `drive_synth` against rev B's undecided. Two other methods now decide both units
  equal (`make revc-unit-proof-common-state`, from any common state with reset released, and `make
  revc-unit-proof-invariant`, from power-up through reset, each with a conflict budget that machine load
  cannot change; `doc/revc_unit_proofs.rst`). The rows stay because the checker's own run still fails on
  the two units.

The weak spots of all revisions are listed in the integration notes (Not checked) and the verification
plan: SRAM timing rests on a typical-only view with a 10% derate, minimum fill density is not judged by
the kit's deck, and two mutants survive in rev C that change only when a gate opens.

| Target | Limit (rev A / rev B and later) | Rev A | Rev B | Rev C, spare base | Rev C1 | Rev D |
| --- | --- | --- | --- | --- | --- | --- |
| setup slack, every mode and corner | >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +1.420 ns | +0.489 ns | +1.024 ns | +0.997 ns | +0.906 ns at 10.0 ns |
| hold slack, every mode and corner | >= 0, 0.05 ns uncertainty | +0.134 ns | +0.134 ns | +0.034 ns | +0.037 ns | +0.121 ns |
| port setup slack at the port budgets, from the mean clock arrival | >= 0 with 5.3 / 6.7 ns in, 6.0 / 7.3 ns out | in +1.571 ns (`rsp_ready`), out +2.907 ns (`rsp_data[25]`) | in +0.489 ns (`rsp_ready`), out +1.608 ns (`rsp_data[25]`) | in +1.024 ns (`rsp_ready`), out +2.894 ns (`rsp_data[27]`) | in +0.997 ns (`rsp_ready`), out +2.887 ns (`rsp_data[27]`) | in +1.421 ns (`rsp_ready`, 5.1 ns), out +1.411 ns (`rsp_valid`, 5.5 ns; `scan_out[1]` +1.229 ns) |
| port hold slack, fast corner | >= 0 | in +0.188 ns (`in_data[31]`), out +0.291 ns (`drv_data[20]`) | in +0.188 ns (`in_data[31]`), out +0.309 ns (`drv_data[3]`) | in +0.126 ns (`in_valid`), out +0.257 ns (`drv_data[19]`) | in +0.128 ns (`in_valid`), out +0.270 ns (`drv_data[19]`) | in +0.121 ns (`in_data[9]`), out +0.282 ns (`drv_data[11]`) |
| insertion delay, registers and SRAM clock pins, slow corner | <= 3.5 ns | 3.176 ns | 3.177 ns | 3.414 ns | 3.433 ns | 3.465 ns |
| clock skew, registers and SRAM clock pins, slow corner | <= 0.6 ns | 0.196 ns | 0.195 ns | 0.464 ns | 0.464 ns | 0.526 ns |
| mean clock arrival, slow corner (the budgets' reference) | none | 2.948 ns | 2.949 ns | 3.080 ns | 3.092 ns | 3.154 ns |
| static IR drop | 3% per rail | 0.44% (7.95 mV) | 0.44% (7.96 mV) | 0.24% (4.24 mV) | 0.24% (4.24 mV) | 0.25% (4.56 mV) |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean |
| drive strobe to drive word | one count, at most 7, the same in all | 3 at every request | 3 at every request | 3 at every request | 3 at every request | 3 at every request |
| loop time, frame end to committed drive | 23,000 cycles with one lane | 16,742 cycles | 16,742 cycles | 16,742 cycles | 16,742 cycles | 16,742 cycles |
| outline | 4,063,823 um2, frozen | 2,309.20 x 1,759.84 um | the same | the same, pins equal to rev B's | rev C's, held by sign-off | rev C1's, pins and met5 held by sign-off |
| utilization at the floorplan | 46% of the rows that may hold cells | 45.2% | 45.2% (rev A's floorplan) | 41.1% (rev B's outline), spares added after the floorplan | rev C's | 43.8% (rev C1's outline) |
| cells | about 36,000 (72,000 ceiling) | 32,261 synthesized, 36,306 placed | 32,517 resynthesized, 36,367 placed | 27,325 synthesized, 992 spares in 85 islands | 27,789 synthesized, rev C's 32,925 placed cells and no other | 32,057 synthesized, 992 spares in 85 islands |
| ECO limits | <= 2% of cells added or moved, clock tree, SRAMs and other pins unchanged |  | 62 of 36,306 changed (0.17%), every limit met |  | no cell added, removed, moved or resized, 70 spares taken, 132 nets changed |  |
| power, workload, sign-off's figure | 50 mW for rev C, none before | 71.5 mW | 71.6 mW | 36.85 mW | 36.87 mW | 41.17 mW |
| power without the required 2.5 mW for each SRAM | none | 46.5 mW | 46.6 mW | 11.85 mW | 11.87 mW | 16.17 mW |
| clock gates | none | 4 | 4 | 174 (33 SRAM port, 4 unit, 137 bank) | 174 | 179 (174, the skid register's, the drive scale's and three of the half wait limit) |
| coverage | 90% of lines and branches | 99.9% and 99.8% | 99.9% and 99.8% | 99.9% and 99.7% | 99.9% and 99.7% | 99.9% and 99.6%: rev C1's two unreachable default arms, and the LITERAL's wait for a free sample slot, which the order rule leaves unreachable |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30 and 1 proved equivalent, 20 of 20 |
| scan | 8 chains within 5% | 780 or 781 flops, shift passes | 780 to 782 flops, shift passes | 780 or 781 flops, 57 spare flops outside, shift passes | rev C's chains, shift passes | 792 or 793 flops, shift passes |
| proof from RTL to gates | complete | synthesized and final netlists EQUIVALENT | synthesized and final netlists EQUIVALENT | synthesized and final netlists EQUIVALENT | synthesized and final netlists EQUIVALENT | synthesized and final netlists EQUIVALENT |

Rev A's to rev C1's figures come from release 1.3 (commit `8649023`, `runs/release_1_3.rst`) and equal
release 1.2's (commit `338ff0c`, `runs/release_1_2.rst`). Rev D's come from its whole sign-off run at
commit `6784b0a` (`runs/signoff_13_revd.rst`). Each is taken from the sign-off command's
report (`build/signoff_full` for rev A, `build/signoff_revb` for rev B, `build/signoff_revc` for rev C,
`build/signoff_revc1` for rev C1, `build/signoff_revd` for rev D), its timing reports for the port slacks, or the project's own checks in
the same run (`make clock-report`, `make revb-clock-report`, `make revc-clock-report`, `make
revc1-clock-report`, `make revd-clock-report`, `make check-eco`, `make check-floorplan`, `make revc-check-floorplan`, `make
scan-shift`, `build/revc1/final/change_report.txt`). Rev A's and rev B's repeat release 1.1's, and the
spare base's repeat its own sign-off run at commit `8343b6a` (`runs/signoff_11_revc.rst`).

## Using the repository

The test command is `make ci`, which `.ci/run` runs as seven lists side by side. The frozen levels, rev A to
rev C1, run the sign-off command's bench alone in CI, since their RTL, patches and bench no longer change
and `make signoff` runs their coverage and mutants at each release. For each revision CI runs:

- rev A: the model's self-checks, the credit proof of the reply buffer, the bench, the reset check from an
  unknown state, the flow through placement with the floorplan check and the early sign-off run, the
  equivalence proofs of the synthesized and the placed netlist against the RTL, and the scan shift
  simulation,
- rev B: the patched model's self-checks, the run count proof, the bench and the reset check on the
  patched sources,
- rev C: the bench and the reset check on its patched sources, the gate activity check, the wrapper proof,
  the two load-independent proofs of its transform engine and drive synthesizer against rev B's, its flow
  through placement with the floorplan check (spare islands included) and the equivalence proof of the
  placed netlist, and the early sign-off run on its tree stage,
- rev C1: the patched model's self-checks and the bench on its patched sources,
- rev D: the function groups (bench, coverage and mutants), the response link proof against rev C1's, the
  proof of the readback select mutant, the extra bench, the gate activity and reset checks, its flow through placement with the floorplan check,
  the early sign-off run on its tree stage and the equivalence proof of the placed netlist.

Rev C's unit proofs by the equivalence checker run against time limits, so they run in `make signoff`
alone. Dry runs of `.ci/run` on clean clones with an empty HOME passed at commit `fbc4e62` in 29.7 minutes,
at commit `0e7b3c7`, which adds rev C's two unit proofs to CI, in 38.2 minutes, while a clean-checkout
`make signoff` ran beside it for its first 20 minutes, and at commit `76366ac` in 27 minutes, while rev
D's whole sign-off ran beside it on 12 cores (load average 5 to 15), and at commit `3060d33`, which adds the
readback select mutant proof, in 57 minutes, beside release 1.3's five sign-off runs (load average 30 to 53).
At commit `41b5fcb`, on an idle machine, the dry run passed in 18.9 minutes, within release 1.2's 31
minutes. At commit `a4b07f1`, with rev D's port mends and its 15-run extra bench, the dry run passed
in 11.9 minutes on an idle machine. Most of each list's time is the simulator's build of
the bench inside the sign-off command.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/psd_engine/synth/` |
| `make place` | floorplan, power grid, pins, scan and placement in `build/psd_engine/` |
| `make route`, `make final` | rev A's routed database, and the GDS merged with the SRAM and cell layouts |
| `make revb-final` | rev B: the patched sources in `build/revb/src`, their synthesis, the ECO on rev A's final database and its GDS |
| `make revc-final` | rev C: the patched sources in `build/revc/src`, their synthesis, its own flow on rev B's floorplan and pins, the clock ECO on the routed database, and its GDS |
| `make revc1-synth`, `make revc1-eco`, `make revc1-final` | rev C1: the patched sources in `build/revc1/src` and their synthesis, the metal change's edits, scratch routing and splice on rev C's final database, and its GDS |
| `make signoff` | all five levels to GDS, the sign-off of each and the project's own checks on each, rev A and rev B beside rev C and rev C1 |
| `make views` | LEF, Liberty per mode and corner, netlists, SPEF per corner and SDC per mode of all revisions, checked |
| `make check-eco` | rev B's ECO limits against rev A's final layout |
| `make revc-gate-activity`, `make revc-wrapper-proof`, `make revc-unit-proof`, `make revc-four-state` | rev C's own checks (verification plan, Rev C runs) |
| `make rtl-proof-reva`, `make rtl-proof-revb`, `make rtl-proof-revc`, `make rtl-proof-revc1` | the synthesized and the final netlist of each level proved equal to its RTL (part of `make signoff`) |
| `make equiv`, `make formal` | equivalence of the placed netlist with the RTL, and the credit proof |
| `make revd-final`, `make revd-final REVD_TRIAL=1` | rev D: the patched sources in `build/revd/src`, synthesis at 10.0 ns, rev C's flow to GDS; the trial of rev C1's sources in `build/revd_trial` |
| `make revd-picture` | picture of rev D's final routed layout in `doc/layout_revd.png` |
| `make revd-unit-timing` | rev D's setup slack per unit and per clock gate enable at the slow corner with propagated clocks |
| `make revd-link-proof`, `make revd-readback-select-proof`, `make revd-extra-bench`, `make revd-clock-report` | rev D's response link proof, the proof of the readback select mutant, extra bench, clock report and gate depth check |
| `make revc-unit-proof-common-state`, `make revc-unit-proof-invariant` | rev C's transform engine and drive synthesizer proved against rev B's |
| `make picture`, `make revc1-picture` | `doc/layout.png` from rev C's final layout, `doc/layout_revc1_change.png` with rev C1's changed nets |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files, and a stage is
redone when the content of its inputs changes. Rev A's RTL, constraints and flow scripts stay as they are
since rev B began, so that `make` rebuilds the database that the ECO starts from. Rev B's RTL, bench and
model changes are patches in `eco/`, applied to a copy, rev C's RTL changes are patches in `eco/revc`
applied to a copy of rev B's, and rev C1's RTL, bench and model changes are patches in `eco/revc1` applied
to a copy of rev C's. From rev C1 on, rev C's patches, constraints and scripts stay as they are.

The machine needs the sign-off command `signoff`, OpenROAD-flow-scripts, OpenROAD, Verilator, Yosys with
SymbiYosys, KLayout and the sky130A PDK with its SRAM macros. Synthesis, the router, the simulator and the
equivalence checker are the team's own tools, described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the design, its budgets, floorplan, clocking, power grid and the rev B, rev C, rev C1 and rev D plans
- `doc/interface.rst`: ports, packets, memories, drive timing, the clamp and arithmetic
- `doc/design_review.rst`: the review findings of the plan and of the rev B, rev C, rev C1 and rev D plans, and the tests that cover them
- `doc/integration.rst`: notes for the chip team on every revision
- `doc/verification.rst`: the testbench runs of all revisions and the project's own checks
- `doc/revc_unit_proofs.rst`: the three methods of rev C's unit proofs and their outcomes
- `runs/index.rst`: the table of flow, ECO and sign-off runs and their records
