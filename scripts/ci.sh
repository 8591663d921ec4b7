#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
open_steps=0
missed=()

# run one named step and count it
# A step named as an own check that signoff/pending lists counts as open, as in scripts/signoff.sh.
step() {
  local name="$1"
  shift
  echo "ci: step ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step ${name} passed in $((SECONDS - start)) s"
  elif grep -q "^${name} " signoff/pending 2> /dev/null; then
    open_steps=$((open_steps + 1))
    echo "ci: step ${name} FAILED in $((SECONDS - start)) s, open in signoff/pending"
  else
    failed=$((failed + 1))
    missed+=("${name}")
    echo "ci: step ${name} FAILED in $((SECONDS - start)) s"
  fi
}

# read the verdict line of a signoff run
signoff_ok() {
  local log="$1"
  local verdict
  verdict=$(tail -n 1 "${log}")
  echo "ci: ${verdict}"
  case "${verdict}" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

bench() {
  mkdir -p build/ci
  signoff run signoff/cnp.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/function > build/ci/function.log 2>&1
  local status=$?
  tail -n 40 build/ci/function.log
  [ ${status} -eq 0 ] && signoff_ok build/ci/function.log
}

bench_g150() {
  mkdir -p build/ci
  signoff run signoff/cnp-g150-bench.toml -j 8 --only design,bench --out build/ci/g150 > build/ci/g150.log 2>&1
  local status=$?
  tail -n 20 build/ci/g150.log
  [ ${status} -eq 0 ] && signoff_ok build/ci/g150.log
}

model() {
  python3 -m pytest -q -p no:cacheprovider tests
}

flow() {
  mkdir -p build/ci
  make place > build/ci/flow.log 2>&1
  local status=$?
  tail -n 40 build/ci/flow.log
  return ${status}
}

early() {
  signoff run signoff/cnp.toml -j 8 --early "$(make -s --no-print-directory print-placed-odb)" --out build/ci/early > build/ci/early.log 2>&1
  local status=$?
  tail -n 40 build/ci/early.log
  [ ${status} -eq 0 ] && signoff_ok build/ci/early.log
}

floorplan() {
  make check-floorplan
}

xprop() {
  bash scripts/xprop_reset.sh --out build/ci/xprop
}

slots() {
  CHECK_ODB="$(make -s --no-print-directory print-placed-odb)" openroad -no_init -exit scripts/check_slots.tcl
}

spares() {
  CHECK_ODB="$(make -s --no-print-directory print-placed-odb)" SPARE_PLAN="$(make -s --no-print-directory print-spare-plan)" \
    openroad -no_init -exit scripts/check_spares.tcl
}

spares_fault() {
  bash scripts/check_spares_fault.sh "$(make -s --no-print-directory print-placed-odb)" \
    "$(make -s --no-print-directory print-spare-plan)" build/ci/spares_fault
}

correlation_fault() {
  bash scripts/correlation_stats_fault.sh build/ci/correlation_fault
}

step model model
step xprop xprop
step bench bench
step bench_g150 bench_g150
step flow flow
step early early
step floorplan floorplan
step slots slots
step spares spares
step spares_fault spares_fault
step correlation_fault correlation_fault

echo "ci: missed: ${missed[*]:-none}"
echo "ci: ${passed} passed, ${open_steps} open, ${failed} failed"
[ ${failed} -eq 0 ]
