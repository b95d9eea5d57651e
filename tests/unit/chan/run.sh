#!/usr/bin/env bash
# unit test of dgm_chan against the datapath model's vectors
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-/var/cache/dgm_work/datapath/unit_chan}"
mkdir -p "$build"

# the committed vectors must be what the model writes now
python3 "$root/model/datapath.py" --out "$build/cases" > /dev/null
for name in datapath_directed datapath_random; do
  if ! cmp -s "$build/cases/$name.hex" "$root/tests/cases/$name.hex"; then
    echo "tests/cases/$name.hex differs from the model's output; rerun model/datapath.py"
    exit 1
  fi
done

sources=(
  "$root/rtl/common/dgm_clock_gate.sv"
  "$here/sg13g2_slgcp_1.sv"
  "$root"/rtl/part/dgm_booth_rows.sv
  "$root"/rtl/part/dgm_csa_tree.sv
  "$root"/rtl/part/dgm_booth_mult.sv
  "$root"/rtl/part/dgm_dual_product.sv
  "$root"/rtl/part/dgm_fd_filter.sv
  "$root"/rtl/part/dgm_gain_correct.sv
  "$root"/rtl/part/dgm_crossfade.sv
  "$root"/rtl/part/dgm_delay_line.sv
  "$root"/rtl/part/dgm_chan.sv
  "$here/tb_dgm_chan.sv"
)

verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --x-assign unique --x-initial unique \
  --top-module tb_dgm_chan --Mdir "$build/obj" -j 2 -o tb_dgm_chan \
  "${sources[@]}" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

passed=0
failed=0
for name in datapath_directed datapath_random; do
  for mode in "" "+test_mode"; do
    if "$build/obj/tb_dgm_chan" +verilator+rand+reset+2 +verilator+seed+7 \
         "+vectors=$root/tests/cases/$name.hex" $mode; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
