#!/usr/bin/env bash
# Reset X-propagation check

# Run as: scripts/xprop_reset.sh [--design FILE] [--out DIR] [--cycles N]
# --design names the design file whose RTL is simulated (design.json by default); its paths
# count from the repository's root, as the sign-off command reads them. Exits 1 on any failure.
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
design=${repo}/design.json
out=${repo}/build/own_checks/xprop
cycles=400

fail() {
  echo "xprop: $*"
  echo "XPROP FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$(cd "$(dirname "$2")" && pwd)/$(basename "$2") || fail "no folder for $2"; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ "${cycles}" =~ ^[0-9]+$ ]] && [ "${cycles}" -ge 100 ] || fail "--cycles must be a number of at least 100"

# find the tools and the kit's models
for tool in iverilog vvp python3 timeout; do
  command -v "${tool}" > /dev/null || fail "${tool} is not on PATH"
done
# Icarus 12 cannot elaborate the multiplier's constant functions.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "$(command -v iverilog) is version ${version:-unknown}, 13 or later is needed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "${sram}/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "${sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "${cells}/sg13g2_udp.v"
  "${cells}/sg13g2_stdcell.v"
)
bench=${repo}/tests/xprop/cnp_xprop_tb.sv
for file in "${models[@]}" "${bench}" "${design}"; do
  [ -f "${file}" ] || fail "missing ${file}"
done

# read the RTL list
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${design}") \
  || fail "cannot read ${design}"
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"
rtl=()
for file in "${sources[@]}"; do
  [ -f "${repo}/${file}" ] || fail "missing ${repo}/${file}"
  rtl+=("${repo}/${file}")
done
echo "xprop: ${#rtl[@]} RTL files from ${design}"

# compile the bench, the RTL and the models
mkdir -p "${out}" || fail "cannot make ${out}"
echo "xprop: compiling into ${out}"
if ! iverilog -g2012 -DFUNCTIONAL -s cnp_xprop_tb -o "${out}/cnp_xprop.vvp" \
    "${bench}" "${rtl[@]}" "${models[@]}" > "${out}/compile.log" 2>&1; then
  grep -E -v "sorry:|warning:" "${out}/compile.log" | head -n 20
  fail "compilation failed, see ${out}/compile.log"
fi

# simulate idle, then with frames; a time-out or crash is a failure
failed=0
for run in idle frames; do
  plusargs=("+cycles=${cycles}")
  [ "${run}" = frames ] && plusargs+=("+frames")
  echo "xprop: run ${run}, ${cycles} clk cycles after the resets"
  timeout 300 vvp -n "${out}/cnp_xprop.vvp" "${plusargs[@]}" > "${out}/${run}.log" 2>&1
  status=$?
  grep "^xprop:" "${out}/${run}.log"
  verdict=$(grep -E "^XPROP (PASS|FAIL)$" "${out}/${run}.log" | tail -n 1)
  if [ ${status} -ne 0 ]; then
    echo "xprop: run ${run} ended with status ${status}, see ${out}/${run}.log"
    failed=1
  elif [ "${verdict}" != "XPROP PASS" ]; then
    echo "xprop: run ${run} failed, see ${out}/${run}.log"
    failed=1
  else
    echo "xprop: run ${run} passed"
  fi
done
[ ${failed} -eq 0 ] || fail "at least one run failed"
echo "XPROP PASS"
