#!/bin/sh
# Meter event FIFO unit test in Icarus and Verilator, at 8 words and at the full 4,096. Mode mutant
# runs broken copies, which must fail. Usage: run.sh [icarus|verilator|mutant|all]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/events/unit"
simulators=${1:-all}
mkdir -p "$build"

fifo="$root/rtl/core/meter_event_fifo.sv"
bench="$root/tb/unit/events/events_tb.sv"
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
  iverilog -g2012 -Pevents_tb.DEPTH_LOG2=$3 -o "$2/events_tb.vvp" -s events_tb "$1" "$bench" \
    > "$2/icarus.build.log" 2>&1 &&
    vvp -n "$2/events_tb.vvp" > "$2/icarus.log" 2>&1
}

build_verilator() {
  rm -rf "$2/verilator"
  mkdir -p "$2"
  verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style --top-module events_tb -GDEPTH_LOG2=$3 \
    -Mdir "$2/verilator" "$1" "$bench" > "$2/verilator.build.log" 2>&1
}

for depth_log2 in 3 12; do
  folder="$build/depth$depth_log2"

  if [ "$simulators" = all ] || [ "$simulators" = icarus ]; then
    echo "icarus: $((1 << depth_log2)) words"
    run_icarus "$fifo" "$folder" $depth_log2
    if result "$folder/icarus.log"; then
      echo "icarus: pass"
    else
      echo "icarus: FAIL (see $folder/icarus.log)"
      status=1
    fi
  fi

  if [ "$simulators" = all ] || [ "$simulators" = verilator ]; then
    echo "verilator: building for $((1 << depth_log2)) words"
    if build_verilator "$fifo" "$folder" $depth_log2; then
      echo "verilator: running"
      "$folder/verilator/Vevents_tb" > "$folder/verilator.log" 2>&1
      if result "$folder/verilator.log"; then
        echo "verilator: pass"
      else
        echo "verilator: FAIL (see $folder/verilator.log)"
        status=1
      fi
    else
      echo "verilator: build FAIL (see $folder/verilator.build.log)"
      status=1
    fi
  fi
done

# Run a broken copy of the FIFO at 8 words in Icarus. It must fail.
mutant() {
  echo "mutant $1: $2"
  mkdir -p "$build/$1"
  perl -0pe "$3" "$fifo" > "$build/$1/meter_event_fifo.sv"
  if cmp -s "$fifo" "$build/$1/meter_event_fifo.sv"; then
    echo "mutant $1: FAIL, the line to change was not found"
    status=1
  elif run_icarus "$build/$1/meter_event_fifo.sv" "$build/$1" 3; result "$build/$1/icarus.log" > "$build/$1/result.txt"; then
    echo "mutant $1: FAIL, not detected (see $build/$1/icarus.log)"
    status=1
  else
    echo "mutant $1: detected"
    head -n 2 "$build/$1/result.txt"
  fi
}

if [ "$simulators" = all ] || [ "$simulators" = mutant ]; then
  mutant late_full "full taken from the old count" \
    "s/full  <= count_next ==/full  <= count ==/"
  mutant copy_on_fetch "output word copied on the memory read, not on the move" \
    's/if \(move\) rdata <= read_word;/if (fetch) rdata <= read_word;/'
  mutant take_over_move "a pop clears the valid flag even as the next word moves in" \
    's/if \(move\)      rvalid <= 1.b1;\n      else if \(take\) rvalid <= 1.b0;/if (take)      rvalid <= 0;\n      else if (move) rvalid <= 1;/'
fi

exit $status
