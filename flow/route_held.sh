#!/bin/bash
# Usage: flow/route_held.sh PATCHED.def NETS.txt CELLS.txt OUT.def
# Routes the nets of NETS in PATCHED.def with every other net held (flow/route_held.tcl), splices their
# wiring into OUT.def, then checks the rules around the routed nets (flow/check_held.tcl) and routes the
# nets of any marker again, for at most four more rounds. OUT_route.tcl gets the figures of the rounds.
set -euo pipefail
patched=$1
nets=$2
cells=$3
out=$4
stem=${out%.def}
openroad_batch="openroad -exit -no_init -threads ${THREADS:-4}"
routed=${stem}_routed.txt

# FIRST ROUND
ROUTE_IN=$patched ROUTE_NETS=$nets ROUTE_CELLS=$cells ROUTE_OUT=${stem}_round1.def \
  $openroad_batch flow/route_held.tcl > ${stem}_round1.log 2>&1 || { tail -20 ${stem}_round1.log; exit 1; }
python3 scripts/splice_def_nets.py "$patched" ${stem}_round1.def "$nets" "$out" ${stem}_round1_rerouted.txt
cat "$nets" ${stem}_round1_rerouted.txt | sed '/^$/d' | sort -u > "$routed"
cp ${stem}_round1.tcl ${stem}_route.tcl

# CLEAN-UP ROUNDS
# The router does not count corner spacing to held wiring, so the rules are checked on the spliced design
rounds=1
markers=0
for round in 2 3 4 5 6; do
  CHECK_DEF=$out CHECK_NETS=$routed CHECK_OUT=${stem}_check$((round - 1)).txt \
    $openroad_batch flow/check_held.tcl > ${stem}_check$((round - 1)).log 2>&1 \
    || { tail -20 ${stem}_check$((round - 1)).log; exit 1; }
  grep "^Held check" ${stem}_check$((round - 1)).log
  markers=$(sed -n 's/^Held check: [0-9]* tiles, \([0-9]*\) markers.*/\1/p' ${stem}_check$((round - 1)).log)
  [ -n "$markers" ] || { echo "no marker count in ${stem}_check$((round - 1)).log"; exit 1; }
  [ "$markers" -gt 0 ] || break
  [ "$round" -lt 6 ] || break
  # Rounds that do not lower the count only release more held nets (run R10: 26, 44, 56, 54 and 68 markers)
  if [ -n "${previous:-}" ] && [ "$markers" -ge "$previous" ]; then
    echo "Held route: round $((round - 1)) left $markers markers against $previous before it; no further round"
    break
  fi
  previous=$markers
  : > ${stem}_none.txt
  ROUTE_IN=$out ROUTE_NETS=${stem}_check$((round - 1)).txt ROUTE_CELLS= ROUTE_OUT=${stem}_round$round.def \
    $openroad_batch flow/route_held.tcl > ${stem}_round$round.log 2>&1 || { tail -20 ${stem}_round$round.log; exit 1; }
  python3 scripts/splice_def_nets.py "$out" ${stem}_round$round.def ${stem}_none.txt "$out" ${stem}_check$((round - 1)).txt
  cat "$routed" ${stem}_check$((round - 1)).txt | sed '/^$/d' | sort -u > "$routed.new"
  mv "$routed.new" "$routed"
  rounds=$round
done
echo "set route_rounds $rounds" >> ${stem}_route.tcl
echo "set held_markers $markers" >> ${stem}_route.tcl
echo "Held route: $rounds rounds, $markers markers touching routed nets after the last"
