#!/bin/bash
# Four-state simulation of the RTL after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
work=$(realpath -m "${2:-$root/build/xcheck}")
design=${3:-mhd}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Take the shared RTL, and a derivative's own top from its folder
case $design in
  mhd)  bins=3 ;;
  mhd4 | mhd4_160) bins=4 ;;
  *)
    echo "xcheck: FAIL, the design is mhd, mhd4 or mhd4_160, not $design"
    exit 1
    ;;
esac
sources=("$rtl"/*.sv)
if [ "$design" != mhd ]; then
  sources+=("$rtl/$design/$design.sv")
fi

mkdir -p "$work/rtl"
cd "$work"

# Clear the copies of an earlier run, which may have been of the other design
rm -f rtl/*.sv

# Copy the RTL in a form that Icarus reads
# Icarus can't parse property expressions, so the concurrent assertions are
# left out (the bench checks them in Verilator). It also rejects a part-select
# after a variable index, so x[b][11:0] becomes the equivalent 12'(x[b]).
removed=0
for file in "${sources[@]}"; do
  copy=$work/rtl/$(basename "$file")
  perl -0pe 's/^[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property[ \t]*\([^;]*\);[ \t]*\n//gm;
             s/(\w+)\[([a-z]\w*)\]\[(\d+):0\]/($3+1)."\x27($1\[$2\])"/ge' "$file" > "$copy"
  removed=$((removed + $(grep -c "assert property" "$file" || true) - $(grep -c "assert property" "$copy" || true)))
done
echo "xcheck: $design at $bins bins, RTL from $rtl, $removed concurrent assertions left out"

# Build
rm -f xcheck.vvp
iverilog -g2012 -DFUNCTIONAL -DMHD_NUM_BINS=$bins -DMHD_TOP=$design -o xcheck.vvp -s xcheck_tb \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root/tests/xcheck/sg13g2_slgcp_1.v" \
  "$work"/rtl/*.sv "$root/tests/xcheck/xcheck_tb.sv" > build.log 2>&1 || {
    cat build.log
    echo "xcheck: FAIL, the build stopped"
    exit 1
  }
echo "xcheck: built"

# Simulate
status=0
timeout 300 vvp -n xcheck.vvp 2>&1 | tee xcheck.log || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" xcheck.log; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
