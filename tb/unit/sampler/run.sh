#!/bin/sh
# Dropped-header sampler unit test: Icarus and Verilator, then broken copies of the sampler,
# each of which must fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/sampler/unit"
simulators=${1:-all}
mkdir -p "$build"

rtl="$root/rtl/pkg/mastiff_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv
     $root/rtl/fwd/header_sampler.sv"
bench="$root/tb/unit/sampler/sampler_tb.sv"
status=0

# Print the summary line of a log and return 0 only for a clean pass.
result() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "  no summary line in $1"
    return 1
  fi
  grep '^FAIL' "$1" | head -n 5 | sed 's/^/  /'
  echo "  $summary"
  [ "${summary#* passed, }" = "0 failed" ]
}

build_verilator() {
  rm -rf "$2/verilator"
  verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module sampler_tb -Mdir "$2/verilator" $1 "$bench" > "$2/verilator.build.log" 2>&1
}

run_icarus() {
  iverilog -g2012 -o "$2/sampler_tb.vvp" -s sampler_tb $1 "$bench" > "$2/icarus.build.log" 2>&1 &&
    vvp -n "$2/sampler_tb.vvp" > "$2/icarus.log" 2>&1
}

if [ "$simulators" = all ] || [ "$simulators" = icarus ]; then
  echo "icarus: building and running"
  if run_icarus "$rtl" "$build" && result "$build/icarus.log"; then
    echo "icarus: pass"
  else
    echo "icarus: FAIL (see $build/icarus.log)"
    status=1
  fi
fi

if [ "$simulators" = all ] || [ "$simulators" = verilator ] || [ "$simulators" = mutant ]; then
  echo "verilator: building"
  if build_verilator "$rtl" "$build"; then
    echo "verilator: running"
    if "$build/verilator/Vsampler_tb" > "$build/verilator.log" 2>&1 && result "$build/verilator.log"; then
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

# Run the testbench on a copy of the sampler changed by one sed expression, in Verilator. It
# must report more failures than the sampler itself.
base_failed=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/verilator.log" 2>/dev/null | tail -n 1 | sed 's/.* passed, \([0-9]*\) failed/\1/')
mutant() {
  name=$1
  expression=$2
  echo "mutant: $name"
  mkdir -p "$build/$name"
  sed "$expression" "$root/rtl/fwd/header_sampler.sv" > "$build/$name/header_sampler.sv"
  mutant_rtl=$(echo "$rtl" | sed "s|$root/rtl/fwd/header_sampler.sv|$build/$name/header_sampler.sv|")
  if cmp -s "$root/rtl/fwd/header_sampler.sv" "$build/$name/header_sampler.sv"; then
    echo "mutant: FAIL, the line to change was not found"
    status=1
  elif ! build_verilator "$mutant_rtl" "$build/$name"; then
    echo "mutant: FAIL, build error (see $build/$name)"
    status=1
  elif ! "$build/$name/verilator/Vsampler_tb" > "$build/$name/verilator.log" 2>&1 &&
       ! grep -q '^[0-9]* passed, [0-9]* failed$' "$build/$name/verilator.log"; then
    echo "mutant: FAIL, the run did not finish"
    status=1
  else
    failed=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name/verilator.log" | tail -n 1 |
             sed 's/.* passed, \([0-9]*\) failed/\1/')
    grep '^FAIL' "$build/$name/verilator.log" | head -n 3 | sed 's/^/  /'
    if [ -z "$base_failed" ]; then
      echo "mutant: FAIL, no Verilator run of the sampler to compare with"
      status=1
    elif [ "$failed" -gt "$base_failed" ]; then
      echo "mutant: detected, $failed failed against $base_failed"
    else
      echo "mutant: FAIL, not detected ($failed failed, the sampler itself $base_failed)"
      status=1
    fi
  fi
}

if [ "$simulators" = all ] || [ "$simulators" = mutant ]; then
  # Keep port 2 instead of port 0 when one slot is left
  mutant one_slot_priority \
    's/accept\[0\] = start\[0\] \&\& enable_tx \&\& !busy\[0\] \&\& !full;/accept[0] = start[0] \&\& enable_tx \&\& !busy[0] \&\& !full \&\& !(start[1] \&\& one_left);/; s/!full \&\& !(accept\[0\] \&\& one_left);/!full;/'
  # Count no refusal of port 2
  mutant lost_port2 's/3'"'"'(refuse\[0\]) + 3'"'"'(refuse\[1\])/3'"'"'(refuse[0])/'
  # Pop an empty FIFO
  mutant pop_empty 's/assign pop   = host_write \&\& host_write_addr == OFFSET_POP \&\& count != '"'"'0;/assign pop   = host_write \&\& host_write_addr == OFFSET_POP;/'
fi

exit $status
