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
ring write, merge and open outcome of the reference. To rebuild the directed
model case after a change of ``TABLE_BITS`` or of the model, run::

    python3 tests/gen_directed.py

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
periods, the specification's minimum.

The testbench feeds ``clk`` to ``dut`` through its own gate, which only the
``capture`` run closes. It opens and closes in the low phase of ``clk``, so
the core sees whole cycles. The testbench keeps counting the edges of ``clk``
while the gate is closed, so cycle numbers and times keep their relation.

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
                                         periods after its end nibble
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
``cycles_per_sample``       mean spacing of ``dac_strobe`` pulses
``cycles_per_beat``         cycles with ``m_axis_tready`` high between the first
                            and the last transfer, divided by the transfers
                            after the first
``latency_cycles``          largest distance from the edge that samples an
                            accepted strobe to its ``dac_strobe``
``latency_spread_cycles``   largest minus smallest of these distances
==========================  ====================================================

Runs
----

The twelve runs took 7.5 s together on RTL in the closure run.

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
                              dump, early and late strobes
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
                              every write lands whole or not at all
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
                              during a frame (three slots), frames after it,
                              CONTROL read after a ring reset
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
those of ``func``. In ``capture`` the core leaves reset two cycles earlier,
so that run sends no strobe and no write in the first 30 cycles after a
reset. Frames with a command other than read or write are checked like any
other frame, with the hop and check adjusted. The chains are shifted by the
scan shift simulation below, on the netlist. A bound in the table above that
is wider than the design needs makes the check weaker near it, not wrong.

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
                            clock tree) leave each ``scan_out`` after exactly   length
                            the chain's length; eight chains, at most one
                            flip-flop apart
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
``make report-tree``        clock insertion delay, skew and the macros' lead,   (a report; it fails only
                            each corner in a session of its own                 when it cannot run)
``check_tree.py``           register arrivals of ``clk`` within 0.35 ns at the  the routed database of
                            slow corner in every mode, from the tree reports    ``9e7aac1`` (0.684 ns), a
                                                                                missing report
``scan_enable_report.tcl``  ``scan_en`` reaches every scan enable pin through   a limit of 0.1 ns, a cut
                            a tree of fanout 8 within the 50 ns shift period    tree, a missing database
                            at the slow corner
``cross_nets.tcl``          counts the nets across the middle macro rows; with  a limit of 10 on the
                            ``CROSS_LIMIT`` it fails above it (a report in the  placed database of
                            sign-off run)                                       ``9e7aac1``, a missing
                                                                                database
``check_views.py``          the hand-off LEF, netlists and Liberty files agree  the five bad copies of
                            on pins, directions and bus ranges, supplies are    ``make check-views-fault``
                            ``pg_pin`` groups, the LEF's size is the die's,     (a pin removed, a
                            pins lie on the die edge and use Metal2, Metal3     direction flipped, a bus
                            and TopMetal1 only                                  narrowed, the size
                                                                                changed, a plain supply
                                                                                pin)
``handoff_summary.py``      the hand-off reports' worst slacks and clock        a sign-off report of
                            arrivals agree with the sign-off command's on the   another database, a
                            same database within 5 ps                           report with one slack
                                                                                changed
==========================  ==================================================  ===========================

The scan shift simulation checks the chains' connections and order. It runs without
timing, so shift hold and the lockup latch's timing rest on the sign-off command's
``shift`` mode.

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

Not run on the release: a simulation with annotated delays, the testbench in ``shift``
mode (the scan shift simulation checks the chains without timing), the ``--seed 2`` draw
of mutants, any proof of the two surviving mutants, the kit's extra DRC rules, and a
chip-level timing run with the Liberty views.

Surviving mutants
-----------------

The sign-off tool's mutants that no run catches are listed below with the
draw that contains them (default draw, and ``--seed 2``). The default draw is
that of the bench run of the RTL with the lane sums (``966e3ad``): 29 of 30
caught and 19 of 20 control mutants caught, with survivors 13 and 112. The
``--seed 2`` draw was taken on the frozen RTL before the stream FIFO's head
register and the lane sums, and its survivors there were not drawn again;
``u_comb.pair_valid`` no longer exists. For each, the reasoning after the table
shows why no port can show it under the inputs that the specification allows,
or why the specification allows both outcomes. No proof was run.

=====  =======  ================================================================
Draw   Number   Mutant
=====  =======  ================================================================
1      13       ``u_config.u_request_sync.sync_stage1`` is never reset
1      112      ``u_lane0.u_sum.sum_slot[3]`` stuck at 1
2      7        ``test_mode`` stuck at 0 as the condition in ``core_link_rst_n``
2      8        ``u_lane0.u_synth_sine.s2_negate`` is never reset
2      11       ``u_core_ring_reset.sync_stage2`` stuck at 1
2      12       test enable of ``u_lane1.u_gate_s3`` stuck at 1
2      90       ``u_comb.pair_valid`` is never reset (RTL before the lane sums)
2      96       ``u_lane0.rd_dump`` is never reset
2      106      ``u_config.acknowledge`` is never reset
=====  =======  ================================================================

