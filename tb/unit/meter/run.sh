#!/bin/sh
# Meter engine unit test in Icarus and Verilator, and copies of the engine with the reuse order,
# the refill issue, the reuse room, the event room, the free cycle at a change of direction or
# the back-to-back words of a record broken, which must fail.
# Usage: run.sh [icarus|verilator|mutant|all]
set -e
cd "$(dirname "$0")/../../.."

SIMULATORS=${1:-all}
RTL_DIR=${RTL_DIR:-rtl/core}
OUT=${OUT:-build/meter/unit}
SEED=${SEED:-1}
SOURCES="rtl/pkg/mastiff_pkg.sv $RTL_DIR/meter_event_fifo.sv $RTL_DIR/meter_inflight.sv
  $RTL_DIR/meter_lane.sv $RTL_DIR/meter_engine.sv
  tb/unit/meter/meter_sram_model.sv tb/unit/meter/meter_tb.sv"
WALKER_SOURCES="rtl/pkg/mastiff_pkg.sv $RTL_DIR/refill_walker.sv tb/unit/meter/refill_tb.sv"
mkdir -p "$OUT"

status=0
check_result() {
  if grep -q "^[0-9]* passed, 0 failed$" "$1" && ! grep -q "ERROR" "$1"; then
    echo "$2: $(grep "^[0-9]* passed, 0 failed$" "$1")"
  else
    echo "$2: FAILED (see $1)"
    status=1
  fi
}

if [ "$SIMULATORS" = icarus ] || [ "$SIMULATORS" = all ]; then
  echo "building the Icarus testbenches"
  iverilog -g2012 -s meter_tb -o "$OUT/meter_tb.vvp" $SOURCES > "$OUT/icarus_build.log" 2>&1 ||
    { cat "$OUT/icarus_build.log"; exit 1; }
  iverilog -g2012 -s refill_tb -o "$OUT/refill_tb.vvp" $WALKER_SOURCES >> "$OUT/icarus_build.log" 2>&1 ||
    { cat "$OUT/icarus_build.log"; exit 1; }
  echo "running the engine test in Icarus"
  vvp -n "$OUT/meter_tb.vvp" +seed="$SEED" ${ICARUS_ARGS:-+random=1500} | tee "$OUT/icarus.log"
  check_result "$OUT/icarus.log" "icarus engine"
  echo "running the walker test in Icarus"
  vvp -n "$OUT/refill_tb.vvp" +passes=0 | tee "$OUT/icarus_walker.log"
  check_result "$OUT/icarus_walker.log" "icarus walker"
fi

if [ "$SIMULATORS" = verilator ] || [ "$SIMULATORS" = all ]; then
  echo "building the Verilator testbenches"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module meter_tb \
    -Mdir "$OUT/verilator" -o meter_tb $SOURCES > "$OUT/verilator_build.log" 2>&1 ||
    { cat "$OUT/verilator_build.log"; exit 1; }
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module refill_tb \
    -Mdir "$OUT/verilator_walker" -o refill_tb $WALKER_SOURCES >> "$OUT/verilator_build.log" 2>&1 ||
    { cat "$OUT/verilator_build.log"; exit 1; }
  echo "running the engine test in Verilator"
  "$OUT/verilator/meter_tb" +seed="$SEED" | tee "$OUT/verilator.log"
  check_result "$OUT/verilator.log" "verilator engine"
  echo "running the walker test in Verilator"
  "$OUT/verilator_walker/refill_tb" +passes=2 | tee "$OUT/verilator_walker.log"
  check_result "$OUT/verilator_walker.log" "verilator walker"
fi

if [ "$SIMULATORS" = mutant ] || [ "$SIMULATORS" = all ]; then
  run_mutant() {
    dir="$OUT/mutant_$1"
    mkdir -p "$dir"
    sed "$3" "$RTL_DIR/meter_engine.sv" > "$dir/meter_engine.sv"
    echo "mutant $1: $2"
    if cmp -s "$RTL_DIR/meter_engine.sv" "$dir/meter_engine.sv"; then
      echo "mutant $1: FAILED, the line to change was not found"
      status=1
      return
    fi
    mutant_sources=$(echo "$SOURCES" | sed "s|$RTL_DIR/meter_engine.sv|$dir/meter_engine.sv|")
    if ! iverilog -g2012 -s meter_tb -o "$dir/meter_tb.vvp" $mutant_sources > "$dir/build.log" 2>&1; then
      echo "mutant $1: FAILED, it does not build (see $dir/build.log)"
      status=1
      return
    fi
    vvp -n "$dir/meter_tb.vvp" +seed="$SEED" "${4:-+reuse_only}" > "$dir/run.log" 2>&1 || true
    if grep -q "^[0-9]* passed, [1-9][0-9]* failed$" "$dir/run.log"; then
      echo "mutant $1: detected, $(grep "^[0-9]* passed, [0-9]* failed$" "$dir/run.log")"
    else
      echo "mutant $1: FAILED, not detected (see $dir/run.log)"
      status=1
    fi
  }
  run_mutant no_hold "new-epoch frames are not held while the reuse list waits" \
    "s/reuse_pending <= reuse_wait || .*;/reuse_pending <= 1'b0;/"
  run_mutant early_list "the reuse list runs before the old epoch has drained" \
    "s/reuse_start <= reuse_armed_next != '0 \&\& old_epoch_empty;/reuse_start <= reuse_armed_next != '0;/"
  run_mutant refill_behind "a refill waits behind the candidate op" \
    "s/refill_ready     = issue_free \&\& refill_room;/refill_ready = issue_free \&\& refill_room \&\& !candidate_valid;/
     s/select_candidate = issue_free \&\& pairs_room \&\& !refill_valid \&\& candidate_valid;/select_candidate = issue_free \&\& pairs_room \&\& candidate_valid;/
     s/select_op     = refill_valid ? refill_op/select_op = refill_valid \&\& !candidate_valid ? refill_op/
     s/select_pairs  = refill_valid ? 2'd1/select_pairs = refill_valid \&\& !candidate_valid ? 2'd1/" +pacing_only
  run_mutant reuse_waits "the reuse list waits for room in the whole event FIFO" \
    "s/      reuse_take     = 1'b1;/      reuse_take     = record_room;/" +reserve_only
  run_mutant small_reserve "the wrap reserve is 256 words, as before the harvest duty" \
    "s/  parameter int DRAIN_RESERVE    = 2048,/  parameter int DRAIN_RESERVE    = 256,/" +burst_only
  run_mutant early_drain_stop "drains stop 512 words below the drain line" \
    "s/< 32'(EVENT_DEPTH - DRAIN_RESERVE - REUSE_RESERVE);/< 32'(EVENT_DEPTH - DRAIN_RESERVE - REUSE_RESERVE - 512);/" +burst_only
  run_mutant lost_uncounted "a lost wrap is not counted" \
    "s/          lost_count   <= lost_count + 1'b1;/          lost_count   <= lost_count;/" +burst_only
  run_mutant no_free_cycle "a write follows a read with no free cycle for the bus to turn" \
    "s/assign write_issue = !second_read \&\& pair_count != '0 \&\& !last_read \&\&/assign write_issue = !second_read \&\& pair_count != '0 \&\&/"
  run_mutant split_pair "word 1 of a record waits behind the reads of a refill" \
    "s/(write_word || !(refill_reading \&\& read_lanes != 2'b00));/!(refill_reading \&\& read_lanes != 2'b00);/"
fi

exit $status
