#!/usr/bin/env bash
# Planted faults in the testbench checks

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p build/tb

status=0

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
    status=1
  fi
}

plant latency vlan_padded verilator "FAIL latency"
plant dump vlan_padded verilator "FAIL meter_dump"
plant abort reset_rx verilator "FAIL tx_framing"
plant timeout vlan_padded verilator "FAIL timeout"
plant unknown_control vlan_padded icarus "FAIL no_unknown_controls"
plant contention vlan_padded verilator "FAIL sram_pins"

[ $status = 0 ] && echo "plant: every planted fault was caught" || echo "plant: FAILED"
exit $status
