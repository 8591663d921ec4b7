Sistrum-CNP verification
========================

The top-level testbench ``cnp_tb`` (``tb/cnp_tb.sv``, with its reference in
``tb/cnp_tb_pkg.sv``) instantiates ``cnp`` once as ``dut``, with no parameter
override, and drives every input port. It checks every output in every cycle:
each DAC word and ``dac_strobe``, ``m_axis_tvalid`` and the head beat on
``m_axis_tdata``, every nibble on ``ring_out`` and ``scan_out``. A run ends
with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason, followed by
``$error``.

Expected values come from two independent places. The cases in
``tests/cases`` are written by the bit-exact model and give the DAC words,
stream beats and served reads in order. The testbench also carries its own
reference of the specification, which it runs in every run, the case runs
included. Where the specification leaves the exact cycle of an event open,
the reference keeps every outcome that the specification allows and drops
one as soon as an output contradicts it. A run fails when no outcome is left.

Running the testbench
---------------------

The sign-off tool builds the testbench with Verilator and runs each entry of
``bench.plusargs`` in ``design.json`` from the repository root, with
``+period_ns=7.5`` added::

    signoff run signoff/cnp.toml --only lock,design,bench --out build/bench/signoff

Each run is selected by ``+test=NAME``. You can add ``+seed=N`` to change the
random stimulus of a directed run (default 1) and ``+trace`` to print every
ring write, merge and open outcome of the reference. ``+next=NAME`` plays the
model case NAME after the run's own case, following a pulse of both resets, and
``+cases=DIR`` reads the cases from DIR instead of ``tests/cases``. To rebuild
the directed model case after a change of ``TABLE_BITS`` or of the model, run::

    python3 tests/gen_directed.py

The 150 MHz grade runs the same twelve runs at 6.667 ns on its own cases, which
``--period-ns 6.667`` generates into ``tests/cases_g150``::

    signoff run signoff/cnp-g150-bench.toml --only design,bench -j 2 --out build/g150_bench

The ``handshake`` and ``capture`` runs keep their own ``clk`` periods.
``tests/cases_g150/README.rst`` gives the ``ring_clk`` phases that each run covers. At
6.667 ns six ``clk`` periods of 6,667 ps are 40.002 ns, so the ring phase drifts by 2 ps
every ring period, and no run holds one phase as a chip with one clock source would.

The testbench reads the table size from the outputs. It starts with one
outcome for each allowed ``TABLE_BITS`` (7, 8 and 9) and prints the one that
is left, so the same testbench runs on RTL and on netlists.

Clocks and resets
-----------------

``clk`` rises at every multiple of its period. The testbench chooses the
high time of ``clk`` and the phase of ``ring_clk`` that keep every edge of one
clock farthest from every edge of the other. At 7.5 ns ``clk`` is high for
2.5 ns and ``ring_clk`` rises 1.25 ns after a rising edge of ``clk``, so no two
edges come closer than 1.25 ns. With a 50 % duty cycle the falling edges of
``clk`` would meet the edges of ``ring_clk``.

Inputs are driven 1 ns after the rising edge that precedes the cycle they
belong to, and outputs are sampled at the same time.

Both resets are low from the start. ``ring_rst_n`` is released 10 ns after a
``ring_clk`` edge and ``rst_n`` 20 ring cycles later, 0.5 ns after a rising
edge of ``clk``, which makes that edge cycle 0 of a case. A reset asserted by
a directed run starts 2 ns after a ``clk`` edge and lasts 8 ``ring_clk``
periods, the specification's minimum. Time stamps are kept in picoseconds,
exactly, and the testbench fails when a stamp differs from its edge's time or
when a reset pin moves in the time step of a rising edge of ``clk`` or
``ring_clk``.

The testbench feeds ``clk`` to ``dut`` through its own gate, which only the
``capture`` run closes. It opens and closes in the low phase of ``clk``, so
the core sees whole cycles. The testbench keeps counting the edges of ``clk``
while the gate is closed, so cycle numbers and times keep their relation. A
reset asserted while the gate is closed finds the core as it was at the last
edge before the gate closed, and the reference takes it so.

How the testbench checks
------------------------

