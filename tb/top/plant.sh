#!/usr/bin/env bash
# Planted faults in the testbench checks

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p build/tb
jobs=${PLANT_JOBS:-4}

# Fault, case, simulator and the line that must fail
faults="latency vlan_padded verilator FAIL latency
dump vlan_padded verilator FAIL meter_dump
abort reset_rx verilator FAIL tx_framing
timeout vlan_padded verilator FAIL timeout
unknown_control vlan_padded icarus FAIL no_unknown_controls
fail_open pll_fail verilator FAIL fail_open
decision_timeout decision_timeout verilator FAIL decision_timeout
meter_reads meter_torn_record verilator FAIL meter_reads
tx_abort reset_rx verilator FAIL tx_abort
rx_reset_end reset_rx verilator FAIL rx_reset_end
contention vlan_padded verilator FAIL sram_pins
lost_sram_edge pll_stop verilator FAIL sram_edges"

if [ "${1:-}" = --list ]; then
  echo "$faults" | cut -d' ' -f1,3
  exit 0
fi

# Run one planted fault and look for its FAIL line
plant() {
  local name=$1 case_name=$2 simulator=$3 expected=$4
  local log=build/tb/plant-$name.log
  echo "plant: $name in $case_name on $simulator, expecting '$expected'"
  if [ "$name" = timeout ]; then
    TB_VARIANT=plant-$name TB_TIMEOUT_US=50 tb/top/run.sh "$case_name" "$simulator" > "$log" 2>&1
  else
    TB_VARIANT=plant-$name TB_PLUSARGS=+PLANT=$name tb/top/run.sh "$case_name" "$simulator" > "$log" 2>&1
  fi
  local result=$?
  if [ $result != 0 ] && grep -q "^  $expected" "$log"; then
    echo "plant: $name caught"
  else
    echo "plant: FAIL, $name not caught (exit $result, see $log)"
    return 1
  fi
}

# Run the named faults, or all of them, a few at a time. The first run of each simulator builds it, and the
# others wait for it.
status=0
running=0
started=0
while read -r name case_name simulator expected; do
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  plant "$name" "$case_name" "$simulator" "$expected" &
  started=$((started + 1))
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n || status=1
    running=$((running - 1))
  fi
done <<LIST
$faults
LIST
while [ $running -gt 0 ]; do
  wait -n || status=1
  running=$((running - 1))
done

if [ $started = 0 ] || { [ $# -gt 0 ] && [ $started != $# ]; }; then
  echo "plant: FAIL, $started faults started for the $# named: $*"
  status=1
fi
[ $status = 0 ] && echo "plant: every planted fault was caught" || echo "plant: FAILED"
exit $status
