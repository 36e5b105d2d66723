#!/bin/sh
# unit benches of the record unpacker, the output packer and the ring node; each must end in BENCH PASS
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/mfr-build/periphery/unit}
mkdir -p "$build"
cd "$root"

flags="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"
status=0

bench() {
  name=$1
  shift
  if ! verilator $flags --top-module "$name" -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "$name: BENCH FAIL (build)"
    status=1
    return
  fi
  "$build/$name/V$name" > "$build/$name.log" 2>&1 || true
  grep -v "^- " "$build/$name.log" | tail -1 | sed "s/^/$name: /"
  if ! grep -v "^- " "$build/$name.log" | tail -1 | grep -q "^BENCH PASS"; then
    status=1
  fi
}

bench record_unpacker_tb rtl/mfr_pkg.sv rtl/record_unpacker.sv rtl/sram_2p_128x64.sv rtl/clock_gate.sv \
  tests/unit/gather/ICGx1_ASAP7_75t_L.sv models/fakeregfile_128x64.v tests/unit/periphery/record_unpacker_tb.sv

bench output_packer_tb rtl/mfr_pkg.sv rtl/output_packer.sv rtl/sram_2p_128x64.sv rtl/clock_gate.sv \
  tests/unit/gather/ICGx1_ASAP7_75t_L.sv models/fakeregfile_128x64.v tests/unit/periphery/output_packer_tb.sv

bench config_ring_node_tb rtl/sync_cell.sv rtl/reset_sync.sv rtl/config_ring_node.sv \
  tests/unit/periphery/config_ring_node_tb.sv

exit $status
