#!/bin/bash
# Integrator checks of the hand-off views
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
export MHD_DESIGN=${MHD_DESIGN:-mhd}

# Find the block's build folders, as the Makefile lays them out
if [ "$MHD_DESIGN" = mhd ]; then
  build_dir=$root/build
else
  build_dir=$root/build/$MHD_DESIGN
fi
export MHD_VIEWS=$(realpath -m "${1:-$build_dir/views}")
export MHD_BUILD=${MHD_BUILD:-$build_dir/flow}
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
    grep -E '^(PASS|FAIL|check_)' "$MHD_VIEWS/checks/$name.log"
  else
    grep -E '^(PASS|FAIL|check_|Error)' "$MHD_VIEWS/checks/$name.log"
    echo "views: $name FAILED, see $MHD_VIEWS/checks/$name.log"
    failed+=("$name")
  fi
}

echo "views: checking $MHD_DESIGN in $MHD_VIEWS against $MHD_BUILD/$MHD_STAGE.odb"
run check_lef openroad -no_init -exit -threads "$threads" "$here/check_lef.tcl"
run check_liberty sta -no_init -exit "$here/check_liberty.tcl"
run check_gds "$python" "$here/check_gds.py" "$MHD_VIEWS"

if [ ${#failed[@]} -gt 0 ]; then
  echo "views: ${#failed[@]} of 3 checks failed: ${failed[*]}"
  exit 1
fi
echo "views: 3 of 3 checks passed"
