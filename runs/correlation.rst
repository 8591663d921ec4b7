Parasitics correlation
======================

The base database of the first sign-off run was built from the files of ``9e7aac1``
(``6_final.odb``, sha256 ``a2e04562…``, the same file that the sign-off command's report
lists as its input). On it, setup in ``func`` at the slow corner is +0.168 ns with the
flow's global-route estimate, -2.230 ns on the flow's own extraction (``6_final.spef``, as
in the ORFS finish report) and -2.972 ns on the sign-off command's parasitics. This record
finds where the 3.1 ns go, and gives the flow a layer RC file (``flow/set_rc.tcl``) whose
global-route estimate lands on the sign-off slack of the worst path.

Every view times the same 20 paths, the 20 worst setup endpoints on the sign-off
parasitics, through exactly their pins, with the committed SDC in ``func``, propagated
clocks and the slow Liberty alone, as sign-off does. Along these 20 paths the netlists of
``5_1_grt.odb`` and ``6_final.odb`` are the same (every pin is found and every fanout
agrees), so the flow changed no cell on them after global route. The two global routes
differ only in how the router takes the long nets (``u_frame.window`` 1,541 um on
``5_1_grt``, 1,714 um on ``6_final``).

Cause
-----

The sign-off command's SPEF is the flow's extraction with every capacitance scaled by
1.12 (``*C_UNIT 1.12 PF``, and 0.88 at the fast corner). Apart from the date and that unit
in the header, the two files are the same. Its via resistance of 20 ohm per cut is already the technology LEF's, so the flow's
extraction has it too. The step from the flow's SPEF to sign-off is thus the max RC corner
alone, 0.52 to 0.74 ns on these paths.

The large step is from the estimate to the extraction. The platform's ``setRC.tcl`` has
0.086 fF/um on Metal5, where the extraction gives 0.21 fF/um on average and up to 0.29 on
the long nets of these paths. It gives the long nets 34% to 85% of their extracted C. Its layer resistance is 0.63 to 2.5 ohm/um against the rules' 0.44, and its via
resistance is 2 ohm against 20, so R comes out roughly right by two errors that cancel. The
load of 381 fF and the slew of 4.9 ns that sign-off reports sit on ``_01082_`` (path 7), a
two-pin net of 1,747 um, 1,368 um of it on Metal5. The stock estimate gave it 181 fF and
2.36 ns, so repair never saw it.

The long nets run side by side between the frame and the lanes. On the six worst of them,
63% to 78% of the extracted C is coupling to 4 to 45 neighbours. No per-layer value can
follow that, and it is what remains after the fix. Detours are not the cause. On the 33 path
nets of 200 um or more, the global route is between 4% shorter and 33% longer than the
detailed route. No estimate leaves out part of a net. Nets within one gcell get a length of
0 from the global route, but their extracted C is below 1 fF.

The clock tree's latency moves with the RC as well. With the stock file, the difference
between launch and capture at path 1 is 1.140 ns against sign-off's 1.335 ns, so the
estimate gains 0.195 ns from the clock alone. With the corrected file it is 1.295 ns
(0.040 ns off).

Fix
---

``flow/set_rc.tcl`` holds R and C per layer, the wire RC for placement and the via
resistance, each derived in a comment. The layer R and the via R come from a least-squares
fit of each net's summed resistance in the sign-off SPEF to its routed length per layer and
its via count (744 nets of 200 um or more). The fit returns 0.435 to 0.442 ohm/um and
20.03 ohm per via, which are the rules' RESOVER value and the LEF's cut resistance. C on
Metal2 to Metal4 comes from the same fit of each net's total C. C on Metal5 is the one
calibrated value. The fit gives 0.208 fF/um, and 0.224 fF/um makes the mean slack error
over the 20 paths zero. The fast corner's C is scaled by 0.88/1.12 when the session
defines a corner named ``fast``.

