#!/usr/bin/env bash
# Builds the top-level testbench with Verilator as sign-off does and runs each of its runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
kit=${FLOW_HOME:?FLOW_HOME must point to OpenROAD-flow-scripts}/platforms/asap7/verilog
period_ns=0.941
jobs=4

runs=(
  "+test=workload"
  "+test=functions"
  "+test=resets"
  "+test=review"
  "+test=storm"
  "+test=output"
  "+test=stalls"
  "+test=mixed"
  "+test=lines"
  "+test=table"
  "+test=inserts"
  "+test=counters"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build/models"

# Kit SRAM models, with each write storing its word rather than ORing it into the old one
for macro in fakeram_256x128 fakeram_256x64 fakeram7_2048x39; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit/$macro.v" > "$build/models/$macro.v"
  if grep -q 'mem\[addr_in\]) *;' "$build/models/$macro.v"; then
    echo "run_bench: the write of $macro.v was not corrected" >&2
    exit 1
  fi
done

# Kit cells that the RTL instantiates
cat > "$build/models/asap7_cells.v" <<'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module INVx2_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF

files=(
  tb/thermal_sensor_stimulus_pkg.sv
  model/dmc_model_pkg.sv
  "$build/models/asap7_cells.v"
  "$build/models/fakeram_256x128.v"
  "$build/models/fakeram_256x64.v"
  "$build/models/fakeram7_2048x39.v"
  views/fakeram7_64x256.v
  views/thermal_sensor.v
  rtl/*.sv
  tb/dmc_tb.sv
)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: $file is missing" >&2
    exit 1
  fi
done

verilator --binary --timing --timescale 1ns/1ps --top-module dmc_tb -o dmc_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Itb --Mdir "$build/obj" "${files[@]}" > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" >&2 || tail -n 20 "$build/build.log" >&2
  exit 1
}

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  "$build/obj/dmc_tb" +verilator+seed+1 $run "+period_ns=$period_ns" > "$log" 2>&1 || true
  verdict=$(sed -n '/^- .*Verilog \$finish\|^- S i m u l a t i o n/q;p' "$log" | grep -v '^FIGURE \|^SIGNOFF \|^ *$' | tail -n 1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(echo "$total + ${seconds:-0}" | bc)
  grep '^FIGURE ' "$log" | sed "s/^/$name: /" || true
  echo "$name: ${seconds:-?} s: $verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
    failed=1
  fi
done
echo "all runs: $total s of processor time"
exit $failed