====================  ==========================================================
Output                Check
====================  ==========================================================
``dac_strobe``        high exactly 42 cycles after each accepted strobe, never
                      otherwise; accepted strobes follow the specification's
                      32-or-39-cycle rule
DAC words             the expected words at each ``dac_strobe``, unchanged in
                      every other cycle, 0 during reset and clearing
``m_axis_tvalid``     equal in every cycle to a model of the 8-entry FIFO
                      (beat of slot k entering at e10 + k, lane 0 first, room
                      counted at the start of the cycle)
``m_axis_tdata``      equal to the expected head beat in every cycle with
                      ``m_axis_tvalid`` high, and compared again at transfer
``ring_out``          every nibble two ring cycles after its input nibble: hop
                      minus 1 from every node, the check nibble XORed with
                      each change, the register's value in the data of a read
                      for this node and end nibble 5 once it is served, idle
                      outside frames, 0 in reset and until 14 idle nibbles
                      after it
``scan_out``          known (no X or Z) in every cycle out of reset; its value is
                      free in operation, 0 in the RTL and the chains' last
                      flip-flops in the stitched netlist
====================  ==========================================================

The reference applies ring writes with the specification's window: a channel
write becomes pending between one ring period plus two ``clk`` periods and
three ring periods plus four ``clk`` periods after the end nibble is sampled.
A lane acts on a write two edges after it became pending at the earliest, and
the slot is free one edge after the lane has taken the write, so a write that
arrives in that edge may find the slot taken or free.
The testbench of release 1.0 let a lane act one edge after the write became
pending and freed the slot at the edge of the take. The runs that sign-off and
CI use (seed 1) passed with it, but ``capture`` failed at seeds 2, 3, 5, 6, 7
and 8 and ``handshake`` at seed 4. With the timing above, ``capture`` and
``handshake`` pass at seeds 1 to 16 and the other runs at seeds 1 to 12. The
reference then keeps up to 52 open outcomes at once (``ring``, seeds 5 and 7),
against its limit of 64.

For timing that the specification does not state to the cycle, the
testbench uses the bounds below and keeps both outcomes inside them.

=======================================  =====================================
Event                                    Bound used by the testbench
=======================================  =====================================
end of macro clearing after ``rst_n``    cycle 19 at the earliest (two
                                         synchronizer stages and 16 cycles),
                                         found from the first beat of the
                                         first frame; cycle 24 at the latest,
                                         as the specification states
node sees ``rst_n`` released             one to four ring periods plus three
                                         ``clk`` periods after the release
four-phase handshake of a write          from five ring plus four ``clk``
                                         periods to ten ring plus eight
                                         ``clk`` periods
ring reset that may still lose a write   up to three ring plus four ``clk``
                                         periods after its end nibble; in
                                         ``capture`` until the core has
                                         taken it
direct write near a strobe               either order within two cycles
status bit seen by a read                open from three ring plus three
                                         ``clk`` periods before the last
                                         address nibble to the first data
                                         nibble leaving the node
=======================================  =====================================

A served read of STATUS or CONTROL is compared bit for bit, except for bits
that change inside that window. Each run prints how many served reads were
decided to the bit, and in the closure run's bench every one was.

Figures
-------

Every run prints the figures that it sees. The locked goals read those of
the ``workload`` run.

==========================  ====================================================
Figure                      Measurement
==========================  ====================================================
``cycles_per_sample``       mean spacing of ``dac_strobe`` pulses of consecutive
                            frames whose second strobe was offered 32 cycles
                            after the first
``cycles_per_beat``         cycles with ``m_axis_tready`` high in those frame
                            intervals, divided by the beats transferred of the
                            frames that open them
``latency_cycles``          largest distance from the edge that samples an
                            accepted strobe to its ``dac_strobe``
``latency_spread_cycles``   largest minus smallest of these distances
==========================  ====================================================