=============================  ============  ==========  =======  =======  =========
Estimate against sign-off      Mean (ns)     Sigma (ns)  Min      Max      Within 0.15
=============================  ============  ==========  =======  =======  =========
stock RC, ``5_1_grt``          +2.348        0.339       +1.863   +3.267   0 of 20
stock RC, ``6_final``          +2.288        0.322       +1.746   +3.140   0 of 20
flow SPEF                      +0.668        0.061       +0.522   +0.741   0 of 20
new RC, ``5_1_grt``            -0.030        0.281       -0.391   +0.381   2 of 20
new RC, ``6_final``            -0.000        0.177       -0.274   +0.459   13 of 20
=============================  ============  ==========  =======  =======  =========

A positive error means that the estimate is optimistic. With the new file the worst path
comes within 0.039 ns of sign-off on ``6_final`` (-2.933 against -2.972 ns) and within
0.243 ns on ``5_1_grt``, and the design's setup WNS is -2.932 and -2.729 ns. What is left is
the spread from coupling, which a per-layer value cannot take out.

Repair margin
-------------

The flow should repair setup at global route with a margin of 0.46 ns. That is the largest
amount by which the corrected estimate was optimistic on any of the 20 paths, on either
database (+0.459 ns on path 20 with ``6_final``, +0.381 ns with ``5_1_grt``). It is about
mean plus 2.6 sigma of the ``6_final`` errors. Because the Metal5 value was set on these same
20 paths, you should check the margin again on the next routed database.

Paths
-----

Setup slack in ns for each view. ``5_1`` and ``6_final`` are global routes made again on
that database, with the stock or the new RC file.

====  =========================================================  =========  ===========  =======  ===========  =========  ========
Path  From and to                                                5_1 stock  6_final old  5_1 new  6_final new  flow SPEF  sign-off
====  =========================================================  =========  ===========  =======  ===========  =========  ========
1     frame.window to l0.u_bank1_lo/A_WEN                        +0.295     +0.168       -2.729   -2.933       -2.230     -2.972
2     frame.window to l1.u_bank1_lo/A_WEN                        +0.411     +0.305       -1.980   -2.056       -1.605     -2.257
3     frame.window to l0.u_bank1_lo/A_MEN                        +0.525     +0.398       -2.063   -2.267       -1.557     -2.218
4     frame.window to l0.u_bank1_hi/A_MEN                        +0.630     +0.475       -1.753   -1.950       -1.267     -1.899
5     frame.clear to l1.u_bank0_lo/A_ADDR[3]                     +0.591     +0.560       -2.060   -1.818       -1.084     -1.810
6     frame.window to l0.u_bank1_hi/A_WEN                        +0.824     +0.680       -1.623   -1.827       -1.139     -1.790
7     l1.u_multiply_nuller_q.product[1] to l1.nuller_term[15]/D  +0.288     +0.077       -1.413   -1.552       -1.147     -1.669
8     frame.clear to l0.u_bank0_lo/A_ADDR[3]                     +0.807     +0.737       -1.954   -1.705       -0.902     -1.619
9     frame.clear to l0.u_bank1_lo/A_ADDR[3]                     +0.870     +0.842       -2.000   -1.766       -0.897     -1.609
10    frame.window to l1.u_bank0_lo/A_WEN                        +0.512     +0.466       -1.264   -1.329       -1.008     -1.590
11    frame.clear to l0.u_bank1_hi/A_ADDR[3]                     +0.852     +0.797       -1.929   -1.689       -0.867     -1.570
12    frame.clear to l1.u_bank0_lo/A_DIN[14]                     +0.461     +0.485       -1.875   -1.792       -0.811     -1.518
13    frame.clear to l0.u_bank0_hi/A_ADDR[3]                     +0.795     +0.725       -1.839   -1.590       -0.811     -1.510
14    frame.clear to l1.u_bank0_hi/A_DIN[26]                     +0.640     +0.680       -1.637   -1.569       -0.790     -1.499
15    frame.clear to l1.u_bank0_lo/A_DIN[13]                     +0.502     +0.541       -1.822   -1.756       -0.785     -1.489
16    frame.clear to l1.u_bank1_hi/A_DIN[26]                     +0.662     +0.672       -1.660   -1.604       -0.775     -1.483
17    frame.clear to l1.u_bank0_hi/A_ADDR[3]                     +0.727     +0.695       -1.809   -1.567       -0.785     -1.483
18    frame.window to l1.u_bank0_hi/A_WEN                        +0.551     +0.505       -1.178   -1.244       -0.895     -1.463
19    frame.window to l1.u_bank0_lo/A_MEN                        +0.411     +0.330       -1.289   -1.350       -0.887     -1.452
20    frame.clear to l1.u_bank0_hi/A_DIN[30]                     +1.257     +1.266       -1.067   -0.989       -0.758     -1.448
====  =========================================================  =========  ===========  =======  ===========  =========  ========

