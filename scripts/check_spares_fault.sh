#!/bin/bash
# Spare island check faults

set -euo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: check_spares_fault.sh GOOD.odb OUT_FOLDER [ECO_BASE.odb]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
good=$(realpath "$1")
out=$(mkdir -p "$2" && cd "$2" && pwd)
plan=$root/flow/spare_plan.tsv
rehearsal_change=$root/flow/rehearsal_change.tsv
tables=""
failed=0

# Pick the database for the ECO cases
# The rehearsal change is applied to it where it is not applied yet, so the rehearsal's own
# database, a final database or the placed database can serve.
eco_base=${3:-${SPARE_ECO_ODB:-}}
if [ -n "$eco_base" ]; then
    if [ ! -r "$eco_base" ]; then
        echo "check_spares_fault: FAIL no ECO database $eco_base"
        exit 1
    fi
    eco_base=$(realpath "$eco_base")
else
    eco_base=$good
fi
echo "check_spares_fault: ECO cases on $eco_base"

# Write a copy of a database, the good one unless named, with one edit. The flow marks the
# spare gates dont_touch, which the edit clears on each instance that it names through the
# spare proc.
bad_copy() {
    local name=$1 edit=$2 source=${3:-$good}
    cat > "$out/$name.tcl" <<EDIT
read_db $source
set block [ord::get_db_block]
proc spare {name} {
  set inst [\$::block findInst \$name]
  \$inst setDoNotTouch 0
  return \$inst
}
$edit
write_db $out/$name.odb
EDIT
    if ! openroad -no_init -threads 2 -exit "$out/$name.tcl" > "$out/$name.edit.log" 2>&1; then
        echo "check_spares_fault: FAIL $name: the edit did not run (see $out/$name.edit.log)"
        exit 1
    fi
}

# A run fails only on the reach rule, and signoff/pending lists that miss under spares
reach_only() {
    local reasons
    grep -q '^spares ' "$root/signoff/pending" 2> /dev/null || return 1
    reasons=$(grep '^check_spares: FAIL ' "$1" | grep -v '^check_spares: FAIL (failed checks: [0-9]*)$') || return 1
    ! grep -qv 'um from the nearest complete island .*, over [0-9.]* um$' <<< "$reasons"
}

# Run the check and compare with the expected failures
run_check() {
    local name=$1 odb=$2 plan_file=$3 pattern status
    shift 3
    status=pass
    CHECK_ODB=$odb SPARE_PLAN=$plan_file SPARE_CHANGE=$tables openroad -no_init -threads 2 -exit "$root/scripts/check_spares.tcl" \
        > "$out/$name.log" 2>&1 || status=fail
    if [ $# -eq 0 ]; then
        if [ $status = pass ] && tail -1 "$out/$name.log" | grep -q '^check_spares: PASS'; then
            echo "check_spares_fault: ok   $name passes"
        elif reach_only "$out/$name.log"; then
            echo "check_spares_fault: open $name fails only on the spare reach, which signoff/pending lists"
        else
            echo "check_spares_fault: FAIL $name does not pass (see $out/$name.log)"
            failed=1
        fi
        return
    fi
    for pattern in "$@"; do
        if [ $status = pass ] || ! grep -Eq "^check_spares: FAIL .*$pattern" "$out/$name.log"; then
            echo "check_spares_fault: FAIL $name: no failure matching '$pattern' (see $out/$name.log)"
            failed=1
            return
        fi
    done
    echo "check_spares_fault: ok   $name fails: $(grep -m1 -E "^check_spares: FAIL .*$1" "$out/$name.log" | sed "s/^check_spares: FAIL //")"
}

# Run the good database, then one edit per copy
run_check good "$good" "$plan"

bad_copy untied_input '[[spare spare_c0s03_nand2_0] findITerm A] disconnect'
run_check untied_input "$out/untied_input.odb" "$plan" 'spare_c0s03_nand2_0/A is unconnected'

bad_copy loaded_output 'set net [odb::dbNet_create $block spare_fault_load]
[[spare spare_c0s03_nand2_0] findITerm Y] connect $net
[[spare spare_c0s03_inv_0] findITerm A] connect $net'
run_check loaded_output "$out/loaded_output.odb" "$plan" 'output spare_c0s03_nand2_0/Y drives'

bad_copy tied_clock '[[spare spare_c0s03_flop_0] findITerm CLK] connect [$block findNet spare_c0s03_high_0]'
run_check tied_clock "$out/tied_clock.odb" "$plan" 'clock input spare_c0s03_flop_0/CLK'

# Delete a cell of the island nearest the worst register, so that its coverage breaks too.
bad_copy deleted_cell 'odb::dbInst_destroy [spare spare_c0s12_xnor2_0]'
run_check deleted_cell "$out/deleted_cell.odb" "$plan" 'island c0s12 is incomplete' 'from the nearest complete island'

bad_copy moved_spare '[spare spare_c0s03_mux2_0] setLocation 1000000 100000'
run_check moved_spare "$out/moved_spare.odb" "$plan" 'island c0s03: spare_c0s03_mux2_0 is'

bad_copy overloaded_tie '[[spare spare_c0s03_buffer_0] findITerm A] connect [$block findNet spare_c0s03_low_0]'
run_check overloaded_tie "$out/overloaded_tie.odb" "$plan" 'tie spare_c0s03_tielo_0 drives 9 loads'

bad_copy stray_name '[spare spare_c0s03_nand2_1] rename spare_c0s99_nand2_1'
run_check stray_name "$out/stray_name.odb" "$plan" 'spare_c0s99_nand2_1 matches no planned'

bad_copy tied_load '[[$block findInst {u_lane1.u_multiply_carrier.carry_save_carry\[10\]$_DFF_P_}] findITerm D] connect [$block findNet spare_c1n01_low_0]'
run_check tied_load "$out/tied_load.odb" "$plan" 'tie spare_c1n01_tielo_0 on net spare_c1n01_low_0 drives pins outside .*carry_save_carry'

# Break the plan and the database path
{ cat "$plan"; printf 'island\tc0x00\t12.50\n'; } > "$out/bad_plan.tsv"
run_check bad_plan "$good" "$out/bad_plan.tsv" 'plan line .* cannot be parsed'
run_check missing_database "$out/missing.odb" "$plan" 'no database'

# Apply the rehearsal change to the ECO database
bad_copy eco_change "set change [open $rehearsal_change]"'
set applied 0
while {[gets $change line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match "#*" [lindex $fields 0]]} {
    continue
  }
  lassign $fields verb target net_name
  if {$verb eq "net"} {
    if {[$block findNet $target] eq "NULL"} {
      odb::dbNet_create $block $target
      incr applied
    }
    continue
  }
  regexp {^(.+)/([^/]+)$} $target -> inst_name pin
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || $net eq "NULL"} {
    error "no pin $target or no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
  incr applied
}
close $change
puts "applied $applied changes"' "$eco_base"
echo "check_spares_fault: ECO copy: $(grep '^applied' "$out/eco_change.edit.log")"
eco=$out/eco_change.odb

