#!/usr/bin/env bash
# Usage: scripts/scan_shift_sim.sh [NETLIST [CHAINS_FILE]]
# The netlist defaults to the routed one. A chains file from an earlier run replaces the trace of this netlist.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/results/final.v}
chains_given=${2:-}
build=${SCAN_BUILD:-$root/build/scan}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp yosys python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "netlist $netlist not found"
bench=$root/tests/scan
for file in scan_shift_tb.v icg_model.v trace_chains.py; do
  [ -f "$bench/$file" ] || fail "$bench/$file not found"
done
models=("$root"/tb/models/fakeram_256x128.v "$root"/tb/models/fakeram7_128x64.v "$root"/tb/models/fakeregfile_64x64.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "macro model $model not found"
done
mkdir -p "$build"

# CELL MODELS
# Yosys turns the kit's Liberty functions into zero-delay models whose flops update by nonblocking
# assignment, so a flop never sees the new value of a flop clocked a few buffers earlier
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
script=$build/cells.ys
: > "$script"
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$libs/asap7sc7p5t_$group" ] || fail "kit Liberty $libs/asap7sc7p5t_$group not found"
    echo "read_liberty -ignore_miss_func $libs/asap7sc7p5t_$group" >> "$script"
  done
done
echo "write_verilog -noattr $build/cells.v" >> "$script"
TMPDIR=/tmp yosys -q -l "$build/cells.log" "$script" >/dev/null 2>&1 || fail "yosys could not read the kit Liberty (log in $build/cells.log)"

# CHAINS
if [ -n "$chains_given" ]; then
  [ -f "$chains_given" ] || fail "chains file $chains_given not found"
  cp "$chains_given" "$build/chains.vh"
else
  python3 "$bench/trace_chains.py" "$netlist" "$build/chains.vh" "$build/cells.v" "$bench/icg_model.v" "${models[@]}" \
    > "$build/trace.log" 2>&1
  status=$?
  cat "$build/trace.log"
  [ $status -eq 0 ] || fail "chains could not be traced in $netlist"
fi

# COMPILE AND RUN
iverilog -g2012 -s scan_shift_tb -I "$build" -o "$build/scan_shift.vvp" \
  "$bench/scan_shift_tb.v" "$bench/icg_model.v" "$build/cells.v" "${models[@]}" "$netlist" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  head -20 "$build/compile.log"
  fail "iverilog exited with $status (log in $build/compile.log)"
fi
timeout 1800 vvp -n "$build/scan_shift.vvp" > "$build/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "vvp timed out (log in $build/run.log)"
[ $status -ne 0 ] && fail "vvp exited with $status (log in $build/run.log)"

grep "^chain" "$build/run.log"
verdict=$(grep "^SCAN " "$build/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict line in $build/run.log"
echo "$verdict"
[ "${verdict#SCAN PASS}" != "$verdict" ] || exit 1
exit 0