The worst nets, with the global route on ``6_final``. Length is the global route's in the
estimates and the detailed route's in the extractions, R is the sum of the net's
resistors, slew is at the path's next pin, and the stage is the driving cell's delay plus
the wire's.

==================  ==============  ===========  =======  ======  =========  ==========
Net (path)          View            Length (um)  R (ohm)  C (fF)  Slew (ns)  Stage (ns)
==================  ==============  ===========  =======  ======  =========  ==========
u_frame.window (1)  stock RC        1714         1765     224.9   0.61       0.749
\                   new RC          1714         1244     313.5   0.84       0.936
\                   flow SPEF       1556         1107     237.3   0.65       0.814
\                   sign-off        1556         1107     265.7   0.73       0.862
net14513 (1)        stock RC        1656         1297     160.1   1.16       0.952
\                   new RC          1656         1735     294.0   2.00       1.537
\                   flow SPEF       1347         1576     271.0   1.86       1.426
\                   sign-off        1347         1576     303.5   2.06       1.570
_23149_ (1)         stock RC        1519         1118     154.0   0.68       0.923
\                   new RC          1519         1106     303.1   1.25       1.660
\                   flow SPEF       1459         1284     332.7   1.32       1.642
\                   sign-off        1459         1284     372.6   1.40       1.842
net12528 (1)        stock RC        792          575      68.5    0.45       0.519
\                   new RC          792          548      176.7   1.13       1.045
\                   flow SPEF       783          504      171.2   1.10       1.010
\                   sign-off        783          504      191.8   1.23       1.116
_01082_ (7)         stock RC        1822         1240     180.5   2.36       1.945
\                   new RC          1822         1170     361.3   4.64       3.702
\                   flow SPEF       1747         1290     347.2   4.48       3.568
\                   sign-off        1747         1290     388.9   5.01       3.978
_06688_ (20)        stock RC        929          684      80.0    0.97       0.857
\                   new RC          929          742      202.6   2.11       1.729
\                   flow SPEF       910          701      212.1   2.17       1.780
\                   sign-off        910          701      237.5   2.43       1.975
==================  ==============  ===========  =======  ======  =========  ==========

Clock arrivals at path 1 (ns): launch at ``u_frame.window`` and capture at the macro.

==============  ======  =======
View            Launch  Capture
==============  ======  =======
stock RC        2.543   1.403
new RC          2.825   1.530
flow SPEF       2.683   1.381
sign-off        2.774   1.439
==============  ======  =======

Note that the launch register's clock passes ten ``delaybuf_*_clk`` buffers ahead of the
register tree, so it arrives 1.1 to 1.3 ns after the macros' clock in every view. The
frame-to-macro paths lose that much to skew, and no RC file changes it.

Release database
----------------

The same views were timed again on the databases of release 1.0 (the clean-checkout run of
``10685cb``): the ECO's ``6_final.odb`` (sha256 ``d58ff554…``) with the sign-off command's
slow SPEF of that run, the flow's ``6_final.spef`` of the ECO, global routes made again on
that database, and global routes made again on the base variant's ``5_1_grt.odb``
(``9a21ea31…``). The 20 worst sign-off endpoints are now register paths inside lane 1 and
lane 0 (``s5_loop_gain`` to ``wb_word``, +0.588 to +0.821 ns). The long frame-to-macro nets
of the first database are gone, because every path between a lane and the rest of the core
is now registered. A second run took the 200 worst endpoints, down to +1.70 ns, which adds
the ``s1_word`` loads from the macros, the sine synthesizer and the stream port.

