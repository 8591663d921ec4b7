# Sistrum-CNP

Sistrum-CNP is the carrier and nulling processor of a frequency-multiplexed
bolometer readout chip. It synthesizes 64 carrier and 64 nuller tones,
demodulates the ADC stream at each carrier, closes a digital active nulling
loop for every channel, and sends the decimated I and Q out on an
AXI4-Stream. Two time-multiplexed lanes serve the 64 channels from eight
64x64 SRAM macros. Configuration arrives on a 4-bit daisy-chained ring. The
block is flat, in IHP SG13G2, at 133.3 MHz.

![Routed layout](runs/routed.png)

The picture is the routed layout after the ECO: the eight macros in four rows, the lane
channels between them, and the Metal5 and TopMetal1 straps.

## Status

The RTL is frozen (the RTL of e5b015d with `TABLE_BITS` 7, and one later change with its
reason in 6ef491b), and the outline is frozen at a core of 1,761.60 x 880.74 um (die
1,771.20 x 895.86 um), sized from 53% starting utilization. The whole flow runs to GDS
with scan, the clock tree, routing, fill and a scripted ECO, and `make signoff` runs the
full sign-off and the project's own checks. The design is **not signed off**: the last
run ended `SIGNOFF OPEN` with one setup miss, its slew and load misses and one clock pin
listed in `signoff/pending`. The sign-off tool is the installed `signoff` command; only
its `SIGNOFF PASS` counts as signed off. This is a flat block, so its own timing is its
flat timing.

Figures from the second `make signoff RECORD=1` run, made with the files of commit 9e7aac1
(`runs/first-signoff.rst`, `runs/signoff.csv`):

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Samples | one every 32 cycles | 32.0 cycles | bench `workload` |
| Stream beats | one every 8 cycles | 7.784 cycles | bench `workload` |
| Latency, strobe to DAC | at most 43, constant | 42, spread 0 in every run | bench, all 12 runs |
| Setup, every mode and corner | no negative slack | -0.925 ns in `func` at the slow corner, 2 endpoints (open) | signoff slack |
| Hold, every mode and corner | no negative slack | +0.029 ns worst | signoff slack |
| Slew, load, fanout | Liberty's and the SDC's | 15 pins over slew, 23 over load (open) | signoff electrical |
| Clock-pin slew at typical | 150 ps | 322.74 ps at one pin (open) | signoff clocks |
| Static IR drop | 2% per rail | 0.12% VDD, 0.11% VSS | signoff ir |
| DRC, LVS, antennas, routing | clean | pass (the kit's extra DRC rules left out) | signoff drc, lvs, antenna, routing |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (one survivor) | signoff mutants |
| Gate-level bench | every run | 24 of 24 | signoff gatesim |
| Scan chains | eight, balanced | 8 of 403 or 404, shift passes on the final netlist | `scripts/scan_shift.sh` |
| Register slots | within 2 um after repair | 0.000 um worst of 512 on the final database | `scripts/check_slots.tcl` |
| Outline and utilization | about 2:1, from 53% | ratio 1.98, 59.2% used at the end (fill aside) | `scripts/check_floorplan.tcl` |
| Four-state reset | no unknown control output | none | `scripts/xprop_reset.sh` |
| TopMetal2 | empty | no shape | `scripts/check_top_metal2.py` |

Closed: the specification, interface, review table (every finding has a passing test or
report), model, RTL and testbench; the floorplan, power grid, scan, clock tree, routing,
GDS and ECO scripts; crossings, equivalence, DRC, LVS, IR drop and power in the sign-off.

Open (each in `signoff/pending` with its figure and cause):

- Setup misses 0.925 ns at two endpoints, and 15 pins exceed the slew limit and 23 the
  load limit, all on nets between the two lane channels. The placer put some lane 1
  registers in lane 0's channel, so their wires pass through one of the three ways
  across the middle macro rows. The ECO can size cells on extracted parasitics but not
  buffer them. One clock pin among those registers has 322.74 ps of slew.
- Holding each unit's registers in its area fixed that placement but overflowed the
  global route over the middle macro rows (801 and more), so it is off
  (`runs/unit-areas.rst`).
- The floorplan check counts 18 scan-chain hops of 250 um or more, against 16.
- The register clock tree is the tree builder's, not a designed trunk up the gap; the
  macros' branch runs up the gap with a lead of 1.03 ns at the slow corner.
- The kit's extra DRC rules are not run.
- One mutant of the default draw survives (a synchronizer's first stage without reset);
  the test plan argues it unobservable, by reading the RTL, with no proof run.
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
| `make power-sources` | regenerate the supply feed points in `signoff/cnp.power.toml` |
| `scripts/scan_shift.sh` | scan shift simulation of a gate-level netlist |
| `scripts/xprop_reset.sh` | four-state reset simulation in Icarus |
| `make image` | picture of the placed database |
| `python3 model/gen_cases.py` | regenerate the model's test cases |

A stage runs again when the content of its inputs changes.

`make ci` passed on a clean checkout of commit 7375317 (7 passed, 0 failed, about 16
minutes on 15 cores). On 9e7aac1 it had failed the floorplan step on the scan chains'
hops, which are now listed as open.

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
