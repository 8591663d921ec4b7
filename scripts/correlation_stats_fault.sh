#!/usr/bin/env bash
# Correlation statistics faults

set -uo pipefail
if [ $# -ne 1 ]; then
  echo "usage: correlation_stats_fault.sh OUT_FOLDER" >&2
  exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
stats=${repo}/scripts/correlation_stats.py
out=$1
failed=0

command -v python3 > /dev/null || { echo "correlation_stats_fault: python3 is not on PATH"; echo "correlation_stats_fault: FAIL"; exit 1; }
[ -f "${stats}" ] || { echo "correlation_stats_fault: missing ${stats}"; echo "correlation_stats_fault: FAIL"; exit 1; }

# Write one view's path file from rows of index, slack, start and end.
write_view() {
  local folder=$1 view=$2 row
  shift 2
  mkdir -p "${out}/${folder}"
  printf 'index\tslack\tlaunch\tcapture\tstart\tend\tpins\n' > "${out}/${folder}/${view}.paths.tsv"
  for row in "$@"; do
    read -r index slack start end <<< "${row}"
    printf '%s\t%s\t1.0\t1.0\t%s\t%s\t%s\t%s\n' "${index}" "${slack}" "${start}" "${end}" "${start}" "${end}" \
      >> "${out}/${folder}/${view}.paths.tsv"
  done
}

# Run the statistics on one folder and compare with the expected result.
run_case() {
  local name=$1 expected=$2 status line
  shift 2
  python3 "${stats}" "${out}/${name}" estimate > "${out}/${name}.log" 2>&1
  status=$?
  if [ "${expected}" = pass ]; then
    for line in "$@"; do
      if [ ${status} -ne 0 ] || ! grep -Fxq "${line}" "${out}/${name}.log"; then
        echo "correlation_stats_fault: FAIL ${name}: status ${status}, no line '${line}' (see ${out}/${name}.log)"
        failed=1
        return
      fi
    done
    echo "correlation_stats_fault: ok   ${name} passes with $# expected lines"
  elif [ ${status} -ne 0 ] && grep -q "${expected}" "${out}/${name}.log"; then
    echo "correlation_stats_fault: ok   ${name} fails: $(grep -m1 "${expected}" "${out}/${name}.log")"
  else
    echo "correlation_stats_fault: FAIL ${name}: status ${status}, no message matching '${expected}' (see ${out}/${name}.log)"
    failed=1
  fi
}

signoff=("1 1.000 a/Q b/D" "2 2.000 a/Q c/D" "3 3.000 d/Q e/D" "4 4.000 d/Q f/D")
echo "correlation_stats_fault: writing the inputs into ${out}"

# Name the paths of one view only and take the figures over the rest
write_view one_view signoff "${signoff[@]}"
write_view one_view estimate "1 1.100 a/Q b/D" "2 2.300 a/Q c/D" "3 missing d/Q e/D" "5 5.000 g/Q h/D"
run_case one_view pass \
  "estimate                     2  +0.200  0.100  +0.100  +0.300           1        3" \
  "correlation_stats: estimate: path 3 from d/Q to e/D is in signoff only" \
  "correlation_stats: estimate: path 4 from d/Q to f/D is in signoff only" \
  "correlation_stats: estimate: path 5 from g/Q to h/D is in estimate only"

write_view unreadable signoff "${signoff[@]}"
write_view unreadable estimate "1 1.100 a/Q b/D" "2 n/a a/Q c/D" "3 3.000 d/Q e/D" "4 4.000 d/Q f/D"
run_case unreadable "unreadable line 3 in .*estimate.paths.tsv: 2"

write_view no_match signoff "${signoff[@]}"
write_view no_match estimate "1 missing a/Q b/D" "2 missing a/Q c/D" "3 missing d/Q e/D" "4 missing d/Q f/D"
run_case no_match "FAIL estimate has no path in common with signoff"

write_view other_ends signoff "${signoff[@]}"
write_view other_ends estimate "1 1.100 a/Q b/D" "2 2.000 a/Q c/D" "3 3.000 d/Q f/D" "4 4.000 d/Q f/D"
run_case other_ends "path 3 runs from d/Q to e/D in signoff but from d/Q to f/D in estimate"

write_view twice signoff "${signoff[@]}"
write_view twice estimate "1 1.100 a/Q b/D" "2 2.000 a/Q c/D" "2 2.000 a/Q c/D" "4 4.000 d/Q f/D"
run_case twice "path 2 stands twice in .*estimate.paths.tsv"

write_view no_header signoff "${signoff[@]}"
write_view no_header estimate "${signoff[@]}"
sed -i 1d "${out}/no_header/estimate.paths.tsv"
run_case no_header "estimate.paths.tsv does not start with the header"

write_view no_view signoff "${signoff[@]}"
run_case no_view "cannot read .*estimate.paths.tsv"

if [ ${failed} -ne 0 ]; then
  echo "correlation_stats_fault: FAIL"
  exit 1
fi
echo "correlation_stats_fault: PASS"
