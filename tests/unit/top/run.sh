#!/bin/sh
# builds the register-port unit bench in Verilator and runs each test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-/var/cache/dgm_work/top/unit}
rtl=${RTL:-$root/rtl}
mkdir -p "$work"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dgm_register_port_tb -Mdir "$work/obj" \
  "$rtl/common/dgm_sync.sv" "$rtl/common/dgm_reset_sync.sv" \
  "$rtl/top/dgm_ahb_slave.sv" "$rtl/top/dgm_bridge.sv" "$rtl/top/dgm_bridge_fabric.sv" \
  "$rtl/top/dgm_bridge_sample.sv" "$rtl/top/dgm_cfg_master.sv" "$rtl/top/dgm_top_regs.sv" \
  "$root/tests/unit/top/dgm_register_port_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
failed=0
passed=0
for test in basic fabric_reset sample_reset both_reset short_reset random_reset; do
  for seed in 1 2; do
    log="$work/$test.$seed.log"
    "$work/obj/Vdgm_register_port_tb" +verilator+rand+reset+2 +verilator+seed+$seed +test=$test +seed=$seed > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      passed=$((passed + 1))
      echo "pass $test seed $seed: $(grep "checks," "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL $test seed $seed:"
      grep -m 5 -i "error" "$log" || tail -n 5 "$log"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
