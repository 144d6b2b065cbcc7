#!/bin/sh
# Build comparison
# Compares the checkpoints of two build folders stage by stage and prints
# the first difference of each stage. The netlist and the constraints are
# compared as text, the databases as snapshots of their instances, nets and
# route guides. A stage that is missing from either folder fails.
set -u

first=$1
second=$2
last=${3:-7_global}
work=${COMPARE_DIR:-$first/compare}
openroad=${OPENROAD:-openroad -no_init -exit}
mkdir -p "$work"
status=0

# Compare two text files and print the first difference
compare_text() {
  stage=$1
  left=$2
  right=$3
  if ! test -s "$left" || ! test -s "$right"; then
    echo "compare: $stage FAIL, missing $left or $right"
    return 1
  fi
  if diff "$left" "$right" > "$work/$stage.diff"; then
    echo "compare: $stage identical ($(wc -l < "$left") lines)"
    return 0
  fi
  echo "compare: $stage DIFFERS, $(grep -c '^<' "$work/$stage.diff") lines changed, first difference:"
  head -n 4 "$work/$stage.diff" | cut -c 1-200 | sed 's/^/compare:   /'
  return 1
}

# Compare the synthesized netlists
compare_text 1_synth "$first/1_synth.v" "$second/1_synth.v" || status=1

# Snapshot the databases, four sessions at a time
stages="2_floorplan 3_pdn 4_scan_swap 5_place 6_cts 7_global"
stages=$(echo $stages | sed "s/\($last\).*/\1/")
pids=""
count=0
for stage in $stages; do
  for side in first second; do
    eval folder=\$$side
    if test -s "$folder/$stage.odb"; then
      echo "compare: snapshot of $folder/$stage.odb"
      ODB="$folder/$stage.odb" SNAPSHOT="$work/$stage.$side.snap" \
        $openroad scripts/db_snapshot.tcl > "$work/$stage.$side.log" 2>&1 &
      pids="$pids $!"
      count=$((count + 1))
      if test $count -eq 4; then
        for pid in $pids; do wait $pid; done
        pids=""
        count=0
      fi
    fi
  done
done
for pid in $pids; do wait $pid; done

# Compare the snapshots and the placed constraints
for stage in $stages; do
  for side in first second; do
    if ! grep -q '^db_snapshot: .* written' "$work/$stage.$side.log" 2>/dev/null; then
      rm -f "$work/$stage.$side.snap"
    fi
  done
  compare_text "$stage" "$work/$stage.first.snap" "$work/$stage.second.snap" || status=1
  # Sort the constraints, since write_sdc lists the derates of the macros
  # in an order of its own
  if test "$stage" = 5_place; then
    grep -v '^# ' "$first/5_place.sdc" 2>/dev/null | sort > "$work/5_place.first.sdc"
    grep -v '^# ' "$second/5_place.sdc" 2>/dev/null | sort > "$work/5_place.second.sdc"
    compare_text 5_place_sdc "$work/5_place.first.sdc" "$work/5_place.second.sdc" || status=1
  fi
done

if test $status -ne 0; then
  echo "compare: FAIL, the builds differ or a stage is missing"
  exit 1
fi
echo "compare: PASS, $first and $second are identical through $last"
