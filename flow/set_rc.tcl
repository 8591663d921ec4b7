# Layer and via RC

# The numbers are fitted to the sign-off extraction of the routed base database at the slow
# corner (max RC, every capacitance 1.12 times nominal), so that estimates at placement and
# global route see what sign-off will. scripts/correlation.tcl (CORR_FIT=1) makes the fit.

# Resistance is the extraction rules' sheet value for the drawn width (RESOVER, 0.44 ohm/um on
# Metal2 to Metal5, 0.6875 on Metal1). A least-squares fit of each net's summed resistance to
# its routed length per layer and its via count returns 0.435 to 0.442 ohm/um over the 744
# nets of 200 um or more, with an rms error of 3 ohm on a mean of 563.

# Capacitance of Metal2 to Metal4 is the same fit of each net's total capacitance (rms error
# 22 fF on a mean of 100). Metal5 spreads from 0.17 to 0.24 fF/um between the quartiles of the
# nets routed mostly on it, with their neighbours, and the fit gives 0.208. It is raised to
# 0.224 fF/um, which makes the mean slack error over the 20 worst setup paths zero, because
# those paths run the crowded Metal5 tracks between the frame and the lanes. Metal1 carries no
# signal route and keeps the platform's negligible value.
set layers {
  Metal1 6.875E-04 1e-10
  Metal2 4.40E-04 1.178E-04
  Metal3 4.40E-04 1.929E-04
  Metal4 4.40E-04 1.415E-04
  Metal5 4.40E-04 2.24E-04
}
foreach {layer resistance capacitance} $layers {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Give placement estimates the layer mix of the routed signal nets: 28% Metal2, 36% Metal3,
# 12% Metal4 and 24% Metal5.
set_wire_rc -signal -resistance 4.40E-04 -capacitance 1.73E-04
set_wire_rc -clock -resistance 4.40E-04 -capacitance 1.73E-04

# Scale the fast corner to the min RC extraction, 0.88 of nominal against 1.12, so that hold
# is not repaired against slow-corner loads. Its resistance is the same in every corner.
if {[sta::find_scene fast] ne "NULL"} {
  set fast_scale [expr {0.88 / 1.12}]
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -corner fast -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $fast_scale}]
  }
  set_wire_rc -corner fast -signal -resistance 4.40E-04 -capacitance [expr {1.73E-04 * $fast_scale}]
  set_wire_rc -corner fast -clock -resistance 4.40E-04 -capacitance [expr {1.73E-04 * $fast_scale}]
}

# Vias are the technology LEF's resistance per cut, which the extraction also uses (the fit
# returns 20.03 ohm per via). The platform's own file has a tenth of this.
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
