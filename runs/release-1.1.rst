Release 1.1
===========

Release 1.1 builds the sized clock tree (flow variant ``sized``, ``clock-power.rst``) on the
placement of release 1.0.1. The RTL, the floorplan, the placement, the limits, the
uncertainties and the derates are those of release 1.0.1; the clock tree, the repair from
the tree stage on and the ECO are new. Release 1.0.1 stays the flow variant ``base``.

The runs below were made on a clean checkout of the release candidate ``28dba67``, in a
fresh clone with an empty build folder::

  make signoff NUM_CORES=12 RECORD=1
  signoff run signoff/cnp.toml --release -j 8 --out build/signoff_release
  make handoff HANDOFF_JOBS=4
  make check-views-fault
  make lane-registers-unknown
  make place-lane-registers
  make clock-power
  make drc-full NUM_CORES=12

``make signoff`` built every stage from the RTL in 38 minutes. The base variant's
placement came out byte for byte that of release 1.0.1 (sha256 of ``base/3_place.odb``
``14404235…``), which the sized variant copies. Its own databases: ``sized/4_cts.odb``
``eafb4916…``, ``sized/6_final.odb`` ``0b9d60c0…``, the ECO's ``sized_eco/6_final.odb``
``2ecbff19…``.

Result
------

::

  SIGNOFF PASS cnp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff.sh: own checks 9 passed, 0 open, 0 failed

  check_tree: PASS func: clk registers 3308, mean 2.468 ns, spread 0.252 ns at the slow corner (at most 0.350)
  check_tree: PASS shift: clk registers 3429, mean 2.468 ns, spread 0.252 ns at the slow corner (at most 0.350)
  check_tree: PASS capture: clk registers 3429, mean 2.468 ns, spread 0.252 ns at the slow corner (at most 0.350)
  check_tree: PASS func: macros mean 1.646 ns, lead 0.822 ns on the clk registers at the slow corner (from 0.8 to 1.0)
  check_tree: PASS shift: macros mean 1.646 ns, lead 0.822 ns on the clk registers at the slow corner (from 0.8 to 1.0)
  check_tree: PASS capture: macros mean 1.646 ns, lead 0.822 ns on the clk registers at the slow corner (from 0.8 to 1.0)

  PASS  goals        7 of 7 items passed  (clock_power_mw 4.762 at most 6.5, power_mw 19.548 at most 22.0)

``signoff/pending`` is empty. ``--record`` wrote the run's figures to ``runs/signoff.csv``.
The lock check is not applicable in a clone outside the project's folder; it passed with
``--only lock`` in the project's own checkout.

Figures, release 1.0.1 (``release-1.0.1.rst``) against release 1.1, from the sign-off
command's report, ``make report-tree`` at the final stage on the sign-off parasitics, and
``make clock-power``:

==================================  =====================  =====================
Figure                              Release 1.0.1          Release 1.1
==================================  =====================  =====================
power, typical, ``workload``        24.65 mW               19.55 mW
clock network                       9.79 mW                4.76 mW
sequential (registers)              6.70 mW                6.67 mW
macros                              4.14 mW                4.14 mW
combinational                       4.02 mW                3.97 mW
clock buffers of the tree builder   1,116 ``buf_16``       732 ``buf_8``, 137 ``buf_4``
balance and leaf cells              134 ``buf_4``, 21      474 ``buf_2``, 61 ``buf_4``,
                                    delay cells            22 delay cells
macro branch                        5 ``buf_16``, 8        1 ``buf_2``, 4 ``buf_8``, 8
                                    ``buf_8``, 4 delay     ``buf_4``, 1 dummy load, no
                                    cells                  delay cell
clock wire                          169.0 mm, 27.4 pF      156.2 mm, 25.4 pF
insertion delay, slow, func         2.708 ns               2.468 ns
register spread, slow, every mode   0.369 ns               0.252 ns
macro lead, slow (mean)             1.014 ns               0.822 ns
macros' own arrivals, slow          1.629 to 1.744 ns      1.553 to 1.718 ns
clock-pin slew, typical             89.2 ps                112.1 ps
hold buffers                        245 (0.033 mW)         166 (0.014 mW)
setup, worst (func, slow)           +0.588 ns              +0.496 ns
setup, ``shift`` and ``capture``    +2.787 ns              +3.528 ns
hold, worst (fast)                  +0.029 ns              +0.047 ns
IR drop, VDD and VSS                0.095%, 0.077%         0.097%, 0.068%
cell area                           534,749 um2            504,548 um2
utilization (fill aside)            60.5%                  58.6%
signal wire                         1.867 m                1.839 m
==================================  =====================  =====================

Hand-off: ``make handoff`` took 81 seconds; its summary found 20 of 20 figures equal to the
sign-off report's within 5 ps, and the view check passed 39 of 39. ``make check-views-fault``
failed every bad copy, ``make lane-registers-unknown`` stopped with FLW-0921 and
``make place-lane-registers`` placed 512 of 512.

Release bars
------------

``signoff run signoff/cnp.toml --release -j 8`` on the same build took 6.5 minutes::

  PASS  goals        7 of 7 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS cnp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Whole DRC deck
--------------

``make drc-full NUM_CORES=12`` on the rebuilt GDS, beside the runs above and CI, ended
``PASS drc 3 of 3 items passed`` (the ``drc`` check 3,173 s, the target 53 minutes): 862
rules in 9 reports and 0 markers. The rule list and counts are those of
``drc-full-rules.txt`` line for line, the header line aside (``drc-full.rst``).
