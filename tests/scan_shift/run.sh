#!/bin/bash
# Scan shift simulation of a gate-level netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/6_final.v}")
work=$(realpath -m "${2:-$root/build/scan_shift}")
threads=${THREADS:-4}
shift $(( $# < 2 ? $# : 2 ))
plusargs=("$@")

liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
cd "$work"

# Check the netlist
if [ ! -f "$netlist" ]; then
  echo "scan-sim: FAIL, no netlist at $netlist"
  exit 1
fi

# Write Verilog from a database
if [[ $netlist == *.odb ]]; then
  echo "scan-sim: writing Verilog from $netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/netlist.v" > write_netlist.tcl
  openroad -no_init -exit -threads "$threads" write_netlist.tcl > write_netlist.log 2>&1
  netlist=$work/netlist.v
fi
echo "scan-sim: netlist $netlist"

# Take the top from the netlist, which holds one module: mhd, or mhd4 at four bins
modules=$(sed -n 's/^module[ \t]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$netlist")
if [ "$(echo "$modules" | grep -c .)" -ne 1 ]; then
  echo "scan-sim: FAIL, expected one module in $netlist, found: $(echo ${modules:-none})"
  exit 1
fi
top=$modules
echo "scan-sim: top module $top"

# Take the cell functions from the kit's Liberty
# Yosys leaves out the clock gate, whose function is a state table, so
# its model comes from tests/xcheck.
echo "scan-sim: cell models from $(basename "$liberty")"
yosys -q -l cells.log -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr cells.v"

# Build
echo "scan-sim: building with Verilator"
rm -rf obj
start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL -DMHD_TOP="$top" \
  --x-initial unique -j "$threads" --Mdir obj -o scan_shift --top-module scan_shift_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  cells.v "$root/tests/xcheck/sg13g2_slgcp_1.v" "$netlist" \
  "$root/tests/scan_shift/scan_shift_tb.sv" > build.log 2>&1 || {
    tail -n 30 build.log
    echo "scan-sim: FAIL, the build stopped (see $work/build.log)"
    exit 1
  }
echo "scan-sim: built in $((SECONDS - start)) s"

# Shift
start=$SECONDS
status=0
./obj/scan_shift +verilator+rand+reset+2 "${plusargs[@]}" 2>&1 | tee shift.log || status=$?
echo "scan-sim: simulated in $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" shift.log; then
  echo "scan-sim: FAIL"
  exit 1
fi
echo "scan-sim: PASS"
