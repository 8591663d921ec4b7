# Sistrum-CNP

Sistrum-CNP is the carrier and nulling processor of a frequency-multiplexed
bolometer readout chip. It synthesizes 64 carrier and 64 nuller tones,
demodulates the ADC stream at each carrier, closes a digital active nulling
loop for every channel, and sends the decimated I and Q out on an
AXI4-Stream. Two time-multiplexed lanes serve the 64 channels from eight
64x64 SRAM macros. Configuration arrives on a 4-bit daisy-chained ring. The
block is flat, in IHP SG13G2, at 133.3 MHz.

![Layout of release 1.3, with the change's spare cells in green and its new nets in black](runs/clip.png)

The picture is the routed layout of release 1.3: the eight macros in four rows, each
lane's cells in its channel between them, the shared units in the east strip and the east
end of lane 0's channel, and the Metal5 and TopMetal1 straps. The green marks are the 17
spare cells that the release 1.3 change uses, in four islands, and the black lines its new
nets. `runs/routed.png` shows release 1.2's layout and `runs/spares.png` its 61 spare
cell islands.

The block is signed off and released as **release 1.3**, the commit that adds the records
of its runs to the candidate 32dd6db. Its figures come from the release 1.3 runs on a
clean checkout of 32dd6db (`runs/release-1.3.rst`, `runs/clip.rst`,
`runs/clip-feasibility.rst`): one `make signoff`, which rebuilt release 1.2 from an empty
build folder, held its final database to release 1.2's hash, applied the change and signed
off both, then `signoff run --release` on both configurations, `make handoff`,
`make handoff-clip` and `make drc-full-clip`. The slack tables, the correlation, the layer
comparison and the picture were made in the project's checkout on a trial build whose
change database is the release's byte for byte (`clip/6_final.odb`, sha256 `dc993320…`).

| Target | Specification | Measured (release 1.3) | Run |
| --- | --- | --- | --- |
| Samples | one every 32 cycles | 32.0 cycles | bench `workload` |
| Stream beats | one every 8 cycles | 7.784 cycles | bench `workload` |
| Latency, strobe to DAC | at most 43, constant | 42, spread 0 in every run | bench, all 12 runs |
| Clipped nulling update on bit 39 | set at its own dump, not with nulling off | bit-exact against the patched model in every run, on RTL and both netlists; 80 requested clips, both signs, gains 0, 14 and 15 | bench `saturation +next=clip`, gatesim |
| Setup, every mode and corner | no negative slack | +0.526 ns worst (`func`, slow corner, lane 1's `beat[39]`) | signoff slack |
| Hold, every mode and corner | no negative slack | +0.025 ns worst (`func`, fast corner, `ring_out`) | signoff slack |
| Slew, load, fanout | Liberty's and the SDC's | no pin over | signoff electrical |
| Clock-pin slew at typical | 150 ps | 95.7 ps worst (154.2 ps at the slow corner) | signoff clocks, `make report-tree` |
| Power, typical corner, `workload` | at most 22.0 mW | 20.95 mW | signoff power, goals |
| Clock network power | at most 6.5 mW | 5.80 mW | signoff power, goals |
| Register clock spread, slow corner | 0.35 ns in every mode | 0.284 ns in every mode | `scripts/check_tree.py` |
| Macro lead, slow corner | 0.8 to 1.0 ns for each macro, the eight within 0.10 ns | 0.892 to 0.927 ns, within 0.035 ns | `scripts/check_tree.py --lead` |
| Clock reach | within 150 um of the driver | 139.7 um worst | `scripts/check_tree.py --reach` |
| Metal only | no cell added, removed, resized or moved; base layers, pins, outline, TopVia1 to TopMetal2 unchanged | 0, 0, 0, 0; 0 changes; 47 nets rerouted | signoff frozen, goals |
| Equivalence | final netlist against the patched RTL resynthesized | proved | signoff equiv, rtl |
| Static IR drop | 2% per rail | 0.052% VDD, 0.085% VSS | signoff ir |
| DRC, LVS, antennas, routing | clean | pass; main and extra DRC rules together: 862 rules, 0 markers | signoff drc, lvs, antenna, routing; `make drc-full-clip` |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (survivor 112) | signoff mutants |
| Gate-level bench | every run | 24 of 24 (synthesized and final netlist) | signoff gatesim |
| Scan chains | eight, balanced | 8 of 428 or 429; every flip-flop but the 61 unused spares on a chain; shift passes on the final netlist | `scripts/scan_shift.sh`, `check_floorplan.tcl` |
| Scan enable | within the 50 ns shift period | 2.684 ns worst arrival | `scripts/scan_enable_report.tcl` |
| Register slots | within 2 um after repair | 0.000 um worst of 512 | `scripts/check_slots.tcl` |
| Outline and utilization | about 2:1, from 53% | ratio 1.98, 59.5% used (fill aside) | `scripts/check_floorplan.tcl` |
| Four-state reset | no unknown control output | none, on the patched RTL | `scripts/xprop_reset.sh` |
| TopMetal2 | empty | no shape | `scripts/check_top_metal2.py` |
| Hand-off views | consistent, timed as signed off | LEF equal to release 1.2's; view check 39 of 39 | `make handoff-clip` |

## Release 1.3

Release 1.3 is release 1.2's layout with one change of function, made in metal and vias
alone: bit 39 of a beat, which reported integrator saturation, now also reports that the
dump's nulling update clipped nuller I or Q (specification, stream, nulling and release
1.3 change; `doc/interface.rst` for the concurrent cases). The tree keeps release 1.2's
RTL, model, testbench and cases, and `make` still rebuilds release 1.2 from them:

- **Patches** in `eco/clip` (RTL, model, tests, testbench), applied by `make clip-copy` to
  a copy in `build/eco/clip`, whose cases are generated again. No case of release 1.2
  changes, because none has a clipped update without an integrator saturation at the same
  dump. A new directed case, played in the `saturation` run, clips each lane's nuller I, Q
  and both, at gains 0, 14 and 15, with and without integrator saturation, with a merged
  write, and with nulling off.
- **One equation** for each lane's `beat[39]` D, used by the RTL patch and the gates:
  overflow | (s5_null_enable & (clip_positive_i | clip_negative_i | clip_positive_q |
  clip_negative_q)).
- **Feasibility first** (`runs/clip-feasibility.rst`). `scripts/eco_taps.py` found the
  saturation selects in the netlist by simulation (lane 1's positive Q select is rebuilt
  from three nets), the slack behind each tap was read on release 1.2's sign-off
  parasitics, and the patch was estimated at +0.635 ns at the worst flag before any patch
  was written.
- **The gates**: 17 spare cells in islands c0s09, c0s12, c1n09 and c1n11
  (`eco/clip/change.tsv`, table `eco/clip/gates.rst`), routed by `flow/metal_eco.tcl`.
- **Sign-off** with `signoff/cnp-clip.toml`: the same limits, the patched design file,
  `files.synth` from the patched RTL with release 1.2's synthesis settings, a `[frozen]`
  table from release 1.2's final database and goals of no cell added, removed, resized or
  moved. `make signoff` runs both configurations.
- **Findings of the 1.2 records fixed**: the chain list check counts unused spares and
  a change table's spare flip-flops apart (the `scan_shift` row of `signoff/pending` is
  gone); the correlation scripts name a path found in one view only; the rehearsal's GDS
  ran the kit's extra DRC rules.

