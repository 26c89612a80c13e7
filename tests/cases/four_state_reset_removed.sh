#!/usr/bin/env bash
# The four-state check must refuse a register whose reset has been removed
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
cases=build/fourstate/cases
failed=0

# Deletes one reset assignment from a copy of the RTL and runs the check on the copy, which must fail on the
# expected signal rather than for any other reason.
refuse() {
  local name=$1
  local file=$2
  local register=$3
  local expected=$4
  local copy=$cases/$name

  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  sed -i -E "/if \(!(ctrl_)?rst_n\) begin/,/end else begin/{/^ *$register <= 1'b0;$/d}" "$copy/rtl/$file"
  if [ "$(diff "rtl/$file" "$copy/rtl/$file" | grep -c '^<')" -ne 1 ]; then
    echo "four-state case $name: FAIL, the reset of $register was not removed from $file"
    failed=1
    return
  fi

  if FOUR_STATE_RTL=$copy/rtl FOUR_STATE_BUILD=$copy/build scripts/four_state.sh > "$copy/check.log" 2>&1; then
    echo "four-state case $name: FAIL, the check passed without the reset of $register"
    failed=1
  elif grep -q "^UNKNOWN $expected" "$copy/check.log"; then
    echo "four-state case $name: refused, $(grep -m 1 '^UNKNOWN' "$copy/check.log")"
  else
    echo "four-state case $name: FAIL, the check failed but did not report $expected (see $copy/check.log)"
    failed=1
  fi
}

# A valid at the AXI4-Lite port, and the write index that enables a clock gate in the framer
refuse slave_bvalid dmc_csr.sv bvalid_q 'csr_bvalid '
refuse framer_record dmc_mirror_framer.sv record_write_index 'dmc_four_state_tb\.dut\.u_framer\.g_record\[[01]\]\.u_record_gate\.u_icg enable'

exit $failed
