#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# XCHECK_RTL names another RTL folder (the time capture ECO's patched copy), XCHECK_OUT the run's folder.
rtl_dir=${XCHECK_RTL:-rtl}
out=${XCHECK_OUT:-build/checks/xcheck}
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/xcheck.log"

for tool in iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "xcheck: FAIL, $tool is not installed"
    exit 1
  fi
done

# BUILD
sources=("$rtl_dir/ccb_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/ccb_pkg.sv" ] || sources+=("$file")
done
sources+=(sim/fakeregfile_128x64.sv tests/xcheck/icg_model.sv tests/xcheck/ccb_xcheck_tb.sv)

if ! iverilog -g2012 -s ccb_xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}"; then
  echo "xcheck: FAIL, the testbench did not build"
  exit 1
fi

# RUN
# A run that ends without its pass line (a crash, an early finish, the time limit) fails.
timeout 120 vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/xcheck.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  echo "xcheck: FAIL, the simulation ran past 120 s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^xcheck: PASS' "$out/xcheck.log"; then
  echo "xcheck: FAIL, see $out/xcheck.log"
  exit 1
fi
