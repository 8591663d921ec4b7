Floorplan check on a broken database
====================================

``scripts/check_floorplan.tcl`` was run on a copy of a placed database that had been broken
on purpose in the build folder: the lane 0 bank 1 low macro turned from FS to N and no longer
fixed, ``adc_data[0]`` moved to the south edge, one plain flip-flop added and one scan
enable disconnected. It exited 1 with four failures and passed the rest::

  check_floorplan: FAIL macro_rows: u_lane0.u_bank1_lo.u_macro is R0, row B wants MX;
    u_lane0.u_bank1_lo.u_macro is not fixed; row B halves at different y; rows B and C are
    not back to back
  check_floorplan: FAIL keep_outs: halo 4.80 x 3.78 um (at least 2), 836 rows or cells inside
  check_floorplan: FAIL pin_sides: 1 pins off their edge or span: {adc_data[0] on south at x 900.1}
  check_floorplan: FAIL scan_swap: 1524 scan flip-flops, 1 plain left plain_flop, 1 with a
    scan pin loose or off scan_en
  check_floorplan: 4 checks failed

Its first run from the Makefile also failed, because the target passed the database as an
argument that the script does not read. The script reported the missing database and
exited 1, and the target now sets ``CHECK_ODB``.

The routing-layer checks were not broken on purpose: no database with a strap on TopMetal2
or a signal pin above Metal5 was made.