================================  ======  =======  =======  =======  =======  ===========
Estimate against sign-off         Paths   Mean     Sigma    Min      Max      Within 0.15
================================  ======  =======  =======  =======  =======  ===========
new RC, ``5_1_grt``, 9e7aac1      20      -0.030   0.281    -0.391   +0.381   2
new RC, ``6_final``, 9e7aac1      20      -0.000   0.177    -0.274   +0.459   13
new RC, ``5_1_grt``, release      20      -0.044   0.039    -0.137   +0.026   20
new RC, ``6_final``, release      20      -0.041   0.041    -0.130   +0.024   20
flow SPEF, release                20      +0.174   0.012    +0.156   +0.202   0
stock RC, ``5_1_grt``, release    200     -0.202   0.384    -0.686   +1.544   52
new RC, ``5_1_grt``, release      200     -0.186   0.140    -0.603   +0.229   94
new RC, ``6_final``, release      200     -0.181   0.139    -0.605   +0.237   93
flow SPEF, release                200     +0.179   0.060    +0.020   +0.413   66
================================  ======  =======  =======  =======  =======  ===========

Errors are in ns, estimate minus sign-off, so a positive error is optimistic. On the
release the corrected estimate is pessimistic on average, and its worst optimistic errors
are on three paths from ``u_lane1.s5_valid`` to ``wb_word`` (+0.229, +0.223 and +0.167 ns at
``5_1_grt``), where the valid bit fans out to the whole write-back word. The stock RC is
still up to 1.5 ns optimistic on the same paths. The step from the flow's SPEF to sign-off
stays the C scaling of 1.12 (+0.16 to +0.20 ns on the 20 worst).

The 20 worst paths of the release:

====  ===================================  =========  ===========  =======  ===========  =========  ========
Path  From and to                          5_1 stock  6_final old  5_1 new  6_final new  flow SPEF  sign-off
====  ===================================  =========  ===========  =======  ===========  =========  ========
1     l1.s5_loop_gain[0] to wb_word[96]    +0.334     +0.285       +0.559   +0.581       +0.779     +0.588
2     l1.s5_loop_gain[0] to wb_word[102]   +0.316     +0.279       +0.558   +0.572       +0.776     +0.607
3     l1.s5_loop_gain[0] to wb_word[112]   +0.300     +0.249       +0.581   +0.576       +0.812     +0.628
4     l1.s5_loop_gain[0] to wb_word[64]    +0.626     +0.616       +0.532   +0.539       +0.864     +0.669
5     l1.s5_loop_gain[0] to wb_word[114]   +0.558     +0.425       +0.705   +0.728       +0.881     +0.704
6     l1.s5_loop_gain[0] to wb_word[122]   +0.545     +0.494       +0.730   +0.729       +0.879     +0.705
7     l1.s5_loop_gain[0] to wb_word[116]   +0.444     +0.393       +0.661   +0.660       +0.893     +0.716
8     l1.s5_loop_gain[0] to wb_word[120]   +0.541     +0.429       +0.731   +0.746       +0.904     +0.734
9     l0.s5_loop_gain[0] to wb_word[64]    +0.709     +0.699       +0.658   +0.665       +0.946     +0.744
10    l0.s5_loop_gain[0] to wb_word[116]   +0.717     +0.653       +0.772   +0.768       +0.923     +0.746
11    l1.s5_loop_gain[0] to wb_word[124]   +0.565     +0.516       +0.740   +0.736       +0.921     +0.753
12    l1.s5_loop_gain[0] to wb_word[98]    +0.473     +0.435       +0.713   +0.723       +0.932     +0.758
13    l1.s5_loop_gain[2] to wb_word[66]    +0.516     +0.501       +0.666   +0.667       +0.957     +0.772
14    l1.s5_loop_gain[0] to wb_word[110]   +0.578     +0.527       +0.722   +0.723       +0.945     +0.775
15    l1.s5_loop_gain[0] to wb_word[106]   +0.474     +0.459       +0.732   +0.719       +0.939     +0.782
16    l0.s5_loop_gain[0] to wb_word[106]   +0.692     +0.628       +0.745   +0.738       +0.962     +0.788
17    l1.s5_loop_gain[0] to wb_word[104]   +0.482     +0.432       +0.745   +0.742       +0.944     +0.788
18    l0.s5_loop_gain[0] to wb_word[114]   +0.521     +0.531       +0.758   +0.732       +0.950     +0.791
19    l1.s5_loop_gain[0] to wb_word[100]   +0.537     +0.489       +0.726   +0.741       +0.976     +0.808
20    l1.s5_loop_gain[0] to wb_word[108]   +0.602     +0.551       +0.764   +0.763       +0.983     +0.821
====  ===================================  =========  ===========  =======  ===========  =========  ========

