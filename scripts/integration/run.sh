#!/usr/bin/env bash
# Clock insertion delay and skew of the routed top and the partition views, one corner per session.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build}
FLOW_HOME=${FLOW_HOME:?FLOW_HOME names the flow installation that holds the ASAP7 platform}

export ROOT
export PLATFORM=${PLATFORM:-$FLOW_HOME/platforms/asap7}
export PARTITION_VIEWS=${PARTITION_VIEWS:-$BUILD/ccb_partition/views}
export TOP_DB=${TOP_DB:-$BUILD/kearsarge_ccb/6_final.odb}
export TOP_SPEF=${TOP_SPEF:-$BUILD/kearsarge_ccb/6_final.spef}
export CLOCK_OUT=${CLOCK_OUT:-$BUILD/doc-work/clocks}
mkdir -p "$CLOCK_OUT"

# INPUTS
# The figures name what they were measured on, so the checksums go beside them.
sha256sum "$TOP_DB" "$TOP_SPEF" "$PARTITION_VIEWS"/ccb_partition.v "$PARTITION_VIEWS"/ccb_partition.lef \
  "$PARTITION_VIEWS"/ccb_partition_{slow,fast}.{lib,spef} > "$CLOCK_OUT/inputs.sha256"

# SESSIONS
# The top goes first, because the partition session adds its latencies to the arrival at each copy's pin.
for level in top partition; do
  for corner in slow fast; do
    log="$CLOCK_OUT/${level}_$corner.log"
    if [ "$level" = partition ]; then
      tool=(sta -no_init -no_splash -threads 1 -exit)
    else
      tool=(openroad -no_init -no_splash -threads 1 -exit)
    fi
    if ! CLOCK_LEVEL=$level CLOCK_CORNER=$corner "${tool[@]}" "$ROOT/scripts/integration/clock_figures.tcl" > "$log" 2>&1; then
      tail -20 "$log"
      echo "clock figures: the $level session at $corner failed, see $log"
      exit 1
    fi
    if ! [ -s "$CLOCK_OUT/${level}_$corner.txt" ]; then
      echo "clock figures: the $level session at $corner wrote no figures"
      exit 1
    fi
  done
done
cat "$CLOCK_OUT"/{top,partition}_{slow,fast}.txt
