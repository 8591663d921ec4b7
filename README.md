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

## Status

The RTL is frozen (the RTL of e5b015d with `TABLE_BITS` 7), with two later changes whose
reasons are in their commits: the stream FIFO's head register (6ef491b) and the lane
boundary change (6d75302), which registers every path between a lane and the rest of the
core so that no logic crosses the middle macro rows. The outline is frozen at a core of
1,761.60 x 880.74 um (die 1,771.20 x 895.86 um), sized from 53% starting utilization. The
whole flow runs to GDS with scan, a designed clock tree, routing, fill and a scripted ECO
that can buffer, and `make signoff` runs the full sign-off and the project's own checks.
The sign-off tool is the installed `signoff` command; only its `SIGNOFF PASS` counts as
signed off. This is a flat block, so its own timing is its flat timing.

The block is **signed off**: the last `make signoff` ended `SIGNOFF PASS` (28 checks passed, none open) with every own check passing (8 of 8), and `signoff/pending` is empty.

Figures from `make signoff NUM_CORES=12 RECORD=1` on a clean clone: the flow stages were
built from commit f26db99 and the ECO and sign-off from commit 80a0902, whose flow inputs
before the ECO are those of f26db99 (`runs/closure.rst`, `runs/signoff.csv`):

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Samples | one every 32 cycles | 32.0 cycles | bench `workload` |
| Stream beats | one every 8 cycles | 7.784 cycles | bench `workload` |
| Latency, strobe to DAC | at most 43, constant | 42, spread 0 in every run | bench, all 12 runs |
| Setup, every mode and corner | no negative slack | +0.588 ns worst (`func`, slow corner); `shift` and `capture` +2.759 ns | signoff slack |
| Hold, every mode and corner | no negative slack | +0.029 ns worst (fast corner, every mode) | signoff slack |
| Slew, load, fanout | Liberty's and the SDC's | no pin over (antenna diodes aside, as the command counts them) | signoff electrical |
| Clock-pin slew at typical | 150 ps | 89.2 ps worst | signoff clocks |
| Register clock spread, slow corner | 0.35 ns in every mode | 0.343 ns in every mode | `scripts/check_tree.py` |
| Static IR drop | 2% per rail | 0.095% VDD, 0.077% VSS | signoff ir |
| Power | (reported) | 24.65 mW (typical corner, `workload`) | signoff power |
| DRC, LVS, antennas, routing | clean | pass (the kit's extra DRC rules left out) | signoff drc, lvs, antenna, routing |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors 13 and 112) | signoff mutants |
| Gate-level bench | every run | 24 of 24 | signoff gatesim |
| Scan chains | eight, balanced | 8 of 428 or 429, every chain ends in the core domain, shift passes on the final netlist | `scripts/scan_shift.sh` |
| Scan enable | within the 50 ns shift period | 2.358 ns worst arrival, 0.917 ns worst slew, 513 buffers, fanout at most 8 | `scripts/scan_enable_report.tcl` |
| Register slots | within 2 um after repair | 0.000 um worst of 512 on the final database | `scripts/check_slots.tcl` |
| Outline and utilization | about 2:1, from 53% | ratio 1.98, 60.5% used at the end (fill aside), 2 chain hops of 250 um or more (limit 16) | `scripts/check_floorplan.tcl` |
| Four-state reset | no unknown control output | none | `scripts/xprop_reset.sh` |
| TopMetal2 | empty | no shape | `scripts/check_top_metal2.py` |

Closed: the specification, interface, review table, model, RTL and testbench; the
floorplan, lane areas, power grid, scan, clock tree, routing, GDS and ECO scripts; the
correlation of the flow's estimates with the sign-off parasitics (`runs/correlation.rst`);
every check of the sign-off command in the run above, and every own check.

Open and weak:

- Nothing of the sign-off is open. The items below are weaknesses, not misses.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`); they took over an
  hour on the trial GDS.
- Two mutants of the default draw survive: a synchronizer's first stage without reset (13),
  and a stuck bit of lane 0's slot count (112). The test plan argues both unobservable, by
  reading the RTL, with no proof run.
- The flow's estimates still read some long coupled nets up to 0.46 ns optimistic against
  sign-off, which the flow carries as a setup repair margin (specification, sizes and
  margins), measured on one database.
- 125 nets still join the two lane channels on the placed database, most of them register
  to register (`runs/lane-boundaries.rst`); the placer put the comb in lane 0's channel.
- The way back from the ring domain into the core in each scan chain has no lockup latch;
  its hold rests on the flow's repair and the sign-off command's `shift` mode.
- The locked limits give no driver or load for the ports and no budgets for the scan
  ports or the test modes; `signoff/cnp.toml` adds them from the specification.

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

The full sign-off, which takes about two hours from a clean checkout and runs outside CI:

    make signoff          # RECORD=1 also renews runs/signoff.csv

It builds every stage to GDS, runs the ECO stage on the routed database, then
`signoff run signoff/cnp.toml` on the ECO's layout and the project's own checks
(`scripts/signoff.sh`). It fails when the command fails or an own check fails that
`signoff/pending` does not list.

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

A stage runs again when the content of its inputs changes.

`make ci` passed on a clean checkout of commit bc9462b (7 passed, 0 failed, about 17
minutes on 15 cores); the later commits change only documents.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, test plan |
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
