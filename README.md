# Sistrum-CNP

Sistrum-CNP is the carrier and nulling processor of a frequency-multiplexed
bolometer readout chip. It synthesizes 64 carrier and 64 nuller tones,
demodulates the ADC stream at each carrier, closes a digital active nulling
loop for every channel, and sends the decimated I and Q out on an
AXI4-Stream. Two time-multiplexed lanes serve the 64 channels from eight
64x64 SRAM macros. Configuration arrives on a 4-bit daisy-chained ring. The
block is flat, in IHP SG13G2, at 133.3 MHz.

![Routed layout](runs/routed.png)

The picture is the routed layout after the ECO: the eight macros in four rows, each lane's
cells in its channel between them, the shared units in the east strip and the east end of
lane 0's channel, and the Metal5 and TopMetal1 straps.

The block is signed off and released as **release 1.0**. Its figures come from one
`make signoff` run on a clean checkout of the release candidate, commit 10685cb,
recorded in `runs/release.rst` and `runs/signoff.csv`:

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Samples | one every 32 cycles | 32.0 cycles | bench `workload` |
| Stream beats | one every 8 cycles | 7.784 cycles | bench `workload` |
| Latency, strobe to DAC | at most 43, constant | 42, spread 0 in every run | bench, all 12 runs |
| Setup, every mode and corner | no negative slack | +0.588 ns worst (`func`, slow corner), `shift` and `capture` +2.787 ns | signoff slack |
| Hold, every mode and corner | no negative slack | +0.029 ns worst (fast corner, every mode) | signoff slack |
| Slew, load, fanout | Liberty's and the SDC's | no pin over (antenna diodes aside, as the command counts them) | signoff electrical |
| Clock-pin slew at typical | 150 ps | 89.2 ps worst | signoff clocks |
| Register clock spread, slow corner | 0.35 ns in every mode | 0.343 ns on the flow's extraction, 0.369 ns on the sign-off parasitics | `scripts/check_tree.py`, hand-off reports |
| Static IR drop | 2% per rail | 0.095% VDD, 0.077% VSS | signoff ir |
| Power | (reported) | 24.65 mW (typical corner, `workload`) | signoff power |
| DRC, LVS, antennas, routing | clean | pass (the kit's extra DRC rules left out) | signoff drc, lvs, antenna, routing |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors 13 and 112) | signoff mutants |
| Gate-level bench | every run | 24 of 24 (synthesized and final netlist) | signoff gatesim |
| Scan chains | eight, balanced | 8 of 428 or 429, every chain ends in the core domain, shift passes on the final netlist | `scripts/scan_shift.sh` |
| Scan enable | within the 50 ns shift period | 2.358 ns worst arrival, 0.917 ns worst slew, 513 buffers, fanout at most 8 | `scripts/scan_enable_report.tcl` |
| Register slots | within 2 um after repair | 0.000 um worst of 512 on the final database | `scripts/check_slots.tcl` |
| Outline and utilization | about 2:1, from 53% | ratio 1.98, 60.5% used at the end (fill aside), 2 chain hops of 250 um or more (limit 16) | `scripts/check_floorplan.tcl` |
| Four-state reset | no unknown control output | none | `scripts/xprop_reset.sh` |
| TopMetal2 | empty | no shape | `scripts/check_top_metal2.py` |
| Hand-off views | consistent, timed as signed off | view check passes, 20 of 20 report figures within 5 ps of sign-off | `make handoff` |

## Release 1.0

Release 1.0 is the commit that adds the release run's records (`runs/release.rst`,
`runs/handoff.rst`) to the release candidate 10685cb, on which the run was made. It
differs from the candidate in documents and run records only.

The sign-off tool is the installed `signoff` command, and only its `SIGNOFF PASS` counts
as signed off. `make signoff` ended `SIGNOFF PASS` (28 checks passed, none open) with every
own check passing (8 of 8), and `signoff/pending` is empty. `signoff run signoff/cnp.toml
--release` on the same build ended `SIGNOFF PASS` (29 checks passed, among them the
recorded figures, within 2% of `runs/signoff.csv`). `make handoff` then built every view and
report from the same database, and its view check and its comparison with the sign-off
figures passed (`runs/handoff.rst`).

The frozen RTL is that of e5b015d with `TABLE_BITS` 7, with two later changes whose
reasons are in their commits: the stream FIFO's head register (6ef491b) and the lane
boundary change (6d75302), which registers every path between a lane and the rest of the
core. The outline is frozen at a core of 1,761.60 x 880.74 um (die 1,771.20 x 895.86 um).

