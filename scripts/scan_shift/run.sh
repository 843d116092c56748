#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "scan_shift: FAIL, usage: run.sh LEVEL DB REPORT [BLOCK_DB BLOCK_REPORT]"
  exit 1
fi
level=$1
database=$2
report=$3
block_database=${4:-}
block_report=${5:-}
platform=${PLATFORM:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}
out=build/scan_shift/$level
start=$SECONDS

# TOOLS AND INPUTS
for tool in openroad yosys verilator tclsh timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "scan_shift: FAIL, $tool is not installed"
    exit 1
  fi
done
for file in "$database" "$report" ${block_database:+"$block_database" "$block_report"} sim/fakeregfile_128x64.sv; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL, $file does not exist"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# NETLISTS
write_netlist() {
  if ! SCAN_DB=$1 SCAN_NETLIST=$out/$2.v SCAN_FACTS=$out/$2.facts \
      openroad -no_init -exit -threads 1 scripts/scan_shift/netlist.tcl >"$out/$2_netlist.log" 2>&1 \
      || [ ! -s "$out/$2.v" ]; then
    echo "scan_shift: FAIL, no netlist from $1, see $out/$2_netlist.log"
    exit 1
  fi
}
write_netlist "$database" design
netlists=("$out/design.v")
if [ -n "$block_database" ]; then
  write_netlist "$block_database" block
  netlists+=("$out/block.v")
fi

# CELL MODELS
# Functions come from the typical Liberty of every threshold voltage that the flow may use.
libraries=()
for vt in LVT RVT SLVT; do
  for library in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${vt}_TT_nldm_2*.lib*; do
    libraries+=("read_liberty -ignore_miss_func $library;")
  done
done
if [ ${#libraries[@]} -ne 15 ]; then
  echo "scan_shift: FAIL, found ${#libraries[@]} of the 15 Liberty files under $platform/lib/NLDM"
  exit 1
fi
if ! yosys -q -l "$out/cells.log" -p "${libraries[*]} write_verilog -noattr $out/cells.v" >/dev/null 2>&1; then
  echo "scan_shift: FAIL, yosys could not write the cell models, see $out/cells.log"
  exit 1
fi

# TESTBENCH
if ! tclsh scripts/scan_shift/testbench.tcl "$out" "$out/design.facts" "$report" \
    ${block_database:+"$out/block.facts" "$block_report"}; then
  exit 1
fi

# BUILD
# The cell models keep Liberty's latch and flop forms, which Verilator flags as style only. The model
# runs for seconds, so its C++ is compiled without optimization to shorten the build.
if ! verilator --binary --timing --timescale 1ns/100ps --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-LATCH \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --build-jobs "$threads" -Mdir "$out/obj" -I"$out" -o scan_shift \
    "$out/cells.v" "$out/clock_gates.v" sim/fakeregfile_128x64.sv "${netlists[@]}" \
    scripts/scan_shift/scan_shift_tb.sv >"$out/build.log" 2>&1; then
  echo "scan_shift: FAIL, the testbench did not build, see $out/build.log"
  exit 1
fi
echo "scan_shift: built in $((SECONDS - start)) s"

# RUN
# A run that ends without its pass line (a crash, an early finish, the time limit) fails.
run_start=$SECONDS
timeout 600 "$out/obj/scan_shift" >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -eq 124 ]; then
  echo "scan_shift: FAIL, the simulation ran past 600 s"
  exit 1
fi
echo "scan_shift: simulated in $((SECONDS - run_start)) s, $((SECONDS - start)) s in all"
if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS' "$out/run.log"; then
  echo "scan_shift: FAIL, see $out/run.log"
  exit 1
fi
