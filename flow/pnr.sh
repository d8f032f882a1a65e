#!/bin/sh
# Place and route one seed
# Usage: flow/pnr.sh OUTPUT_FOLDER SEED
set -e
out=$1
seed=$2
netlist=build/synth/mastiff_top.json
lpf=constraints/mastiff.lpf
mkdir -p "$out"

# Apply the floorplan regions unless FLOORPLAN is set empty
floorplan=${FLOORPLAN-flow/floorplan.py}
preplace=${floorplan:+--pre-place $floorplan}

# Keep the outputs of a run that misses timing, so that its reports can be read
echo "pnr: seed $seed into $out"
status=0
flow/stamp.sh "$out/pnr.stamp" "$netlist" "$lpf" $floorplan -- sh -c "
  rm -f $out/report.json $out/routed.json $out/mastiff.config $out/mastiff.bit
  timeout ${PNR_TIMEOUT:-5400} nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json $netlist --lpf $lpf \
    --seed $seed --placer static $preplace \
    --report $out/report.json --detailed-timing-report \
    --write $out/routed.json \
    --textcfg $out/mastiff.config --log $out/nextpnr.log -q" || status=1

echo "pnr: packing the bitstream"
ecppack --compress "$out/mastiff.config" "$out/mastiff.bit"

echo "pnr: drawing the placement"
python3 flow/draw_placement.py "$out/routed.json" "$out/placement.png" ${floorplan:+--regions $floorplan}

python3 flow/check_ioff.py "$out/routed.json" || status=1
python3 flow/check_timing.py "$out/report.json" || status=1
python3 flow/check_hold.py "$out" > "$out/hold.txt" || status=1
tail -n 12 "$out/hold.txt"
python3 flow/check_crossings.py "$out" || status=1
exit $status
