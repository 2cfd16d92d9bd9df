#!/usr/bin/env bash
# ============================================================================
# run.sh : unit test of the SRAM clock gates
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_sram_gating}
seed=${SEED:-1}
threads=${THREADS:-4}
here=tests/unit/sram_gating
mode=${1:-good}

cd "$root"

rtl=(
  rtl/psa_pkg.sv
  rtl/common/psa_clock_gate.sv
  models/ICGx1_ASAP7_75t_R.sv
  models/fakeram_256x128.sv
  models/fakeram7_64x256.sv
  rtl/engine/psa_engine_bank.sv
  rtl/engine/psa_engine_trace_queue.sv
  rtl/frontend/psa_frontend_queue.sv
)

bench=(
  $here/sram_wrapper_check.sv
  $here/bank_check.sv
  $here/trace_queue_check.sv
  $here/event_queue_check.sv
  $here/sram_gating_tb.sv
)

wrappers=(rtl/common/psa_sram_256x128.sv rtl/common/psa_sram_64x256.sv)

# ----------------------------------------------------------------------------
# Build and run with the wrappers given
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
         --top-module sram_gating_tb --Mdir "$work/obj" \
         "${rtl[@]}" "$@" "${bench[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: build (see $work/build.log)"
    return 2
  fi

  "$work/obj/Vsram_gating_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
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
  simulate "$out/good" "${wrappers[@]}"
  status=$?
  [ -f "$out/good/run.log" ] && grep -E '^(check|ERROR|PASS|FAIL)' "$out/good/run.log"
  exit $status
fi

if [ "$mode" != bad ]; then
  echo "usage: $here/run.sh [good|bad]"
  exit 2
fi

# ----------------------------------------------------------------------------
# Broken gates, each applied to copies of both wrappers
# ----------------------------------------------------------------------------

# The gate's pins are the only ones of these names in a wrapper, and every
# edit is counted, so that a copy left unbroken is never taken for a pass.
break_wrapper() {
  local variant=$1 source=$2 target=$3
  local enable='s/^\(    \.enable    (\)enable),$/'
  local test='s/^\(    \.test_mode (\)test_mode),$/'
  case $variant in
    delayed)
      sed -e 's/^\(  logic gated_clk;\)$/\1\n  logic enable_delayed;\n\n  always_ff @(posedge clk)\n    enable_delayed <= enable;/' \
          -e "${enable}\\1enable_delayed),/" "$source" > "$target" ;;
    shut)         sed -e "${enable}\\11'b0),/" "$source" > "$target" ;;
    open)         sed -e "${enable}\\11'b1),/" "$source" > "$target" ;;
    test_cut)     sed -e "${test}\\11'b0),/" "$source" > "$target" ;;
    shut_in_test) sed -e "${enable}\\11'b0),/" -e "${test}\\11'b0),/" "$source" > "$target" ;;
  esac

  local changed
  changed=$(diff "$source" "$target" | grep -c '^>')
  case $variant in
    delayed)      [ "$changed" -eq 5 ] ;;
    shut_in_test) [ "$changed" -eq 2 ] ;;
    *)            [ "$changed" -eq 1 ] ;;
  esac
}

variants=(delayed shut open test_cut shut_in_test)

declare -A meaning=(
  [delayed]="(a) gate enable delayed one cycle"
  [shut]="(b) gate stuck shut"
  [open]="(c) gate stuck open"
  [test_cut]="(d) test mode cut from the gate"
  [shut_in_test]="(e) gate shut in test mode too"
)
declare -A expected=(
  [delayed]=failed
  [shut]=failed
  [open]=passed
  [test_cut]=failed
  [shut_in_test]=failed
)

declare -A listed=()
declare -A seen_failing=()
status=0

for variant in "${variants[@]}"; do
  work=$out/bad_$variant
  mkdir -p "$work/rtl"
  copies=()
  for wrapper in "${wrappers[@]}"; do
    copy=$work/rtl/$(basename "$wrapper")
    if ! break_wrapper "$variant" "$wrapper" "$copy"; then
      echo "FAIL: the $variant edit did not apply to $wrapper"
      exit 2
    fi
    copies+=("$copy")
  done

  simulate "$work" "${copies[@]}"
  case $? in
    0) outcome=passed ;;
    1) outcome=failed ;;
    *) exit 2 ;;
  esac

  while read -r check; do
    listed[$check]=1
  done < <(awk '/^check / { sub(":", "", $3); print $2 "." $3 }' "$work/run.log")
  failing=$(awk '/^check / && $(NF-1) != 0 { sub(":", "", $3); print $2 "." $3 }' "$work/run.log")
  for check in $failing; do
    seen_failing[$check]=1
  done

  if [ "$outcome" = "${expected[$variant]}" ]; then
    echo "${meaning[$variant]}: $outcome, as expected"
  else
    echo "${meaning[$variant]}: $outcome, NOT as expected"
    status=1
  fi
  for check in $failing; do
    echo "    failed: $check"
  done
done

# Every check of the bench must have failed with some broken gate.
for check in "${!listed[@]}"; do
  if [ -z "${seen_failing[$check]:-}" ]; then
    echo "check $check never failed"
    status=1
  fi
done
if [ ${#listed[@]} -eq 0 ]; then
  echo "no check was reported"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS: every broken gate gave the expected verdict, and each of the ${#listed[@]} checks failed at least once"
else
  echo "FAIL: a broken gate gave the wrong verdict or a check never failed"
fi
exit $status
