#!/usr/bin/env bash
# ============================================================================
# run.sh : lint and unit test of the top level
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TOP_UNIT_OUT:-$root/build/top_rtl/unit}
threads=${TOP_UNIT_THREADS:-4}
here=tests/unit/top
mkdir -p "$out"
cd "$root"

status=0

# Lint against the real partitions
if verilator --lint-only -Wall --top-module psa_locator $here/lint.vlt \
     rtl/psa_pkg.sv rtl/common/*.sv models/*.sv rtl/engine/*.sv rtl/frontend/*.sv rtl/top/*.sv \
     > "$out/lint.log" 2>&1; then
  echo "PASS lint"
  lint_passed=1
else
  echo "FAIL lint (see $out/lint.log)"
  grep '^%' "$out/lint.log" | head -20
  lint_passed=0
  status=1
fi

# Unit test with stand-in partitions
if ! verilator --binary --timing -j "$threads" --timescale 1ps/1ps --top-module top_unit_tb \
       -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" \
       rtl/psa_pkg.sv rtl/common/psa_sync.sv rtl/common/psa_test_mux.sv rtl/common/psa_reset_sync.sv rtl/common/psa_scan_stage.sv \
       models/AO22x1_ASAP7_75t_R.sv \
       $here/stand_in_engine.sv $here/stand_in_frontend.sv rtl/top/*.sv $here/top_unit_tb.sv \
       > "$out/build.log" 2>&1; then
  echo "FAIL unit test build (see $out/build.log)"
  echo "$lint_passed passed, $((2 - lint_passed)) failed"
  exit 1
fi

"$out/obj/Vtop_unit_tb" > "$out/run.log" 2>&1
run_status=$?
grep -E '^(PASS|FAIL|  )' "$out/run.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ -z "$summary" ] || [ $run_status -ne 0 ]; then
  status=1
fi
if [ -z "$summary" ]; then
  echo "FAIL unit test ended without a summary (see $out/run.log)"
  summary="0 passed, 1 failed"
fi

passed=$(( ${summary%% passed*} + lint_passed ))
failed=$(( $(echo "$summary" | sed 's/.*, \([0-9]*\) failed/\1/') + 1 - lint_passed ))
echo "$passed passed, $failed failed"
exit $status
