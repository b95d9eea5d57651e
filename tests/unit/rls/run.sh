#!/bin/sh
# unit test of the RLS engine against the reference model's vectors
# usage: run.sh [build folder] [case ...]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-${TMPDIR:-/tmp}/dgm_unit_rls}
shift || true
cases=${*:-"basic reload bound halt freeze nowb single"}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
# one build a partition size, CHANNELS = 2 in obj2 and 1 in obj1
for channels in 2 1; do
verilator --binary --timing -j 2 --Mdir "$build/obj$channels" -o tb_rls -GCHANNELS=$channels \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_rls \
  "$root/rtl/common/dgm_bist_collar.sv" \
  "$root/rtl/common/dgm_sram_1p.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$root/rtl/top/dgm_rls_mult.sv" \
  "$root/rtl/top/dgm_rls_norm.sv" \
  "$root/rtl/top/dgm_rls.sv" \
  "$root/tests/unit/rls/tb_rls.sv" > "$build/build$channels.log" 2>&1 || { tail -30 "$build/build$channels.log"; exit 1; }
done

status=0
for name in $cases; do
  vectors=$root/tests/cases/rls_$name.txt
  python3 "$root/model/rls.py" run "$vectors"
  channels=$(awk '$1 == "C" { print ($4 == "" ? 2 : $4) }' "$vectors")
  "$build/obj$channels/tb_rls" +vectors="$vectors" +seeds="$root/tests/cases/rls_seed.txt" > "$build/$name.log" 2>&1 || true
  grep -E "PASS|FAIL|Error" "$build/$name.log" | head -5
  grep -q "^PASS" "$build/$name.log" || status=1
done
exit $status
