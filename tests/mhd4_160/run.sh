#!/bin/bash
# Integrator checks of the speed grade's hand-off views
#
# The released views checks, run through the grade's session so that they
# read the grade's constraints (flow/scripts/grade.tcl), and the pin check:
# the grade's abstract must have mhd4's die and pins exactly.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
grade=$(basename "$here")
reference=mhd4
export MHD_DESIGN=$grade
export MHD_VIEWS=$(realpath -m "${1:-$root/build/$grade/views}")
export MHD_BUILD=${MHD_BUILD:-$root/build/$grade/flow}
export MHD_STAGE=${MHD_STAGE:-7_eco}
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
failed=()

# Run each check into its log
mkdir -p "$MHD_VIEWS/checks"
run() {
  local name=$1
  shift
  echo "views: $name"
  if "$@" > "$MHD_VIEWS/checks/$name.log" 2>&1; then
    grep -E '^(PASS|FAIL|check_|compare_)' "$MHD_VIEWS/checks/$name.log"
  else
    grep -E '^(PASS|FAIL|check_|compare_|Error)' "$MHD_VIEWS/checks/$name.log"
    echo "views: $name FAILED, see $MHD_VIEWS/checks/$name.log"
    failed+=("$name")
  fi
}

echo "views: checking $grade in $MHD_VIEWS against $MHD_BUILD/$MHD_STAGE.odb"
MHD_SCRIPT=$root/tests/views/check_lef.tcl \
  run check_lef openroad -no_init -exit -threads "$threads" "$root/flow/scripts/grade.tcl"
MHD_SCRIPT=$root/tests/views/check_liberty.tcl \
  run check_liberty sta -no_init -exit "$root/flow/scripts/grade.tcl"
run check_gds "$python" "$root/tests/views/check_gds.py" "$MHD_VIEWS"
run compare_pins "$python" "$here/compare_pins.py" "$MHD_VIEWS/$grade.lef" "$root/views/$reference.lef"

if [ ${#failed[@]} -gt 0 ]; then
  echo "views: ${#failed[@]} of 4 checks failed: ${failed[*]}"
  exit 1
fi
echo "views: 4 of 4 checks passed"
