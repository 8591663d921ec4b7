Flow bring-up on a stub top
===========================

Before the RTL linted, the flow was brought up on a stub top of about 11,000 cells with the
real ports and the eight macro instances under their RTL names
(``u_lane0.u_bank0_lo.u_macro`` and so on). The stub stayed in the build folder. It took the
flow through synthesis, floorplan, global placement with the lane register slots, resizing
and detailed placement, and gave the first early sign-off run.

Macro load limit
----------------

Timing-driven global placement stopped in the resizer::

  [ERROR RSZ-0169] Max cap for driver u_lane1.u_bank1_lo.u_macro/A_DOUT[9] of type
  RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF.

The macro's Liberty gives ``A_DOUT`` a ``max_capacitance`` of ``6.4e-14`` in a library whose
unit is the picofarad. Its delay tables end at 0.064 pF, so the limit was meant as 64 fF. The
Makefile now writes run-time copies of the slow and fast views with 0.064 pF into
``build/flow/kit`` and the flow reads those. The SDC holds the same pins to 0.064 pF with
``set_max_capacitance``. Sign-off reads the kit's own view, so its electrical check saw
the tiny limit on all 512 read-data pins until they were listed under
``[[timing.macro_pin]]`` in ``signoff/cnp.toml``.

Register names with escapes
---------------------------

The first placement with a register list failed as intended on names it could not find::

  lane registers: not in the database: u_lane0.s1_word[16]$_DFF_P_
  [ERROR FLW-0921] 336 listed lane registers are not in the database

The list holds the database names, which escape the brackets
(``u_lane0.s1_word\[16\]$_DFF_P_``), and reading a line as a Tcl list removed the escapes. The
script now splits each line on blanks. All 336 stub registers were then found and placed.

Early sign-off
--------------

``signoff run signoff/cnp.toml --early`` on the placed stub passed ``lock``, ``constrained``
(26 items) and ``exceptions``, and failed ``sdc`` in 12 of 30 items:

=======================  =================================================================
Item                     Tool's reason
=======================  =================================================================
driver, every mode       driven by sg13g2_buf_4, and no ``[[timing.port]]`` gives its driver
load, every mode         no ``[[timing.port]]`` gives load_ff (the SDC has 10, and 20)
input and output delay,  no ``[[timing.port]]`` gives input_ns or output_ns for the port
shift and capture        budgets, which the locked limits give for ``func`` only
period, capture          50 ns (at most 7.5, the design's target_ns, where no
                         ``[[timing.clock]]`` gives its period_ns)
uncertainty, capture     no ``[[timing.clock]]`` gives uncertainty_ns
=======================  =================================================================

None of these is a fault of the SDC, which does what the specification asks: the locked
limits give neither drivers nor loads, and give port budgets and clocks for ``func`` and
``shift`` only. A trial copy of the configuration in the build folder with the entries below
passed all of ``sdc`` (30 of 30), ``constrained`` and ``exceptions`` in all three modes, so
the tool accepts ``capture`` once a ``[[timing.clock]]`` entry names it. The entries belong
in ``signoff/cnp.toml`` and are open::

  [[timing.port]]
  name = "*"
  driver = "sg13g2_buf_4"
  load_ff = 10

  [[timing.port]]
  name = "ring_out*"
  load_ff = 20

  # and for modes = ["shift", "capture"]: the func budgets of adc_*, dac_*, m_axis_*,
  # ring_in* and ring_out*, and
  [[timing.clock]]
  name = "clk"
  modes = ["capture"]
  period_ns = 50.0
  uncertainty_ns = [0.05, 0.225]
