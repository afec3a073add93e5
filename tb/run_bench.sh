#!/bin/sh
# Build the testbench once and run every bench run from the project root
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
period=${PERIOD_NS:-7.142}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

runs="+test=workload
+test=cases
+test=streams +seed=1
+test=streams +seed=2
+test=ahb
+test=collide +seed=3
+test=reset_core +seed=1
+test=reset_core +seed=2
+test=reset_fab +seed=4
+test=reset_both +seed=5
+test=bridge +seed=6
+test=window +seed=7"

# Build
mkdir -p "$build/log"
cd "$root" || exit 1
echo "building the testbench in $build/obj"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module hme_tb -o hme_tb -Mdir "$build/obj" -j 0 -MAKEFLAGS OPT_FAST=-O1 \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  rtl/hme_pkg.sv rtl/hme_regs_pkg.sv $(ls rtl/*.sv | grep -v -e hme_pkg.sv -e hme_regs_pkg.sv) \
  tb/hme_reference_pkg.sv tb/hme_tb.sv > "$build/log/build.log" 2>&1
if [ ! -x "$build/obj/hme_tb" ]; then
  grep -m 20 '%Error' "$build/log/build.log"
  echo "build failed, see $build/log/build.log"
  exit 1
fi

# Run
passed=0
failed=0
start=$(date +%s)
echo "$runs" | while IFS= read -r run; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/log/$name.log"
  # shellcheck disable=SC2086
  "$build/obj/hme_tb" $run "+period_ns=$period" > "$log" 2>&1
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -m 1 -e ERROR -e '%Error' -e 'Assertion' "$log")"
  fi
  grep '^FIGURE' "$log"
done | tee "$build/log/summary.txt"
passed=$(grep -c '^PASS' "$build/log/summary.txt")
failed=$(grep -c '^FAIL' "$build/log/summary.txt")
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
