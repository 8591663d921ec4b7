Design review
=============

The design was reviewed twice by reading it against the requirements, and the clock
power work added its own findings. Each finding below gives the failing case, its
severity, the fix that the specification took, and the test or run that covers it. A
finding stays open until its test exists and passes. The bench runs named here passed in
the sign-off command's bench check of the closure run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 30 14 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - A lane copy of the ADC sample that loads early changes when the next
       strobe comes 32 cycles later, while the last slots of the frame still
       form their products. They would demodulate the next sample with this
       frame's phase. The sample count moves on in the same way.
     - The lane copy loads at e4 and holds to e36. Sample count, channel 0
       mark and dump decision travel with each slot.
     - bench runs ``workload``, ``late`` and ``strobes``
     - closed
   * - R2
     - high
     - An unsigned carrier amplitude from 0x8000 up read as negative in a
       signed multiplier gives a wrong carrier term.
     - The carrier multiplier is 17 x 16 with the amplitude zero-extended.
     - bench run ``saturation``; model tests
     - closed
   * - R3
     - medium
     - An integrator that clips in mid-accumulation and recovers before its
       dump leaves no trace, because the word has no spare bit.
     - Each lane keeps 32 sticky overflow flags in flip-flops.
     - bench run ``saturation``
     - closed
   * - R4
     - high
     - A ring reset while a write request sits in the core's synchronizer
       clears the held address and data, so the core writes zero to channel 0.
     - The held address and data register has no reset.
     - bench run ``transfer`` (ring reset in each core cycle of a transfer)
     - closed
   * - R5
     - high
     - A ring reset in mid-frame lets the next node take a truncated write, and
       a node leaving reset mid-frame can parse a payload nibble as a start.
     - Frames end with a check nibble and a fixed end nibble. After reset a
       node waits for 14 idle nibbles.
     - bench runs ``ring`` and ``resets``
     - closed
   * - R6
     - medium
     - ``write_refused`` kept in the core is held at 0 during a core reset, so a
       write dropped then leaves no trace.
     - ``write_refused`` lives in the ring domain.
     - bench runs ``handshake``, ``config`` and ``resets``
     - closed
   * - R7
     - medium
     - The macros' write pins need 0.85 to 1.06 ns of hold at the slow corner.
       With the macro clock only 0.3 ns early every write pin fails hold.
     - The macros' clock leads the lane registers by 0.8 to 1.0 ns, and hold
       repair makes up the rest.
     - routed timing at both corners (``make report-tree`` on the ECO's
       database of the first sign-off run): write-pin hold +0.363 ns slow and +0.205 ns fast (``A_DIN``),
       read to S1 +1.945 ns slow and +5.489 ns fast, lead 1.031 and 0.618 ns
     - closed
   * - R8
     - medium
     - A scan flip-flop is wider than the macro's 11.24 um pin pitch, so slots
       in one row overlap and the legalizer breaks the 2 um slot target.
     - Each stage takes two rows, even and odd bits; S1 sits at the channel's
       centre line.
     - register slot check on the final database of the closure run, after
       repair and the ECO: 512 of 512 at 0.000 um
     - closed
   * - R9
     - low
     - With two-cycle forwarding the addressed node learns of its address after
       the command has left, so a read response cannot be marked, and a read to
       a missing node looks served.
     - The addressed node writes the end nibble's served code and recomputes
       the check.
     - bench runs ``ring``, ``config`` and ``workload``
     - closed
   * - R10
     - low
     - Two macros, the west strip and the gap leave about 121 um of a 1,750 um
       core for the east strip, not 150 um.
     - The east strip is about 120 um, and its logic moves into the channels'
       east ends if the frozen core is narrower.
     - floorplan check in CI (``make check-floorplan``: strips of 30.24,
       30.08 and 132.32 um on the frozen core of 1,761.60 x 880.74 um)
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 30 14 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R11
     - high
     - A nuller word reaches the ADC two or more frames later, where the
       demodulation phase has moved on by that many increments. The dumped I
       then responds to nuller I as cos(D x phase step), which is negative for
       carriers near a quarter turn per sample, so the loop diverges there.
     - The demodulation phase is the synthesis phase minus ``loop_delay``
       times the increment, with two more table lookups per lane.
     - bench run ``nulling``; model test of the delay contrast
     - closed
   * - R12
     - high
     - A node that has just been reset forwards without decoding and so does
       not decrement the hop count, which makes the next nodes act on frames
       meant for others.
     - A node holds ``ring_out`` idle after reset until it has seen 14 idle
       nibbles, then forwards and decodes together from a frame boundary.
     - bench runs ``ring``, ``resets`` and ``transfer``
     - closed
   * - R13
     - medium
     - The hop count changes at every node but the check nibble's update was
       not defined. Either reading breaks: unchanged, the next node drops
       every write; recomputed, a corrupted frame becomes valid.
     - The check is the XOR of nibbles 0 to 10, and a passing node XORs it
       with its own hop change, so a wrong check stays wrong.
     - bench run ``ring`` (hops 0 to 15); model test
     - closed
   * - R14
     - medium
     - A full stream FIFO had no defined behaviour, and a lost beat was not
       reported.
     - Stored beats never change. Arriving beats that find no room are lost,
       lane 0's kept when one fits, and ``stream_overrun`` is set.
     - bench runs ``stall`` and ``handshake``
     - closed
   * - R15
     - medium
     - In scan capture both domains run from ``clk``, but neither ``func`` nor
       ``shift`` times the paths from the ring domain's held data into the
       core, so hold can fail there unseen.
     - A ``capture`` mode (``test_mode`` = 1, ``scan_en`` = 0, ``clk`` at
       50 ns) joins the constraints, hold repair and sign-off.
     - sign-off timing in mode ``capture`` at every corner in the closure run:
       setup +2.787 ns and hold +0.029 ns worst
     - closed