The margin derived on the release is 0.24 ns, the worst optimistic error of the corrected
estimate over the 200 worst endpoints (+0.237 ns). The release was built with 0.46 ns, and
``SETUP_SLACK_MARGIN`` stays at that value until the next change of the layout, which should
take 0.24 ns. The 0.46 ns came from long coupled nets that the registered lane boundaries
removed. A layout change that brings such nets back needs the correlation run again
before the margin is lowered.

The release views ran with ``CORR_ODB`` set to the ECO's ``6_final.odb`` or the base
variant's ``5_1_grt.odb``, ``CORR_SPEF`` to the sign-off run's
``parasitics/slow_1p08V_125C.spef`` or the ECO's ``6_final.spef``, and ``CORR_PATH_COUNT``
at 20 and at 200. A path that starts at an input port (``m_axis_tready``) stopped the first
200-path run with STA-2204, because the script looked for the port's net through a pin. It now
takes the port's own net.

Release 1.1 database
--------------------

Release 1.1 changed the layout (the sized clock tree) and was built with the 0.24 ns
margin. The correlation ran again on the release run's databases (clean checkout of
``28dba67``): the sign-off view on the ECO's ``sized_eco/6_final.odb`` (``2ecbff19…``) with
the sign-off command's slow SPEF of that run, and the fitted estimate (``flow/set_rc.tcl``)
on global routes made again on ``sized/5_1_grt.odb`` and on the ECO's database, over the
200 worst endpoints (sign-off slack +0.496 to +1.611 ns). ``scripts/correlation_stats.py``
gives the errors:

================================  ======  =======  =======  =======  =======  ===========
Estimate against sign-off         Paths   Mean     Sigma    Min      Max      Within 0.15
================================  ======  =======  =======  =======  =======  ===========
new RC, ``5_1_grt``, release 1.1  200     -0.158   0.208    -0.596   +0.321   76
new RC, ``6_final``, release 1.1  200     -0.162   0.209    -0.620   +0.318   78
================================  ======  =======  =======  =======  =======  ===========

The worst optimistic error is again a path from ``u_lane1.s5_valid`` to ``wb_word``
(+0.321 ns at ``5_1_grt``, +0.229 on release 1.0), where the valid bit fans out to the whole
write-back word. The next ones (+0.22 to +0.25 ns) are macro reads to ``s1_word``, where the
estimate puts the macros' clock 0.07 to 0.10 ns early and the capturing registers' clock
0.05 to 0.08 ns late against sign-off: the macro branch's weak root and its routed trunk
are slower than the estimate. The margin for the next layout change is therefore 0.32 ns.
Release 1.1 itself signed off at +0.496 ns. ``scripts/correlation_stats.py`` stops on a view
that lacks a path or holds a slack that is not a number; it did so on a copy of the
``5_1_grt`` view cut to 50 paths and on one with a slack replaced by text.

Release 1.2 database
--------------------

Release 1.2 (spare cells and the changed macro branch) was built with the 0.32 ns margin.
The correlation ran on the same views of its databases, built in the project's checkout
from the candidate's flow inputs (the routed ``6_final.odb`` came out byte for byte that of
the clean-checkout release run): the sign-off view on the ECO's database with the sign-off
command's slow SPEF, and the fitted estimate on global routes made again on
``5_1_grt.odb`` and on the ECO's database, over the 200 worst endpoints (sign-off slack
+0.613 to +1.715 ns).

