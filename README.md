# Sistrum-CNP

Sistrum-CNP is the carrier and nulling processor of a frequency-multiplexed
bolometer readout chip. It synthesizes 64 carrier and 64 nuller tones,
demodulates the ADC stream at each carrier, closes a digital active nulling
loop for every channel, and sends the decimated I and Q out on an
AXI4-Stream. Two time-multiplexed lanes serve the 64 channels from eight
64x64 SRAM macros. Configuration arrives on a 4-bit daisy-chained ring. The
block is flat, in IHP SG13G2, at 133.3 MHz.

![Routed layout](runs/routed.png)

The picture is the routed layout of release 1.1 after the ECO: the eight macros in four
rows, each lane's cells in its channel between them, the shared units in the east strip and
the east end of lane 0's channel, and the Metal5 and TopMetal1 straps.

The block is signed off and released as **release 1.1**, the commit that adds the records
of its runs to the candidate 28dba67. Its figures come from the release 1.1 runs on a
clean checkout of 28dba67
(`runs/release-1.1.rst`, `runs/clock-power.rst`, `runs/drc-full.rst`): one
`make signoff`, which built every stage from an empty build folder in 38 minutes,
`signoff run --release`, `make handoff` and `make drc-full`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Samples | one every 32 cycles | 32.0 cycles | bench `workload` |
| Stream beats | one every 8 cycles | 7.784 cycles | bench `workload` |
| Latency, strobe to DAC | at most 43, constant | 42, spread 0 in every run | bench, all 12 runs |
| Setup, every mode and corner | no negative slack | +0.496 ns worst (`func`, slow corner), `shift` and `capture` +3.528 ns | signoff slack |
| Hold, every mode and corner | no negative slack | +0.047 ns worst (fast corner, every mode) | signoff slack |
| Slew, load, fanout | Liberty's and the SDC's | no pin over (antenna diodes aside, as the command counts them) | signoff electrical |
| Clock-pin slew at typical | 150 ps | 112.1 ps worst | signoff clocks |
| Power, typical corner, `workload` | at most 22.0 mW (release 1.1) | 19.55 mW | signoff power, goals |
| Clock network power | at most 6.5 mW (release 1.1) | 4.76 mW | signoff power, goals |
| Register clock spread, slow corner | 0.35 ns in every mode | 0.252 ns in every mode, on the sign-off parasitics | `make report-tree`, `scripts/check_tree.py` |
| Macro lead, slow corner | 0.8 to 1.0 ns | 0.822 ns (mean of the eight macros) in every mode | `make report-tree`, `scripts/check_tree.py --lead` |
| Static IR drop | 2% per rail | 0.097% VDD, 0.068% VSS | signoff ir |
| DRC, LVS, antennas, routing | clean | pass; the kit's main and extra DRC rules together: 862 rules, 0 markers | signoff drc, lvs, antenna, routing; `make drc-full` |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (survivor 112) | signoff mutants |
| Gate-level bench | every run | 24 of 24 (synthesized and final netlist) | signoff gatesim |
| Scan chains | eight, balanced | 8 of 428 or 429, every chain ends in the core domain, shift passes on the final netlist | `scripts/scan_shift.sh` |
| Scan enable | within the 50 ns shift period | 3.256 ns worst arrival, 513 buffers, fanout at most 8 | `scripts/scan_enable_report.tcl` |
| Register slots | within 2 um after repair | 0.000 um worst of 512 on the final database | `scripts/check_slots.tcl` |
| Outline and utilization | about 2:1, from 53% | ratio 1.98, 58.6% used at the end (fill aside), 2 chain hops of 250 um or more (limit 16) | `scripts/check_floorplan.tcl` |
| Four-state reset | no unknown control output | none | `scripts/xprop_reset.sh` |
| TopMetal2 | empty | no shape | `scripts/check_top_metal2.py` |
| Hand-off views | consistent, timed as signed off | view check 39 of 39 (Liberty in three modes at three corners), 20 of 20 report figures within 5 ps of sign-off | `make handoff` |

## Release 1.1