Lane boundary review
--------------------

The change that made every path between a lane and the rest of the core start
at a register (per-lane sums, frame copies and pending-write copies) was
reviewed against the requirements and the specification once its RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 30 14 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R16
     - medium
     - 56 signal nets still reach both lanes (``adc_sample``, the CONTROL
       fields, the pending write, the ``adc_strobe`` pin), so they still
       cross the middle macro rows, and the specification did not say so.
     - Each of them leaves a register or a pin and ends at a copy register in
       each lane, so the wire has the whole cycle. The specification states
       this and the count.
     - ``scripts/cross_nets.tcl`` on the placed database of ``f26db99``:
       each configuration and ADC sample net that joins the channels runs
       from a register to the lanes' copy registers
     - closed
   * - R17
     - low
     - The shared frame unit's sample counter, unused at the top, was held by
       a keep attribute with its incrementer and clock gate.
     - The counter has no keep attribute. Each copy is clocked by its own
       gate, so synthesis cannot merge the lanes' counters.
     - synthesized netlist of ``a923308``: no ``u_frame.sample_count``
       flip-flop, the lanes' eight remain
     - closed
   * - R18
     - low
     - The chains grow to about 429 flip-flops, but the specification and the
       README still gave 403 or 404.
     - The README gives the lengths of the final netlist. The specification
       gives only that they differ by at most one.
     - ``scripts/scan_shift.sh`` on the final netlist of the closure run
       (chains of 428 and 429)
     - closed
   * - R19
     - low
     - A channel write pending at the last edge of a frame's pipeline freed
       the core's slot one edge early in the model (the lane's copy edge was
       left out), which would misclassify a following write as accepted.
     - The model frees the slot one edge after the later of the frame's end
       and the lane's copy.
     - model test ``test_write_pending_at_the_frame_end_frees_after_the_lane_copy``
     - closed


Clock power findings
--------------------

