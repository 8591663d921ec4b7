# Liberty files of each corner

# Read the Liberty of one corner alone, as sign-off does. The macro's slow and fast files are
# the run-time copies with the A_DOUT load limit in pF.
proc cnp_read_corner {corner} {
  set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set macro RM_IHPSG13_1P_64x64_c2_bm_bist
  set libraries [dict create \
    slow [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(MACRO_LIB_DIR)/${macro}_slow_1p08V_125C.lib] \
    fast [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(MACRO_LIB_DIR)/${macro}_fast_1p32V_m55C.lib] \
    typ [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/lib/${macro}_typ_1p20V_25C.lib]]
  if {![dict exists $libraries $corner]} {
    error "unknown corner '$corner', expected one of [dict keys $libraries]"
  }
  define_corners $corner
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