One of the 200 paths, from ``u_lane0.u_bank1_lo.u_macro/A_DOUT[52]`` to
``u_lane0.s1_word[52]``, passes a buffer that the ECO added (``eco_pin_buffer_519106``),
so the ``5_1_grt`` database has no such path. ``scripts/correlation_stats.py`` stopped on
it, and the ``5_1_grt`` row was first computed by hand over the 199 other paths. The script
now names such a path as found in one view only and takes its figures over the matched
paths, and on the same files it gives both rows below (``one view`` 1 and 0)::

    correlation_stats: global_grt: path 173 from u_lane0.u_bank1_lo.u_macro/A_DOUT[52] to
      u_lane0.s1_word[52]$_DFF_P_/D is in signoff only


==================================  ======  =======  =======  =======  =======  ===========
Estimate against sign-off           Paths   Mean     Sigma    Min      Max      Within 0.15
==================================  ======  =======  =======  =======  =======  ===========
new RC, ``5_1_grt``, release 1.2    199     -0.231   0.163    -0.613   +0.169   78
new RC, ``6_final``, release 1.2    200     -0.228   0.177    -0.675   +0.080   90
==================================  ======  =======  =======  =======  =======  ===========

The worst optimistic error is now +0.169 ns, on a path of lane 1's nuller sum
(``u_lane1.u_sum.nuller_sum[1]`` to ``nuller_sum[21]``). The ``s5_valid`` fan-out and the
macro reads of release 1.1 no longer lead, because the macro branch's weak root and its
coupled rows are gone. The 0.32 ns margin holds; a later layout change can take 0.17 ns.

Release 1.3 change database
---------------------------

``make clip-correlation`` times the 200 worst setup paths of the change's sign-off view
again on release 1.2's ``spare/5_1_grt.odb`` and on a global route of the change's final
database (run in the project checkout on the trial build of the change, whose
``6_final.odb`` the release run rebuilt byte for byte). ``scripts/correlation.tcl`` now
writes a path that a view cannot time as missing instead of stopping, and the statistics
name it::

    view                     paths    mean  sigma     min     max within 0.15 one view
    global_grt                 197  -0.188  0.212  -0.613  +0.256          70        3
    global_final               200  -0.221  0.184  -0.675  +0.090          90        0
    correlation_stats: global_grt: path 1 from u_lane1.s5_loop_gain[0]$_DFF_PN0_/Q to
      u_lane1.beat[39]$_DFF_P_/D is in signoff only
    correlation_stats: global_grt: path 32 from u_lane0.u_multiply_q.product[16]$_DFF_P_/Q to
      u_lane0.beat[39]$_DFF_P_/D is in signoff only
    correlation_stats: global_grt: path 175 from u_lane0.u_bank1_lo.u_macro/A_DOUT[52] to
      u_lane0.s1_word[52]$_DFF_P_/D is in signoff only

Two of the missing paths run through the change, which release 1.2's global route does
not hold, and the third through the ECO buffer above. The worst error of the ``5_1_grt``
view, +0.256 ns, is on lane 0's nuller I write-back (``u_lane0.u_multiply_i.product[16]``
to ``wb_word[72]``), whose tapped select nets carry the change's branches in the sign-off
view only, so it measures the change's load as much as the estimate. The change's own
global route stays within +0.090 ns.

Folded tree, before release 1.4
-------------------------------

The folded sources were measured before their margin was set, on the full 7.5 ns build
of ``16924be`` made from a clean clone with ``make signoff NUM_CORES=12`` (the fold
baseline, whose ``6_final.odb`` matched the recorded run byte for byte). The 200 worst
setup paths of its sign-off view were timed again on ``spare/5_1_grt.odb`` and on a global
route of ``spare_eco/6_final.odb``; ``make correlation`` is the same run as a target. The
statistics, with ``scripts/correlation_stats.py --classes`` (the classes of
``scripts/grade_classes.py``)::

    view                     paths    mean     max
    global_grt                 200  -0.215  +0.191
    global_final               200  -0.185  +0.414

    class (worst error)            global_grt  global_final
    SRAM read (macro to S1)        +0.035      +0.414 (class mean +0.334)
    multiplier                     +0.191      below +0.191
    nulling update                 +0.075      +0.068
    write-back merge               +0.158      below +0.158
    every other class              below zero  below zero

