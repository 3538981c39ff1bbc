#!/bin/sh
# usage: scripts/check_fourstate.sh [ROOT]
# ROOT is a checkout (default: this one); the run goes to build/checks/fourstate
set -u

here=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${1:-$here}" && pwd)
work=$here/build/checks/fourstate
mkdir -p "$work"
log=$work/run.log

fail() {
    echo "check-fourstate FAIL: $1"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "no $tool"
done

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("designs/leshan_eq.json"))["files"]))') ||
    fail "cannot read designs/leshan_eq.json"

# eq_acc's concurrent assertions are beyond Icarus, which keeps only the immediate ones
cd "$root" || fail "no $root"
iverilog -g2012 -gsupported-assertions -o "$work/fourstate.vvp" -s fourstate_tb \
    tb/eq_sram_fault_pkg.sv $files tb/models/fakeram7_64x256.sv tests/cases/icg_asap7_model.sv tests/cases/tie_asap7_model.sv \
    tests/cases/fourstate_tb.sv >"$work/build.log" 2>&1 ||
    { grep -v 'sorry: constant selects' "$work/build.log" | head -20; fail "Icarus did not build the bench"; }

timeout 1200 vvp -n "$work/fourstate.vvp" >"$log" 2>&1
status=$?
grep '^FOURSTATE' "$log"
[ $status -eq 0 ] || fail "vvp ended with status $status; see $log"
grep -q '^FOURSTATE FAIL' "$log" && fail "see $log"
grep -q '^FOURSTATE PASS' "$log" || fail "no verdict in $log"
echo "check-fourstate PASS"
