#!/bin/bash
# Further ECO passes of a speed grade on its routed and extracted database
#
# The released ECO (flow/scripts/eco.tcl) balances the clock leaves, repairs
# slew, capacitance and fanout, sizes the cells of failing setup paths and
# mends hold, all on the extraction of the routed database, and then routes
# the changed nets and extracts again. At the grade's period its own edits
# can leave a few misses on the new extraction: a leaf driver sized up for
# setup makes its registers' hold to an SRAM input short, and a new buffer
# can take a ninth load. Each further pass runs the same script again on the
# last pass's database and extraction, in a folder of its own whose
# 6_final files are the last 7_eco files, and takes its results back. Passes
# stop when both modes meet setup, hold and the electrical limits at both
# corners, or after the last pass allowed.
#
# Usage: grade_eco.sh BUILD OPENROAD_COMMAND... (run from the project's root)
set -euo pipefail

build=$1
shift
openroad=("$@")
last_pass=3

# Judge the last pass in both modes; 0 when nothing misses
judge() {
  local pass=$1 misses=0 mode log
  for mode in func shift; do
    log=$build/logs/eco_pass${pass}_$mode.log
    MHD_MODE=$mode MHD_SCRIPT=flow/scripts/eco.tcl "${openroad[@]}" flow/scripts/grade.tcl > "$log" 2>&1
    if [ "$(grep -c '^eco: mode .*worst setup' "$log")" -ne 2 ]; then
      echo "grade_eco: pass $pass, mode $mode: no slack lines in $log"
      return 2
    fi
    grep '^eco: mode .*worst setup' "$log" | sed "s/^eco:/grade_eco: pass $pass,/"
    misses=$((misses + $(grep '^eco: mode .*worst setup' "$log" |
      awk '{ if ($8 + 0 < 0) n++; if ($12 + 0 < 0) n++ } END { print n + 0 }')))
    misses=$((misses + $(grep -c 'VIOLATED' "$log" || true)))
  done
  echo "grade_eco: pass $pass leaves $misses misses"
  [ "$misses" -eq 0 ]
}

pass=1
while true; do
  status=0
  judge $pass || status=$?
  if [ $status -eq 0 ]; then
    echo "grade_eco: pass $pass is clean"
    exit 0
  elif [ $status -eq 2 ]; then
    exit 1
  elif [ $pass -ge $last_pass ]; then
    echo "grade_eco: misses remain after pass $pass"
    exit 0
  fi
  pass=$((pass + 1))
  folder=$build/eco_pass$pass
  rm -rf "$folder"
  mkdir -p "$folder/reports"
  for suffix in odb slow.spef fast.spef; do
    cp "$build/7_eco.$suffix" "$folder/6_final.$suffix"
  done
  echo "grade_eco: pass $pass on the extraction of pass $((pass - 1))"
  MHD_BUILD=$folder MHD_SCRIPT=flow/scripts/eco.tcl "${openroad[@]}" flow/scripts/grade.tcl \
    > "$build/logs/eco_pass$pass.log" 2>&1
  grep -E '^eco: (round|[0-9]+ (late|nets|router|cells)|.*endpoints under)' "$build/logs/eco_pass$pass.log" || true
  for file in "$folder"/7_eco*; do
    mv "$file" "$build/"
  done
  cp "$folder"/reports/* "$build/reports/" 2>/dev/null || true
done