| Figure | Release 1.2 | Release 1.3 |
| --- | --- | --- |
| Spares used | none | 17: 6 NAND2, 3 NOR2, 4 inverters, 2 OAI21, 2 `buf_8` |
| Spares left unused | 1,037 in 61 complete islands | 1,020; 57 islands complete and unused |
| Worst register to the nearest unused cell, by kind | 94.3 um to a complete island | 140.1 um to a complete island; NAND2 138.9, NOR2 131.9, inverter 94.2, XNOR2 95.8, mux 93.7, AOI21 94.2, OAI21 132.2, `buf_8` 137.4, flip-flop 102.5, `tielo` 88.1, `tiehi` 100.8 um |
| Nets rerouted | - | 47 (17 new, 13 tapped, 2 enables, 12 ties, 3 moved to make room) |
| Layers changed | - | Metal1 to Metal5 and Via1 to Via4 (shapes added / removed: 25/11, 356/267, 274/156, 43/6, 13/3; vias 25/11, 127/80, 22/2, 6/2) |
| Worst setup path of the change | - | +0.526 ns, `u_lane1.s5_loop_gain[0]` through `_16126_` and the c1n09 gates to `u_lane1.beat[39]` (`func`, slow) |
| Worst hold path of the change | - | +0.271 ns at `u_lane1.beat[39]` (`func`, fast) |
| Tapped nets' endpoints, worst setup | +0.613 ns | +0.528 ns (largest loss 0.296 ns, at 1.185 ns) |
| Setup / hold, worst | +0.613 / +0.025 ns | +0.526 / +0.025 ns |
| Power, clock network (typical) | 20.950, 5.796 mW | 20.952, 5.796 mW |
| Register spread (slow, every mode) | 0.283 ns | 0.284 ns |
| Macro lead, each macro | 0.892 to 0.927 ns | 0.892 to 0.927 ns |
| Clock reach | 139.7 um | 139.7 um |
| Signal wire, vias | 1.8609 m, 223,415 | 1.8624 m, 223,500 |