The two rate figures measure the block over frames that the stimulus offers
back to back. Pauses for ring loads, idle time and resets stay out of both, and
an interval whose first frame a reset cut short is left out too. Each case is
measured from its reset on, and a run that plays a second case prints the worse
of the two. The ``workload`` run fails when it has no such interval to measure.
The ``saturation`` run with ``+next=clip`` prints these lines
(``signoff run signoff/cnp.toml --only lock,design,bench``)::

    rates of case saturation over frames offered back to back, 65 of its 68 DAC words: cycles_per_sample 32.000 cycles_per_beat 8.000 over 260 beats
    rates of case clip over frames offered back to back, 124 of its 129 DAC words: cycles_per_sample 32.000 cycles_per_beat 8.000 over 496 beats
    rate figures: the worse case's, over frames offered back to back
    FIGURE cycles_per_sample 32.000
    FIGURE cycles_per_beat 8.000

Before this rule the same run printed 81.016 cycles per sample and 20.169 per
beat, because the ``clip`` case pauses its frames while ring writes set new
amplitudes and gains. A passing run can only give 32.000 cycles per sample,
since the latency is checked at exactly 42 cycles and an offer 32 cycles after
the last is always accepted. The beat figure follows the stimulus's
``m_axis_tready`` gaps and any beats lost to overrun.

Runs
----

The twelve runs took 7.5 s together on RTL in the closure run. With the reset
checks of the ``capture`` run and the reference's pending-write timing
described above, they took 10.1 s in the sign-off tool's bench check.

==============  ============  ===================================================
Run             Source        Content
==============  ============  ===================================================
``workload``    model case    every channel field and CONTROL loaded over the
                              ring, 192 frames 32 cycles apart, short ``tready``
                              gaps, writes merged into running frames, ignored
                              frames and reads; gives the figures and the
                              activity for power
``nulling``     model case    closed nulling loop through the plant model,
                              loop delay 3, tones at 100 kHz and 1.04 MHz
``saturation``  model case    carrier amplitudes 0x7FFF, 0x8000, 0xC000 and
                              0xFFFF, nullers at their extremes, full-scale ADC,
                              an integrator that clips and recovers before its
                              dump, early and late strobes, then the ``clip``
                              case after a pulse of both resets
                              (``+next=clip``)
``stall``       model case    ``tready`` low until beats are lost, one cycle in
                              which only lane 0 fits, STATUS read and cleared
``late``        directed      every channel turning, strobes 32, 39 to 45 and
                case          64 to 100 cycles apart, ignored strobes 1 to 31
                              and 33 to 38 cycles after an accepted one
``resets``      testbench     core reset alone in traffic (a write taken during
                              it, one at its end, one after it), the first strobe
                              in the first cycle after clearing, ring reset alone
                              inside a write frame, both resets together in
                              three release orders, a core reset after each of
                              the 44 edges of a frame with random ``tready``,
                              CONTROL read after a ring reset
``transfer``    testbench     a ring reset, then a core reset, in every core
                              cycle from 3 before to 63 after the end nibble of
                              a channel write, with frames running and idle;
                              every write lands whole or not at all; a ring
                              reset 0 to 200 ns after the end nibble of a
                              CONTROL write in 5 ns steps, each followed by a
                              CONTROL read against the value that the outputs
                              show the core runs on
``ring``        testbench     reads of every register and of unused addresses,
                              frames for nodes 1 to 15 further on, one corrupted
                              nibble in each position, other commands, frames
                              cut short upstream, frames back to back, a ring
                              reset after each nibble of a write followed by
                              writes that must be ignored
``config``      testbench     back-to-back writes, writes at random times racing
                              their channel's write-back, nuller writes merged in
                              the dump frame with nulling on, CONTROL, STATUS
                              and ID, writes to ID and unused addresses, a write
                              during a core reset and at the end of clearing,
                              reads for nodes further on
``handshake``   testbench     at a ``clk`` period of 100 ns: a write refused
                              while the core clears, a write refused while the
                              handshake is busy, a channel write dropped while
                              one is pending, every STATUS bit set, read and
                              cleared, a write during a core reset
``strobes``     testbench     strobes exactly 32 cycles apart, early, late,
                              accepted late and missing strobes with STATUS
                              reads, strobes during reset and clearing, 40
                              frames with ``tready`` at random duty, then
                              ``tready`` high only in the cycles in which beats
                              enter the FIFO, so that arrivals meet a transfer
                              at every fill level from 0 to 7
