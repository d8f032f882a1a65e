#!/bin/sh
# Host block unit test: Icarus and Verilator at the nominal oscillator, Verilator at the
# oscillator tolerance corners, and two broken copies, which must fail: the target with the
# abort rule broken, and the register file accepting a meter operation on a busy port.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/host/unit"
simulators=${1:-all}
mkdir -p "$build"

rtl="$root/rtl/pkg/mastiff_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv
     $root/rtl/host/qspi_target.sv $root/rtl/host/host_regs.sv $root/rtl/host/commit_seq.sv
     $root/rtl/host/supervisor.sv"
bench="$root/tb/unit/host/host_tb.sv"
status=0

# Print the summary line of a log, after an optional label, and return 0 only for a clean pass.
result() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "  no summary line in $1"
    return 1
  fi
  grep '^FAIL' "$1" | head -n 5 | sed 's/^/  /'
  echo "  ${2:-}$summary"
  [ "${summary#* passed, }" = "0 failed" ]
}

build_verilator() {
  rm -rf "$2"
  verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module host_tb -Mdir "$2" $1 "$bench" > "$2.build.log" 2>&1
}

if [ "$simulators" = all ] || [ "$simulators" = icarus ]; then
  echo "icarus: nominal oscillator"
  if iverilog -g2012 -o "$build/host_tb.vvp" -s host_tb $rtl "$bench" > "$build/icarus.build.log" 2>&1 &&
     vvp -n "$build/host_tb.vvp" > "$build/icarus.log" 2>&1 && result "$build/icarus.log"; then
    echo "icarus: pass"
  else
    echo "icarus: FAIL (see $build/icarus.log)"
    status=1
  fi
fi

if [ "$simulators" = all ] || [ "$simulators" = verilator ]; then
  echo "verilator: building"
  if build_verilator "$rtl" "$build/verilator"; then
    for ppm in 0 -150000 150000; do
      echo "verilator: oscillator $ppm ppm"
      if "$build/verilator/Vhost_tb" +osc_ppm=$ppm > "$build/verilator_$ppm.log" 2>&1 &&
         result "$build/verilator_$ppm.log"; then
        echo "verilator: pass"
      else
        echo "verilator: FAIL (see $build/verilator_$ppm.log)"
        status=1
      fi
    done
  else
    echo "verilator: build FAIL (see $build/verilator.build.log)"
    status=1
  fi
fi

if [ "$simulators" = all ] || [ "$simulators" = mutant ]; then
  # Pop EVENT_HI on the edge that launches its last nibble, one edge before the host samples it.
  echo "mutant: event popped before its last nibble is sampled"
  mkdir -p "$build/mutant"
  sed 's/nibble == 3'"'"'d0 \&\& word_loaded \&\& word_pops/nibble == 3'"'"'d7 \&\& word_pops/' \
    "$root/rtl/host/qspi_target.sv" > "$build/mutant/qspi_target.sv"
  mutant_rtl=$(echo "$rtl" | sed "s|$root/rtl/host/qspi_target.sv|$build/mutant/qspi_target.sv|")
  if cmp -s "$root/rtl/host/qspi_target.sv" "$build/mutant/qspi_target.sv"; then
    echo "mutant: FAIL, the pop condition was not found"
    status=1
  elif ! iverilog -g2012 -o "$build/mutant/host_tb.vvp" -s host_tb $mutant_rtl "$bench" \
         > "$build/mutant/build.log" 2>&1 ||
       ! vvp -n "$build/mutant/host_tb.vvp" +skip_supervisor > "$build/mutant.log" 2>&1; then
    echo "mutant: FAIL, build or run error (see $build/mutant)"
    status=1
  elif ! grep -q '^[0-9]* passed, [0-9]* failed$' "$build/mutant.log"; then
    echo "mutant: FAIL, the run did not finish"
    status=1
  elif result "$build/mutant.log" "mutant run: "; then
    echo "mutant: FAIL, the broken abort rule was not detected"
    status=1
  else
    echo "mutant: detected"
  fi
fi

if [ "$simulators" = all ] || [ "$simulators" = mutant ]; then
  # Accept a meter operation while the port still holds the previous one, which overwrites it.
  echo "mutant: meter operation accepted while its port is busy"
  mkdir -p "$build/mutant_busy"
  sed 's/assign meter_start = meter_op \&\& !meter_busy;/assign meter_start = meter_op;/' \
    "$root/rtl/host/host_regs.sv" > "$build/mutant_busy/host_regs.sv"
  mutant_rtl=$(echo "$rtl" | sed "s|$root/rtl/host/host_regs.sv|$build/mutant_busy/host_regs.sv|")
  if cmp -s "$root/rtl/host/host_regs.sv" "$build/mutant_busy/host_regs.sv"; then
    echo "mutant: FAIL, the meter start condition was not found"
    status=1
  elif ! iverilog -g2012 -o "$build/mutant_busy/host_tb.vvp" -s host_tb $mutant_rtl "$bench" \
         > "$build/mutant_busy/build.log" 2>&1 ||
       ! vvp -n "$build/mutant_busy/host_tb.vvp" +skip_supervisor > "$build/mutant_busy.log" 2>&1; then
    echo "mutant: FAIL, build or run error (see $build/mutant_busy)"
    status=1
  elif ! grep -q '^[0-9]* passed, [0-9]* failed$' "$build/mutant_busy.log"; then
    echo "mutant: FAIL, the run did not finish"
    status=1
  elif result "$build/mutant_busy.log" "mutant run: "; then
    echo "mutant: FAIL, the overwritten meter operation was not detected"
    status=1
  else
    echo "mutant: detected"
  fi
fi

exit $status
