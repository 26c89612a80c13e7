#!/usr/bin/env bash
# Four-state simulation of the unit from power-up with Icarus, in which no control signal may be unknown after reset
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# The bad cases point these at a changed copy of the RTL
rtl=${FOUR_STATE_RTL:-rtl}
build=${FOUR_STATE_BUILD:-build/fourstate/run}
time_limit=50

verdict() {
  echo "four-state: $*"
}

if [ -z "${FLOW_HOME:-}" ]; then
  verdict "FAIL, FLOW_HOME is not set"
  exit 1
fi
kit=$FLOW_HOME/platforms/asap7/verilog
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    verdict "FAIL, $tool is not installed"
    exit 1
  fi
done

mkdir -p "$build/models"

# Kit SRAM models. Each write must store its word rather than OR it into the old one, or the table clear
# would leave every entry unknown. Icarus cannot parse their specify blocks, which hold only timing.
for macro in fakeram_256x128 fakeram_256x64 fakeram7_2048x39; do
  if [ ! -f "$kit/$macro.v" ]; then
    verdict "FAIL, $kit/$macro.v is missing"
    exit 1
  fi
  sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/^ *endspecify/d' \
    "$kit/$macro.v" > "$build/models/$macro.v"
  if grep -q 'mem\[addr_in\]) *;\|specify' "$build/models/$macro.v"; then
    verdict "FAIL, the model $macro.v was not prepared"
    exit 1
  fi
done

# The clock gate model is the bench's own, so only the mux cells come from the kit
files=(
  tb/thermal_sensor_stimulus_pkg.sv
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$build/models/fakeram_256x128.v"
  "$build/models/fakeram_256x64.v"
  "$build/models/fakeram7_2048x39.v"
  views/fakeram7_64x256.v
  views/thermal_sensor.v
  "$rtl"/*.sv
  tb/dmc_four_state_tb.sv
)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    verdict "FAIL, $file is missing"
    exit 1
  fi
done

start=$(date +%s)

if ! iverilog -g2012 -s dmc_four_state_tb -o "$build/dmc_four_state_tb.vvp" "${files[@]}" > "$build/compile.log" 2>&1; then
  grep -m 5 -i 'error' "$build/compile.log" >&2
  verdict "FAIL, compile error (see $build/compile.log)"
  exit 1
fi

timeout "$time_limit" vvp -n "$build/dmc_four_state_tb.vvp" > "$build/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  verdict "FAIL, time-out after $time_limit s"
  exit 1
fi

# Reports of unknown signals, failed assertions and kit macros that saw an unknown control
grep -E '^(UNKNOWN|FAIL|ERROR)|warning: ce_in' "$build/run.log" | head -n 20 >&2
result=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$build/run.log" | tail -n 1)
problems=$(grep -c -E '^(UNKNOWN|FAIL|ERROR)|warning: ce_in' "$build/run.log")

if [ "$status" -ne 0 ] || [ "$problems" -ne 0 ] || [[ "$result" != "FOUR-STATE PASS"* ]]; then
  verdict "FAIL in $seconds s, ${result:-no verdict from the bench} (see $build/run.log)"
  exit 1
fi
verdict "PASS in $seconds s, ${result#FOUR-STATE PASS: }"