``capture``     testbench     mode ``capture`` (``test_mode`` = 1, ``scan_en`` =
                              0) at a ``clk`` period of 40 ns: channel fields and
                              CONTROL written and read over the ring, which now
                              runs on ``clk``, a core reset with ``clk`` stopped
                              at four points of a frame, frames after it, core
                              resets with ``clk`` stopped while a write waits
                              in the core's synchronizer, ring resets in each of
                              the five ``clk`` cycles after a carrier write's
                              end nibble with ``clk`` running and in cycles 2
                              and 3 with ``clk`` stopped, CONTROL read after a
                              ring reset
==============  ============  ===================================================

The ``handshake`` run uses a slow ``clk`` on purpose. At 7.5 ns a write's
handshake and its pending time both end within one ring frame, so
``config_overrun`` and a refusal for a busy handshake cannot occur.

The ``capture`` run sets ``clk`` to the ring's period of 40 ns, because in
this mode the node runs on ``clk`` while the testbench drives and samples the
ring on ``ring_clk``. With equal periods the node sees the same sequence of
nibbles. Every reset synchronizer is bypassed in this mode, so a reset of
the core with ``clk`` stopped reaches the core with no edge of ``clk`` in
between. Before that reset the testbench writes a carrier into every word of
lane 1 bank 0, so a word that the clearing misses shows on ``dac_carrier``.
The four core resets stop ``clk`` 4, 9, 13 and 22 cycles after a strobe. At 9
the frame before has loaded its sums at e41 and not yet its DAC words, so a
``dac_strobe`` left over from before the reset would show after it.

In this mode the node samples each nibble at the ``clk`` edge 10 ns before
the testbench's ring edge. A write's request can leave the node one edge after
the end nibble and takes one edge in each stage of the core's synchronizer,
so the core can take the write at the fourth edge at the earliest, which is
the first edge of the write's window. The specification has a ring reset in
test mode clear a request that the core has not taken, so the reference
drops the write unless the core can have taken it before the reset, or before
``clk`` stopped. The run resets the ring in the low phase of each of the
cycles 1 to 5 after a write's end nibble with ``clk`` running, and in cycles 2
and 3 with ``clk`` stopped from just before the reset to just after its
release. In cycle 2 the request sits in the synchronizer's first stage and in
cycle 3 in its second. Each write changes one channel's carrier amplitude by
0x1F00, and the other channels carry small amplitudes, so ``dac_carrier``
never saturates and shows a write that lands. The run fails if a write lands
in cycles 1 to 3. On the release RTL the writes of cycles 1 to 3 were lost
and those of cycles 4 and 5 landed, which places the core's take at the
fourth edge, as assumed above.

Two core resets with ``clk`` stopped in cycles 2 and 3 check the same for the
core's reset. The write does not appear after the clearing, and the next
STATUS write and channel write are taken, not refused, so no request or
acknowledge is left in the handshake.

The ``clip`` case in ``tests/cases`` checks the clip term of bit 39, which the block has
carried since release 1.3. The sign-off command takes at most twelve runs, so the case
plays in the ``saturation`` run after a pulse of both resets
(``+test=saturation +next=clip``). It makes each lane clip nuller I only, Q only and both,
positive at loop gains 0 and 14 and negative at 0 and 15, with and without an integrator
saturation at the same dump, with a merged ring write at the dump, and again with nulling
disabled on the same data. The generator stops unless the model gives every requested
clip. No other case changed when the term was added, because none has a clipped update
without an integrator saturation at the same dump (``runs/clip.rst``), so only the
``clip`` case sees the term.

Design review findings
----------------------

The findings of the design review and the runs that cover them:

=======  ==============================================  ===============================
Finding  Case                                            Covered by
=======  ==============================================  ===============================
R1       lane ADC sample copy constant over a frame;     ``workload`` (all channels, 32
         sample count carried with each slot             apart), ``late`` and ``strobes``
                                                         (late and missing strobes)
R2       carrier amplitude unsigned                      ``saturation`` (0x7FFF, 0x8000,
                                                         0xC000, 0xFFFF), ``resets``,
                                                         ``transfer`` (random amplitudes
                                                         from 0xC000)
