#!/usr/bin/env bash
# Scan shift simulation

# Run as: scripts/scan_shift.sh [--netlist FILE] [--chains FILE] [--out DIR] [--seed N] [--change TABLE]...
# The chain list defaults to scan_chains.txt beside the netlist. Exits 1 on any failure.
# The spare flip-flops of each ECO change table may stay off the chains.
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${repo}/build/flow/results/ihp-sg13g2/cnp/sized/6_final.v
chains=""
out=${repo}/build/scan_shift
seed=1
changes=()
chain_count=8

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

# print a FAIL line for every chain that was never simulated
fail_all() {
  echo "scan: $*"
  for ((chain = 0; chain < chain_count; chain++)); do
    echo "scan: chain ${chain}: FAIL, not simulated"
  done
  echo "SCAN FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --change) changes+=(--change "$2"); shift 2 ;;
    *) fail_all "unknown argument $1" ;;
  esac
done
[ -n "${chains}" ] || chains=$(dirname "${netlist}")/scan_chains.txt
[[ "${seed}" =~ ^[0-9]+$ ]] || fail_all "--seed must be a number"

# find the tools, the models and the inputs
for tool in iverilog vvp python3 timeout; do
  command -v "${tool}" > /dev/null || fail_all "${tool} is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail_all "PDK_ROOT is not set"
sram=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "${sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "${sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "${cells}/sg13g2_udp.v"
  "${cells}/sg13g2_stdcell.v"
)
bench=${repo}/tb/scan/cnp_scan_tb.sv
wrappers=${repo}/tb/scan/cnp_scan_cells.v
prepare=${repo}/tb/scan/scan_netlist.py
for file in "${models[@]}" "${bench}" "${wrappers}" "${prepare}" "${netlist}" "${chains}"; do
  [ -f "${file}" ] || fail_all "missing ${file}"
done

# Copy the inputs first, because a running flow may rewrite them.
mkdir -p "${out}" || fail_all "cannot make ${out}"
rm -f "${out}"/*.log "${out}"/*.vvp "${out}"/lengths.txt
echo "scan: netlist $(ls -l --time-style=+%F.%T "${netlist}" | awk '{print $6, $7}')"
echo "scan: chains  $(ls -l --time-style=+%F.%T "${chains}" | awk '{print $6, $7}')"
cp "${netlist}" "${out}/netlist.v" && cp "${chains}" "${out}/scan_chains.txt" || fail_all "cannot copy the inputs"

# check the chain list against the netlist and wrap the flip-flops
python3 "${prepare}" --netlist "${out}/netlist.v" --chains "${out}/scan_chains.txt" \
  --write-netlist "${out}/netlist_delayed.v" --write-lengths "${out}/lengths.txt" "${changes[@]}"
listed=$?
case ${listed} in
  0) ;;
  1) echo "scan: the chain list has faults; simulating anyway" ;;
  *) fail_all "the chain list or the netlist cannot be simulated" ;;
esac
mapfile -t lengths < "${out}/lengths.txt"
[ ${#lengths[@]} -eq ${chain_count} ] || fail_all "found ${#lengths[@]} chain lengths, expected ${chain_count}"

# compile the bench, the netlist and the models
echo "scan: compiling into ${out}"
start=${SECONDS}
if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -s cnp_scan_tb -o "${out}/cnp_scan.vvp" \
    "${bench}" "${wrappers}" "${out}/netlist_delayed.v" "${models[@]}" > "${out}/compile.log" 2>&1; then
  grep -E -v "sorry:|warning:" "${out}/compile.log" | head -n 20
  fail_all "compilation failed, see ${out}/compile.log"
fi
echo "scan: compiled in $((SECONDS - start)) s"

# shift, and fail on a time-out or a crash
start=${SECONDS}
timeout 900 vvp -n "${out}/cnp_scan.vvp" "${lengths[@]}" "+seed=${seed}" > "${out}/shift.log" 2>&1 &
simulation=$!
tail -n +1 -f "${out}/shift.log" --pid=${simulation} | grep --line-buffered "^scan:"
wait ${simulation}
status=$?
echo "scan: simulated in $((SECONDS - start)) s"
verdict=$(grep -E "^SCAN (PASS|FAIL)$" "${out}/shift.log" | tail -n 1)
for ((chain = 0; chain < chain_count; chain++)); do
  grep -q "^scan: chain ${chain}, .*: \(PASS\|FAIL\)," "${out}/shift.log" || echo "scan: chain ${chain}: FAIL, no result"
done
[ ${status} -eq 0 ] || fail "the simulation ended with status ${status}, see ${out}/shift.log"
[ "${verdict}" = "SCAN PASS" ] || fail "at least one chain failed, see ${out}/shift.log"
[ ${listed} -eq 0 ] || fail "every chain shifted, but the chain list has faults"
echo "SCAN PASS"