Release 1.1 is the commit that adds the records of the release runs and this account of
them to the candidate 28dba67, on which the runs were made. It keeps the RTL, the
floorplan and the placement of release 1.0.1 and builds a new clock tree on them
(`runs/clock-power.rst`; the plan is in the specification's clock section):

- **Measure.** `make clock-power` splits the sign-off power check's clock group by part. In
  release 1.0.1 the tree builder's 1,116 buffers, every one a `sg13g2_buf_16` because the
  tree settings gave it no buffer list, took 8.13 of the clock network's 9.79 mW, and its
  60 um clusters held 5.3 registers instead of 8, because eight neighbouring register slots
  span 78.7 um.
- **Sized tree** (flow variant `sized`, `flow/config_sized.mk`). The tree builder uses
  `sg13g2_buf_4` and `sg13g2_buf_8`, clusters of at most 8 sinks within 90 um, and a buffer
  every 200 um. The clock gates move to the middle of their registers before the tree is
  built. A register far from its leaf moves to a nearer one, or gets a leaf of its own. The
  groups are balanced behind the clock gates, and the leaves then in steps of
  `sg13g2_buf_2`.
- **Macro branch.** It hangs on a channel tap, with its root halfway between the macro
  rows, and is sized for its lead instead of being delayed by delay cells: at the tree
  stage, and again after global route (`flow/macro_lead_trim.tcl`), where a dummy load on
  its root takes the last 0.035 ns.
- **Repair margin.** The flow and the ECO repair setup to 0.24 ns, the margin derived on the
  release 1.0 database; the correlation ran again on the new database
  (`runs/correlation.rst`).
- **Checks.** The sign-off configuration states the power goals (`clock_power_mw` at most 6.5,
  `power_mw` at most 22.0), and `make signoff` checks the macro lead on the sign-off
  parasitics, besides the spread. Six tree plans were tried, each judged at the tree
  stage and at global route; `runs/clock-power.rst` keeps them with their figures.

| Figure | Release 1.0.1 | Release 1.1 |
| --- | --- | --- |
| Power (typical, `workload`) | 24.65 mW | 19.55 mW |
| Clock network / sequential / macros / combinational | 9.79 / 6.70 / 4.14 / 4.02 mW | 4.76 / 6.67 / 4.14 / 3.97 mW |
| Tree builder's buffers | 1,116 `sg13g2_buf_16` | 732 `sg13g2_buf_8`, 137 `sg13g2_buf_4` |
| Balance and leaf cells | 134 `sg13g2_buf_4`, 21 delay cells | 474 `sg13g2_buf_2`, 61 `sg13g2_buf_4`, 22 delay cells |
| Macro branch | 5 `buf_16`, 8 `buf_8`, 4 delay cells | 1 `buf_2`, 4 `buf_8`, 8 `buf_4`, 1 dummy load |
| Clock wire | 169.0 mm, 27.4 pF | 156.2 mm, 25.4 pF |
| Insertion delay (slow, mean) | 2.708 ns | 2.468 ns |
| Register spread (slow) | 0.369 ns | 0.252 ns |
| Macro lead (slow, mean) | 1.014 ns | 0.822 ns |
| Hold buffers | 245 | 166 |
| Setup / hold, worst | +0.588 / +0.029 ns | +0.496 / +0.047 ns |
| Cell area, utilization | 534,749 um2, 60.5% | 504,548 um2, 58.6% |

The sign-off tool is the installed `signoff` command, and only its `SIGNOFF PASS` counts
as signed off. On the 1.1 candidate, `make signoff` ended `SIGNOFF PASS` (28 checks
passed) with own checks 9 passed, 0 open and 0 failed, and `signoff run
signoff/cnp.toml --release` ended `SIGNOFF PASS` (29 passed, the recorded figures among
them). `make handoff` passed its view check (39 of 39) and its comparison with sign-off
(20 of 20). `signoff/pending` is empty.

**Release 1.0.1** is commit 2fc0ea3 (flow variant `base`): `git checkout 2fc0ea3` and
`make signoff` rebuild and sign it off as released. In this tree, `make signoff
FLOW_VARIANT=base` still builds its databases byte for byte (checked through the ECO's
database, `d58ff554…`), but judges them against release 1.1's goals, which they miss.

The frozen RTL is that of e5b015d with `TABLE_BITS` 7, with two later changes whose
reasons are in their commits: the stream FIFO's head register (6ef491b) and the lane
boundary change (6d75302), which registers every path between a lane and the rest of the
core. The outline is frozen at a core of 1,761.60 x 880.74 um (die 1,771.20 x 895.86 um).

Open items and weak points; none is a miss of the sign-off command or of an own check:

| Item | Figure | Cause |
| --- | --- | --- |
| Macro lead margin | 0.822 ns mean, 0.022 ns over the window's floor; the macros' own arrivals spread by 0.165 ns at sign-off, so the latest macro leads by 0.750 ns and the earliest by 0.915 ns | The branch's root is a `sg13g2_buf_2` driving the trunk to four rows; its routed wire spread the rows by 0.165 ns (0.020 ns at global route) and moved the lead from 0.912 ns at global route. Timing of every macro pin is met at sign-off. |
| Clock-pin slew | 171.2 ps at the slow corner, 112.1 ps at the typical one, at `u_lane0.wb_word[38]` | A register 487 um from its leaf buffer, kept there because no driver net within reach had room; that buffer was made a `sg13g2_buf_8`. The limit is 150 ps at the typical corner. |
| Repair margin | 0.24 ns used; 0.32 ns is the worst optimistic error on the 200 worst endpoints of release 1.1 | The `s5_valid` fan-out to the write-back word, and the estimate's early macro clock on the macro reads (`runs/correlation.rst`); the next layout change takes 0.32 ns. Release 1.1 signed off at +0.496 ns. |
| Clock wire | 156 mm (169 mm in release 1.0.1) | Each of the 12 lane stage clocks still has a tree of its own across its channel; the power came from the buffers' sizes and the gated balance cells. |
| Duplicated code | two pairs of places found by `duplicates` | The buffer insertion ahead of a pin stands in `flow/post_cts_hooks.tcl` and `flow/clock_leaf_balance.tcl`, and the parasitics choice in `flow/report_tree.tcl` and `flow/clock_power_estimate.tcl`; the first is kept so that the base variant's hook was left as released, apart from its switches. |
| Density and fill | the kit's density rules not run | The GDS has filler cells but no metal fill, so the chip fills the block and meets density. Timing was signed off without fill. |
| Surviving mutants | 112 of the default draw; 12, 107 and 110 of `--seed 2` (run on release 1.0.1, whose RTL and testbench are the same) | Argued unobservable at the ports in the test plan, with no proof run. |
| Scan return into the core | no lockup latch | Its hold rests on the flow's repair and on the command's `shift` mode. |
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
`ci: N passed, N failed`. The lock check compares the specification's limits and the
testbench (`tb/`, `tests/cases/`) with their locked copies; it is not applicable in a
checkout that has none beside it.

The full sign-off, which took 38 minutes on a clean checkout in the release 1.1 run (44
minutes in the release 1.0.1 run) and runs outside CI:

    make signoff NUM_CORES=12    # RECORD=1 also renews runs/signoff.csv
    make handoff                 # the hand-off views, after make signoff
    make drc-full NUM_CORES=12   # the kit's whole DRC deck, after make signoff

It builds the default flow variant, `sized` (release 1.1), every stage to GDS at 6
threads: the variant builds the base variant's placement and copies it, then builds its
own tree and routing. It runs the ECO stage at 12 threads on the routed database, then
`signoff run signoff/cnp.toml` on the ECO's layout and the project's own checks
(`scripts/signoff.sh`). `FLOW_VARIANT=base` builds release 1.0.1's tree instead. It fails when the command fails or an own check fails that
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
and writes every rule's marker count beside it. It took 53 minutes at 12 cores on the
release GDS in the release 1.1 run, beside other runs, most of it in the latch-up rules. `make signoff`
leaves the extra rules out.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | run the flow to that stage in `build/flow` |
| `make eco` | ECO on the routed database, timed on the sign-off command's parasitics |
| `make report-place`, `make report-tree TREE_STAGE=...` | timing of a stage in every mode, one corner a session |
| `make clock-power` | the clock network's power by part, from the sign-off run's power check |
| `make clock-power-estimate TREE_STAGE=4_cts` (or `5_1_grt`) | power estimate of a stage with the sign-off run's switching activity |
| `make image-routed` | picture of the routed layout after the ECO (`runs/routed.png`) |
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

`make ci` passed on a clean checkout of the release 1.1 candidate 28dba67 with `CI=true`
and an empty home folder (`bash .ci/run`: 7 passed, 0 failed, 8 minutes on 15 cores, beside
the whole-deck DRC run).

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
