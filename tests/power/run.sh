#!/bin/sh
# the workload run of the top-level bench, as sign-off's activity run starts
# it, with the access counter bound into mfr
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/mfr-build/power/access}
mkdir -p "$build"

verilator --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --binary --top-module mfr_tb -Mdir "$build/obj" -o bench \
  --x-initial unique --x-assign unique \
  -I"$root/model" -I"$root/tb" -I"$root/rtl" \
  "$root"/models/*.v \
  "$root/rtl/mfr_pkg.sv" "$root/rtl/clock_gate.sv" "$root/tests/unit/gather/ICGx1_ASAP7_75t_L.sv" \
  $(ls "$root"/rtl/*.sv | grep -v -e mfr_pkg.sv -e clock_gate.sv) \
  "$root/model/mfr_model.sv" "$root/tb/mfr_bench_pkg.sv" "$root/tb/mfr_tb.sv" \
  "$root/tests/power/access_count.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

cd "$root"
"$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.909 > "$build/run.log" 2>&1 || true
grep "ACCESS\|FIGURE\|BENCH\|compared" "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" && grep -q "^ACCESS cycles" "$build/run.log"
