#!/bin/sh
# Build the testbench once and run every bench run from the project root
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
period=${PERIOD_NS:-7.142}
jobs=${BENCH_JOBS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mode=${1:-runs}

# The runs are the plusargs of design.json
cd "$root" || exit 1
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || exit 1

# Build
# Remove the old binary first, so that a failed build cannot leave it to run.
mkdir -p "$build/log"
rm -f "$build/obj/hme_tb"
echo "building the testbench in $build/obj"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module hme_tb -o hme_tb -Mdir "$build/obj" -j "$jobs" -MAKEFLAGS OPT_FAST=-O1 \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  rtl/hme_arith_pkg.sv rtl/hme_pkg.sv rtl/hme_regs_pkg.sv \
  $(ls rtl/*.sv | grep -v -e hme_arith_pkg.sv -e hme_pkg.sv -e hme_regs_pkg.sv) \
  tb/hme_reference_pkg.sv tb/hme_tb.sv > "$build/log/build.log" 2>&1
if [ ! -x "$build/obj/hme_tb" ]; then
  grep -m 20 '%Error' "$build/log/build.log"
  echo "build failed, see $build/log/build.log"
  exit 1
fi

# Fault runs
# With --faults every run below gets one bad input and must fail on the check
# that the input targets. Each line holds the plusargs and that check's message.
if [ "$mode" = "--faults" ]; then
  bad_cases="$build/bad_cases"
  rm -rf "$bad_cases"
  cp -r tests/cases "$bad_cases"
  # move one coefficient of a cancelling pair by one unit, so that its sums no longer match the file
  python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); lines[1] = "%08x" % (int(lines[1], 16) ^ 1); open(path, "w").write("\n".join(lines))' \
    "$bad_cases/norton_sums/coupling.hex"
  faults="+test=cases +cases=$bad_cases|Norton beat [0-9]*: got
+test=window +seed=7 +fault=test_mode|test_mode 1: volt_ready
+test=window +seed=7 +fault=fab_status|FAB_STATUS read
+test=reset_fab +seed=4 +fault=held_write|held write cut by a fabric reset
+test=reset_fab +seed=4 +fault=data_phase|into a data phase: hreadyout"
  caught=0
  missed=0
  echo "$faults" > "$build/log/faults.txt"
  while IFS='|' read -r run message; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/cases=[^,]*/cases=bad/')
    log="$build/log/fault.$name.log"
    # shellcheck disable=SC2086
    "$build/obj/hme_tb" $run "+period_ns=$period" > "$log" 2>&1
    if grep -q 'BENCH FAIL' "$log" && grep -q "ERROR.*$message" "$log"; then
      echo "CAUGHT $name: $(grep -m 1 "ERROR.*$message" "$log")"
      caught=$((caught + 1))
    else
      echo "MISSED $name: no '$message' failure, see $log"
      missed=$((missed + 1))
    fi
  done < "$build/log/faults.txt"
  echo "$caught passed, $missed failed"
  [ "$missed" -eq 0 ]
  exit
fi

# Run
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
