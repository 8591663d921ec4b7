# Sistrum-CNP

Sistrum-CNP is the carrier and nulling processor of a frequency-multiplexed
bolometer readout chip. It synthesizes 64 carrier and 64 nuller tones,
demodulates the ADC stream at each carrier, closes a digital active nulling
loop for every channel, and sends the decimated I and Q out on an
AXI4-Stream. Two time-multiplexed lanes serve the 64 channels from eight
64x64 SRAM macros. Configuration arrives on a 4-bit daisy-chained ring. The
block is flat, in IHP SG13G2, at 133.3 MHz.

![Release 1.6's routed layout](runs/release-1.6.png)

The tree builds the folded sources: since release 1.3, bit 39 of a beat also reports a
clipped nulling update, and the RTL, model, testbench and cases carry that function
(specification, release 1.3 change). Since release 1.5 the ring node copies the core's
control register on a crossed toggle, so that a CONTROL read returns a write that the core
took across a ring reset. The picture is release 1.6's routed layout: the eight macros in
four rows, each lane's cells in its channel between them, the shared units in the east
strip and the east end of lane 0's channel, and the power straps.

**Status.** The last signed-off release is **release 1.6**, commit eb3650d
(`runs/release-1.6.rst`): release 1.5's RTL with the register clock tree's leaf balancing
mended and a last leaf balance on the sign-off parasitics in the ECO, built through a new
layout. Its `make signoff NUM_CORES=6 RECORD=1` on a clean clone with an empty build folder
gave `SIGNOFF PASS cnp: 28 passed` from the command (the record check not applicable while
it renews the rows) and the project's own checks 11 passed, 0 open, 0 failed; the register
clock spread reads 0.266 ns against 0.35 ns. That run built the stages to the final GDS at
34bd2a7, whose inputs to them are the same, and stopped before the ECO on a net that the
routed database's extraction read open; at eb3650d it went on from the ECO. Releases 1.4
(a68644b) and 1.5 (0443e4e) were not signed off: their spread read 0.533 and 0.595 ns.
Releases 1.3 and 1.4 read the old CONTROL value back after a ring reset during a CONTROL
write that the core took (the `transfer` run's sweep fails on their RTL). On release 1.6's
database `signoff run --release` gave `SIGNOFF PASS cnp: 29 passed` (the record check 19
of 19), `make handoff` agreed with the sign-off report on every figure and passed the view
check 39 of 39, `make rehearsal` signed off the metal-only change rehearsal, and `make
drc-full` found no marker of the kit's whole DRC deck (862 rules; `runs/release-1.6.rst`). The 150 MHz trial (below)
was taken with release 1.4's RTL and scripts.

| Target | Specification | Release 1.3 (b8f173b, signed off) | Release 1.6 (eb3650d, signed off) |
| --- | --- | --- | --- |
| Samples, stream beats | one every 32 cycles, one beat every 8 | 32.0, 7.784 | 32.0, 7.772 (measured over frames offered back to back) |
| Latency, strobe to DAC | at most 43, constant | 42, spread 0 | 42, spread 0 |
| Clipped nulling update on bit 39 | set at its own dump, not with nulling off | bit-exact, RTL and both netlists | bit-exact, RTL and both netlists |
| CONTROL read after a ring reset during a CONTROL write | the value that the core runs on | old value where the core took the write (`transfer` sweep fails on the RTL before 1e97927) | the value that the core runs on at all 41 points of the sweep, RTL and both netlists |
| Setup / hold, every mode and corner | no negative slack | +0.526 / +0.025 ns | +0.532 / +0.035 ns |
| Slew, load, fanout | Liberty's and the SDC's | no pin over | no pin over (worst macro pin 0.570 of 0.595 ns) |
| Clock-pin slew at typical | 150 ps | 95.7 ps | 90.0 ps |
| Power, clock network (typical, `workload`) | at most 22.0, 6.5 mW | 20.95, 5.80 mW | 21.33, 6.02 mW |
| Register clock spread, slow corner | 0.35 ns | 0.284 ns | 0.266 ns |
| Macro lead, slow corner | 0.8 to 1.0 ns, within 0.10 ns | 0.892 to 0.927 ns | 0.863 to 0.870 ns, within 0.007 ns |
| Clock reach | within 150 um | 139.7 um | 142.4 um |
| Spare reach | every register within 100 um of a complete island | 94.3 um (61 islands) | 83.5 um (73 islands, planned from the placement) |
| Static IR drop | 2% per rail | 0.052% VDD, 0.085% VSS | 0.064% VDD, 0.082% VSS |
| DRC, LVS, antennas, routing | clean | pass; whole DRC deck 0 markers | pass; whole DRC deck 0 markers |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 30 of 30, 19 of 20 | 100%; 29 of 30, 18 of 20 (survivors 17, 104, 106) |
| Gate-level bench | every run | 24 of 24 | 24 of 24 |
| Scan chains, register slots, outline | eight balanced; within 2 um; about 2:1 | pass | pass |
| Cell area, utilization | outline frozen | 59.5% | 536,228 um2, 60.6% |

Release 1.5 (0443e4e, not signed off) had setup +0.475 / hold +0.031 ns, power 21.42 /
6.10 mW, spread 0.595 ns, clock-pin slew 94.2 ps and macro lead 0.856 to 0.879 ns; release
1.4 (a68644b) setup +0.509 / hold +0.047 ns, power 21.53 / 6.14 mW, spread 0.533 ns,
clock-pin slew 93.6 ps, macro lead 0.883 to 0.895 ns and spare reach 83.4 um (72 islands).
The fold baseline (16924be, `runs/fold-baseline.rst`) had setup +0.586 / hold +0.023 ns,
power 21.17 / 5.99 mW, spread 0.503 ns, clock-pin slew 187.4 ps, clock reach 152.2 um,
spare reach 101.5 um, an `A_REN` slew of 1.608 ns and a root fanout of 12.

## Releases

Each release is rebuilt at its own commit with `make signoff` from an empty build folder:

| Release | Commit | What it is |
| --- | --- | --- |
| 1.6 | eb3650d | release 1.5's RTL; the tree stage balances every leaf (latch enables, leaves that drive further tree buffers on a branch of their own, late leaves moved up; 6add847), and the ECO brings the leaves into a 0.25 ns window on the sign-off parasitics (34bd2a7, eb3650d) and routes again the nets that the extraction reads open (4480308) |
| 1.5 (not signed off) | 0443e4e | release 1.4's scripts on the RTL with the ring node's CONTROL copy taken on a crossed toggle (1e97927), a new layout, and dummy loads of the tree kept in their channel (0443e4e); the register spread misses (0.595 ns) |
| 1.4 (not signed off) | a68644b | the folded sources (release 1.3's function) built from the RTL at 133.3 MHz, with the tree, spare and macro pin scripts fixed; the register spread misses (0.533 ns) |
| 1.3 | b8f173b | release 1.2's layout with the clip term made in metal alone (17 spare cells); its `make signoff` rebuilds release 1.2 byte for byte, applies the change and signs off both |
| 1.2 | 9a8bbac (also rebuilt at b8f173b) | spare cell islands, flow variant `spare` |
| 1.1 | 6362484 | sized clock tree, flow variant `sized` |
| 1.0.1 | 2fc0ea3 | flow variant `base` |

The frozen RTL is that of e5b015d with `TABLE_BITS` 7, with four later changes whose
reasons are in their commits: the stream FIFO's head register (6ef491b), the lane boundary
change (6d75302), which registers every path between a lane and the rest of the core, the
clip term of bit 39 (cfeceba), taken unchanged from the patch that release 1.3's
equivalence proved, and the ring node's CONTROL copy on a crossed toggle (1e97927), for
the `transfer` run's ring reset sweep, which failed before it (016e722). The outline is frozen at a core of 1,761.60 x 880.74 um (die 1,771.20
x 895.86 um).

## The 150 MHz grade

`CNP_PERIOD_NS` sets the core period (7.5 ns by default), and the flow variant `g150` builds
a trial at 6.667 ns with its own synthesis, placement, spares and tree on the release
floorplan (`runs/g150-feasibility.rst`). With release 1.4's scripts the trial was taken
through detailed route and the ECO (a68644b) and read with the command's timing and
routing checks at 6.667 ns and the own tree and spare checks; it is not signed off:

- Setup +0.437 ns, hold +0.030 ns; no slew, load or fanout over; clock-pin slew 83.9 ps;
  macro lead 0.908 to 0.926 ns; clock reach 139.9 um; spare reach 87.1 um (76 islands);
  routing and parasitics pass.
- Misses: the register spread, 0.488 ns, as in release 1.4; and the SDC check, because
  the scan ports' budget follows the period (1.333 ns at 6.667 ns) under the
  specification's 1.5 ns.
- At global route, before the ECO, the read had judged -0.014 ns at one endpoint with
  release 1.2's optimism; the folded tree's own is +0.191 ns at global route.
- Power was read at global route only: 22.35 mW in all and 6.56 mW of clock network,
  scaled, under the grade's per-cycle goals. The twelve bench runs pass at 6.667 ns on
  the grade's own cases (`make bench-g150`).

Open items and weak points:

| Item | Figure | Cause |
| --- | --- | --- |
| Grade's scan port budget | 1.333 ns at 6.667 ns, under 1.5 ns | The SDC scales the scan ports' budget with the period; the grade needs it in nanoseconds. |
| Change not tested by scan patterns | 17 gates of release 1.3, no pattern set generated | Capture mode observes them through `beat[39]`, but no ATPG run covers them. |
| Change covered by one case | only the `clip` case sees bit 39's new term; no mutant of the sign-off draw falls in it | No other case has a clipped update without integrator saturation. |
| Metal ECO estimate | 0.113 ns optimistic at worst, 0.086 ns pessimistic | Branches are the shortest Manhattan length, while the router lays more; `runs/eco-estimate.rst`. |
| Spares untested by scan | 1,241 unused spare cells (73 islands of 17, release 1.6) | A fault in a spare shows only once a metal fix uses it. |
| Density and fill | the kit's density rules not run | The GDS has filler cells but no metal fill, so the chip fills the block. |
| Surviving mutants | 17, 104 and 106 of the default draw, all in the ring node's CONTROL copy; 12, 107 and 110 of the `--seed 2` draw | Two make the copy take a new value up to two edges sooner, which the specification does not bound, and one leaves a synchronizer stage without reset that follows its first stage within a core reset; argued unobservable at the ports (test plan), with no proof run. |
| `write_refused` across a ring reset | a write refused in clearing after a ring reset has begun leaves the bit at 0 | The ring reset clears the bit and the node's side of the handshake; the ports show the same as for a write lost before the core's synchronizer, which the interface allows. No run makes the case. |
| Scan return into the core | no lockup latch | Its hold rests on the flow's repair and on the command's `shift` mode. |
| Liberty views | no chip-level run with them | `test_mode` and `scan_en` are held by the choice of view. |
| Port drivers, loads and test budgets | not in the locked limits | `signoff/cnp.common.toml` adds them from the specification. |
| Bench weaknesses | the sample rate can only read 32.000 when a run passes; the beat rate depends on the runs' `tready` gaps; the reset timing check looks at rising edges only | See `runs/release-1.4.rst`, testbench. |
| Tree buffers without loads | 8 of the tree builder's buffers (`clkbuf_4_7_0_clock_registers0` and seven others) drive nothing, in releases 1.5 and 1.6 | Left by the far-sink moves of `flow/clock_leaves.tcl`; they cost area and clock power. |
| Leaf pads of the ECO | they only delay: a late leaf stays, and a leaf that also drives other clock loads gets none | Release 1.6's window needed neither (`runs/release-1.6.rst`). |
| Nets read open by the extraction | the router can join two wires through a pin's shape, which the extraction reads as open (one net in release 1.6's routed database) | The ECO routes such nets again; a net of the ECO's own routing could read open the same way, which the final extraction's check would show. |
| Not run | annotated-delay simulation, testbench in `shift` mode; gate-level bench, coverage and mutants at 6.667 ns; the 150 MHz trial with release 1.6's RTL and scripts | The scan shift simulation checks the chains without timing. |
| Duplicated code | the pairs that `duplicates` lists | As in release 1.3, the two case generators' `generate()` functions, and the leaf sink loops of `flow/clock_leaf_balance.tcl` and `flow/leaf_balance_eco.tcl`. |

The integration notes (`doc/integration.rst`) give the chip team the pins, budgets,
protocols, power straps, the spare cells and release 1.3's change.

The sign-off tool is the installed `signoff` command, and only its `SIGNOFF PASS` counts as
signed off.

## Use

The project needs the installed tools of this machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, Verilator, and the
`signoff` command.

The test command, which continuous integration runs:

    make ci

It runs the model's tests, the four-state reset simulation, `signoff run
signoff/cnp.toml --only lock,design,bench,coverage,mutants`, the twelve bench runs of the
150 MHz grade at 6.667 ns (`signoff/cnp-g150-bench.toml`), the flow through detailed
placement, `signoff run --early` on the placed database, the floorplan and scan check,
the register slot check, the spare cell check with its test on bad copies, all on the
placed database, and the correlation statistics' test on bad path files, and ends with a
line `ci: N passed, N open, N failed`. A step named as an own check that `signoff/pending`
lists counts as open, as in `make signoff`. The lock check compares the specification's limits with
their locked copy; it is not applicable in a checkout that has none beside it.

The full sign-off, which runs outside CI:

    make signoff NUM_CORES=12    # RECORD=1 also renews runs/signoff.csv
    make handoff                 # hand-off views, after make signoff
    make drc-full NUM_CORES=8    # the kit's whole DRC deck on the GDS
    make rehearsal RECORD=1      # the metal-only change rehearsal, after make signoff

`make signoff` builds the flow variant `spare`, every stage to GDS at 6 threads: the
variant builds the base variant's placement and copies it, inserts the spare cell islands
(`flow/spares.tcl`), then builds its own tree and routing. It runs the ECO stage at 12
threads on the routed database, which first brings the register clock leaves into a
0.25 ns window on the sign-off parasitics (`flow/leaf_balance_eco.tcl`), then `signoff run signoff/cnp.toml` on the ECO's layout
and the project's own checks (`scripts/signoff.sh`), which take their sources from the
design file that the configuration names. `make signoff` fails when the command fails or
an own check fails that `signoff/pending` does not list. The thread counts are fixed
(`FLOW_THREADS`, `ECO_THREADS`), because a stage repeats its result exactly only at the
same count. `FLOW_VARIANT=sized` builds release 1.1's kind of tree and `FLOW_VARIANT=base`
the unspared layout instead, from the same sources.

`CNP_PERIOD_NS` sets the core period, 7.5 ns by default: the synthesis clock, the SDC's
core period, the reset and crossing bounds and the scan port budget follow it. The flow
variants `g150_base` and `g150` build the 150 MHz grade (6.667 ns) with their own
synthesis, placement, spares and tree (`runs/g150-feasibility.rst`).

`make rehearsal` takes a copy of the ECO's database as the flow variant `rehearsal`,
applies the change in `flow/rehearsal_change.tsv` to spare cells in metal alone
(`flow/metal_eco.tcl`), writes its GDS, and signs it off with
`signoff/cnp-rehearsal.toml`, whose `[frozen]` section keeps the release database's base
layers, pins and outline. Write another change in the same form to make a real fix. On
release 1.6's database it gave `SIGNOFF PASS cnp-rehearsal: 29 passed`, with 9 nets
rerouted and no cell added, moved or resized (`runs/release-1.6.rst`).
`eco/clip/change.tsv` is release 1.3's metal change, which later layouts carry in their
RTL and no longer need: it stays outside the build and CI, and runs at b8f173b, where
`make signoff` applies it to release 1.2's layout. `make eco-slack ECO_CHANGE=FILE` reads the slack at
a change's taps and flags on a sign-off run's parasitics, with `ECO_ESTIMATE=1` the change
estimated first, and `make eco-estimate-error` compares the estimate with the change's own
sign-off tables (`runs/eco-estimate.rst`).

`make handoff` rebuilds `build/handoff` from the ECO's database: GDS, abstract LEF, Liberty
of the `func`, `shift` and `capture` modes at three corners each, netlists, SPEF at each
sign-off corner, SDC for each mode, timing reports at the slow and fast corners, the scan
chain order and the lane register placement files, each timing view in a session of its
own. It ends with `flow/handoff_summary.py`, which compares the reports with the sign-off
report of the same database, and `scripts/check_views.py`. The integration notes describe
the views.

`make drc-full` runs `signoff run signoff/cnp-drc-full.toml --only drc` on the ECO's layout,
which adds the kit's extra DRC rules to the main ones, into `build/signoff/cnp-drc-full`,
and writes every rule's marker count beside it (`DRC_VARIANT` names another layout;
`make drc-full-rehearsal` runs it on the rehearsal's GDS). `make signoff` leaves the extra
rules out for their run time.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | run the flow to that stage in `build/flow` |
| `make eco` | ECO on the routed database, timed on the sign-off command's parasitics |
| `make report-place`, `make report-tree TREE_STAGE=...` | timing of a stage in every mode, one corner a session |
| `make grade-read READ_STAGE=...` | worst path to every endpoint of a stage in each mode, grouped into the design's path classes and judged with the flow's optimism (`FLOW_VARIANT=g150`) |
| `make grade-power` | power of a grade's global route on its own `workload` activity |
| `make bench-g150` | the twelve bench runs at 6.667 ns on `tests/cases_g150` |
| `make image-grade` | picture of a grade's global route (`runs/g150.png`) |
| `make clock-power` | the clock network's power by part, from the sign-off run's power check |
| `make clock-power-estimate TREE_STAGE=4_cts` (or `5_1_grt`) | power estimate of a stage with the sign-off run's switching activity |
| `make image-routed` | picture of the routed layout after the ECO (`runs/routed.png`) |
| `make image-spares` | the same picture with the spare cells marked (`runs/spares.png`) |
| `make check-spares-fault` | the spare cell check on bad copies of the placed database, each of which must fail, and on the rehearsal change with and without its change table |
| `make scan-netlist-fault` | the chain list check on bad copies of the final netlist: a flip-flop off its chain and a used spare that no change table names must fail |
| `make correlation-stats-fault` | the correlation statistics on bad path files |
| `make eco-slack`, `make eco-estimate-error` | a metal change's slack at its taps and flags, and the estimate's error |
| `python3 scripts/eco_taps.py` | nets of a netlist that carry the nulling update's clips, found by simulation |
| `python3 scripts/eco_gate_table.py eco/clip/change.tsv` | a change's gate table (`eco/clip/gates.rst`) |
| `python3 scripts/gds_layer_diff.py A.gds B.gds` | shapes added and removed on each layer between two GDS files |
| `make print-spare-plan` | name the island plan that `make place` writes from the placement (`scripts/spare_plan.py`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan-enable-report` | worst scan enable arrival and slew at the slow corner against the shift period |
| `scripts/cross_nets.tcl` | nets with pins on both sides of the middle macro rows (`CROSS_ODB=...`) |
| `scripts/correlation.tcl` | the flow's estimate against the sign-off parasitics on the worst paths |
| `make power-sources` | regenerate the supply feed points in `signoff/cnp.power.toml` |
| `scripts/scan_shift.sh` | scan shift simulation of a gate-level netlist |
| `scripts/xprop_reset.sh` | four-state reset simulation in Icarus (`--design FILE`) |
| `make image` | picture of the placed database |
| `python3 model/gen_cases.py` | regenerate the model's test cases (`--period-ns 6.667 --out tests/cases_g150` for the grade's) |
| `make check-views-fault` | the view check on seven bad copies of the views, each of which must fail |
| `make lane-registers` | the lane register list from the synthesized netlist |
| `make place-lane-registers` | the lane register placement alone, on the floorplan database |
| `make lane-registers-unknown` | the same with one register renamed, which must stop with FLW-0921 |

A stage runs again when the content of its inputs changes.

`make ci` ran on a clean checkout of 6c48bc1 with `CI=true` and an empty home folder (`bash
.ci/run`): 11 passed, 0 open, 0 failed, 17 minutes. Only records follow 6c48bc1, which
changes a comment of the release's eb3650d.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, test plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/` | model tests, generated cases (`cases` at 7.5 ns, `cases_g150` at 6.667 ns) |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | flow settings and Tcl hooks; `flow/g150/design.json`, the grade's bench design file |
| `scripts/` | project checks and the CI steps |
| `signoff/` | sign-off configurations and the specification's limits |
| `eco/` | the release 1.3 change's change table and gate table |
| `runs/` | table of runs, run records and the layout picture |

The figures above come from the runs named in the status section and in each record;
`make signoff` on a clean checkout measures the layout figures again, and `make ci` the
bench, coverage, mutants and placement.
