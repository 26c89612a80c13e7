#!/usr/bin/env bash
# Opens every hand-off view once in fresh tool sessions, as chip integration would, and logs what was read
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=${1:-build/handoff}
threads=${HANDOFF_THREADS:-3}

verdict() {
  echo "handoff check: $*"
}

if [ ! -d "$handoff" ]; then
  verdict "FAIL, no folder $handoff"
  exit 1
fi
handoff=$(cd "$handoff" && pwd)
if [ -z "${FLOW_HOME:-}" ]; then
  verdict "FAIL, FLOW_HOME is not set"
  exit 1
fi
for tool in openroad sta iverilog "${PYTHON_EXE:-}"; do
  if [ -z "$tool" ] || ! command -v "$tool" > /dev/null; then
    verdict "FAIL, ${tool:-PYTHON_EXE} is not installed or not set"
    exit 1
  fi
done

sessions=$handoff/check
log=$handoff/check.log
rm -rf "$sessions"
mkdir -p "$sessions"
: > "$log"

# The package as chip integration receives it
expected="
dmc_capture/dmc_capture.lef
dmc_capture/dmc_capture_slow.lib dmc_capture/dmc_capture_typical.lib dmc_capture/dmc_capture_fast.lib
dmc_capture/dmc_capture.v
dmc_capture/dmc_capture_slow.spef dmc_capture/dmc_capture_typical.spef dmc_capture/dmc_capture_fast.spef
dmc_capture/dmc_capture.gds
dmc_capture/dmc_capture_func.sdc dmc_capture/dmc_capture_shift.sdc
dmc_top/dmc_top.odb dmc_top/dmc_top.def dmc_top/dmc_top.v
dmc_top/dmc_top_slow.spef dmc_top/dmc_top_typical.spef dmc_top/dmc_top_fast.spef
dmc_top/dmc_top.gds
dmc_top/dmc_top_func.sdc dmc_top/dmc_top_shift.sdc
dmc_top/dmc_top.lef
dmc_top/dmc_top_slow.lib dmc_top/dmc_top_typical.lib dmc_top/dmc_top_fast.lib
budgets/u_capture0.sdc budgets/u_capture1.sdc budgets/u_capture2.sdc budgets/u_capture3.sdc
thermal_sensor/thermal_sensor.lef
thermal_sensor/thermal_sensor_ss.lib thermal_sensor/thermal_sensor_tt.lib thermal_sensor/thermal_sensor_ff.lib
thermal_sensor/thermal_sensor.v thermal_sensor/thermal_sensor_stimulus_pkg.sv
thermal_sensor/thermal_sensor.rst
"
missing=0
for file in $expected; do
  if [ ! -f "$handoff/$file" ]; then
    echo "FAIL $handoff/$file: missing" >> "$log"
    missing=$((missing + 1))
  fi
done

# Each session runs on its own, so that one bad view cannot hide the others.
failed=""
run() {
  local name=$1
  shift
  echo "== $name" >> "$log"
  "$@" > "$sessions/$name.log" 2>&1
  local status=$?
  grep -E "^(READ|FAIL) " "$sessions/$name.log" >> "$log"
  if [ $status -ne 0 ] || ! grep -q "^handoff session .*: done$" "$sessions/$name.log"; then
    echo "FAIL session $name: exit status $status (see $sessions/$name.log)" >> "$log"
    failed="$failed $name"
  fi
}

read_session() {
  HANDOFF=$handoff HANDOFF_STEP=$1 HANDOFF_SDC=${2:-} FLOW_HOME=$FLOW_HOME "${@:3}" "$root/scripts/handoff_read.tcl"
}

# Abstracts, timing views, the DEF and its parasitics, and the routed database in OpenROAD
run physical read_session physical "" openroad -exit -no_splash -threads "$threads"
run database read_session database "" openroad -exit -no_splash -threads "$threads"

# The top at SS with the partition by its timing view, and the partition alone under each of its
# constraint files: its own modes and the four budgets
for mode in func shift; do
  run "top_$mode" read_session top "$handoff/dmc_top/dmc_top_$mode.sdc" sta -no_init -no_splash -exit
done
for sdc in dmc_capture/dmc_capture_func.sdc dmc_capture/dmc_capture_shift.sdc budgets/u_capture{0,1,2,3}.sdc; do
  run "capture_$(basename "$sdc" .sdc)" read_session capture "$handoff/$sdc" sta -no_init -no_splash -exit
done

# The merged GDS of both levels in KLayout
run gds "$PYTHON_EXE" "$root/scripts/handoff_gds.py" "$handoff"

# The sensor's simulation model with the package that gives its codes
sensor_model() {
  local package=$handoff/thermal_sensor/thermal_sensor_stimulus_pkg.sv
  local model=$handoff/thermal_sensor/thermal_sensor.v
  if iverilog -g2012 -o "$sessions/thermal_sensor.vvp" "$package" "$model"; then
    echo "READ $package: compiled by iverilog"
    echo "READ $model: compiled by iverilog with the package"
    echo "handoff session sensor_model: done"
  else
    echo "FAIL $model: iverilog cannot compile it with $package"
    return 1
  fi
}
run sensor_model sensor_model

# What was read and what was not
{
  echo "== package"
  (cd "$handoff" && find . -path ./check -prune -o \( -type f -o -type l \) ! -name check.log -print | sed 's|^\./||' | sort) |
  while read -r file; do
    if grep -q "^READ $handoff/$file:" "$log"; then
      echo "read     $file"
    elif grep -q "^FAIL $handoff/$file:" "$log"; then
      echo "failed   $file"
    else
      case $file in
        *.rst | *.txt | *.tsv) echo "text     $file (not a tool view)" ;;
        *) echo "not read $file" ;;
      esac
    fi
  done
} >> "$log"

not_read=$(grep -c "^not read " "$log")
failures=$(grep -c "^FAIL " "$log")
read_count=$(grep -c "^read " "$log")
cat "$log"
if [ "$failures" -ne 0 ] || [ "$not_read" -ne 0 ] || [ -n "$failed" ]; then
  verdict "FAIL, $failures failures ($missing missing files), $not_read views not read, failed sessions:${failed:- none}; log $log"
  exit 1
fi
verdict "PASS, $read_count files read; log $log"
