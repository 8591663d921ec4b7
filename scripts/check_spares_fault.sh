#!/bin/bash
# Spare island check faults

set -euo pipefail
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: check_spares_fault.sh GOOD.odb PLAN.tsv OUT_FOLDER [ECO_BASE.odb]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "$3" && cd "$3" && pwd)
rehearsal_change=$root/flow/rehearsal_change.tsv
tables=""
failed=0

stop() {
    echo "check_spares_fault: FAIL $*"
    exit 1
}

# Check the inputs
[ -r "$1" ] || stop "no database $1"
[ -r "$2" ] || stop "no island plan $2 (make print-spare-plan names the built one)"
[ -r "$rehearsal_change" ] || stop "no change table $rehearsal_change"
good=$(realpath "$1")
plan=$(realpath "$2")
reach=$(sed -n '1s/.*every register within \([0-9.]*\) um$/\1/p' "$plan")
[ -n "$reach" ] || stop "the plan $plan gives no reach on its first line"
echo "check_spares_fault: database $good"
echo "check_spares_fault: plan $plan, every register within $reach um"

# Pick the islands that the cases edit
# The cases edit the plan's first island, and the ECO cases use the islands that the rehearsal
# change names, which the plan must hold.
islands=$(awk '$1 == "island" {print $2}' "$plan")
first=$(head -n 1 <<< "$islands")
[ -n "$first" ] || stop "the plan $plan names no island"
change_islands=$(awk '$1 == "connect" && $2 ~ /^spare_/ {sub(/^spare_/, "", $2); sub(/_[^_]+_[0-9]+\/.*$/, "", $2); print $2}' \
    "$rehearsal_change" | sort -u)
[ -n "$change_islands" ] || stop "the rehearsal change $rehearsal_change names no spare cell"
for island in $change_islands; do
    grep -qx "$island" <<< "$islands" || stop "the rehearsal change names island $island, which the plan $plan does not hold"
done
change_island=$(head -n 1 <<< "$change_islands")
change_net=$(awk '$1 == "net" {print $2; exit}' "$rehearsal_change")
[ -n "$change_net" ] || stop "the rehearsal change $rehearsal_change creates no net"
echo "check_spares_fault: edits on island $first, rehearsal change on islands $(echo $change_islands)"

# Pick the database for the ECO cases
# The rehearsal change is applied to it where it is not applied yet, so the rehearsal's own
# database, a final database or the placed database can serve.
eco_base=${4:-${SPARE_ECO_ODB:-}}
if [ -n "$eco_base" ]; then
    [ -r "$eco_base" ] || stop "no ECO database $eco_base"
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
        stop "$name: the edit did not run (see $out/$name.edit.log)"
    fi
}

# A run fails only on the reach rule, and signoff/pending lists that miss under spares
reach_only() {
    local reasons
    grep -q '^spares ' "$root/signoff/pending" 2> /dev/null || return 1
    reasons=$(grep '^check_spares: FAIL ' "$1" | grep -v '^check_spares: FAIL (failed checks: [0-9]*)$') || return 1
    ! grep -qv 'um from the nearest complete island .*, over [0-9.]* um$' <<< "$reasons"
}

