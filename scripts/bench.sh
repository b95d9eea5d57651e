#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run its tests.
#   scripts/bench.sh [TEST ...]      default: every run listed in design.json, else the full set
# Environment: BENCH_DIR (build folder), BENCH_RTL (folder holding an RTL tree to use instead
# of rtl/), BENCH_DEFINES (extra Verilator options), BENCH_JOBS (build threads, default 3).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_DIR:-/var/cache/dgm_work/bench/build}
rtl_root=${BENCH_RTL:-$root}
jobs=${BENCH_JOBS:-3}
sram_dir=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# rtl files: design.json when it lists them, else every file under rtl/
if [ -f design.json ] && [ -z "${BENCH_RTL:-}" ]; then
  mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
  mapfile -t rtl_files < <(find "$rtl_root/rtl" -name '*.sv' | sort)
fi

# kit SRAM models named by the rtl, with the behavioural cores
sram_files=()
for macro in $(grep -hoE 'RM_IHPSG13_[A-Za-z0-9_]+' "${rtl_files[@]}" | sort -u); do
  sram_files+=("$sram_dir/$macro.v")
done
sram_files+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# the kit's cell models rely on specify-delayed nets, so the two cells behind the
# clock wrappers get plain models here
cells="$build/bench_cells.v"
cat > "$cells" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
EOF

tb_files=(tb/dgm_tb_pkg.sv tb/dgm_tb.sv)
timescale=1ns/1ps

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --timescale "$timescale" +define+FUNCTIONAL ${BENCH_DEFINES:-} \
  --top-module dgm_tb -Mdir "$build/obj" -o dgm_tb \
  "$cells" "${sram_files[@]}" "${rtl_files[@]}" "${tb_files[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "bench build failed"
  exit 1
}

# runs
if [ $# -gt 0 ]; then
  runs=("$@")
elif [ -f design.json ]; then
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  runs=("+test=workload" "+test=registers" "+test=mbist" "+test=resets +seed=3" "+test=reload"
        "+test=enable" "+test=bringup" "+test=frozen" "+test=covariance" "+test=vectors")
fi

status=0
for run in "${runs[@]}"; do
  case "$run" in
    +*) args=$run ;;
    *) args="+test=$run" ;;
  esac
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/run_${name//[^A-Za-z0-9=,_]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/dgm_tb" $args +period_ns=6.666 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v "^- " "$log" | tail -n 1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-24s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -E "BENCH FAIL|Error|error|Assertion" "$log" | sed 's/^/    /'
  fi
done
exit $status
