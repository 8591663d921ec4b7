#!/bin/bash
# Bad hand-off views

# Each copy links the unchanged views of GOOD_DIR and carries one edited view, which
# scripts/check_views.py must fail (make check-views-fault).
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: bad_views.sh GOOD_DIR OUT_DIR" >&2
    exit 2
fi
good=$(cd "$1" && pwd)
out=$2
views="lef/cnp.lef netlist/cnp.v netlist/cnp.pg.v cnp.def"
for mode in func shift capture; do
    views="$views sdc/cnp_$mode.sdc"
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        views="$views lib/cnp_${mode}_$corner.lib"
    done
done

# link every view, leaving EDITED to be written
variant() {
    local dir=$out/$1 edited=$2 view
    rm -rf "$dir"
    mkdir -p "$dir/lef" "$dir/netlist" "$dir/lib" "$dir/sdc"
    for view in $views; do
        [ "$view" = "$edited" ] || ln -s "$good/$view" "$dir/$view"
    done
}

# fail if an edit changed nothing
changed() {
    if cmp -s "$good/$1" "$out/$2/$1"; then
        echo "bad_views: edit of $1 in $2 changed nothing" >&2
        exit 1
    fi
    echo "bad_views: $out/$2 ($1 edited)"
}

# (a) one LEF pin removed
variant a_lef_pin_removed lef/cnp.lef
sed '/^  PIN test_mode$/,/^  END test_mode$/d' "$good/lef/cnp.lef" > "$out/a_lef_pin_removed/lef/cnp.lef"
changed lef/cnp.lef a_lef_pin_removed

# (b) one pin direction flipped in the typical func Liberty
variant b_lib_direction_flipped lib/cnp_func_typ_1p20V_25C.lib
sed '/pin("scan_en")/{n;s/direction : input;/direction : output;/}' "$good/lib/cnp_func_typ_1p20V_25C.lib" \
    > "$out/b_lib_direction_flipped/lib/cnp_func_typ_1p20V_25C.lib"
changed lib/cnp_func_typ_1p20V_25C.lib b_lib_direction_flipped

# (c) bus width changed in the netlist
variant c_netlist_bus_width netlist/cnp.v
sed 's/^ input \[13:0\] adc_data;$/ input [12:0] adc_data;/' "$good/netlist/cnp.v" > "$out/c_netlist_bus_width/netlist/cnp.v"
changed netlist/cnp.v c_netlist_bus_width

# (d) LEF SIZE widened by 0.48 um
variant d_lef_size lef/cnp.lef
python3 - "$good/lef/cnp.lef" "$out/d_lef_size/lef/cnp.lef" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"^(  SIZE )([\d.]+)", lambda found: f"{found.group(1)}{float(found.group(2)) + 0.48:g}", text,
                      count=1, flags=re.M)
if count != 1:
    sys.exit("bad_views: no SIZE line")
open(sys.argv[2], "w").write(text)
EOF
changed lef/cnp.lef d_lef_size

# (e) a supply given as a plain input pin in the slow func Liberty
variant e_lib_plain_supply lib/cnp_func_slow_1p08V_125C.lib
sed 's/pg_pin("VDD")/pin("VDD")/' "$good/lib/cnp_func_slow_1p08V_125C.lib" \
    > "$out/e_lib_plain_supply/lib/cnp_func_slow_1p08V_125C.lib"
changed lib/cnp_func_slow_1p08V_125C.lib e_lib_plain_supply

# (f) the slow func Liberty delivered as the slow shift view, with the library renamed
variant f_lib_wrong_mode lib/cnp_shift_slow_1p08V_125C.lib
sed 's/^library (cnp_func_slow_1p08V_125C)/library (cnp_shift_slow_1p08V_125C)/' "$good/lib/cnp_func_slow_1p08V_125C.lib" \
    > "$out/f_lib_wrong_mode/lib/cnp_shift_slow_1p08V_125C.lib"
changed lib/cnp_shift_slow_1p08V_125C.lib f_lib_wrong_mode

# (g) the typical capture Liberty with the cell area that write_timing_model gives, not the die's
variant g_lib_area lib/cnp_capture_typ_1p20V_25C.lib
sed 's/^\(    area : \)[0-9.]*;$/\11492795.750;/' "$good/lib/cnp_capture_typ_1p20V_25C.lib" \
    > "$out/g_lib_area/lib/cnp_capture_typ_1p20V_25C.lib"
changed lib/cnp_capture_typ_1p20V_25C.lib g_lib_area
