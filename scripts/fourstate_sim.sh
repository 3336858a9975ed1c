#!/usr/bin/env bash
# Usage: scripts/fourstate_sim.sh [RTL_DIR]   (default: rtl of this repository)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
build=${FOURSTATE_BUILD:-$root/build/fourstate}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_model" ] || fail "kit cell model $kit_model not found"

shopt -s nullglob
rtl_files=("$rtl_dir"/*.v)
model_files=("$root"/tb/models/*.v)
[ -f "$rtl_dir/ogu.v" ] || fail "no ogu.v in $rtl_dir"
[ ${#model_files[@]} -eq 3 ] || fail "expected three macro models in tb/models, found ${#model_files[@]}"
bench=$root/tests/fourstate/ogu_fourstate_tb.v
cell_map=$root/tests/fourstate/icgx1_asap7_75t_l.v
[ -f "$bench" ] || fail "$bench not found"
[ -f "$cell_map" ] || fail "$cell_map not found"

# COMPILE
# The kit model reports its edge-sensitive ifnone paths as unsupported and is otherwise read as is.
mkdir -p "$build"
iverilog -g2012 -s ogu_fourstate_tb -o "$build/ogu_fourstate.vvp" \
  "$bench" "$cell_map" "${rtl_files[@]}" "${model_files[@]}" "$kit_model" \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$build/compile.log" | head -20
  fail "iverilog exited with $status (log in $build/compile.log)"
fi

# RUN
timeout 600 vvp -n "$build/ogu_fourstate.vvp" > "$build/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "vvp timed out (log in $build/run.log)"
[ $status -ne 0 ] && fail "vvp exited with $status (log in $build/run.log)"

grep "^FAIL" "$build/run.log"
verdict=$(grep "^FOURSTATE " "$build/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict line in $build/run.log"
echo "$verdict"
if grep -q "^FAIL" "$build/run.log" || [ "${verdict#FOURSTATE PASS}" = "$verdict" ]; then
  exit 1
fi
exit 0
