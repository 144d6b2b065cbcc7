#!/bin/sh
# Snowbrush-BRX ECO held route in rounds
set -u
if test $# -lt 4; then
  echo "eco_route: FAIL, usage: eco/eco_route.sh NAME ECO_DIR ECO_START ROUNDS [FIRST_ROUND [HINTS]]"
  exit 1
fi
eco_name=$1
eco_dir=$2
eco_start=$3
rounds=$4
round=${5:-1}
hints=${6:-}
for number in "$rounds" "$round"; do
  case $number in
    ''|*[!0-9]*) echo "eco_route: FAIL, ROUNDS and FIRST_ROUND must be whole numbers, not '$number'"; exit 1 ;;
  esac
done
if test -z "$eco_name" || test -z "$eco_dir" || ! test -f "$eco_start"; then
  echo "eco_route: FAIL, name the ECO, its folder and an existing start database ('$eco_start')"
  exit 1
fi
logs=$eco_dir/logs
mkdir -p "$logs" "$eco_dir/reports"

# Seed the lists of round 1, or take those of the rounds before a restart
# A hint names nets of the start database only, and hold and check stop on
# a name that it lacks. Lines starting with # are comments.
if test "$round" -eq 1; then
  rm -f "$eco_dir/reports/eco_extra_nets.txt" "$eco_dir/reports/eco_shown_nets.txt" \
    "$eco_dir/reports/eco_special_nets.txt" "$eco_dir/reports/eco_box_base.txt"
  if test -n "$hints"; then
    if ! test -f "$hints/eco_shown_nets.txt"; then
      echo "eco_route: FAIL, the hints folder $hints has no eco_shown_nets.txt"
      exit 1
    fi
    for list in eco_shown_nets.txt eco_extra_nets.txt eco_special_nets.txt; do
      if test -f "$hints/$list"; then
        grep -v '^#' "$hints/$list" > "$eco_dir/reports/$list" || true
        echo "eco_route: round 1 starts with $(grep -c . "$eco_dir/reports/$list") nets of $hints/$list"
      fi
    done
  fi
elif ! test -f "$eco_dir/reports/eco_shown_nets.txt"; then
  echo "eco_route: FAIL, a restart at round $round needs the nets of the rounds before it"
  exit 1
fi

# Remove the route on every exit but a pass
# A round that fails leaves no database behind, so make does not take it
# for a finished route.
rm -f "$eco_dir/7_eco.odb"
trap 'rm -f "$eco_dir/7_eco.odb"' EXIT

# Run one step, keep its log, its wall time and its peak memory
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
  # Route with every other wire held
  # A stop on a pin without access point or on markers that the route
  # cannot clear names more nets, and the next round takes them.
  if ! step eco_hold_$round ECO_NAME="$eco_name" ECO_DIR="$eco_dir" BUILD_DIR="$eco_dir" \
      openroad -python -exit eco/eco_hold.py; then
    if ! grep -q 'eco_hold: FAIL, detailed routing .*, with [0-9]* more' "$logs/eco_hold_$round.log" \
        || test "$round" -ge "$rounds"; then
      echo "eco_route: FAIL in the held route of round $round"
      exit 1
    fi
    round=$((round + 1))
    continue
  fi

  # Copy the new wires into the ECO database
  step eco_splice_$round ECO_DIR="$eco_dir" BUILD_DIR="$eco_dir" openroad -python -exit eco/eco_splice.py || exit 1

  # Check the start database, again only when the box has changed
  if ! test -f "$eco_dir/reports/eco_drc_base.rpt" \
      || ! cmp -s "$eco_dir/reports/eco_box.txt" "$eco_dir/reports/eco_box_base.txt"; then
    rm -f "$eco_dir/reports/eco_box_base.txt"
    step eco_check_base_$round ECO_DIR="$eco_dir" ECO_START="$eco_start" ECO_CHECK=base BUILD_DIR="$eco_dir" \
      openroad -python -exit eco/eco_check.py || exit 1
    cp "$eco_dir/reports/eco_box.txt" "$eco_dir/reports/eco_box_base.txt"
  else
    echo "== eco_check_base_$round: the box is unchanged, the start database's markers stand"
  fi

  # Check the ECO database against it
  if step eco_check_$round ECO_DIR="$eco_dir" ECO_CHECK=eco BUILD_DIR="$eco_dir" openroad -python -exit eco/eco_check.py; then
    echo "eco_route: PASS, the route of round $round adds no marker"
    trap - EXIT
    exit 0
  fi
  if ! grep -q 'eco_check: FAIL, [0-9]* markers that the base does not have' "$logs/eco_check_$round.log"; then
    echo "eco_route: FAIL, the check of round $round did not finish"
    exit 1
  fi
  if test "$round" -ge "$rounds"; then
    echo "eco_route: FAIL, markers are left after $rounds rounds (reports/eco_drc_new.rpt)"
    exit 1
  fi
  round=$((round + 1))
done
