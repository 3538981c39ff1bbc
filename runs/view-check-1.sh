#!/bin/bash
# view-check-1 (runs/make-signoff-6.rst): the view check on views made as release 1.0 made them, after
# `make handoff` on the same builds. From the project's root: bash runs/view-check-1.sh
# The engine's are its flow views (flow/eq_engine/views.tcl, unchanged since 0d30b1d); the top's are written
# by 0d30b1d's scripts/handoff_liberty.tcl. Each corner's one file is given as both early and late view.
set -u
O=build/view-check-1
H=build/handoff
E=build/eq_engine/results/asap7/eq_engine/base
T=build/leshan_eq/results/asap7/leshan_eq/base
S=build/signoff/leshan_eq/parasitics
mkdir -p $O
git show 0d30b1d:scripts/handoff_liberty.tcl > $O/handoff_liberty.tcl
git show 0d30b1d:scripts/handoff_libraries.tcl > $O/handoff_libraries.tcl
tag() { case $1 in slow) echo SS;; typ) echo TT;; fast) echo FF;; esac; }
for c in slow typ fast; do
  env HANDOFF_CORNER=$c HANDOFF_DB=$T/6_final.odb HANDOFF_SDC=constraints/leshan_eq.sdc HANDOFF_ENGINE_VIEWS=$E \
    HANDOFF_SPEF=$S/$(tag $c).spef HANDOFF_OUTPUT=$O/leshan_eq_$c.lib \
    openroad -no_init -no_splash -exit -threads 1 $O/handoff_liberty.tcl > $O/leshan_eq_$c.log 2>&1 &
done
wait
args() { # level, folder of the views, file prefix
  for c in slow typ fast; do
    echo -n "$c:$2/$3_$c.lib:$2/$3_$c.lib:$H/$1/timing/$c/ports.tsv:"
    echo -n "func=$H/$1/timing/$c/func.tsv,shift=$H/$1/timing/$c/shift.tsv,bist=$H/$1/timing/$c/bist.tsv "
  done
}
python3 scripts/handoff_check.py $O/eq_engine_view_check.txt eq_engine $(args eq_engine $E eq_engine) > /dev/null
echo "eq_engine check exit $?"
python3 scripts/handoff_check.py $O/leshan_eq_view_check.txt leshan_eq $(args leshan_eq $O leshan_eq) > /dev/null
echo "leshan_eq check exit $?"