# Compare a run with the expected failures: none, or one line per pattern
judge() {
    local name=$1 tool=$2 status=$3 pattern
    shift 3
    if [ $# -eq 0 ]; then
        if [ $status = pass ] && grep -q "^$tool: \(PASS\|wrote\|every cell\)" "$out/$name.log"; then
            echo "check_spares_fault: ok   $name passes"
        elif [ $tool = check_spares ] && reach_only "$out/$name.log"; then
            echo "check_spares_fault: open $name fails only on the spare reach, which signoff/pending lists"
        else
            echo "check_spares_fault: FAIL $name does not pass (see $out/$name.log)"
            failed=1
        fi
        return
    fi
    for pattern in "$@"; do
        if [ $status = pass ] || ! grep -Eq "^$tool: FAIL .*$pattern" "$out/$name.log"; then
            echo "check_spares_fault: FAIL $name: no failure matching '$pattern' (see $out/$name.log)"
            failed=1
            return
        fi
    done
    echo "check_spares_fault: ok   $name fails: $(grep -m1 -E "^$tool: FAIL .*$1" "$out/$name.log" | sed "s/^$tool: FAIL //")"
}

# Run the check on a database and plan
run_check() {
    local name=$1 odb=$2 plan_file=$3 status=pass
    shift 3
    CHECK_ODB=$odb SPARE_PLAN=$plan_file SPARE_CHANGE=$tables openroad -no_init -threads 2 -exit "$root/scripts/check_spares.tcl" \
        > "$out/$name.log" 2>&1 || status=fail
    judge "$name" check_spares $status "$@"
}

# Run the plan generator at a reach
run_plan() {
    local name=$1 odb=$2 reach=$3 status=pass
    shift 3
    openroad -no_init -threads 2 -python -exit "$root/scripts/spare_plan.py" --reach "$reach" "$odb" "$out/$name.tsv" \
        > "$out/$name.log" 2>&1 || status=fail
    judge "$name" spare_plan $status "$@"
}

# Insert the islands of a plan at a radius
run_spares() {
    local name=$1 odb=$2 plan_file=$3 radius=$4 status=pass
    shift 4
    SPARES_INPUT=$odb SPARES_OUTPUT=$out/$name.odb SPARE_PLAN=$plan_file SPARE_ISLAND_RADIUS=$radius \
        openroad -no_init -threads 2 -exit "$root/flow/spares.tcl" > "$out/$name.log" 2>&1 || status=fail
    judge "$name" spares $status "$@"
}

# Run the good database, then one edit per copy
run_check good "$good" "$plan"
worst=$(sed -n 's/^check_spares: measured [0-9]* registers, worst \([0-9.]*\) um (.* to \([A-Za-z0-9]*\)),.*/\1 \2/p' "$out/good.log")
[ -n "$worst" ] || stop "no worst register in $out/good.log"
read -r worst_distance worst_island <<< "$worst"
echo "check_spares_fault: worst register $worst_distance um from island $worst_island"

bad_copy untied_input "[[spare spare_${first}_nand2_0] findITerm A] disconnect"
run_check untied_input "$out/untied_input.odb" "$plan" "spare_${first}_nand2_0/A is unconnected"

bad_copy loaded_output "set net [odb::dbNet_create \$block spare_fault_load]
[[spare spare_${first}_nand2_0] findITerm Y] connect \$net
[[spare spare_${first}_inv_0] findITerm A] connect \$net"
run_check loaded_output "$out/loaded_output.odb" "$plan" "output spare_${first}_nand2_0/Y drives"

bad_copy tied_clock "[[spare spare_${first}_flop_0] findITerm CLK] connect [\$block findNet spare_${first}_high_0]"
run_check tied_clock "$out/tied_clock.odb" "$plan" "clock input spare_${first}_flop_0/CLK"

# Delete a cell of the worst register's island, whose registers must then be measured against
# the other islands.
bad_copy deleted_cell "odb::dbInst_destroy [spare spare_${worst_island}_xnor2_0]"
run_check deleted_cell "$out/deleted_cell.odb" "$plan" "island ${worst_island} is incomplete"
measured=$(grep '^check_spares: measured ' "$out/deleted_cell.log" || true)
if [ -z "$measured" ] || [[ "$measured" == *" to ${worst_island}),"* ]]; then
    echo "check_spares_fault: FAIL deleted_cell: registers measured against the incomplete island ${worst_island} (see $out/deleted_cell.log)"
    failed=1
else
    echo "check_spares_fault: ok   deleted_cell measures without ${worst_island}: ${measured#check_spares: }"
fi

bad_copy moved_spare "set inst [spare spare_${first}_mux2_0]
\$inst setPlacementStatus PLACED
lassign [\$inst getLocation] x y
set shift [expr {200 * [\$block getDbUnitsPerMicron]}]
\$inst setLocation \$x [expr {\$y > [[\$block getDieArea] yMax] / 2 ? \$y - \$shift : \$y + \$shift}]"
run_check moved_spare "$out/moved_spare.odb" "$plan" "island ${first}: spare_${first}_mux2_0 is"

bad_copy overloaded_tie "[[spare spare_${first}_buffer_0] findITerm A] connect [\$block findNet spare_${first}_low_0]"
run_check overloaded_tie "$out/overloaded_tie.odb" "$plan" "tie spare_${first}_tielo_0 drives 9 loads"

bad_copy stray_name "[spare spare_${first}_nand2_1] rename spare_nowhere_nand2_1"
run_check stray_name "$out/stray_name.odb" "$plan" 'spare_nowhere_nand2_1 matches no planned'

bad_copy tied_load "[[\$block findInst {u_lane1.u_multiply_carrier.carry_save_carry\[10\]\$_DFF_P_}] findITerm D] connect [\$block findNet spare_${first}_low_0]"
run_check tied_load "$out/tied_load.odb" "$plan" "tie spare_${first}_tielo_0 on net spare_${first}_low_0 drives pins outside .*carry_save_carry"

# Break the plan and the database path
{ cat "$plan"; printf 'island\tc0x00\t12.50\n'; } > "$out/bad_plan.tsv"
run_check bad_plan "$good" "$out/bad_plan.tsv" 'plan line .* cannot be parsed'
run_check missing_plan "$good" "$out/missing_plan.tsv" 'no plan'
run_check missing_database "$out/missing.odb" "$plan" 'no database'

# Generate a plan from the good database at the plan's reach, at a reach that no point meets,
# from a database without registers and from none
run_plan plan_good "$good" "$reach"
run_plan plan_short_reach "$good" 1 'registers are over 1.0 um from every candidate point'
# Clear dont_touch on the cell and its nets before it is destroyed
release="proc release {inst} {
  foreach iterm [\$inst getITerms] {
    if {[\$iterm getNet] ne \"NULL\"} {
      [\$iterm getNet] setDoNotTouch 0
    }
  }
  \$inst setDoNotTouch 0
}"
bad_copy no_registers "$release"'
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    release $inst
    odb::dbInst_destroy $inst
  }
}'
run_plan plan_no_registers "$out/no_registers.odb" "$reach" 'holds no registers'
run_plan plan_missing_database "$out/missing.odb" "$reach" 'no database'

