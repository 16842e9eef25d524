#!/bin/sh
# Builds and runs the demux and link assembler benches; fails if either fails
set -u
cd "$(dirname "$0")/.."

out=build/unit
mkdir -p "$out"
status=0

run_bench() {
  top=$1
  shift
  rm -rf "$out/$top"
  if ! verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps -y rtl -y sim \
      --top-module "$top" -Mdir "$out/$top" "$@" >"$out/$top.build.log" 2>&1; then
    echo "$top: build failed, see $out/$top.build.log"
    status=1
    return
  fi
  "$out/$top/V$top" >"$out/$top.log" 2>&1
  grep -E "^(LATENCY|MISMATCH)" "$out/$top.log"
  # the simulator's own closing lines start with "- "
  if [ "$(grep -v '^- ' "$out/$top.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$top.log"; then
    echo "$top: pass"
  else
    echo "$top: FAIL, see $out/$top.log"
    status=1
  fi
}

run_bench xport_demux_tb rtl/xport_demux.sv tests/xport_demux_tb.sv
run_bench link_assembler_tb rtl/link_assembler.sv tests/link_assembler_tb.sv
exit $status