Findings of the clock power work of release 1.1 (clock power run record), each with the
run that now checks it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 30 14 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R20
     - medium
     - The tree settings gave the tree builder no buffer list, so it took the strongest
       buffer, ``sg13g2_buf_16``, for all of its 1,116 buffers. The clock network took
       9.79 of the block's 24.65 mW, and the 60 um clusters held 5.3 registers, not 8,
       because eight neighbouring register slots span 78.7 um.
     - The sized tree (flow variant ``sized``): ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with
       clusters of 8 within 90 um, clock gates at the middle of their registers, far
       registers given nearer leaves, and balance cells behind the gates. The power targets
       stand as goals of the sign-off configuration.
     - ``make signoff``: the sign-off command's goals ``clock_power_mw`` (at most 6.5) and
       ``power_mw`` (at most 22.0), 4.76 and 19.55 mW in the release 1.1 run;
       ``make clock-power`` splits the clock group
     - closed
   * - R21
     - medium
     - The register clock spread was judged on the flow's own extraction, where it read
       0.343 ns against 0.35, while the sign-off parasitics, with 12% more capacitance at
       the slow corner, gave 0.369 ns.
     - The spread check reads the sign-off command's SPEF of the judged database, and each
       tree plan is judged at global route on layer RC fitted to that extraction, which read
       the release's spread within 0.02 ns of sign-off.
     - own check ``tree_spread`` in ``make signoff`` (``make report-tree`` at ``6_final``,
       ``scripts/check_tree.py``): 0.252 ns in every mode in the release 1.1 run
     - closed
   * - R22
     - low
     - The macro lead was set on placement parasitics: delay cells stopped at 0.940 ns at
       the tree stage, and routing took it to 1.014 ns at sign-off, over the
       specification's 0.8 to 1.0 ns. No check read the lead after routing.
     - ``make signoff`` checks the lead on the sign-off parasitics in every mode. The sized
       tree hangs the macro branch on the channel tap and sizes it for a lead under 0.92 ns
       at the tree stage.
     - own check ``macro_lead`` in ``make signoff`` (``scripts/check_tree.py --lead``),
       which failed on release 1.0.1 (1.014 ns): 0.822 ns in the release 1.1 run
     - closed

Release 1.1 findings
--------------------

Findings of the release 1.1 records and of the metal-fix needs of the chip, each with the
run that now checks it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 30 14 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R23
     - high
     - The block had no spare cells. Once the base layers are on masks, any change of
       function, however small, needs a new placement and a full mask set.
     - 61 islands of spare gates, a scan flip-flop and ties (specification, spare cells),
       inserted after placement by ``flow/spares.tcl``, every register within 100 um of
       a complete island, every input tied, every output open. A metal-only change was
       rehearsed on a copy of the release database.
     - own check ``spares`` in ``make signoff`` (``scripts/check_spares.tcl``), which
       fails on nine bad copies (``make check-spares-fault``); the rehearsal's frozen
       sign-off (``runs/rehearsal.rst``)
     - closed
   * - R24
     - medium
     - The macro lead was checked on the mean of the eight macros. At sign-off their own
       arrivals spread by 0.165 ns, so the latest macro led the registers by 0.750 ns,
       under the 0.8 ns floor, while the check passed at 0.822 ns.
     - The check reads each macro and fails on one outside 0.8 to 1.0 ns or on macros
       more than 0.10 ns apart. The branch root drives one buffer per lane's pair of
       rows, and its long nets are routed at double width and spacing, which removed
       the middle rows' extra coupling.
     - own check ``macro_lead`` in ``make signoff`` (``scripts/check_tree.py --lead``),
       which fails on release 1.1's final database (0.750 ns, 0.165 ns apart)
     - closed
   * - R25
     - low
     - The tree plan moves a register more than 150 um from its leaf buffer to a nearer
       leaf or gives it a leaf of its own. Where no driver net within reach had room,
       ``u_lane0.wb_word[38]`` stayed 487 um from its leaf (171.2 ps of clock-pin slew
       at the slow corner), and ``u_config.strobe_error`` lay 527.5 um from its driver.
     - Such a register gets a new leaf buffer driven from the nearest net of its tree
       and depth with room, at any distance, or from its old leaf's net one level
       deeper; the flow moves registers from 140 um on.
     - own check ``clock_reach`` in ``make signoff`` (``scripts/check_tree.py --reach``),
       which fails on release 1.1's final database (527.5 um)
     - closed

Release 1.3 change
------------------