The global route view, which the flow repairs against, is at most +0.191 ns optimistic,
on a multiplier path, under the 0.32 ns margin, so the flow's margin stays 0.32 ns. The
view on the final database reads the macro reads up to +0.414 ns optimistic: its estimate
puts the macro clock's launch at 1.549 ns, against 1.745 ns at sign-off, because the
branch's double-width rows are routed wider than the layer RC assumes. The ECO repairs on
this same estimate, a global route of the routed database, so its margin rises from 0.32 to
0.42 ns, over the worst error of +0.414 ns.

The macro lead moved from 0.783 ns on the final branch at placement to 0.937 ns at sign-off
(+0.154 ns), and from 0.789 ns at global route to 0.817 ns in the ECO's read of the
sign-off parasitics before its balance (+0.028 ns). The tree stage therefore builds the
branch to 0.75 ns, for about 0.90 ns at sign-off, and the ECO sets it on the sign-off
parasitics. The per-path files of this run were kept in the build only.

On release 1.4's databases (the release run's clone at ``a68644b``), ``make correlation``
gave::

    view                     paths    mean  sigma     min     max within 0.15 one view
    global_grt                 183  -0.155  0.164  -0.542  +0.262          86       17
    global_final               200  -0.115  0.156  -0.462  +0.268         100        0

    class (worst error)            global_grt  global_final
    comb accumulator               +0.262      +0.211
    nulling update                 +0.027      +0.268
    write-back merge               +0.125      +0.140
    SRAM read                      +0.087      +0.102
    stream and AXI ports           +0.078      -0.017
    ADC port                       +0.060      -0.032
    every other class              below zero  below zero

The 17 one-view paths run from ``s5_loop_gain`` to ``wb_word`` through buffers that the
ECO added, and one into a clock gate's enable. Both maxima lie under the margins of 0.32
and 0.42 ns, which stand.

Commands
--------

Every session ran ``openroad -no_init -threads 1 -exit scripts/correlation.tcl`` from a
scratch folder with these inputs::

  CORR_DIR      = scratch folder (all outputs)
  SDC_FILE      = constraints/cnp.sdc, MODE = func
  MACRO_LIB_DIR = the macro Liberty copies of the flow build (kit)
  CORR_ODB      = results/ihp-sg13g2/cnp/base/6_final.odb (or 5_1_grt.odb)
  CNP_FLOW_DIR  = flow (for global_route_hooks.tcl)

  sign-off view   CORR_VIEW=signoff CORR_PARASITICS=spef
                  CORR_SPEF=eco_parasitics/base/parasitics/slow_1p08V_125C.spef
  flow view       CORR_VIEW=flow CORR_PARASITICS=spef CORR_SPEF=.../base/6_final.spef
  estimates       CORR_VIEW=global CORR_PARASITICS=global
                  CORR_RC_TCL= platform setRC.tcl (default) or flow/set_rc.tcl
  fit             CORR_FIT=1 CORR_FIT_MIN_UM=200 CORR_SPEF=(sign-off slow SPEF)
  table           CORR_COMPARE="global global_corrected flow signoff"

The sign-off view writes the path list (``signoff.paths.tsv``), and every other view reads
it as ``CORR_PATHS``. Each view writes ``VIEW.paths.tsv``, ``VIEW.stages.tsv`` and
``VIEW.nets.tsv``. A missing input file or variable, or an unknown ``CORR_PARASITICS``,
stops the script with exit status 1.

Unchecked
---------

- The fit leaves out the nets whose names hold bus brackets (``report_wire_length -net``
  does not find them), 27,644 of the routed nets remain and 744 of those are 200 um or more.
- The corrected file was used at global route only. Placement estimates with its wire RC,
  the fast corner's scaled C and hold were not timed, and no flow stage was run with it.
- The margin rests on 20 paths of one database, the same ones that set the Metal5 value.
