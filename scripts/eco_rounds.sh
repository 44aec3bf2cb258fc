#!/usr/bin/env bash
# usage: eco_rounds.sh   (BASE_DIR, ECO_DIR, ECO_MAPPING, ECO_STAGE, THREADS and the flow's settings from the environment)
# Routing rounds of a metal-only change, each an OpenROAD session of its own, until a round leaves no router
# marker and no gate near the antenna rule, then the comparison with the base.
set -uo pipefail
fail() { echo "eco_rounds: FAIL $*"; exit 1; }
limit=4
for round in $(seq 1 $limit); do
  ECO_ROUND=$round openroad -threads "$THREADS" -no_init -exit scripts/eco_apply.tcl > "$ECO_DIR/eco_$round.log" 2>&1 \
    || { tail -20 "$ECO_DIR/eco_$round.log"; fail "round $round stopped"; }
  grep -h "^eco:" "$ECO_DIR/eco_$round.log"
  [ -s "$ECO_DIR/reports/eco_next_$round.txt" ] || break
  [ "$round" -lt "$limit" ] || fail "markers or antenna gates left after $limit rounds"
done
ECO_ROUNDS=$round openroad -threads "$THREADS" -no_init -exit scripts/eco_check.tcl > "$ECO_DIR/eco_check.log" 2>&1 \
  || { tail -20 "$ECO_DIR/eco_check.log"; fail "the comparison with the base failed"; }
grep -h "^eco:" "$ECO_DIR/eco_check.log"