R3       integrator clips and recovers before its dump   ``saturation`` (channel 5), the
                                                         overflow bit of every beat
R4       ring reset in each core cycle of a transfer     ``transfer``
R5       ring reset of this node and truncated frames    ``ring``, ``resets``
R6       a write during a core reset and one during      ``handshake``, ``config``,
         clearing, then a status read                    ``resets``
R9       a read to this node and one to no node          ``ring``, ``config``,
                                                         ``workload``
R11      loop-delay correction of the demodulation       ``nulling`` (converges at
         phase                                           100 kHz and 1.04 MHz), every
                                                         run with a loop delay above 0
R12      reset node forwards and acts on nothing until   ``ring``, ``resets``,
         it has seen 14 idle nibbles                     ``transfer``
R13      check nibble adjusted per hop                   ``ring`` (hop 0 to 15), every
                                                         forwarded frame
R14      FIFO overrun: stored beats unchanged, lane 0    ``stall``, ``handshake``
         kept, ``stream_overrun`` set
R15      capture test mode                               flow check in mode ``capture``
                                                         for timing, ``capture`` run for
                                                         the function
=======  ==============================================  ===============================

Findings R7, R8 and R10 concern timing, placement and the floorplan, and are
covered by the flow's reports, not by the testbench.

In ``transfer`` a write survives a ring reset from six core cycles after its
end nibble on, and is lost when the reset comes earlier. Both are allowed up
to three ring plus four ``clk`` periods after the end nibble, and in both the
testbench checks that no other data is ever written.

Limits
------

The testbench checks only what the ports show. It does not check
``m_axis_tdata`` while ``m_axis_tvalid`` is low, the rule that a STATUS set
wins over a clear in the same cycle (the ring cannot place a clear on a given
cycle), or the shift mode. ``scan_en`` is held at 0 in every run, and
``test_mode`` is 1 only in ``capture``. The bounds of the table above are
those of ``func``, apart from the ring reset in ``capture``. In ``capture``
the core leaves reset two cycles earlier, so that run sends no strobe and no
write in the first 30 cycles after a reset. Frames with a command other than
read or write are checked like any other frame, with the hop and check
adjusted. The chains are shifted by the scan shift simulation below, on the
netlist. A bound in the table above that is wider than the design needs makes
the check weaker near it, not wrong.

A write that the core refuses while clearing, taken after a ring reset has
begun, leaves ``write_refused`` at 0, because the ring reset clears the bit and
the node's side of the handshake, so the refusal never reaches the node. The ports then show what they
show for a write lost before the core's synchronizer, which the interface
allows, and the bench's reference keeps both outcomes until a read of STATUS
tells them apart. No run makes this case; it was found by reading the RTL.

Checks beside the testbench
---------------------------

The sign-off command judges the RTL, the netlists and the layout (``make signoff`` runs
it on the ECO's layout). The checks below cover what it does not measure. Each one exits
with an error when it fails or cannot run, and each, the tree report aside, was seen to
fail on a broken input.

==========================  ==================================================  ===========================
Check                       What it holds                                       Seen to fail on
==========================  ==================================================  ===========================
``scripts/scan_shift.sh``   random bits shifted through all eight chains of a   the unstitched netlist, a
                            gate-level netlist (Icarus, the kit's models, Q     swapped pair of scan
                            delayed by 100 ps so that no bit races through the  inputs, a wrong chain
                            clock tree) leave each ``scan_out`` after exactly   length, the bad copies of
                            the chain's length; eight chains, at most one       ``make scan-netlist-fault``
                            flip-flop apart; every flip-flop on a chain but     (a flip-flop off its
                            the unused spares and the spare flip-flops of a     chain, a used spare that
                            change table                                        no table names)
``scripts/xprop_reset.sh``  no control output is unknown after reset, in a      a lost reset, a short
                            four-state Icarus simulation                        clearing
``check_floorplan.tcl``     outline and utilization, macro rows and strips,     a database with moved
                            keep-outs, pin sides, scan swap, every chain        macros and pins, swapped,
                            traced from ``scan_in`` to ``scan_out`` (balance,   cut, inverted and
                            chain ends, polarity, lockup latches, hops),        unlatched chains, the
                            layers, supply pins and grid, lane register slots   misordered chains
``check_slots.tcl``         every scripted lane register within 2 um of its     a register moved 5 um
                            slot, on the placed and on the final database
``check_top_metal2.py``     no shape on TopMetal2 in the GDS, so the chip's     a GDS with one box added
                            rule TM2.bR holds trivially
``make report-tree``        clock insertion delay, skew and the macros' lead,   another database than the
                            each corner in a session of its own, at the final   sign-off report's, a
                            stage on the sign-off command's SPEF of the same    missing SPEF (otherwise a
                            database                                            report)