A lane's slot count
  With bit 3 of lane 0's ``sum_slot`` stuck at 1 the count reads 8 to 15 and
  24 to 31 in each half frame, so lane 0's ``sum_full`` also pulses after
  slot 15 and the comb's copy of lane 0's sums loads a partial sum. The DAC
  registers load only when both lanes' ``sum_full`` are high, and the copy
  loads again with the full sum at e41, before the DAC registers load at e42.
  No port changes. The mutated netlist carries no assertion, so an RTL
  assertion would not catch it either.

Registers on a lane's gated clocks
  ``s2_negate`` loads on the S2 clock gate and is read only by the table's
  output register on the S3 gate. ``rd_dump`` loads on the RD gate and is
  read only by ``s1_dump`` on the S1 gate. With ``scan_en`` at 0 the later
  gate opens at an edge only when its valid bit is high, and that bit (which
  is reset) rises only at an edge at which the earlier gate was open. Every
  load of the reader therefore follows a load of the register since the last
  reset, so its reset value is never read. Only ``scan_en`` = 1 opens a gate
  on its own. That is the ``shift`` mode, in which the netlist's flip-flops
  form scan chains that the RTL does not have, so no run applies it.

  With the test enable of the S3 gate stuck at 1, S3 also loads in cycles
  without a slot. S2 and the ADC copy load only in cycles that are followed
  by an S3 load of the design, so such an extra load takes the values that
  S3 already holds, or values that S4 does not read before S3 loads again.

Ungated registers cleared by the clock
  ``u_comb.pair_valid`` and ``u_config.acknowledge`` load at every ``clk``
  edge, from a register that the same reset clears. Without their own reset
  they are 0 after the first edge of a reset. In ``func`` the core leaves
  reset two edges after ``rst_n`` rises, so they are 0 by then. In
  ``capture`` a reset with ``clk`` stopped can leave either at 1 for the
  first edge after it. A stale ``pair_valid`` adds zero terms (the term
  registers are reset) and moves ``sum_slot`` to 1, which slot 0 of the
  next frame reloads before ``dac_strobe`` can follow. A stale
  ``acknowledge`` falls at that first edge, and the node sees it for two
  edges. After a core reset a write in those edges is refused either way,
  because the core still clears, and after a ring reset the node has 14
  idle nibbles to see before it can take a write.

Link reset of the write handshake
  A ring reset clears ``request`` at once. The core side needs no reset of
  its own for that, because ``request_sync`` and ``acknowledge`` follow the
  falling request within three ``clk`` edges, long before the node has seen
  the 14 idle nibbles after which it can raise ``request`` again. With the
  core's copy of the ring reset stuck inactive, a request already in the
  core's synchronizer is still taken, as in the design, whose two-edge delay
  exists for that. With ``clk`` stopped the design's delayed reset does not
  act either. So ``u_core_ring_reset.sync_stage2`` stuck at 1 changes no
  port.

  Without the reset of the request synchronizer's first stage, the stage
  keeps sampling ``request`` during the core side's link reset, while the
  second stage and the acknowledge stay cleared. It differs from the design
  only at the first edge after that reset ends. In ``func`` a core reset
  clears ``request`` at once, and the node can raise it again only after its
  own reset synchronizer has released, at least one ``ring_clk`` period
  after ``rst_n`` rises. The core's link reset ends four ``clk`` edges after
  ``rst_n`` rises, 30 ns at 7.5 ns, so before that. At a slower ``clk`` the
  mutant can see the request one edge early, while the core still clears,
  so the write is refused either way, one ``clk`` period earlier. After a
  ring reset the node raises no request before it has seen 14 idle nibbles,
  long after the core's link reset has ended.

  In ``capture`` every reset reaches the link at its pin, and the design
  also bypasses the two-edge delay of the ring reset into the core. A ring
  reset then loses a request that sits in the core's synchronizer. Both
  mutants of this group can deliver it instead: the first stage's lost reset
  when ``clk`` is stopped during the reset, and ``test_mode`` stuck at 0,
  which keeps the delay. In ``capture`` the specification has the request
  cleared, and these mutants deliver it. The testbench accepts both outcomes
  of a ring reset near a handshake in every mode, so it cannot tell them
  apart, and this is a known weakness of the testbench. Both mutants otherwise move the handshake by one or two
  ``clk`` edges, inside the timing that the specification gives.
