#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# The hyperframe counter wraps only after 150 hyperframes, about 3.7 million cycles, so this run is kept out of
# the sign-off bench list. An optional patch is applied to a copy of the RTL first (see radio-frame-reject).
# BENCH_SOURCES names a folder with rtl/ and tb/ to run instead of the project's own (the time capture ECO's
# patched copy), BENCH_TEST another test of the bench, and BENCH_OUT the run's folder.
patch_file=${1:-}
sources_dir=${BENCH_SOURCES:-.}
test_name=${BENCH_TEST:-radio_frame}
out=${BENCH_OUT:-build/checks/radio_frame${patch_file:+_reject}}
rm -rf "$out"
mkdir -p "$out"

for tool in verilator make python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "$test_name: FAIL, $tool is not installed"
    exit 1
  fi
done

# SOURCES
rtl_dir=$sources_dir/rtl
if [ -n "$patch_file" ]; then
  cp -r "$rtl_dir" "$out/rtl"
  rtl_dir=$out/rtl
  if ! patch -s -p1 -d "$out" < "$patch_file"; then
    echo "$test_name: FAIL, $patch_file does not apply"
    exit 1
  fi
fi
mapfile -t design_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
sources=(sim/fakeregfile_128x64.sv tests/xcheck/icg_model.sv)
for file in "${design_files[@]}"; do
  sources+=("$rtl_dir/${file#rtl/}")
done
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
for file in "${bench_files[@]}"; do
  sources+=("$sources_dir/$file")
done

# BUILD
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --cc --main --exe --top-module ccb_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --Mdir "$out/obj" -I"$sources_dir/tb" -I"$rtl_dir" "${sources[@]}" > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vccb_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "$test_name: FAIL, the testbench did not build"
  exit 1
fi

# RUN
# A run that ends without its pass line (a crash, an early finish, the time limit) fails.
start=$SECONDS
timeout 1200 "$out/obj/bench" +verilator+seed+1 +test="$test_name" +period_ns=0.941 > "$out/run.log" 2>&1
status=$?
grep -E "BENCH|run '$test_name'" "$out/run.log" | tail -5
if [ "$status" -eq 124 ]; then
  echo "$test_name: FAIL, the run passed 1200 s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log"; then
  echo "$test_name: FAIL after $((SECONDS - start)) s, see $out/run.log"
  exit 1
fi
echo "$test_name: PASS in $((SECONDS - start)) s"