``check_tree.py``           register arrivals of ``clk`` within 0.35 ns at the  the routed database of
                            slow corner in every mode, from the tree reports    ``9e7aac1`` (0.684 ns), a
                                                                                missing report; it failed
                                                                                on release 1.0.1 at
                                                                                0.369 ns
``check_tree.py --lead``    each macro's clock arrival leads the ``clk``        release 1.1 (0.750 ns,
                            registers' mean by 0.8 to 1.0 ns at the slow        macros 0.165 ns apart),
                            corner in every mode, and the eight lie within      release 1.0.1 (1.014 ns),
                            0.10 ns of each other, from the same reports        reports without the macro
                                                                                lines
``check_tree.py --reach``   no register or macro clock pin lies more than       release 1.1 (527.5 um),
                            150 um (Manhattan) from the output that drives it   reports without the line
``check_spares.tcl``        spares by kind and island, every register within    the bad copies of
                            100 um of a complete island, every spare input      ``make check-spares-fault``
                            tied as planned, no spare output loaded, at most    (an input untied, an
                            8 loads a tie, no island missing; with change       output loaded, a cell
                            tables, exactly their cells used, and the           deleted or moved, a bad
                            distance to the nearest unused cell of each kind    plan line, a used cell
                            reported                                            that no table names, a
                                                                                named cell left unused
                                                                                or no spare)
``scan_enable_report.tcl``  ``scan_en`` reaches every scan enable pin through   a limit of 0.1 ns, a cut
                            a tree of fanout 8 within the 50 ns shift period    tree, a missing database
                            at the slow corner
``cross_nets.tcl``          counts the nets across the middle macro rows; with  a limit of 10 on the
                            ``CROSS_LIMIT`` it fails above it (a report in the  placed database of
                            sign-off run)                                       ``9e7aac1``, a missing
                                                                                database
``check_views.py``          the hand-off LEF, netlists and nine Liberty files   the seven bad copies of
                            agree on pins, directions and bus ranges, supplies  ``make check-views-fault``
                            are ``pg_pin`` groups, the LEF's size is the die's  (a pin removed, a
                            and the Liberty area, pins lie on the die edge and  direction flipped, a bus
                            use Metal2, Metal3 and TopMetal1 only, each mode's  narrowed, the size
                            views carry its clocks, periods and held pins       changed, a plain supply
                                                                                pin, a func view in
                                                                                place of a shift view,
                                                                                a wrong area)
``handoff_summary.py``      the hand-off reports' worst slacks and clock        a sign-off report of
                            arrivals agree with the sign-off command's on the   another database, a
                            same database within 5 ps                           report with one slack
                                                                                changed
==========================  ==================================================  ===========================

The scan shift simulation checks the chains' connections and order. It runs without
timing, so shift hold and the lockup latch's timing rest on the sign-off command's
``shift`` mode.

The chain list check (``tb/scan/scan_netlist.py``) counts apart the unused spare
flip-flops, which must be tied as the spare cell plan says, and the spare flip-flops that a
change table names, which it lists by name as not scan-tested. Every other flip-flop must be
on a chain. Release 1.2 left this check open, because it counted the 61 spare flip-flops.
The spares themselves are not tested by scan: a stuck-at fault in a spare cell shows only
once a metal fix uses it, and a fix's new logic must be covered by a functional test.

Release 1.0
-----------

The release run (``runs/release.rst``) is one ``make signoff`` on a clean checkout of
``10685cb``, whose RTL is the release's. The table gives what ran on which form of the
design in that run.

