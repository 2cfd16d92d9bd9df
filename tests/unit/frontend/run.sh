#!/bin/sh
# ============================================================================
# run.sh : build and run the front-end unit testbench in Verilator
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/frontend_rtl/unit}
seed=${SEED:-1}

mkdir -p "$work"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module psa_frontend_tb -Mdir "$work/obj" \
  -f tests/unit/frontend/files.f > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  exit 1
}

"$work/obj/Vpsa_frontend_tb" +verilator+seed+"$seed" | tee "$work/run_$seed.log"
grep -q '^PASS' "$work/run_$seed.log"
