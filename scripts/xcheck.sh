#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=${XCHECK_WORK:-$root/build/xcheck}
seeds=${XCHECK_SEEDS:-"1 2 3 4"}
case_dir=$root/tests/cases/r1

fail() {
  echo "xcheck: FAIL, $*"
  exit 1
}

# find the tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
echo "xcheck: $(iverilog -V 2>&1 | head -n 1) at $(command -v iverilog)"
echo "xcheck: tree $root, work $work"
mkdir -p "$work" || fail "cannot create $work"

# read the file list of the top level
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/wce_top.json") || fail "cannot read designs/wce_top.json"
sources=""
for file in $files; do
  sources="$sources $root/$file"
done

# compile the bench
echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$work/xcheck.vvp" -s wce_xcheck_tb \
  $sources \
  "$root/tb/cells/ICGx1_ASAP7_75t_L.v" \
  "$root/tb/fakeram_256x128.sv" \
  "$root/tb/fakeram7_256x256.sv" \
  "$root/tb/wce_xcheck_tb.sv" > "$work/compile.log" 2>&1
status=$?
cat "$work/compile.log"
[ $status -eq 0 ] || fail "Icarus compile failed"

# run every seed
passed=0
total=0
for seed in $seeds; do
  total=$((total + 1))
  log=$work/seed_$seed.log
  echo "xcheck: seed $seed"
  timeout 600 vvp -n "$work/xcheck.vvp" +seed=$seed +case=$case_dir 2>&1 | tee "$log" | grep '^xcheck:'

  # count assertions of the memory models too
  model_errors=$(grep -c -E '^(ERROR|FATAL):' "$log")
  if [ "$model_errors" -gt 0 ]; then
    echo "xcheck: seed $seed logged $model_errors simulator errors, the first:"
    grep -m 1 -A 1 -E '^(ERROR|FATAL):' "$log"
  fi
  if grep -q '^xcheck: PASS' "$log" && [ "$model_errors" -eq 0 ]; then
    passed=$((passed + 1))
  elif ! grep -q -E '^xcheck: (PASS|FAIL)' "$log"; then
    echo "xcheck: seed $seed ended without a result, see $log"
  fi
done

failed=$((total - passed))
echo "xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $total -gt 0 ] || exit 1