==================================  ==============================================================
Run                                 Design
==================================  ==============================================================
the twelve testbench runs           RTL, with line and branch coverage
the default draw of 30 mutants      RTL
the twelve runs, from four start    synthesized netlist and final netlist (24 runs)
states each
equivalence                         final netlist against synthesized netlist, with ``scan_en``
                                    and ``test_mode`` at 0
crossings and structure             synthesized netlist
scan shift simulation               final netlist, eight chains
four-state reset simulation         RTL
floorplan, slots, TopMetal2,        final database and GDS
clock tree and scan enable checks
``make handoff`` view check and     hand-off views of the final database
timing comparison
==================================  ==============================================================

The model's tests and ``signoff run --early`` on the placed database run in CI, not in
``make signoff``. They ran on the release candidate in a CI run on a clean checkout of ``10685cb`` (7 of
7 steps passed).

Release 1.0.1 keeps the layout of release 1.0 and changes the testbench. Its sign-off run
(``runs/release-1.0.1.rst``) is one ``make signoff`` on a clean checkout of the release
1.0.1 candidate ``687c22d`` with an empty build folder. It rebuilt every stage, gave the
databases of release 1.0 byte for byte, and repeated every row of the table above with the
new testbench. The ``--seed 2`` draw of mutants ran on the release RTL with the new
testbench (see below), ``make drc-full`` ran the kit's main and extra DRC rules on the
rebuilt GDS, and CI passed on a clean checkout of ``687c22d`` (7 of 7 steps).

Release 1.1 keeps the RTL and the testbench of release 1.0.1 and builds a new clock tree
(``runs/release-1.1.rst``). Its sign-off run is one ``make signoff`` on a clean checkout of
the release 1.1 candidate ``28dba67`` with an empty build folder; it repeated every row of
the table above, with the macro lead check added, and every own check passed. The
``--seed 2`` draw of mutants was not run again, because neither the RTL nor the testbench
changed.

Not run on any release: a simulation with annotated delays, the testbench in
``shift`` mode (the scan shift simulation checks the chains without timing), any proof of
the surviving mutants, the kit's density rules, and a chip-level timing run with the
Liberty views.

Surviving mutants
-----------------

The sign-off tool draws its mutants from the text of the RTL, so a draw stays
the same while the RTL does. Both draws were run on the release RTL with this
testbench, from a clean clone, each with a folder of its own as ``DIR``::

    signoff run signoff/cnp.toml --only bench,coverage,mutants -j 4 --out DIR
    signoff run signoff/cnp.toml --only mutants --seed 2 -j 4 --out DIR

=========  ===============  ===============  ==================
Draw       All mutants      Control          Survivors
=========  ===============  ===============  ==================
default    29 of 30 caught  18 of 20 caught  17, 104, 106
seed 2     29 of 30 caught  18 of 20 caught  12, 107, 110
=========  ===============  ===============  ==================

