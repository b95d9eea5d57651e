#!/usr/bin/env bash
# Build and run the top-level testbench at CHANNELS = 1, outside sign-off.
# The design's default parameter is changed in a scratch copy of the RTL, so the
# bench still instantiates dgm_top without an override.
#   scripts/bench_ch1.sh [TEST ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${BENCH_CH1_DIR:-/var/cache/dgm_work/bench/ch1}
rm -rf "$scratch/src"
mkdir -p "$scratch/src"
cp -r "$root/rtl" "$scratch/src/rtl"
for file in "$scratch/src/rtl/top/dgm_top.sv" "$scratch/src/rtl/part/dgm_part.sv"; do
  sed -i 's/parameter int CHANNELS = 2/parameter int CHANNELS = 1/' "$file"
done
grep -q 'parameter int CHANNELS = 1' "$scratch/src/rtl/top/dgm_top.sv" || {
  echo "could not set CHANNELS = 1 in the scratch copy of dgm_top"
  exit 1
}

if [ $# -eq 0 ]; then
  set -- workload registers reload enable bringup frozen
fi
BENCH_RTL="$scratch/src" BENCH_DIR="$scratch/build" BENCH_DEFINES="+define+BENCH_CHANNELS=1" \
  exec "$root/scripts/bench.sh" "$@"
