#!/usr/bin/env bash
# The kit's cumulative antenna rule on a GDS, with each diode or driver
# counted only from the metal that joins it to the gate
#
# Usage: antenna_check.sh GDS TOPCELL OUTDIR [THREADS [ODB]]
#
# With ODB, the database that the GDS was written from, the cells under
# the markers are named too.
#
# The kit's antenna deck flags a net as protected once any diode joins it on
# any metal, and then holds it to the far looser limit for protected gates.
# A diode or driver that joins a gate only through a higher metal does not
# protect the gate while the lower metals are etched, so this check writes a
# run-time copy of the kit's deck, outside the repository, that:
# - adds a layer's ratio to a gate's sum only where no diode joins the gate
#   through that layer and those below it, and
# - judges every gate against the unprotected limit.
# The copy sees the metal and gates inside the SRAMs, which the router's
# antenna check, reading LEF abstracts, does not. It exits 1 on any marker,
# on a deck that the substitutions did not change as expected, or on a run
# that failed or wrote no report.
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: antenna_check.sh GDS TOPCELL OUTDIR [THREADS [ODB]]" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
threads=${4:-8}
odb=${5:-}
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "antenna check: FAIL: $*"
  exit 1
}

[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck at $deck_dir"
[ -f "$gds" ] || fail "no GDS at $gds"
# KLayout reads a relative report path from the layout's folder
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/markers.tsv" "$out/klayout.log"

# The run-time deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" >"$out/strict.drc"

# Each substitution must have taken exactly once, and the deck's diode flag
# must be gone
count() { grep -cF -- "$1" "$out/strict.drc" || true; }
[ "$(count "put('has_diode', 0)")" = 1 ] || fail "the deck's diode flag was not replaced"
[ "$(count '{ "d" => diode, var =>')" = 1 ] || fail "the layer ratios do not read the diodes"
[ "$(count 'area(d) > 0.16 ? 0 : area(#{var})')" = 1 ] || fail "the layer ratios do not drop joined diodes"
[ "$(count 'area(d) > 0.16 ? 1 : 0')" = 0 ] || fail "the deck's diode flag is still there"
[ "$(count "script_dir = '$deck_dir'")" -ge 1 ] || fail "the deck's folder was not set"

# The run
echo "antenna check: $gds ($top), $threads threads"
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" >"$out/klayout.log" 2>&1; then
  tail -n 20 "$out/klayout.log"
  fail "klayout stopped; its log is $out/klayout.log"
fi
echo "antenna check: the deck ran in $(( $(date +%s) - start )) s"
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report"
grep -q "Executing Ant.b_TopMetal2" "$out/klayout.log" || fail "the log does not show the last metal layer's rule"

status=0
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" "$out/markers.tsv" || status=$?
if [ "$status" = 1 ] && [ -n "$odb" ] && [ -s "$out/markers.tsv" ]; then
  MHD_ANTENNA_ODB=$odb MHD_ANTENNA_MARKERS=$out/markers.tsv \
    openroad -no_init -exit "$here/antenna_cells.tcl" 2>&1 | grep '^antenna cells:' | tee "$out/cells.txt" || true
fi
exit "$status"
