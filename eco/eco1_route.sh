#!/bin/sh
# Snowbrush-BRX ECO 1: detailed routing in rounds
#
# Usage: eco/eco1_route.sh ECO_DIR ECO_START ROUNDS [FIRST_ROUND [HINTS]]
#
# Each round routes the rerouted nets with every other wire held
# (eco1_hold.py), copies their wires into the ECO database
# (eco1_splice.py), and runs the router's own check on the start database and
# on the spliced one over the box of the rerouted wires (eco1_check.py). The
# route is done when the check finds no marker that the start database does
# not have. Otherwise the held nets of the new markers are shown to the
# router as fixed routes in the next round, the shown nets that are still in
# a new marker are rerouted, and so are the held nets of any marker that the
# held route itself leaves. The script fails after ROUNDS rounds. Every step logs
# its wall time and peak memory in ECO_DIR/logs, like the flow's stages.
# FIRST_ROUND restarts at a later round with the nets that the rounds before
# it named (reports/eco1_shown_nets.txt, eco1_extra_nets.txt and
# eco1_special_nets.txt); the rounds are deterministic at a
# fixed thread count, so a restart gives what a whole run gives.
# HINTS, a folder, starts round 1 with the lists that it holds
# (eco1_shown_nets.txt, eco1_extra_nets.txt, eco1_special_nets.txt; lines
# starting with # are comments) in place of empty ones. A hint names nets
# of the start database only; hold and check stop on a name that it lacks.
set -u
eco_dir=$1
eco_start=$2
rounds=$3
round=${4:-1}
hints=${5:-}
logs=$eco_dir/logs
mkdir -p "$logs" "$eco_dir/reports"
if test "$round" -eq 1; then
  rm -f "$eco_dir/reports/eco1_extra_nets.txt" "$eco_dir/reports/eco1_shown_nets.txt" \
    "$eco_dir/reports/eco1_special_nets.txt" "$eco_dir/reports/eco1_box_base.txt"
  if test -n "$hints"; then
    if ! test -f "$hints/eco1_shown_nets.txt"; then
      echo "eco1_route: FAIL, the hints folder $hints has no eco1_shown_nets.txt"
      exit 1
    fi
    for list in eco1_shown_nets.txt eco1_extra_nets.txt eco1_special_nets.txt; do
      if test -f "$hints/$list"; then
        grep -v '^#' "$hints/$list" > "$eco_dir/reports/$list" || true
        echo "eco1_route: round 1 starts with $(grep -c . "$eco_dir/reports/$list") nets of $hints/$list"
      fi
    done
  fi
elif ! test -f "$eco_dir/reports/eco1_shown_nets.txt"; then
  echo "eco1_route: FAIL, a restart at round $round needs the nets of the rounds before it"
  exit 1
fi
rm -f "$eco_dir/7_eco.odb"
# A round that fails leaves no database behind, so make does not take it
# for a finished route.
trap 'rm -f "$eco_dir/7_eco.odb"' EXIT

step() {
  name=$1
  shift
  echo "== $name"
  start=$(date +%s)
  if ! /usr/bin/time -f '%M' -o "$logs/$name.rss" env "$@" > "$logs/$name.log" 2>&1; then
    grep -v 'swig/python detected a memory leak' "$logs/$name.log" | tail -n 20
    echo "$name failed, see $logs/$name.log"
    return 1
  fi
  echo "$name $(( $(date +%s) - start )) s, peak $(( $(tail -n 1 "$logs/$name.rss") / 1024 )) MB" | tee "$logs/$name.time"
}

while :; do
  if ! step eco1_hold_$round ECO_DIR="$eco_dir" BUILD_DIR="$eco_dir" openroad -python -exit eco/eco1_hold.py; then
    if ! grep -q 'eco1_hold: FAIL, detailed routing .*, with [0-9]* more' "$logs/eco1_hold_$round.log" \
        || test "$round" -ge "$rounds"; then
      echo "eco1_route: FAIL in the held route of round $round"
      exit 1
    fi
    round=$((round + 1))
    continue
  fi
  step eco1_splice_$round ECO_DIR="$eco_dir" BUILD_DIR="$eco_dir" openroad -python -exit eco/eco1_splice.py || exit 1
  # The start database is checked again only when the box has changed.
  if ! test -f "$eco_dir/reports/eco1_drc_base.rpt" \
      || ! cmp -s "$eco_dir/reports/eco1_box.txt" "$eco_dir/reports/eco1_box_base.txt"; then
    rm -f "$eco_dir/reports/eco1_box_base.txt"
    step eco1_check_base_$round ECO_DIR="$eco_dir" ECO_START="$eco_start" ECO_CHECK=base BUILD_DIR="$eco_dir" \
      openroad -python -exit eco/eco1_check.py || exit 1
    cp "$eco_dir/reports/eco1_box.txt" "$eco_dir/reports/eco1_box_base.txt"
  else
    echo "== eco1_check_base_$round: the box is unchanged, the start database's markers stand"
  fi
  if step eco1_check_$round ECO_DIR="$eco_dir" ECO_CHECK=eco BUILD_DIR="$eco_dir" openroad -python -exit eco/eco1_check.py; then
    echo "eco1_route: PASS, the route of round $round adds no marker"
    trap - EXIT
    exit 0
  fi
  if ! grep -q 'eco1_check: FAIL, [0-9]* markers that the base does not have' "$logs/eco1_check_$round.log"; then
    echo "eco1_route: FAIL, the check of round $round did not finish"
    exit 1
  fi
  if test "$round" -ge "$rounds"; then
    echo "eco1_route: FAIL, markers are left after $rounds rounds (reports/eco1_drc_new.rpt)"
    exit 1
  fi
  round=$((round + 1))
done
