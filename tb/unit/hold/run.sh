#!/bin/sh
# Hold buffer unit test in Icarus and Verilator, at 64 entries with short frames and at the full
# 2,048 entries with frames up to 1,518 bytes. Mode mutant runs broken copies, which must fail.
# Usage: run.sh [icarus|verilator|mutant|all]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/hold/unit"
simulators=${1:-all}
mkdir -p "$build"

rtl="$root/rtl/pkg/mastiff_pkg.sv $root/rtl/common/reset_sync.sv $root/rtl/common/async_fifo.sv"
buffer="$root/rtl/fwd/hold_buffer.sv"
bench="$root/tb/unit/hold/hold_tb.sv"
small="DEPTH_LOG2=6,FRAMES=2000,MAX_BYTES=100"
full="DEPTH_LOG2=11,FRAMES=60,MAX_BYTES=1518"
status=0

# Print the summary line of a log and return 0 only for a clean pass
result() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  grep -E '^FAIL|FATAL|Fatal|ERROR|%Error' "$1" | head -n 4 | sed 's/^/  /'
  if [ -z "$summary" ]; then
    echo "  no summary line in $1"
    return 1
  fi
  echo "  $summary"
  [ "${summary#* passed, }" = "0 failed" ] && ! grep -qE 'FATAL|Fatal|ERROR|%Error' "$1"
}

# Build and run one configuration in Icarus: run_icarus <buffer source> <folder> <parameters>
run_icarus() {
  icarus_parameters=$(echo "$3" | tr ',' '\n' | sed 's/^/-Phold_tb./' | tr '\n' ' ')
  mkdir -p "$2"
  iverilog -g2012 $icarus_parameters -o "$2/hold_tb.vvp" -s hold_tb $rtl "$1" "$bench" > "$2/icarus.build.log" 2>&1 &&
    vvp -n "$2/hold_tb.vvp" > "$2/icarus.log" 2>&1
}

build_verilator() {
  verilator_parameters=$(echo "$3" | tr ',' '\n' | sed 's/^/-G/' | tr '\n' ' ')
  rm -rf "$2/verilator"
  mkdir -p "$2"
  verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style --top-module hold_tb $verilator_parameters \
    -Mdir "$2/verilator" $rtl "$1" "$bench" > "$2/verilator.build.log" 2>&1
}

for config in "small:$small" "full:$full"; do
  name=${config%%:*}
  parameters=${config#*:}

  if [ "$simulators" = all ] || [ "$simulators" = icarus ]; then
    echo "icarus $name: building and running ($parameters)"
    run_icarus "$buffer" "$build/$name" "$parameters"
    if result "$build/$name/icarus.log"; then
      echo "icarus $name: pass"
    else
      echo "icarus $name: FAIL (see $build/$name/icarus.log)"
      status=1
    fi
  fi

  if [ "$simulators" = all ] || [ "$simulators" = verilator ]; then
    echo "verilator $name: building ($parameters)"
    if build_verilator "$buffer" "$build/$name" "$parameters"; then
      echo "verilator $name: running"
      "$build/$name/verilator/Vhold_tb" > "$build/$name/verilator.log" 2>&1
      if result "$build/$name/verilator.log"; then
        echo "verilator $name: pass"
      else
        echo "verilator $name: FAIL (see $build/$name/verilator.log)"
        status=1
      fi
    else
      echo "verilator $name: build FAIL (see $build/$name/verilator.build.log)"
      status=1
    fi
  fi
done

# Run broken copies of the buffer at 64 entries in Icarus. Each must fail.
mutant() {
  name=$1
  echo "mutant $name: $2"
  mkdir -p "$build/$name"
  sed "$3" "$buffer" > "$build/$name/hold_buffer.sv"
  if cmp -s "$buffer" "$build/$name/hold_buffer.sv"; then
    echo "mutant $name: FAIL, the line to change was not found"
    status=1
    return
  fi
  run_icarus "$build/$name/hold_buffer.sv" "$build/$name" "$small"
  if result "$build/$name/icarus.log" > "$build/$name/result.txt"; then
    echo "mutant $name: FAIL, not detected (see $build/$name/icarus.log)"
    status=1
  else
    echo "mutant $name: detected"
    sed 's/^/  /' "$build/$name/result.txt" | head -n 3
  fi
}

if [ "$simulators" = all ] || [ "$simulators" = mutant ]; then
  mutant stamp_bit "time stamp converted from gray without its top bit" \
    's/for (int i = 0; i < STAMP_W; i++) result\[i\] = ^(value >> i);/for (int i = 0; i < STAMP_W; i++) result[i] = ^(value[STAMP_W-2:0] >> i);/'
  mutant no_tail_write "bypass word not written into the queue tail slot" \
    's/if (fetch_qq) prefetch\[prefetch_write\] <= read_data_q;/if (fetch_qq \&\& !queue_empty) prefetch[prefetch_write] <= read_data_q;/'
  mutant early_complete "head complete before its end word is below the write pointer" \
    's/head_complete <= end_valid \&\& !end_pop \&\& !end_distance\[DEPTH_LOG2\];/head_complete <= end_valid \&\& !end_pop;/'
  mutant room_margin "room flag one slot short of the end word" \
    "s/else         room_for_byte <= used <= (DEPTH_LOG2 + 1)'(DEPTH - 3);/else         room_for_byte <= used <= (DEPTH_LOG2 + 1)'(DEPTH - 1);/"
  mutant status_order "head status bits taken in the wrong order" \
    's/head_status   <= end_status_head;/head_status   <= {end_status_head[0], end_status_head[2:1]};/'
fi

exit $status