In the first run all twelve testbench runs passed, and the runs together
covered 100 % of the lines (636) and of the branches (228). The ring node's
copy of the control register, which now takes the core's register on a
crossed toggle, moved the default draw: its three survivors all lie in that
copy. Before that change the default draw caught 30 of 30 and 19 of 20
(survivor 112), and the ``--seed 2`` draw gave the figures above. With the
testbench of the release, the default draw caught 29 of 30 in the release run
(survivor 13), and the ``--seed 2`` draw, run on the same RTL, 27 of 30 and 18
of 20 (survivors 6, 8, 12, 107 and 110). The ring resets of the ``capture``
run now catch 13 (``u_config.u_request_sync.sync_stage1`` never reset) and 8
(``test_mode`` stuck at 0 as the condition in ``core_link_rst_n``), and its
core reset 9 cycles into a frame catches 6 (``u_comb.total_full`` never reset).
The tool set aside mutants 9, 13 and 97 of the ``--seed 2`` draw (``s2_negate``
and ``rd_dump`` without reset, and a clock gate's test enable stuck at 1),
because they show only in scan mode, and drew others in their place. The
earlier ``--seed 2`` draw was taken on the RTL before the stream FIFO's head
register and the lane sums, and its numbers do not carry over.

The survivors are listed below. For each, the reasoning after the table shows
why no port can show it under the inputs that the specification allows. No
proof was run.

=======  =======  ==============================================================
Draw     Number   Mutant
=======  =======  ==============================================================
default  17       ``u_ring.control_toggle_seen`` stuck at 1
default  104      ``u_ring.u_control_toggle_sync.sync_stage2`` is never reset
default  106      ``u_ring.control_toggle_seen`` stuck at 0
seed 2   12       ``u_core_ring_reset.sync_stage2`` stuck at 1
seed 2   107      ``write_taken`` stuck at 0 in the ``~write_taken`` term of
                  ``u_lane0.write_pending``
seed 2   110      ``u_lane0.write_pending`` is never reset
=======  =======  ==============================================================

The node's copy of the control register
  The copy loads only the core's register, which holds still from one
  accepted write to the next. With ``control_toggle_seen`` stuck at 1 the
  copy loads at every ring edge while the synchronized toggle is 0, and with
  it stuck at 0 while the toggle is 1. Either way the copy still holds the
  core's value at every edge from four ``ring_clk`` periods after a write on,
  and after every other write it takes the new value up to two edges sooner
  than the design. The specification bounds only how late a read may show
  an accepted write, so no port test can tell these two from the design.
  Without a reset of the synchronizer's second stage, that stage follows the
  first stage's reset value within one ``ring_clk`` edge of a core reset,
  which lasts at least 8; a stale 1 there only makes the copy load the
  cleared register once more. No port changes for any of the three.

A lane's slot count (survivor 112 of the earlier default draw)
  With bit 3 of lane 0's ``sum_slot`` stuck at 1 the count reads 8 to 15 and
  24 to 31 in each half frame, so lane 0's ``sum_full`` also pulses after
  slot 15 and the comb's copy of lane 0's sums loads a partial sum. The DAC
  registers load only when both lanes' ``sum_full`` are high, and the copy
  loads again with the full sum at e41, before the DAC registers load at e42.
  No port changes. The mutated netlist carries no assertion, so an RTL
  assertion would not catch it either.

Link reset of the write handshake
  A ring reset clears ``request`` at once. The core side needs no reset of
  its own for that, because ``request_sync`` and ``acknowledge`` follow the
  falling request within three ``clk`` edges, long before the node has seen
  the 14 idle nibbles after which it can raise ``request`` again. With the
  core's copy of the ring reset stuck inactive, a request already in the
  core's synchronizer is still taken, as in the design, whose two-edge delay
  exists for that. In ``capture`` the copy is bypassed to the pin. So
  ``u_core_ring_reset.sync_stage2`` stuck at 1 changes no port.

  In ``capture`` the design also bypasses the two-edge delay, so a ring reset
  loses a request that sits in the core's synchronizer, as the specification
  states. A first stage without reset delivers the request when ``clk`` is
  stopped during the reset, and ``test_mode`` stuck at 0 keeps the delay and
  delivers it with ``clk`` running. The ``capture`` run's ring resets in
  cycles 2 and 3 after the end nibble catch both, each of the two cycles on
  its own.

A lane's copy of the pending write
  With ``write_taken`` stuck at 0 in lane 0's copy, the copy stays set for one
  edge after the lane has taken the write, until the returned ``cfg_taken``
  clears it. After a merge the next slot belongs to another channel and the
  pipeline is busy, so the copy does nothing. After a direct write the lane
  writes the same value into the same field once more, or nothing when a
  frame starts, and returns ``cfg_taken`` a second time. The core's slot is
  already free by then, and a write that arrives at that edge is still
  loaded, because loading wins over the clear.

  Without its reset the copy keeps its value through a core reset only when
  ``clk`` is stopped, because otherwise it loads the cleared ``cfg_pending``
  at the first edge. In ``capture`` it can then stay at 1 for the first edge
  after the reset. The copy's channel, field and value are reset, so the lane
  can at most write zero into the increment of channel 0, which the clearing
  that follows writes anyway, and its extra ``cfg_taken`` clears a slot that
  is already clear. No port changes for either mutant.
