#!/bin/sh
# SRAM controller unit test in Icarus and Verilator, then a copy of the controller that lets the
# core reset drop word 1 of a record, which must fail. Usage: run.sh [icarus|verilator|mutant|all]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/sram/unit"
simulators=${1:-all}
mkdir -p "$build"

rtl="$root/rtl/pkg/mastiff_pkg.sv $root/sim/ecp5_models.sv $root/rtl/top/sram_ctrl.sv"
bench="$root/tb/models/sram_model.sv $root/tb/unit/sram/sram_tb.sv"
status=0

# Print the summary line of a log and return 0 only for a clean pass
result() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "  no summary line in $1"
    return 1
  fi
  grep -E '^FAIL|ERROR|%Error' "$1" | head -n 5 | sed 's/^/  /'
  echo "  $summary"
  [ "${summary#* passed, }" = "0 failed" ] && ! grep -qE 'ERROR|%Error' "$1"
}

build_verilator() {
  rm -rf "$2/verilator"
  verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style --top-module sram_tb \
    -Mdir "$2/verilator" $1 $bench > "$2/verilator.build.log" 2>&1
}

run_icarus() {
  iverilog -g2012 -o "$2/sram_tb.vvp" -s sram_tb $1 $bench > "$2/icarus.build.log" 2>&1 &&
    vvp -n "$2/sram_tb.vvp" > "$2/icarus.log" 2>&1
}

if [ "$simulators" = all ] || [ "$simulators" = icarus ]; then
  echo "icarus: building and running"
  run_icarus "$rtl" "$build"
  if result "$build/icarus.log"; then
    echo "icarus: pass"
  else
    echo "icarus: FAIL (see $build/icarus.log)"
    status=1
  fi
fi

if [ "$simulators" = all ] || [ "$simulators" = verilator ]; then
  echo "verilator: building"
  if build_verilator "$rtl" "$build"; then
    echo "verilator: running"
    "$build/verilator/Vsram_tb" > "$build/verilator.log" 2>&1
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

# Run the testbench on the controller without its own copy of word 1, in Icarus. It must fail.
if [ "$simulators" = all ] || [ "$simulators" = mutant ]; then
  name=no_pair
  echo "mutant $name: word 1 of a record comes only from the requester"
  mkdir -p "$build/$name"
  sed 's/^    pair_pending <= !replaying .*;$/    pair_pending <= 1'"'"'b0;/' "$root/rtl/top/sram_ctrl.sv" \
    > "$build/$name/sram_ctrl.sv"
  mutant_rtl=$(echo "$rtl" | sed "s|$root/rtl/top/sram_ctrl.sv|$build/$name/sram_ctrl.sv|")
  if cmp -s "$root/rtl/top/sram_ctrl.sv" "$build/$name/sram_ctrl.sv"; then
    echo "mutant $name: FAIL, the line to change was not found"
    status=1
  else
    run_icarus "$mutant_rtl" "$build/$name"
    if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$build/$name/icarus.log"; then
      grep '^FAIL' "$build/$name/icarus.log" | head -n 2 | sed 's/^/  /'
      echo "mutant $name: detected, $(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name/icarus.log")"
    else
      echo "mutant $name: FAIL, not detected (see $build/$name/icarus.log)"
      status=1
    fi
  fi
fi

exit $status
