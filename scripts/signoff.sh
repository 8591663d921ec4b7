#!/usr/bin/env bash
# Full sign-off run

# Run as: scripts/signoff.sh [--record] [--eco NAME] from the repository's root, after make has
# built the layout (make signoff does both). Runs the sign-off command on the final layout and
# the project's own checks on the same files, and exits 1 when the command fails or an own check
# fails that signoff/pending does not list under its name. Without --eco it judges the release
# layout (the ECO variant of FLOW_VARIANT) with signoff/cnp.toml; --eco NAME judges the metal-only
# change of that name with signoff/cnp-NAME.toml and its change table eco/NAME/change.tsv. The own
# checks take their sources from the design file that the configuration names.
set -uo pipefail
cd "$(dirname "$0")/.."

record=""
eco=""
while [ $# -gt 0 ]; do
  case "$1" in
    --record) record="--record"; shift ;;
    --eco) eco="$2"; shift 2 ;;
    *) echo "signoff.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
jobs=${NUM_CORES:-8}
variant=${FLOW_VARIANT:-spare}
base=build/flow/results/ihp-sg13g2/cnp/${variant}
out=build/signoff
config=cnp
judged=${variant}_eco
change_args=()
spare_change=""
if [ -n "${eco}" ]; then
  config=cnp-${eco}
  judged=${eco}
  change_args=(--change "eco/${eco}/change.tsv")
  spare_change="eco/${eco}/change.tsv"
  [ -f "signoff/${config}.toml" ] && [ -f "eco/${eco}/change.tsv" ] \
    || { echo "signoff.sh: FAIL the change ${eco} has no configuration or change table"; exit 1; }
fi

# design file of the configuration, set in it or in exactly one file that it includes
design=$(python3 scripts/config_design.py "signoff/${config}.toml") && [ -f "${design}" ] \
  || { echo "signoff.sh: FAIL no design file from signoff/${config}.toml"; exit 1; }
echo "signoff.sh: design file ${design}"
final=build/flow/results/ihp-sg13g2/cnp/${judged}
reports=build/flow/reports/ihp-sg13g2/cnp/${judged}/6_final
logs=${out}/${eco:+${eco}_}
mkdir -p "${out}"

passed=0
failed=0
open_checks=0
missed=()

# run one own check and count it
check() {
  local name="$1"
  shift
  echo "signoff.sh: check ${name}: $*"
  local start=$SECONDS
  if "$@" > "${logs}${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff.sh: check ${name} passed in $((SECONDS - start)) s"
  elif grep -q "^${name} " signoff/pending 2> /dev/null; then
    open_checks=$((open_checks + 1))
    echo "signoff.sh: check ${name} FAILED in $((SECONDS - start)) s, open in signoff/pending"
  else
    failed=$((failed + 1))
    missed+=("${name}")
    echo "signoff.sh: check ${name} FAILED in $((SECONDS - start)) s"
  fi
  tail -n 12 "${logs}${name}.log"
}

# the command, on every check
echo "signoff.sh: signoff run ${config} on ${final}"
signoff run "signoff/${config}.toml" -D variant="${judged}" -j "${jobs}" ${record} --out "${out}/${config}" \
  > "${out}/${config}.log" 2>&1
status=$?
cat "${out}/${config}.log"
verdict=$(tail -n 1 "${out}/${config}.log")
case "${verdict}" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) command_ok=1 ;;
  *) command_ok=0 ;;
esac
[ ${status} -eq 0 ] || command_ok=0

# the own checks
check scan_shift bash scripts/scan_shift.sh --netlist "${final}/6_final.v" \
  --chains "${base}/scan_chains.txt" --out "${logs}scan_shift" "${change_args[@]}"
check xprop bash scripts/xprop_reset.sh --design "${design}" --out "${logs}xprop"
check floorplan env CHECK_ODB="${final}/6_final.odb" openroad -no_init -exit scripts/check_floorplan.tcl
check slots env CHECK_ODB="${final}/6_final.odb" openroad -no_init -exit scripts/check_slots.tcl
check top_metal2 env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" "${PYTHON_EXE:-python3}" scripts/check_top_metal2.py "${final}/6_final.gds"
check clock_tree make --no-print-directory report-tree FLOW_VARIANT="${judged}" TREE_STAGE=6_final \
  SIGNOFF_REPORT="$(pwd)/${out}/${config}/report.json"
check tree_spread python3 scripts/check_tree.py "${reports}"
check macro_lead python3 scripts/check_tree.py --lead "${reports}"
check clock_reach python3 scripts/check_tree.py --reach "${reports}"
# Run the spare check in every variant with spares, on the plan that its placement built. A
# failed query leaves the plan empty, so that the check fails rather than being left out.
spare_plan=$(make -s --no-print-directory print-spare-plan FLOW_VARIANT="${variant}") || spare_plan=""
if [ "${spare_plan}" != none ]; then
  check spares env CHECK_ODB="${final}/6_final.odb" SPARE_PLAN="${spare_plan}" SPARE_CHANGE="${spare_change}" \
    openroad -no_init -exit scripts/check_spares.tcl
fi
check scan_enable env SCAN_ENABLE_ODB="${final}/6_final.odb" MACRO_LIB_DIR=build/flow/kit \
  openroad -no_init -exit scripts/scan_enable_report.tcl

echo "signoff.sh: command ${verdict:-no verdict}"
echo "signoff.sh: own checks ${passed} passed, ${open_checks} open, ${failed} failed${missed:+ (${missed[*]})}"
[ ${command_ok} -eq 1 ] && [ ${failed} -eq 0 ]