Findings of the release 1.2 records, the review of the plan for the clip report change
(E1 to E5), and the change itself, each with the run that checks it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 30 14 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R26
     - medium
     - The chain list check of the scan testbench counted every flip-flop of the netlist,
       so the 61 spare flip-flops, which the plan keeps off the chains, left the own check
       ``scan_shift`` open in ``make signoff``.
     - The check counts apart the unused spares, tied as the plan says, and the spare
       flip-flops that a change table names (listed as not scan-tested), and requires
       every other flip-flop on a chain.
     - own check ``scan_shift`` in ``make signoff``; ``make scan-netlist-fault``
     - closed
   * - R27
     - low
     - ``scripts/correlation_stats.py`` stopped on a path found in one view only, so the
       release 1.2 correlation figures were computed by hand.
     - The script names each such path, counts them and computes its figures over the
       matched paths; a line that it cannot read still fails it.
     - ``make correlation-stats-fault`` in CI; the correlation on the change's database
       (correlation record)
     - closed
   * - R28
     - low
     - The rehearsal's GDS never ran the kit's extra DRC rules.
     - ``make drc-full-rehearsal`` runs the whole deck on it.
     - whole DRC deck record
     - closed
   * - E1
     - medium
     - At loop gain 15 the correction is 0 or -1, so no positive clip can happen, and a
       case that asks for one either fails or passes without clipping.
     - The directed case asks for positive clips at gains 0 and 14 and negative ones at 0
       and 15, the latter from a written amplitude of -32768, and the case generator
       checks in the model that each requested clip happens.
     - the ``clip`` case of the patched bench, with its count of clips per lane, field
       and sign
     - closed
   * - E2
     - high
     - The update's saturation selects toggle in every slot while the beat loads only at a
       dump, so an RTL patch written with ``null_update`` and gates written with the
       selects and ``s5_null_enable`` differ when no dump is made.
     - One equation for ``beat[39]``'s D, written in the signals that the gates use
       (specification, release 1.3 change), serves the RTL patch and the gate table.
     - ``equiv`` and ``rtl`` of ``signoff/cnp-clip.toml`` (tree of ``b8f173b``); the bench
       on the final netlist (``gatesim``)
     - closed
   * - E3
     - high
     - The spare cell check failed on any spare input off its tie and any loaded spare
       output, so every real change failed it.
     - The check exempts exactly the cells of the change table's connect lines, fails on
       any other used spare, and reports each register's distance to the nearest unused
       cell of each kind after a change.
     - own check ``spares`` on the change's database; ``make check-spares-fault``
     - closed
   * - E4
     - high
     - The clip is the last node of the nulling add, and a long tap wire could cost more
       than the slack behind it and slow the write-back endpoints.
     - The slack behind every tap and at ``beat[39]`` was read on release 1.2's sign-off
       parasitics and the patch estimated before any patch was written; taps take the
       buffered copies with the most slack, and an island's ``sg13g2_buf_8`` drives the
       long net.
     - feasibility record (``runs/clip-feasibility.rst``); ``make clip-slack`` on the
       change's sign-off run (tree of ``b8f173b``)
     - closed
   * - E5
     - medium
     - A chain list rule that requires every used spare flip-flop on a chain fails the
       next fix that needs a new state bit.
     - As R26: a spare flip-flop named in a change table is listed as not scan-tested.
     - own check ``scan_shift``; ``make scan-netlist-fault``
     - closed
   * - C1
     - medium
     - A clipped nuller amplitude showed in the stream only when an integrator saturated
       at the same dump.
     - Bit 39 also reports the dump's clipped update, made in metal alone with 17 spare
       cells on release 1.2's database (specification, release 1.3 change).
     - ``signoff/cnp-clip.toml`` with its frozen run, in the tree of ``b8f173b``; the
       ``clip`` case
     - closed

Fold and 150 MHz read
---------------------

