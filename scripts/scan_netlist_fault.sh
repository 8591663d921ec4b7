#!/usr/bin/env bash
# Chain list check faults

set -uo pipefail
if [ $# -ne 4 ]; then
  echo "usage: scan_netlist_fault.sh NETLIST CHAINS PLAN OUT_FOLDER" >&2
  exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
check=${repo}/tb/scan/scan_netlist.py
netlist=$1
chains=$2
plan=$3
out=$4
failed=0

stop() {
  echo "scan_netlist_fault: $*"
  echo "scan_netlist_fault: FAIL"
  exit 1
}

command -v python3 > /dev/null || stop "python3 is not on PATH"
for file in "${check}" "${netlist}" "${chains}" "${plan}"; do
  [ -f "${file}" ] || stop "missing ${file}"
done
mkdir -p "${out}" || stop "cannot make ${out}"
cp "${netlist}" "${out}/good.v" && cp "${chains}" "${out}/good_chains.txt" || stop "cannot copy the inputs"

# Write a copy of a netlist with one pin of one instance on another net, or opened with NET -.
rewire() {
  local from=$1 to=$2 instance=$3 pin=$4 net=$5
  python3 - "${from}" "${to}" "${instance}" "${pin}" "${net}" <<'EDIT' || stop "cannot edit ${instance}/${pin} into ${to}"
import re
import sys

source, target, instance, pin, net = sys.argv[1:]
text = open(source).read()
header = re.compile(r"^\s*sg13g2_\w+\s+\\?" + re.escape(instance) + r"\s*\(", re.M)
start = header.search(text)
if start is None:
    sys.exit(f"no instance {instance}")
end = text.index(");", start.end()) + 2
statement = text[start.start():end]
connection = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^\s()]+)\s*\)")
if net == "-":
    statement, count = re.subn(connection.pattern + r"\s*,\s*", "", statement, count=1)
elif connection.search(statement):
    statement, count = connection.subn(f".{pin}({net})", statement, count=1)
else:
    statement, count = statement[:-2] + f",\n    .{pin}({net}));", 1
if count != 1:
    sys.exit(f"{instance} has no pin {pin}")
open(target, "w").write(text[:start.start()] + statement + text[end:])
EDIT
}

# Run the check on one copy and compare with the expected result.
run_case() {
  local name=$1 copy=$2 chain_file=$3 expected=$4 status
  shift 4
  python3 "${check}" --netlist "${copy}" --chains "${chain_file}" --write-netlist "${out}/${name}_delayed.v" \
    --write-lengths "${out}/${name}_lengths.txt" "$@" > "${out}/${name}.log" 2>&1
  status=$?
  rm -f "${out}/${name}_delayed.v"
  if [ "${expected}" = pass ]; then
    if [ ${status} -eq 0 ] && ! grep -q "^scan: FAIL" "${out}/${name}.log"; then
      echo "scan_netlist_fault: ok   ${name} passes: $(grep -m1 '^scan: off the chains' "${out}/${name}.log" | sed 's/^scan: //')"
    else
      echo "scan_netlist_fault: FAIL ${name} does not pass, status ${status} (see ${out}/${name}.log)"
      failed=1
    fi
  elif [ ${status} -ne 0 ] && grep -Eq "^scan: FAIL .*${expected}" "${out}/${name}.log"; then
    echo "scan_netlist_fault: ok   ${name} fails: $(grep -m1 -E "^scan: FAIL .*${expected}" "${out}/${name}.log" | sed 's/^scan: FAIL //')"
  else
    echo "scan_netlist_fault: FAIL ${name}: status ${status}, no failure matching '${expected}' (see ${out}/${name}.log)"
    failed=1
  fi
}

island=$(awk '$1 == "island" {print $2; exit}' "${plan}")
[ -n "${island}" ] || stop "no island in the plan ${plan}"
spare=spare_${island}_flop_0
# the functional flip-flop: the last of chain 0, so that taking it off the list moves no
# other flip-flop's position and the check's first findings name it
functional=$(awk '$1 == "0" {name = $3} END {gsub(/\\/, "", name); print name}' "${out}/good_chains.txt")
[ -n "${functional}" ] || stop "no flip-flop of chain 0 in ${chains}"
# a functional net of this netlist: the first plain-named net on the D pin of the functional
# flip-flop or, failing that, of any flip-flop
functional_net=$(python3 - "${out}/good.v" "${functional}" <<'FIND'
import re
import sys

text = open(sys.argv[1]).read()
plain = re.compile(r"\.D\(\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\)")
start = re.search(r"^\s*sg13g2_\w+\s+\\?" + re.escape(sys.argv[2]) + r"\s*\(", text, re.M)
if start is not None:
    found = plain.search(text[start.end():text.index(");", start.end())])
    if found:
        print(found.group(1))
        sys.exit(0)
for header in re.finditer(r"^\s*sg13g2_sdfrbpq_1\s+\S+\s*\(", text, re.M):
    found = plain.search(text[header.end():text.index(");", header.end())])
    if found:
        print(found.group(1))
        sys.exit(0)
sys.exit("no flip-flop's D pin is on a plain-named net")
FIND
) || stop "cannot find a functional net"
[ -n "${functional_net}" ] || stop "no functional net"

