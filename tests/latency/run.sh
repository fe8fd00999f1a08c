#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LATENCY_BUILD:-$root/build/latency}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
models="$kit/sg13g2_io/verilog/sg13g2_io.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $models; do
  test -f "$file" || { echo "LATENCY FAIL: missing $file"; exit 1; }
done

# The pad models declare their pad pin inout, which Verilator reports against an input port.
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 --top-module latency_tb --Mdir "$build" -o latency \
  model/xlt_model.sv tb/xlt_tables.sv tests/latency/latency_tb.sv $files $models > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "LATENCY FAIL: the test does not build"; exit 1; }

"$build/latency" "$@"
