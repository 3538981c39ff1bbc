#!/bin/bash
# boundary-1 (runs/boundary-1.rst): the top's own analysis against flat timing on release 1.1's builds.
# From the project's root, with R the folder that holds release 1.1's build (signoff/, handoff/, eq_engine/),
# after
#   make -j3 check-boundary NUM_CORES=1 FLAT_TOP=$R/signoff/leshan_eq FLAT_ENGINE=$R/signoff/eq_engine \
#       BOUNDARY_VIEWS=$R/handoff/eq_engine
# has written the delivered pair's tables and the flat ones into build/checks/boundary:
#   bash runs/boundary-1.sh $R
# It times the top again as release 1.1 was built (the flow's one view a corner, the 0.89 early derate of
# commit a78fde8's SDC), then twice on bad inputs: the late view given for both analyses, and a missing table.
set -u
R=${1:-build}
B=build/checks/boundary
F=build/checks/boundary-flow
L=build/checks/boundary-late
M=build/checks/boundary-missing
mkdir -p $F $L $M
git show a78fde8:constraints/leshan_eq.sdc > $F/leshan_eq.sdc

# $1 folder, $2 mode, $3 corner, $4 early view, $5 late view, $6 constraints
top() {
  env BOUNDARY_VIEW=top BOUNDARY_MODE=$2 BOUNDARY_CORNER=$3 BOUNDARY_TOP=$R/signoff/leshan_eq \
    BOUNDARY_EARLY=$4 BOUNDARY_LATE=$5 BOUNDARY_SDC=$6 BOUNDARY_OUTPUT=$1/top_$2_$3.tsv \
    openroad -no_init -exit -threads 1 scripts/check_boundary.tcl > $1/top_$2_$3.log 2>&1
  tail -n 1 $1/top_$2_$3.log
}

for corner in SS FF; do
  role=$([ $corner = SS ] && echo slow || echo fast)
  flow=$R/eq_engine/results/asap7/eq_engine/base/eq_engine_$role.lib
  late=$R/handoff/eq_engine/eq_engine_${role}_max.lib
  for mode in func shift bist; do
    top $F $mode $corner $flow $flow $F/leshan_eq.sdc &
    top $L $mode $corner $late $late constraints/leshan_eq.sdc &
    wait
  done
done

python3 scripts/check_boundary.py $F $B > $F/compare.txt
echo "flow views, 0.89 early derate: exit $?"
python3 scripts/check_boundary.py $L $B > $L/compare.txt
echo "late view for both analyses: exit $?"
cp $B/top_*.tsv $M/
rm $M/top_shift_FF.tsv
python3 scripts/check_boundary.py $M $B > $M/compare.txt
echo "top_shift_FF.tsv missing: exit $?"