Findings of the release 1.3 records (F1 to F3) and of the review of the plan that folds
the change into the sources and reads the 150 MHz grade (G1 to G5), each with its run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 30 14 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Run or test
     - Status
   * - F1
     - medium
     - The ``saturation +next=clip`` run printed 73.6 cycles per sample and 18.2 per beat,
       measured across both cases and the reset between them.
     - The testbench measures each case from its reset and prints the worse of the two.
     - the run's log: 36.567 and 9.114 for ``saturation``, 81.016 and 20.169 for ``clip``
     - closed
   * - F2
     - medium
     - The metal ECO estimate predicted 0.023 ns of loss at the tapped endpoints, and the
       routed change lost 0.296 ns, because neither the new pin loads nor the tap branches
       reached the driver delays.
     - The estimate annotates each changed net as SPEF: tap branches, new pin loads and
       new nets (``flow/eco_estimate.tcl``).
     - estimate record (``runs/eco-estimate.rst``): optimistic error 0.290 to 0.102 ns at
       the tapped endpoints, 0.231 to 0.113 ns at the flags
     - closed
   * - F3
     - low
     - The change's configuration said that signals route on Metal2 to Metal5, while the
       change added Metal1 and Via1 shapes.
     - The specification and the integration notes state the change's layers as the
       masks show them, Metal1 to Metal5 and Via1 to Via4.
     - ``scripts/gds_layer_diff.py`` figures of release 1.3
     - closed
   * - G1
     - high
     - Release 1.2's sources were to be made again by reversing the patches in the folded
       tree, which the fold's own edits prevent.
     - The tree builds the folded sources; releases 1.2 and 1.3 are rebuilt at
       ``b8f173b``, and release 1.3's stage left the build.
     - CI on the fold; the README's rebuild lines
     - closed
   * - G2
     - high
     - One configuration could not serve both CI on the folded sources and release 1.2's
       sign-off.
     - ``signoff/cnp.toml`` names the folded design, and ``scripts/signoff.sh`` takes the
       design file from the configuration (``scripts/config_design.py``).
     - CI with an empty home folder; the baseline ``make signoff``
     - closed; the baseline's layout misses are open in ``signoff/pending``
   * - G3
     - high
     - The cases are timed for 7.5 ns and fail at 6.667 ns by construction.
     - The model and the generators take the period, 7.5 ns by default; the grade's cases
       are generated into ``tests/cases_g150``.
     - ``make bench-g150``: bench 16 of 16 at 6.667 ns; the ring phase coverage in the
       grade's read
     - closed
   * - G4
     - high
     - Nothing in the flow followed the period.
     - ``CNP_PERIOD_NS`` sets the synthesis clock, the core period and the bounds derived
       from it; ``g150_base`` and ``g150`` build their own synthesis, placement, spares
       and tree.
     - the trial through global route (grade read record); the baseline with the same
       scripts
     - closed
   * - G5
     - medium
     - The ready-made power estimate would price the trial at 133 MHz switching.
     - The trial's own netlist is simulated on the grade's ``workload`` run, and the
       result is compared per cycle (165 pJ and 48.75 pJ).
     - the grade read record's power section
     - closed


Release 1.4
-----------