The sign-off tool is the installed `signoff` command, and only its `SIGNOFF PASS` counts
as signed off. On the 1.3 candidate, `make signoff` ended `SIGNOFF PASS cnp` and
`SIGNOFF PASS cnp-clip`, with own checks 11 passed on each and none open or failed, and
`signoff run --release` passed on both configurations (`runs/release-1.3.rst`).
`signoff/pending` holds no row.

**Release 1.2** is commit 9a8bbac (flow variant `spare`, the start of the change):
`make signoff` in this tree still rebuilds it and signs it off with `signoff/cnp.toml`.
**Release 1.1** is commit 6362484 (flow variant `sized`) and **release 1.0.1** commit
2fc0ea3 (flow variant `base`); check them out to rebuild them as released.

The frozen RTL is that of e5b015d with `TABLE_BITS` 7, with two later changes whose
reasons are in their commits: the stream FIFO's head register (6ef491b) and the lane
boundary change (6d75302), which registers every path between a lane and the rest of the
core. The outline is frozen at a core of 1,761.60 x 880.74 um (die 1,771.20 x 895.86 um).

Open items and weak points:

| Item | Figure | Cause |
| --- | --- | --- |
| Change not tested by scan patterns | 17 gates, no pattern set generated | Every gate lies in the cone of the scan flip-flop `beat[39]`, so capture mode observes it, but no ATPG run covers the change. |
| Change covered by one case | only the `clip` case sees bit 39's new term; no mutant of the sign-off draw falls in it | No release 1.2 case has a clipped update without integrator saturation. Six faults planted by hand in the patched RTL were each caught by the case, which is not a sign-off figure. |
| Spare reach after the change | 140.1 um to a complete unused island, 174 registers over 100 um | Four islands gave cells; the 100 um rule is the base layout's and is reported, not enforced, after a change. |
| Tap loads | up to 0.296 ns lost at a tapped endpoint; the worst tap endpoint at +0.528 ns | The taps' branches run up to 110 um to the islands; the estimate counted only the spare pins (0.023 ns). |
| Spares untested by scan | 1,020 unused spare cells | A fault in a spare shows only once a metal fix uses it. |
| Hold margin | +0.025 ns at the fast corner | The worst hold path ends at a `ring_out` port, unchanged since release 1.2. |
| Macro branch rule | 17 places where the branch's released wires lie closer than its double-spacing rule | The router kept the LEF's spacing there, which sign-off checks and passes; the metal stage puts the branch's wires back as released. |
| Clock power | 5.80 mW against 6.5 | The 61 spare flip-flops get leaves of their own, and far registers get new leaves. |
| Correlation | the global route of release 1.2 reads lane 0's nuller I write-back 0.256 ns optimistic against the change's sign-off | That view lacks the change's tap loads; the change's own global route is within +0.090 ns (`runs/correlation.rst`). |
| Duplicated code | the pairs that `duplicates` lists in the tree | The buffer insertion ahead of a pin in `flow/post_cts_hooks.tcl` and `flow/clock_leaf_balance.tcl`, the parasitics choice in `flow/report_tree.tcl` and `flow/clock_power_estimate.tcl`, the nearest-net search twice in `flow/clock_leaves.tcl`, the loading in `flow/macro_balance_eco.tcl`. They are inputs of the released tree and were left as built. |
| Density and fill | the kit's density rules not run | The GDS has filler cells but no metal fill, so the chip fills the block and meets density. Timing was signed off without fill. |
| Surviving mutants | 112 of the default draw | Argued unobservable at the ports in the test plan, with no proof run. |
| Scan return into the core | no lockup latch | Its hold rests on the flow's repair and on the command's `shift` mode. |
| Liberty views | no chip-level run with them | `test_mode` and `scan_en` are held by the choice of view, because Liberty has no case analysis. |
| Port drivers, loads and test budgets | not in the locked limits | `signoff/cnp.common.toml` adds them from the specification. |
| Not run | annotated-delay simulation, testbench in `shift` mode | The scan shift simulation checks the chains without timing. |

