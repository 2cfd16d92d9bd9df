#!/usr/bin/env bash
# ============================================================================
# run.sh : unit test of the register clock gates
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_clock_gates}
seed=${SEED:-1}
threads=${THREADS:-4}
here=tests/unit/clock_gates
mode=${1:-good}

cd "$root"

gate=rtl/common/psa_clock_gate.sv

rtl=(
  rtl/psa_pkg.sv
  models/ICGx1_ASAP7_75t_R.sv
  rtl/engine/psa_engine_minimum.sv
  rtl/engine/psa_engine_registers.sv
)

bench=(
  $here/gate_check.sv
  $here/minimum_check.sv
  $here/weight_check.sv
  $here/clock_gates_tb.sv
)

# ----------------------------------------------------------------------------
# Build and run with the gate wrapper given
# ----------------------------------------------------------------------------

# Returns 0 on a pass, 1 on a failure with a verdict and 2 when the bench
# did not build or ended without one.
simulate() {
  local work=$1
  shift
  mkdir -p "$work"
  rm -f "$work/run.log"
  if ! verilator --binary --timing --timescale 1ps/1ps -j "$threads" \
         -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
         --top-module clock_gates_tb --Mdir "$work/obj" \
         "${rtl[@]}" "$@" "${bench[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: build (see $work/build.log)"
    return 2
  fi

  "$work/obj/Vclock_gates_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$work/run.log" 2>&1
  local status=$?
  if grep -q '^PASS' "$work/run.log" && [ $status -eq 0 ]; then
    return 0
  fi
  if grep -q '^FAIL' "$work/run.log"; then
    return 1
  fi
  echo "FAIL: no verdict (see $work/run.log)"
  return 2
}

if [ "$mode" = good ]; then
  simulate "$out/good" "$gate"
  status=$?
  [ -f "$out/good/run.log" ] && grep -E '^(check|ERROR|PASS|FAIL)' "$out/good/run.log"
  exit $status
fi

if [ "$mode" != bad ]; then
  echo "usage: $here/run.sh [good|bad]"
  exit 2
fi

# ----------------------------------------------------------------------------
# Gate clocked by the inverted clock
# ----------------------------------------------------------------------------

work=$out/bad
mkdir -p "$work/rtl"
copy=$work/rtl/psa_clock_gate.sv
sed -e 's/^\(    \.CLK  (\)clk),$/\1~clk),/' "$gate" > "$copy"

# An edit that did not apply must not pass as a caught mutant.
if [ "$(diff "$gate" "$copy" | grep -c '^>')" -ne 1 ]; then
  echo "FAIL: the inversion did not apply to $gate"
  exit 2
fi

simulate "$work" "$copy"
case $? in
  0) outcome=passed ;;
  1) outcome=failed ;;
  *) exit 2 ;;
esac

failing=$(awk '/^check / && ($4 == 0 || $(NF-1) != 0) { sub(":", "", $3); print $2 "." $3 }' "$work/run.log")
for check in $failing; do
  echo "    failed: $check"
done

# The edge check of every unit must see the falling-edge capture.
status=0
[ "$outcome" = failed ] || status=1
for check in gate.edges minimum.edges weights.edges; do
  if ! grep -qx "$check" <<< "$failing"; then
    echo "    not failed: $check"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS: the bench failed with the gate's clock inverted, in the edge check of every unit"
else
  echo "FAIL: the bench $outcome with the gate's clock inverted"
fi
exit $status
