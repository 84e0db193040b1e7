#!/usr/bin/env bash
# The antenna check's own test: three small layouts from make_gds.py
# - bad: a gate under a large Metal2 plate, no diode; the check must fail
# - late: the same with a diode joined only through Metal3, which the kit's
#   own deck counts as protection; the check must fail
# - good: the same with a diode joined on Metal1; the check must pass
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/antenna_test}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
status=0
for case in bad:1 late:1 good:0; do
  name=${case%%:*}
  want=${case##*:}
  if ! "$python" "$here/make_gds.py" "$out/$name.gds" "$name"; then
    echo "antenna test: $name: FAIL, the layout was not written"
    status=1
    continue
  fi
  "$here/../../flow/scripts/antenna_check.sh" "$out/$name.gds" "$name" "$out/$name" 2 >"$out/$name.log" 2>&1
  got=$?
  if [ "$got" = "$want" ] && grep -qE "^antenna check: (PASS|FAIL: [0-9]+ gates)" "$out/$name.log"; then
    echo "antenna test: $name: exit $got as expected ($(grep -E '^antenna check: (PASS|FAIL)' "$out/$name.log" | tail -n 1))"
  else
    echo "antenna test: $name: FAIL, exit $got, expected $want; log $out/$name.log:"
    tail -n 5 "$out/$name.log"
    status=1
  fi
done
[ $status = 0 ] && echo "antenna test: 3 of 3 passed"
exit $status