The integration notes (`doc/integration.rst`) give the chip team the pins, budgets,
protocols, power straps, the spare cells and these items.

## Use

The project needs the installed tools of this machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, Verilator, and the
`signoff` command.

The test command, which continuous integration runs:

    make ci

It runs the model's tests, the four-state reset simulation, `signoff run
signoff/cnp.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed placement, `signoff run --early` on the placed database, the
floorplan and scan check, the register slot check, the spare cell check with its
test on bad copies, all on the placed database, and the correlation statistics' test on
bad path files, and ends with a line `ci: N passed, N failed`. The lock check compares the
specification's limits and the testbench (`tb/`, `tests/cases/`) with their locked
copies; it is not applicable in a checkout that has none beside it.

The full sign-off, which runs outside CI:

    make signoff NUM_CORES=12    # RECORD=1 also renews runs/signoff.csv
    make handoff                 # release 1.2's hand-off views, after make signoff
    make handoff-clip            # release 1.3's, whose LEF must equal release 1.2's
    make drc-full-clip NUM_CORES=12   # the kit's whole DRC deck on release 1.3's GDS
    make rehearsal RECORD=1      # the metal-only change rehearsal, after make signoff

`make signoff` builds the flow variant `spare` (release 1.2), every stage to GDS at 6
threads: the variant builds the base variant's placement and copies it, inserts the spare
cell islands (`flow/spares.tcl`), then builds its own tree and routing. It runs the ECO
stage at 12 threads on the routed database, then `signoff run signoff/cnp.toml` on the
ECO's layout and the project's own checks (`scripts/signoff.sh`). Then `make clip`
(`flow/clip.mk`) makes the release 1.3 change: it patches a copy of the RTL, model,
testbench and cases, synthesizes the copy with release 1.2's settings, holds the rebuilt
release 1.2 database to the hash in `eco/clip/start.sha256`, rewires the spares at 8
threads (`flow/metal_eco.tcl`) and writes the GDS. `scripts/signoff.sh --eco clip` then
runs `signoff run signoff/cnp-clip.toml` and the own checks on it. `make signoff` fails
when either command fails or an own check fails that `signoff/pending` does not list. The
thread counts are fixed (`FLOW_THREADS`, `ECO_THREADS`, `CLIP_THREADS`), because a stage
repeats its result exactly only at the same count. `FLOW_VARIANT=sized` builds release
1.1's tree and `FLOW_VARIANT=base` release 1.0.1's instead.

