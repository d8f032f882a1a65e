#!/bin/sh
# SRAM controller core PLL stop test in Icarus and Verilator. Mode mutant runs broken copies of the
# controller, which must fail. Usage: run.sh [icarus|verilator|mutant|all]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/pllstop/unit"
simulators=${1:-all}
mkdir -p "$build"

controller="$root/rtl/top/sram_ctrl.sv"
models="$root/rtl/pkg/mastiff_pkg.sv $root/sim/ecp5_models.sv"
bench="$root/tb/models/sram_model.sv $root/tb/unit/pllstop/pllstop_tb.sv"
status=0

# Print the summary line of a log and return 0 only for a clean pass
result() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "  no summary line in $1"
    return 1
  fi
  grep -E '^FAIL|ERROR|%Error' "$1" | head -n 3 | sed 's/^/  /'
  echo "  $summary"
  [ "${summary#* passed, }" = "0 failed" ] && ! grep -qE 'ERROR|%Error' "$1"
}

run_icarus() {
  mkdir -p "$2"
  iverilog -g2012 -o "$2/pllstop_tb.vvp" -s pllstop_tb $models "$1" $bench > "$2/icarus.build.log" 2>&1 &&
    vvp -n "$2/pllstop_tb.vvp" > "$2/icarus.log" 2>&1
}

if [ "$simulators" = all ] || [ "$simulators" = icarus ]; then
  echo "icarus: building and running"
  run_icarus "$controller" "$build"
  if result "$build/icarus.log"; then
    echo "icarus: pass"
  else
    echo "icarus: FAIL (see $build/icarus.log)"
    status=1
  fi
fi

if [ "$simulators" = all ] || [ "$simulators" = verilator ]; then
  echo "verilator: building"
  rm -rf "$build/verilator"
  if verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style --top-module pllstop_tb \
       -Mdir "$build/verilator" $models "$controller" $bench > "$build/verilator.build.log" 2>&1; then
    echo "verilator: running"
    "$build/verilator/Vpllstop_tb" > "$build/verilator.log" 2>&1
    if result "$build/verilator.log"; then
      echo "verilator: pass"
    else
      echo "verilator: FAIL (see $build/verilator.log)"
      status=1
    fi
  else
    echo "verilator: build FAIL (see $build/verilator.build.log)"
    status=1
  fi
fi

# Run a broken copy of the controller in Icarus. It must fail.
mutant() {
  echo "mutant $1: $2"
  mkdir -p "$build/$1"
  sed "$3" "$controller" > "$build/$1/sram_ctrl.sv"
  if cmp -s "$controller" "$build/$1/sram_ctrl.sv"; then
    echo "mutant $1: FAIL, the line to change was not found"
    status=1
  elif run_icarus "$build/$1/sram_ctrl.sv" "$build/$1"; result "$build/$1/icarus.log" > "$build/$1/result.txt"; then
    echo "mutant $1: FAIL, not detected (see $build/$1/icarus.log)"
    status=1
  else
    echo "mutant $1: detected"
    head -n 2 "$build/$1/result.txt"
  fi
}

if [ "$simulators" = all ] || [ "$simulators" = mutant ]; then
  mutant history4 "history of 4 writes" 's/localparam int HISTORY = 5;/localparam int HISTORY = 4;/'
  mutant no_replay "no replay after the reset" \
    "s/assign replaying = rst_n \&\& replay_step != 3'(HISTORY);/assign replaying = 1'b0;/"
  mutant no_pair "word 1 of a record only from the requester" \
    's/^    pair_pending <= !replaying .*;$/    pair_pending <= 1'"'"'b0;/'
fi

exit $status
