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

The block is signed off and released as **release 1.0.1**. Its layout is that of release
1.0. Its figures come from the release 1.0.1 runs on a clean checkout of the candidate
687c22d (`runs/release-1.0.1.rst`, `runs/drc-full.rst`): one `make signoff`, which rebuilt
every stage from an empty build folder and gave the databases of release 1.0 byte for byte,
`signoff run --release`, `make handoff` and `make drc-full`. The layout figures are
therefore those of the release 1.0 run (`runs/release.rst`, `runs/signoff.csv`), repeated
exactly:

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Samples | one every 32 cycles | 32.0 cycles | bench `workload` |
| Stream beats | one every 8 cycles | 7.784 cycles | bench `workload` |
| Latency, strobe to DAC | at most 43, constant | 42, spread 0 in every run | bench, all 12 runs |
| Setup, every mode and corner | no negative slack | +0.588 ns worst (`func`, slow corner), `shift` and `capture` +2.787 ns | signoff slack |
| Hold, every mode and corner | no negative slack | +0.029 ns worst (fast corner, every mode) | signoff slack |
| Slew, load, fanout | Liberty's and the SDC's | no pin over (antenna diodes aside, as the command counts them) | signoff electrical |
| Clock-pin slew at typical | 150 ps | 89.2 ps worst | signoff clocks |
| Register clock spread, slow corner | 0.35 ns in every mode | **open:** 0.369 ns in every mode on the sign-off parasitics (0.343 ns on the flow's extraction) | `make report-tree`, `scripts/check_tree.py` |
| Static IR drop | 2% per rail | 0.095% VDD, 0.077% VSS | signoff ir |
| Power | (reported) | 24.65 mW (typical corner, `workload`) | signoff power |
| DRC, LVS, antennas, routing | clean | pass; the kit's main and extra DRC rules together: 862 rules, 0 markers | signoff drc, lvs, antenna, routing; `make drc-full` |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (survivor 112); `--seed 2`: 29 of 30, 18 of 20 (survivors 12, 107, 110) | signoff mutants |
| Gate-level bench | every run | 24 of 24 (synthesized and final netlist) | signoff gatesim |
| Scan chains | eight, balanced | 8 of 428 or 429, every chain ends in the core domain, shift passes on the final netlist | `scripts/scan_shift.sh` |
| Scan enable | within the 50 ns shift period | 2.358 ns worst arrival, 0.917 ns worst slew, 513 buffers, fanout at most 8 | `scripts/scan_enable_report.tcl` |
| Register slots | within 2 um after repair | 0.000 um worst of 512 on the final database | `scripts/check_slots.tcl` |
| Outline and utilization | about 2:1, from 53% | ratio 1.98, 60.5% used at the end (fill aside), 2 chain hops of 250 um or more (limit 16) | `scripts/check_floorplan.tcl` |
| Four-state reset | no unknown control output | none | `scripts/xprop_reset.sh` |
| TopMetal2 | empty | no shape | `scripts/check_top_metal2.py` |
| Hand-off views | consistent, timed as signed off | view check 39 of 39 (Liberty in three modes at three corners), 20 of 20 report figures within 5 ps of sign-off | `make handoff` |

## Release 1.0.1

Release 1.0.1 is the commit that adds the records of the release runs
(`runs/release-1.0.1.rst`, `runs/drc-full.rst`) and this account of them to the candidate
687c22d, on which the runs were made. It changes no RTL and no layout. What changed since
release 1.0, and why:

- **Whole DRC deck.** The kit's extra DRC rules had never run on the block. `make drc-full`
  now runs them with the main rules (`signoff/cnp-drc-full.toml`), and on the GDS of
  release 1.0 it found no marker in 862 rules (44 minutes at 12 cores in the release
  run). So the layout was not changed. `make signoff` still leaves the extra rules out for its run time
  (`signoff/cnp.toml`).
- **Capture-mode reset test.** The `capture` testbench run now checks that a ring reset,
  or a core reset with `clk` stopped, clears a write that waits in the core's
  synchronizer, as the specification states for test mode. It catches mutant 13 of the
  default draw and the `test_mode` mutant of the `--seed 2` draw, which survived before.
  The testbench's reference now also follows the specification's pending-write timing,
  which made `capture` fail at several seeds other than the one that sign-off uses.
- **Spread on the sign-off parasitics.** `make report-tree` at the final stage, and with
  it the spread check of `make signoff`, reads the sign-off command's SPEF of the same
  database, the figure that an integrator sees. The spread reads 0.369 ns there against
  the 0.35 ns target, and `signoff/pending` lists it as open. The tree was not changed,
  because the layout had no other reason to change.
- **Liberty in every mode.** `make handoff` writes `func`, `shift` and `capture` views at
  the slow, typical and fast corners, and the view check covers them.
- **Repair margin.** The correlation ran again on the release database
  (`runs/correlation.rst`). Its worst optimistic estimate is 0.24 ns, which the
  specification notes for the next layout change. The release keeps 0.46 ns.

The sign-off tool is the installed `signoff` command, and only its `SIGNOFF PASS` counts
as signed off. On the 1.0.1 candidate, `make signoff` ended `SIGNOFF PASS` (28 checks
passed) with own checks 7 passed and 1 open (the spread), and `signoff run
signoff/cnp.toml --release` ended `SIGNOFF PASS` (29 passed, the recorded figures among
them). `make handoff` passed its view check (39 of 39) and its comparison with sign-off.

The frozen RTL is that of e5b015d with `TABLE_BITS` 7, with two later changes whose
reasons are in their commits: the stream FIFO's head register (6ef491b) and the lane
boundary change (6d75302), which registers every path between a lane and the rest of the
core. The outline is frozen at a core of 1,761.60 x 880.74 um (die 1,771.20 x 895.86 um).

Open items and weak points. Only the first is a miss, of an own check; none is a miss of
the sign-off command:

| Item | Figure | Cause |
| --- | --- | --- |
| Register clock spread on the sign-off parasitics (open in `signoff/pending`) | 0.369 ns at the slow corner in every mode, against the 0.35 ns target | The tree was balanced on the flow's own extraction, where it reads 0.343 ns. The sign-off parasitics carry 12% more C at the slow corner, which delays the latest registers most. |
| Density and fill | the kit's density rules not run | The GDS has filler cells but no metal fill, so the chip fills the block and meets density. Timing was signed off without fill. |
| Surviving mutants | 112 of the default draw, 12, 107 and 110 of `--seed 2` | Argued unobservable at the ports in the test plan, with no proof run. |
| Scan return into the core | no lockup latch | Its hold rests on the flow's repair and on the command's `shift` mode. |
| Repair margin | 0.24 ns measured on the release, 0.46 ns used | The release was built with the margin of 9e7aac1, whose long coupled nets the lane boundary change removed. |
| Nets between the lane channels | 125 on the placed database of f26db99 | Most run register to register (`runs/lane-boundaries.rst`). |
| Liberty views | no chip-level run with them | `test_mode` and `scan_en` are held by the choice of view, because Liberty has no case analysis. |
| Port drivers, loads and test budgets | not in the locked limits | `signoff/cnp.toml` adds them from the specification. |
| Not run | annotated-delay simulation, testbench in `shift` mode | The scan shift simulation checks the chains without timing. |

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

The full sign-off, which took 44 minutes on a clean checkout in the release 1.0.1 run (83
minutes in the release 1.0 run) and runs outside CI:

    make signoff NUM_CORES=12    # RECORD=1 also renews runs/signoff.csv
    make handoff                 # the hand-off views, after make signoff
    make drc-full NUM_CORES=12   # the kit's whole DRC deck, after make signoff

It builds every stage to GDS at 6 threads, runs the ECO stage at 12 threads on the routed
database, then `signoff run signoff/cnp.toml` on the ECO's layout and the project's own
checks (`scripts/signoff.sh`). It fails when the command fails or an own check fails that
`signoff/pending` does not list. The final tree report, and the spread check on it, read
the sign-off command's parasitics of the same database. The thread counts are fixed (`FLOW_THREADS`,
`ECO_THREADS`), because a stage repeats its result exactly only at the same count.

`make handoff` rebuilds `build/handoff` from the ECO's database: GDS, abstract LEF, Liberty
of the `func`, `shift` and `capture` modes at three corners each, netlists, SPEF at each
sign-off corner, SDC for each mode, timing reports at the slow and fast corners, the scan
chain order and the lane register placement files.
It ends with `flow/handoff_summary.py`, which compares the reports with the sign-off report
of the same database, and `scripts/check_views.py`. The integration notes describe the
views.

`make drc-full` runs `signoff run signoff/cnp-drc-full.toml --only drc` on the ECO's layout,
which adds the kit's extra DRC rules to the main ones, into `build/signoff/cnp-drc-full`,
and writes every rule's marker count beside it. It took 44 minutes at 12 cores on the
release GDS in the release 1.0.1 run, most of it in the latch-up rules. `make signoff`
leaves the extra rules out.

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

`make ci` passed on a clean checkout of the release 1.0.1 candidate 687c22d with `CI=true`
and an empty home folder (`bash .ci/run`: 7 passed, 0 failed, 9 minutes on 15 cores; 14
minutes for the release 1.0 candidate 10685cb).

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