Findings of the fold baseline's records (H1 to H6) and of the review of the plan for
release 1.4 (J1 to J6), each with its run. The release record (``runs/release-1.4.rst``)
gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 30 14 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Run or test
     - Status
   * - H1
     - high
     - Six misses of the fold baseline (``16924be``) from scripts that had held on
       release 1.2's netlist only: clock-pin slew 187.4 ps and spread 0.503 ns (a leaf
       driving a reach buffer 600 um away), clock reach 152.2 um (a reach buffer set on
       its group's first sink), spare reach 101.5 um (a fixed island table), ``A_REN``
       slew 1.608 ns (a ``sg13g2_buf_1`` driving 1.1 mm) and root fanout 12 (the lead
       trim's dummy loads).
     - Each fixed at its cause in a script that reads its netlist and placement and
       stops the stage that breaks its rule: clock load budgets and checks, reach
       buffers at their group's centre with a source chosen by distance and latency,
       the island plan from the placement, a 600 um wire bound, the ECO as the lead's
       one owner. The first full build with them showed three more causes, fixed too:
       latch enables left out of the reach rules, spares moved by later legalizations,
       and the tree balanced on placement parasitics that could not see a gate tree
       crossing the macro rows. The spread stayed over (0.533 ns in release 1.4,
       0.595 ns in release 1.5) until release 1.6 mended the leaf balancing (latch
       enables, leaves that drive further tree buffers, late far-sink leaves) and added
       a leaf balance on the sign-off parasitics in the ECO.
     - release runs; ``runs/release-1.4.rst``, one row per miss; ``runs/release-1.6.rst``
     - closed (spread 0.266 ns in release 1.6)
   * - H2
     - high
     - The flow's margin of 0.32 ns was release 1.2's optimism, not the folded tree's.
     - The folded tree's correlation measured on a full build of ``16924be`` before the
       trial and the release run: global route at most +0.191 ns optimistic, the
       routed database's global route +0.414 ns. The flow keeps 0.32 ns; the ECO
       repairs to 0.42 ns.
     - correlation record, folded tree; ``make correlation`` on the release database
     - closed
   * - H3
     - medium
     - The grade record called the ``resets`` run's ring-phase failure unexplained,
       while the README said ``28b62c0`` fixed it.
     - The grade record gives the bench's cause and the fix's runs.
     - ``runs/g150-feasibility.rst``, bench section and open points
     - closed
   * - H4
     - medium
     - ``now_ps()`` kept whole nanoseconds under Verilator; its effect on the
       reference's decisions was not assessed.
     - Exact stamps in the bench (``4a831bf``); every decision of the reference
       compared in the twelve runs at both periods in a scratch copy.
     - release record, testbench section: 0 stimulus lines and 103 and 394 decision
       stamps differ, no read result
     - closed
   * - H5
     - medium
     - The ``saturation +next=clip`` run's 81.016 cycles per sample measured the
       stimulus's ring loads, and the command recorded it as the block's rate.
     - The rates are measured over frames offered back to back and named so.
     - release record, testbench section: every run's figures before and after
     - closed
   * - H6
     - medium
     - Hold on the 150 MHz trial was not read.
     - The trial is read through the ECO with the command's timing checks at both
       corners.
     - ``runs/g150-feasibility.rst``, routed trial
     - closed (+0.030 ns at the fast corner)
   * - J1
     - high
     - A reach group took every sink within 140 um of its first sink, and its buffer,
       set on that sink and legalized, left a member 152.2 um away.
     - Groups within 0.35 of the reach around a seed, the buffer at the group's centre
       and legalized before the sinks are assigned by distance; the 150 um rule checked
       at the tree stage, after the route stage's repair and after the ECO
       (``flow/clock_wire.tcl``).
     - own check ``clock_reach`` on the release database and the trial's
     - closed (139.8 um; trial 139.9 um)
   * - J2
     - high
     - The lead trim after global route's repair left the 1,024 macro write pins' hold
       to the ECO's row sizing.
     - The ECO owns the lead: it sets 0.90 ns on the sign-off parasitics before its hold
       repair at both corners; the tree stage builds the branch to 0.75 ns, and the
       spare variants no longer trim at global route.
     - hold at both corners and own check ``macro_lead``, release run and trial
     - closed (hold +0.047 ns; trial +0.030 ns; lead 0.883 to 0.895 ns)
   * - J3
     - high
     - The folded tree's correlation was to be measured after the margin, the trial
       and the release had used it.
     - Measured first, on a full build of ``16924be``; the release database confirms it.
     - correlation record
     - closed
   * - J4
     - high
     - The spare check, ``make signoff``, the fault test and the rehearsal read a fixed
       table, and the check ran only for variants named ``spare*``.
     - The plan is written from the placement into the build at 82 um, and every reader
       fails without it, in every variant with spares.
     - own check ``spares``, ``make check-spares-fault``, ``make rehearsal-islands``
     - closed (83.4 um; trial 87.1 um)
   * - J5
     - high
     - A trial stopped at global route runs none of the scripts that broke the baseline.
     - The trial taken through detailed route and the ECO and read with the command's
       timing, clock and electrical checks and the own tree, reach and spare checks.
     - ``runs/g150-feasibility.rst``, routed trial
     - closed
   * - J6
     - medium
     - The plan ended the job with no release when a miss survived three attempts.
     - A miss that three attempts at its cause have not fixed stays pending with its
       best figure; the release goes on from the best routed database, and the README
       says it is not signed off.
     - release record and README
     - closed