# Run the ECO copy with and without its table
tables=$rehearsal_change
run_check eco_change "$eco" "$plan"
for pattern in 'after an ECO the 100 um reach is reported, not enforced' \
    '^check_spares: inv +sg13g2_inv_2 +118 '; do
    if ! grep -Eq "$pattern" "$out/eco_change.log"; then
        echo "check_spares_fault: FAIL eco_change: no report line matching '$pattern' (see $out/eco_change.log)"
        failed=1
    fi
done
tables=""
run_check eco_no_change "$eco" "$plan" 'spare_c0s04_inv_0 is used .* no change table names it' \
    'spare_c1n01_inv_1 is used .* no change table names it'

# Use a spare that the table does not name
tables=$rehearsal_change
bad_copy unnamed_use '[[spare spare_c0s03_nand2_0] findITerm A] connect [$block findNet rehearsal_lane0_inverted]' "$eco"
run_check unnamed_use "$out/unnamed_use.odb" "$plan" 'spare_c0s03_nand2_0 is used \(A off its tie\) and no change table'

# Name a spare that the change leaves unused
{ cat "$rehearsal_change"; printf 'connect\tspare_c0s03_nand2_1/A\trehearsal_lane0_inverted\n'; } > "$out/unused_named.tsv"
tables=$out/unused_named.tsv
run_check unused_named "$eco" "$plan" 'spare_c0s03_nand2_1 is named in a change table and unused'

# Name cells that are no spares of the plan
{ printf 'connect\tu_lane0.u_multiply_nuller_q.carry_save_sum\\[28\\]$_DFF_P_/D\trehearsal_lane0_restored\n'
  printf 'connect\tspare_c0s04_inv_2/A\trehearsal_lane0_inverted\n'
  printf 'connect\tspare_c0s04_inv_0/B\trehearsal_lane0_inverted\n'; } > "$out/not_spare.tsv"
tables="$rehearsal_change $out/not_spare.tsv"
run_check not_spare "$eco" "$plan" 'carry_save_sum.* is not a spare cell of the plan' \
    'spare_c0s04_inv_2 is not a spare cell of the plan' 'spare_c0s04_inv_0 has no pin B'
printf 'connect\tspare_c0s12_xnor2_0/A\tspare_c0s12_low_0\n' > "$out/deleted_named.tsv"
tables=$out/deleted_named.tsv
run_check deleted_named "$out/deleted_cell.odb" "$plan" 'spare_c0s12_xnor2_0 is not in the database'

# Break the change tables
{ cat "$rehearsal_change"; printf 'connect\tspare_c0s03_nand2_1/A\n'; } > "$out/bad_change.tsv"
tables=$out/bad_change.tsv
run_check bad_change "$eco" "$plan" 'bad_change.tsv line [0-9]+ cannot be parsed'
grep -v '^connect' "$rehearsal_change" > "$out/no_connect.tsv"
tables=$out/no_connect.tsv
run_check no_connect "$eco" "$plan" 'the change tables connect no spare cell'
tables=$out/missing.tsv
run_check missing_change "$eco" "$plan" 'no change table'
tables=""

if [ $failed -ne 0 ]; then
    echo "check_spares_fault: FAIL"
    exit 1
fi
echo "check_spares_fault: PASS"