# Check the release netlist as it is
run_case good "${out}/good.v" "${out}/good_chains.txt" pass

# Take a functional flip-flop off the chain list
echo "scan_netlist_fault: writing the bad copies into ${out}"
awk -v name="${functional}" '{ listed = $3; gsub(/\\/, "", listed) } listed != name' \
  "${out}/good_chains.txt" > "${out}/off_chain.txt"
[ "$(wc -l < "${out}/off_chain.txt")" -eq $(($(wc -l < "${out}/good_chains.txt") - 1)) ] \
  || stop "the chain list copy did not lose exactly one line"
run_case off_chain "${out}/good.v" "${out}/off_chain.txt" "1 flip-flops of the netlist are in no chain, ${functional%%[[]*}"

# Tie the same flip-flop like a spare, which must not exempt it
rewire "${out}/good.v" "${out}/tied_functional.v" "${functional}" D spare_${island}_low_0
rewire "${out}/tied_functional.v" "${out}/tied_functional.v" "${functional}" SCD spare_${island}_low_0
rewire "${out}/tied_functional.v" "${out}/tied_functional.v" "${functional}" SCE spare_${island}_low_0
rewire "${out}/tied_functional.v" "${out}/tied_functional.v" "${functional}" RESET_B spare_${island}_high_0
rewire "${out}/tied_functional.v" "${out}/tied_functional.v" "${functional}" Q -
run_case tied_functional "${out}/tied_functional.v" "${out}/off_chain.txt" "1 flip-flops of the netlist are in no chain"

# Use a spare flip-flop that no change table names
rewire "${out}/good.v" "${out}/used_spare.v" "${spare}" D "${functional_net}"
run_case used_spare "${out}/used_spare.v" "${out}/good_chains.txt" \
  "spare flip-flop ${spare} is in use \(D on ${functional_net}, not tied low\) and no change table names it"

rewire "${out}/good.v" "${out}/spare_reset_low.v" "${spare}" RESET_B spare_${island}_low_0
run_case spare_reset_low "${out}/spare_reset_low.v" "${out}/good_chains.txt" "${spare} is in use \(RESET_B on spare_${island}_low_0, not tied high\)"

rewire "${out}/good.v" "${out}/spare_loaded.v" "${spare}" Q spare_fault_state
run_case spare_loaded "${out}/spare_loaded.v" "${out}/good_chains.txt" "${spare} is in use \(Q drives spare_fault_state\)"

# Name the used spare in a change table
printf '# used spare\nnet\tspare_fault_state\nconnect\t%s/D\t%s\n' "${spare}" "${functional_net}" > "${out}/change.tsv"
run_case used_spare_named "${out}/used_spare.v" "${out}/good_chains.txt" pass --change "${out}/change.tsv"
if ! grep -q "^scan: not scan-tested: ${spare} (in use, named in ${out}/change.tsv)$" "${out}/used_spare_named.log"; then
  echo "scan_netlist_fault: FAIL used_spare_named does not list ${spare} as not scan-tested"
  failed=1
fi

# Feed bad change tables
printf 'connect\t%s/D\n' "${spare}" > "${out}/change_short.tsv"
run_case change_short "${out}/used_spare.v" "${out}/good_chains.txt" "change_short.tsv:1: expected" --change "${out}/change_short.tsv"
run_case change_missing "${out}/good.v" "${out}/good_chains.txt" "cannot read the change table" --change "${out}/no_such_change.tsv"
printf 'connect\tspare_nowhere_flop_0/D\t%s\n' "${functional_net}" > "${out}/change_unknown.tsv"
run_case change_unknown "${out}/good.v" "${out}/good_chains.txt" "names spare_nowhere_flop_0, which is not in the netlist" --change "${out}/change_unknown.tsv"

# Shift the named copy through the whole scan bench
echo "scan_netlist_fault: shifting used_spare_named through scripts/scan_shift.sh"
bash "${repo}/scripts/scan_shift.sh" --netlist "${out}/used_spare.v" --chains "${out}/good_chains.txt" \
  --out "${out}/shift_used_spare_named" --change "${out}/change.tsv" > "${out}/shift_used_spare_named.log" 2>&1
status=$?
if [ ${status} -eq 0 ] && tail -n 1 "${out}/shift_used_spare_named.log" | grep -q "^SCAN PASS$" \
    && grep -q "^scan: not scan-tested: ${spare} " "${out}/shift_used_spare_named.log"; then
  echo "scan_netlist_fault: ok   used_spare_named shifts: $(grep -c '^scan: chain [0-9], .*: PASS' "${out}/shift_used_spare_named.log") of 8 chains pass"
else
  echo "scan_netlist_fault: FAIL used_spare_named does not shift, status ${status} (see ${out}/shift_used_spare_named.log)"
  failed=1
fi

if [ ${failed} -ne 0 ]; then
  echo "scan_netlist_fault: FAIL"
  exit 1
fi
echo "scan_netlist_fault: PASS"
