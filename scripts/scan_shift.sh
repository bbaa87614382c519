#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCAN_BUILD:-$root/build}
work=${SCAN_WORK:-$build/scan_shift}
levels=${SCAN_LEVELS:-"tile top"}
threads=${SCAN_THREADS:-4}
seed=${SCAN_SEED:-1}
tile_netlist=${SCAN_TILE_NETLIST:-$build/wce_tile/final.v}
top_netlist=${SCAN_TOP_NETLIST:-$build/wce_top/final.v}
tile_chains=${SCAN_TILE_CHAINS:-$build/wce_tile/reports/5_place_chains.rpt}
top_chains=${SCAN_TOP_CHAINS:-$build/wce_top/reports/5_place_chains.rpt}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Find the tools and inputs
for tool in verilator yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
echo "scan_shift: $(verilator --version) at $(command -v verilator)"
mkdir -p "$work" || fail "cannot create $work"
for file in "$tile_netlist" "$tile_chains"; do
  [ -s "$file" ] || fail "$file not found"
done
if [[ " $levels " == *" top "* ]]; then
  for file in "$top_netlist" "$top_chains"; do
    [ -s "$file" ] || fail "$file not found"
  done
fi

# Build cell models from the kit's Liberty. The clock gate is a statetable, which read_liberty
# leaves out, so the project's own model of it is added.
models=$work/cells.v
if [ ! -s "$models" ]; then
  echo "scan_shift: cell models from $liberty"
  mkdir -p "$work/liberty"
  libraries=""
  for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      source_file=$(ls "$liberty"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
      [ -n "$source_file" ] || fail "no $group $flavour Liberty in $liberty"
      target=$work/liberty/${group}_${flavour}.lib
      if [[ $source_file == *.gz ]]; then
        zcat "$source_file" > "$target"
      else
        cp "$source_file" "$target"
      fi
      libraries="$libraries $target"
    done
  done
  yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $models.new" \
    || fail "yosys could not build the cell models, see $work/models.log"
  mv "$models.new" "$models"
fi

# Give every cell of the netlists a model. Cells without logic (taps, fill, decap) get an empty
# module, and any other cell without a model fails.
write_stubs() {
  python3 - "$models" "$root"/tb/cells/ICG*.v "$root/tb/fakeram_256x128.sv" \
    "$root/tb/fakeram7_256x256.sv" -- "$@" <<'EOF'
import re, sys
split = sys.argv.index('--')
models, netlists = sys.argv[1:split], sys.argv[split + 1:]
defined = set()
used = set()
for path in models + netlists:
    defined |= set(re.findall(r'^\s*module\s+(\w+)', open(path).read(), re.M))
for path in netlists:
    used |= set(re.findall(r'^\s*(\w+)\s+\S+\s*\(', open(path).read(), re.M))
missing = sorted(used - defined - {'module', 'input', 'output', 'inout', 'wire', 'assign'})
physical = [name for name in missing if re.match(r'(TAPCELL|FILLER|DECAP)', name)]
other = [name for name in missing if name not in physical]
for name in physical:
    print(f'module {name}();\nendmodule\n')
if other:
    sys.exit('no model for: ' + ' '.join(other))
EOF
}

# Copy a netlist without its cells that have no logic and no connection (taps, fill, decap).
# The routed top holds about five million fill cells, and with them Verilator ran out of memory
# on a 47 GB machine; their models are empty, so leaving them out changes no signal.
logic_only() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
physical = re.compile(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$')
dropped = 0
with open(sys.argv[1]) as source, open(sys.argv[2], 'w') as target:
    for line in source:
        if physical.match(line):
            dropped += 1
        else:
            target.write(line)
print(f'scan_shift: {dropped} unconnected tap, fill and decap cells left out of {sys.argv[1]}')
EOF
}

# Read each chain's length from the stitching reports. A top chain adds the tile chain that it
# passes through.
lengths_of() {
  python3 - "$@" <<'EOF'
import re, sys
def read(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0].isdigit():
            rows.append(fields)
    return rows
tile = {int(row[0]): int(row[2]) for row in read(sys.argv[2])}
if sys.argv[1] == 'tile':
    rows = [(chain, length) for chain, length in sorted(tile.items())]
else:
    rows = []
    for row in read(sys.argv[3]):
        chain, flops, through = int(row[0]), int(row[2]), row[5]
        if through != '-':
            pin = re.search(r'scan_out\[(\d+)\]$', through)
            if not pin:
                sys.exit(f'cannot read the tile pin of chain {chain}: {through}')
            flops += tile[int(pin.group(1))]
        rows.append((chain, flops))
expected = 2 if sys.argv[1] == 'tile' else 33
if [chain for chain, _ in rows] != list(range(expected)):
    sys.exit(f'expected chains 0 to {expected - 1}, the report has {[chain for chain, _ in rows]}')
print(' '.join(f'+length{chain}={length}' for chain, length in rows))
EOF
}

passed=0
total=0
for level in $levels; do
  total=$((total + 1))
  folder=$work/$level
  mkdir -p "$folder"
  case $level in
    tile)
      netlists="$tile_netlist"
      options=""
      plusargs=$(lengths_of tile "$tile_chains") || fail "cannot read $tile_chains"
      ;;
    top)
      netlists="$top_netlist $tile_netlist"

      # Flat, the sixteen tiles took Verilator over 15 minutes, so the tile is a hierarchical block
      options="+define+SCAN_TOP --hierarchical $root/tb/scan_shift.vlt"
      plusargs=$(lengths_of top "$tile_chains" "$top_chains") || fail "cannot read $top_chains"
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  write_stubs $netlists > "$folder/stubs.v" || fail "$level netlist has cells without a model"
  copies=""
  for netlist in $netlists; do
    copy=$folder/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    logic_only "$netlist" "$copy" || fail "cannot copy $netlist"
    copies="$copies $copy"
  done
  netlists=$copies
  echo "scan_shift: $level, lengths $plusargs"

  # Compile
  echo "scan_shift: $level, compiling with Verilator"
  start=$SECONDS
  timeout 3600 verilator --binary -j "$threads" --top-module scan_shift_tb $options \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -CFLAGS -O1 --Mdir "$folder/obj" -o scan_shift \
    "$models" "$root"/tb/cells/ICG*.v "$folder/stubs.v" $netlists \
    "$root/tb/fakeram_256x128.sv" "$root/tb/fakeram7_256x256.sv" "$root/tb/scan_shift_tb.sv" > "$folder/compile.log" 2>&1
  status=$?
  compile_time=$((SECONDS - start))
  if [ $status -ne 0 ]; then
    tail -n 20 "$folder/compile.log"
    echo "scan_shift: $level, compile failed after $compile_time s, see $folder/compile.log"
    continue
  fi
  echo "scan_shift: $level, compiled in $compile_time s"

  # Shift
  start=$SECONDS
  timeout 1800 "$folder/obj/scan_shift" $plusargs +seed=$seed 2>&1 | tee "$folder/run.log" | grep '^scan_shift:'
  run_time=$((SECONDS - start))
  echo "scan_shift: $level, ran in $run_time s"
  if grep -q '^scan_shift: PASS' "$folder/run.log"; then
    passed=$((passed + 1))
  elif ! grep -q '^scan_shift: FAIL' "$folder/run.log"; then
    echo "scan_shift: $level ended without a result, see $folder/run.log"
  fi
done

failed=$((total - passed))
echo "scan_shift: $passed levels passed, $failed failed"
[ $failed -eq 0 ] && [ $total -gt 0 ] || exit 1
