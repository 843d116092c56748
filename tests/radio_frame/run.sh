#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# The hyperframe counter wraps only after 150 hyperframes, about 3.7 million cycles, so this run is kept out of
# the sign-off bench list. An optional patch is applied to a copy of the RTL first (see radio-frame-reject).
patch_file=${1:-}
out=build/checks/radio_frame${patch_file:+_reject}
rm -rf "$out"
mkdir -p "$out"

for tool in verilator make python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "radio frame: FAIL, $tool is not installed"
    exit 1
  fi
done

# SOURCES
rtl_dir=rtl
if [ -n "$patch_file" ]; then
  rtl_dir=$out/rtl
  cp -r rtl "$rtl_dir"
  if ! patch -s -p1 -d "$out" < "$patch_file"; then
    echo "radio frame: FAIL, $patch_file does not apply"
    exit 1
  fi
fi
mapfile -t design_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
sources=(sim/fakeregfile_128x64.sv tests/xcheck/icg_model.sv)
for file in "${design_files[@]}"; do
  sources+=("$rtl_dir/${file#rtl/}")
done
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
sources+=("${bench_files[@]}")

# BUILD
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --cc --main --exe --top-module ccb_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --Mdir "$out/obj" -Itb -I"$rtl_dir" "${sources[@]}" > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vccb_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "radio frame: FAIL, the testbench did not build"
  exit 1
fi

# RUN
# A run that ends without its pass line (a crash, an early finish, the time limit) fails.
start=$SECONDS
timeout 1200 "$out/obj/bench" +verilator+seed+1 +test=radio_frame +period_ns=0.941 > "$out/run.log" 2>&1
status=$?
grep -E "BENCH|run 'radio_frame'" "$out/run.log" | tail -5
if [ "$status" -eq 124 ]; then
  echo "radio frame: FAIL, the run passed 1200 s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log"; then
  echo "radio frame: FAIL after $((SECONDS - start)) s, see $out/run.log"
  exit 1
fi
echo "radio frame: PASS in $((SECONDS - start)) s"