`make rehearsal` takes a copy of the ECO's database as the flow variant `rehearsal`,
applies the change in `flow/rehearsal_change.tsv` to spare cells in metal alone
(`flow/metal_eco.tcl`), writes its GDS, and signs it off with
`signoff/cnp-rehearsal.toml`, whose `[frozen]` section keeps the release database's base
layers, pins and outline. Write another change in the same form to make a real fix.

`make handoff` rebuilds `build/handoff` from the ECO's database: GDS, abstract LEF, Liberty
of the `func`, `shift` and `capture` modes at three corners each, netlists, SPEF at each
sign-off corner, SDC for each mode, timing reports at the slow and fast corners, the scan
chain order and the lane register placement files.
It ends with `flow/handoff_summary.py`, which compares the reports with the sign-off report
of the same database, and `scripts/check_views.py`. The integration notes describe the
views.

`make drc-full` runs `signoff run signoff/cnp-drc-full.toml --only drc` on the ECO's layout,
which adds the kit's extra DRC rules to the main ones, into `build/signoff/cnp-drc-full`,
and writes every rule's marker count beside it (`DRC_VARIANT` names another layout;
`make drc-full-clip` and `make drc-full-rehearsal` run it on release 1.3's and the
rehearsal's GDS). It took 64 minutes at 8 cores on the release 1.2 GDS, beside other runs,
most of it in the latch-up rules. `make signoff` leaves the extra rules out.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | run the flow to that stage in `build/flow` |
| `make eco` | ECO on the routed database, timed on the sign-off command's parasitics |
| `make report-place`, `make report-tree TREE_STAGE=...` | timing of a stage in every mode, one corner a session |
| `make clock-power` | the clock network's power by part, from the sign-off run's power check |
| `make clock-power-estimate TREE_STAGE=4_cts` (or `5_1_grt`) | power estimate of a stage with the sign-off run's switching activity |
| `make image-routed` | picture of the routed layout after the ECO (`runs/routed.png`) |
| `make image-spares` | the same picture with the spare cells marked (`runs/spares.png`) |
| `make check-spares-fault` | the spare cell check on bad copies of the placed database, each of which must fail, and on the rehearsal change with and without its change table |
| `make scan-netlist-fault` | the chain list check on bad copies of the final netlist: a flip-flop off its chain and a used spare that no change table names must fail |
| `make correlation-stats-fault` | the correlation statistics on bad path files |
| `make clip-copy`, `clip-synth`, `clip-route`, `clip` | the release 1.3 change's stages (`flow/clip.mk`) |
| `make clip-slack` | slack at the change's taps and flag registers in every mode and corner, on a sign-off run's parasitics (`CLIP_SLACK_FROM`), with `CLIP_ESTIMATE=1` the change estimated in the session first |
| `make clip-layers`, `make image-clip`, `make clip-correlation` | the change's changed layers, its picture (`runs/clip.png`) and the correlation on its database |
| `python3 scripts/eco_taps.py` | nets of a netlist that carry the nulling update's clips, found by simulation |
| `python3 scripts/eco_gate_table.py eco/clip/change.tsv` | the change's gate table (`eco/clip/gates.rst`) |
| `python3 scripts/spare_plan.py > flow/spare_plan.tsv` | regenerate the spare island plan |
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

`make ci` passed on a clean checkout of 32dd6db, the release 1.3 candidate, with
`CI=true` and an empty home folder (`bash .ci/run`: 10 passed, 0 failed, 12 minutes on 15
cores, beside the release run), and again on a clean checkout of 278bf45, which adds the
records (10 passed, 0 failed, 10 minutes).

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
| `signoff/` | sign-off configurations and the specification's limits |
| `eco/` | the release 1.3 change: patches, change table, gate table, design file |
| `runs/` | table of runs, run records and the layout picture |

The figures above come from the run named in the status section; `make signoff` on a
clean checkout measures all of them again, and `make ci` the bench, coverage, mutants
and placement.
