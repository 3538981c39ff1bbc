#!/bin/sh
# usage: scripts/check_eepp.sh [EEPP_RTL]
# the post-processor against the specification's metric on random windows; the run goes to build/checks/eepp
set -u

here=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$here/rtl/eq_eepp.sv}
work=$here/build/checks/eepp
mkdir -p "$work"

fail() {
    echo "check-eepp FAIL: $1"
    exit 1
}

command -v verilator >/dev/null || fail "no verilator"

cd "$work" || fail "no $work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module eepp_unit_tb -j 4 -o eepp_unit \
    "$here/rtl/eq_pkg.sv" "$here/tests/cases/icg_asap7_model.sv" "$here/rtl/eq_clock_gate.sv" "$rtl" \
    "$here/tests/cases/eepp_unit_tb.sv" >build.log 2>&1 || fail "Verilator did not build the test; see $work/build.log"

timeout 600 ./obj_dir/eepp_unit >run.log 2>&1
status=$?
grep '^UNIT\|^mismatch' run.log | head -6
[ $status -eq 0 ] || fail "the run ended with status $status; see $work/run.log"
grep -q '^UNIT FAIL' run.log && fail "see $work/run.log"
grep -q '^UNIT PASS' run.log || fail "no verdict in $work/run.log"
echo "check-eepp PASS"