# Insert the islands again into a copy without them, at the flow's radius, at one that no
# island meets and without a plan
bad_copy unspared "$release"'
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    release $inst
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}'
run_spares spares_good "$out/unspared.odb" "$plan" 40
run_spares spares_short_radius "$out/unspared.odb" "$plan" 1 'cannot be legalized within 1 um'
run_spares spares_missing_plan "$out/unspared.odb" "$out/missing_plan.tsv" 40 'no island plan'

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
# Every island holds the plan's inverters, and the change uses some of them.
inverters=$(awk '$1 == "cell" && $2 == "inv" {print $4}' "$plan")
used_inverters=$(awk '$1 == "connect" && $2 ~ /^spare_.*_inv_[0-9]+\// {sub(/\/.*$/, "", $2); print $2}' "$rehearsal_change" | sort -u | wc -l)
unused_inverters=$(( $(wc -l <<< "$islands") * ${inverters:-0} - used_inverters ))
tables=$rehearsal_change
run_check eco_change "$eco" "$plan"
for pattern in 'after an ECO the 100 um reach is reported, not enforced' \
    "^check_spares: inv +sg13g2_inv_2 +$unused_inverters "; do
    if ! grep -Eq "$pattern" "$out/eco_change.log"; then
        echo "check_spares_fault: FAIL eco_change: no report line matching '$pattern' (see $out/eco_change.log)"
        failed=1
    fi
done
tables=""
patterns=()
for island in $change_islands; do
    patterns+=("spare_${island}_inv_[0-9]+ is used .* no change table names it")
done
run_check eco_no_change "$eco" "$plan" "${patterns[@]}"

# Use a spare that the table does not name
tables=$rehearsal_change
bad_copy unnamed_use "[[spare spare_${first}_nand2_0] findITerm A] connect [\$block findNet $change_net]" "$eco"
run_check unnamed_use "$out/unnamed_use.odb" "$plan" "spare_${first}_nand2_0 is used \(A off its tie\) and no change table"

# Name a spare that the change leaves unused
{ cat "$rehearsal_change"; printf 'connect\tspare_%s_nand2_1/A\t%s\n' "$first" "$change_net"; } > "$out/unused_named.tsv"
tables=$out/unused_named.tsv
run_check unused_named "$eco" "$plan" "spare_${first}_nand2_1 is named in a change table and unused"

# Name cells that are no spares of the plan
{ printf 'connect\tu_lane0.u_multiply_nuller_q.carry_save_sum\\[28\\]$_DFF_P_/D\t%s\n' "$change_net"
  printf 'connect\tspare_%s_inv_2/A\t%s\n' "$change_island" "$change_net"
  printf 'connect\tspare_%s_inv_0/B\t%s\n' "$change_island" "$change_net"; } > "$out/not_spare.tsv"
tables="$rehearsal_change $out/not_spare.tsv"
run_check not_spare "$eco" "$plan" 'carry_save_sum.* is not a spare cell of the plan' \
    "spare_${change_island}_inv_2 is not a spare cell of the plan" "spare_${change_island}_inv_0 has no pin B"
printf 'connect\tspare_%s_xnor2_0/A\tspare_%s_low_0\n' "$worst_island" "$worst_island" > "$out/deleted_named.tsv"
tables=$out/deleted_named.tsv
run_check deleted_named "$out/deleted_cell.odb" "$plan" "spare_${worst_island}_xnor2_0 is not in the database"

# Break the change tables
{ cat "$rehearsal_change"; printf 'connect\tspare_%s_nand2_1/A\n' "$first"; } > "$out/bad_change.tsv"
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