Open items and weak points, none of them a miss of the sign-off command or of an own
check:

| Item | Figure | Cause |
| --- | --- | --- |
| Register clock spread on the sign-off parasitics | 0.369 ns at the slow corner against the 0.35 ns target | The target is measured by `make report-tree` on the flow's own extraction (0.343 ns). The sign-off parasitics carry 12% more C at the slow corner. |
| The kit's extra DRC rules | not run | They took over an hour on the trial GDS, and the command leaves them out of a release of over 10,000 cells. |
| Surviving mutants | 13 and 112 of the default draw | Argued unobservable from the RTL in the test plan, with no proof run. |
| Scan return into the core | no lockup latch | Its hold rests on the flow's repair and on the command's `shift` mode. |
| Repair margin | up to 0.46 ns optimistic estimates | Measured on the routed database of 9e7aac1 only (`runs/correlation.rst`). |
| Nets between the lane channels | 125 on the placed database of f26db99 | Most run register to register (`runs/lane-boundaries.rst`). |
| Liberty views | `func` mode only | `shift` and `capture` are handed over as SDC with the netlist and SPEF. |
| Port drivers, loads and test budgets | not in the locked limits | `signoff/cnp.toml` adds them from the specification. |

The integration notes (`doc/integration.rst`) give the chip team the pins, budgets,
protocols, power straps and these items.

## Use

The project needs the installed tools of this machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, Verilator, and the
`signoff` command.

The test command, which continuous integration runs:

    make ci

It runs the model's tests, the four-state reset simulation, `signoff run
signoff/cnp.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed placement, `signoff run --early` on the placed database, the
floorplan and scan check and the register slot check, and ends with a line
`ci: N passed, N failed`.

The full sign-off, which took 83 minutes on a clean checkout in the release run and runs
outside CI:

    make signoff NUM_CORES=12    # RECORD=1 also renews runs/signoff.csv
    make handoff                 # the hand-off views, after make signoff

It builds every stage to GDS at 6 threads, runs the ECO stage at 12 threads on the routed
database, then `signoff run signoff/cnp.toml` on the ECO's layout and the project's own
checks (`scripts/signoff.sh`). It fails when the command fails or an own check fails that
`signoff/pending` does not list. The thread counts are fixed (`FLOW_THREADS`,
`ECO_THREADS`), because a stage repeats its result exactly only at the same count.

`make handoff` rebuilds `build/handoff` from the ECO's database: GDS, abstract LEF, Liberty
of the `func`, `shift` and `capture` modes at three corners each, netlists, SPEF at each
sign-off corner, SDC for each mode, timing reports at the slow and fast corners, the scan
chain order and the lane register placement files.
It ends with `flow/handoff_summary.py`, which compares the reports with the sign-off report
of the same database, and `scripts/check_views.py`. The integration notes describe the
views.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | run the flow to that stage in `build/flow` |
| `make eco` | ECO on the routed database, timed on the sign-off command's parasitics |
| `make report-place`, `make report-tree TREE_STAGE=...` | timing of a stage in every mode, one corner a session |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan-enable-report` | worst scan enable arrival and slew at the slow corner against the shift period |
| `scripts/cross_nets.tcl` | nets with pins on both sides of the middle macro rows (`CROSS_ODB=...`) |
| `scripts/correlation.tcl` | the flow's estimate against the sign-off parasitics on the worst paths |
| `make power-sources` | regenerate the supply feed points in `signoff/cnp.power.toml` |
| `scripts/scan_shift.sh` | scan shift simulation of a gate-level netlist |
| `scripts/xprop_reset.sh` | four-state reset simulation in Icarus |
| `make image` | picture of the placed database |
| `python3 model/gen_cases.py` | regenerate the model's test cases |
| `make check-views-fault` | the view check on seven bad copies of the views, each of which must fail |
| `make lane-registers` | the lane register list from the synthesized netlist |
| `make place-lane-registers` | the lane register placement alone, on the floorplan database |
| `make lane-registers-unknown` | the same with one register renamed, which must stop with FLW-0921 |

A stage runs again when the content of its inputs changes.

`make ci` passed on a clean checkout of the release candidate 10685cb with `CI=true` and
an empty home folder (7 passed, 0 failed, 14 minutes on 15 cores).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, test plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/` | model tests, generated cases |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | flow settings and Tcl hooks |
| `scripts/` | project checks and the CI steps |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs, run records and the layout picture |

The figures above come from the run named in the status section; `make signoff` on a
clean checkout measures all of them again, and `make ci` the bench, coverage, mutants
and placement.
