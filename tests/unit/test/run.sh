#!/bin/sh
# builds the unit bench and runs it; the slow_hold run must fail
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-/var/cache/dgm_work/test/unit}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module test_tb -Mdir "$work/obj" \
  "$root/rtl/common/dgm_sync.sv" \
  "$root/rtl/common/dgm_reset_sync.sv" \
  "$root/rtl/top/dgm_tap.sv" \
  "$root/rtl/top/dgm_mbist_sync.sv" \
  "$root/rtl/top/dgm_mbist_ctrl.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$root/tests/unit/test/test_bist_macro.sv" \
  "$root/tests/unit/test/test_bist_target.sv" \
  "$root/tests/unit/test/test_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

status=0
for run in good stuck slow_hold; do
  "$work/obj/Vtest_tb" +test=$run > "$work/$run.log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$work/$run.log" | tail -1)
  if [ "$run" = slow_hold ]; then
    case "$result" in
      "BENCH FAIL"*) echo "$run: failed as planted ($(grep -c '^ERROR' "$work/$run.log") errors)" ;;
      *) echo "$run: planted fault not caught"; status=1 ;;
    esac
  else
    echo "$run: ${result:-no result}"
    [ "$result" = "BENCH PASS" ] || status=1
  fi
done
exit $status
