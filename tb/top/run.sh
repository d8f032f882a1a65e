#!/usr/bin/env bash
# Top-level test case run

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

usage="usage: $0 <case>|--build-only [icarus|verilator] [--netlist] [--coverage]"
case_name=""
simulator=verilator
netlist=0
coverage=0
build_only=0
for argument in "$@"; do
  case $argument in
    icarus|verilator) simulator=$argument ;;
    --netlist) netlist=1 ;;
    --coverage) coverage=1 ;;
    --build-only) build_only=1 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) case_name=$argument ;;
  esac
done
if [ -z "$case_name" ] && [ $build_only = 0 ]; then
  echo "$usage" >&2
  exit 2
fi

case_file=tests/cases/$case_name.case
if [ $build_only = 0 ] && [ ! -f "$case_file" ]; then
  echo "run: FAIL, no $case_file"
  exit 1
fi

# Check the tools
for tool in make python3 "$simulator"; do
  [ "$tool" = icarus ] && tool=iverilog
  command -v "$tool" > /dev/null || { echo "run: FAIL, $tool is not installed"; exit 1; }
done

variant=$simulator
[ $netlist = 1 ] && variant=$variant-netlist
[ $coverage = 1 ] && variant=$variant-coverage
[ -n "${TB_VARIANT:-}" ] && variant=$variant-$TB_VARIANT
work=$root/build/tb/$case_name
[ "$variant" != verilator ] && work=$root/build/tb/$case_name-$variant
stim=$work/stim
out=$work/out
model=$root/build/model/mastiff-model

# Build the model and generate the stimulus
if [ $build_only = 0 ]; then
  echo "run: $case_name on $variant"
  mkdir -p "$root/build/tb"
  make -s -C model > "$root/build/tb/model-build.log" 2>&1 || {
    tail -20 "$root/build/tb/model-build.log"; echo "run: FAIL, model build"; exit 1; }
  # Refuse a second run into the same folder
  mkdir -p "$work"
  exec 8> "$work/lock"
  flock -n 8 || { echo "run: FAIL, another run of $case_name is using $work"; exit 1; }
  rm -rf "$stim" "$out"
  mkdir -p "$stim" "$out"
  "$model" gen "$case_file" "$stim" | tee "$work/gen.log" || { echo "run: FAIL, model gen"; exit 1; }

  # Allow twice the traffic time, at least 5 ms
  last_us=$(grep -o "last frame at about [0-9]* us" "$work/gen.log" | awk '{ if ($5 > m) m = $5 } END { print m + 0 }')
  timeout_us=${TB_TIMEOUT_US:-$(( 2 * last_us > 5000 ? 2 * last_us : 5000 ))}
fi

# Collect the sources
packages="rtl/pkg/mastiff_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v '^rtl/pkg/mastiff_pkg.sv$' | sort)"
rtl="$packages $(ls rtl/*/*.sv | grep -v '_pkg.sv$' | sort)"
bench="tb/models/rgmii_phy.sv tb/models/rgmii_monitor.sv tb/models/sram_model.sv tb/models/qspi_host.sv tb/top/tb_top.sv"
defines=""

# Synthesize the netlist for a gate-level run
if [ $netlist = 1 ]; then
  netlist_dir=$root/build/tb/netlist
  mkdir -p "$netlist_dir"
  printf '%s\n' sim/ecp5_models.sv $rtl > "$netlist_dir/sources.f"
  netlist_hash=$(cat $rtl sim/ecp5_models.sv | sha256sum | cut -d' ' -f1)
  if [ ! -f "$netlist_dir/mastiff_top.v" ] || [ "$(cat "$netlist_dir/hash" 2>/dev/null)" != "$netlist_hash" ]; then
    echo "run: synthesizing the netlist"
    blackboxes=""
    for primitive in EHXPLLL OSCG IDDRX1F ODDRX1F BB IB OB OFS1P3DX OFS1P3BX IFS1P3DX; do
      blackboxes="$blackboxes --blackboxed-module $primitive"
    done
    yosys -q -l "$netlist_dir/yosys.log" \
      -p "read_slang -f $netlist_dir/sources.f --top mastiff_top -D SYNTHESIS $blackboxes" \
      -p "synth_ecp5 -nowidelut -top mastiff_top" \
      -p "write_verilog -noattr $netlist_dir/mastiff_top.v" || { echo "run: FAIL, synthesis"; exit 1; }
    echo "$netlist_hash" > "$netlist_dir/hash"
  fi
  cells=$netlist_dir/cells
  python3 tb/top/netlist_cells.py "$(yosys-config --datdir)/ecp5" "$cells" 3000 1000 || { echo "run: FAIL, cell models"; exit 1; }
  rtl="$cells/cells_sim.v $netlist_dir/mastiff_top.v"
  defines="-DNETLIST -DNO_INCLUDES -I$cells"
fi

# Build the simulator once per set of sources
build=$root/build/tb/sim-$simulator$([ $netlist = 1 ] && echo -netlist)$([ $coverage = 1 ] && echo -coverage)
mkdir -p "$build"
hash=$( (echo "$simulator $defines $coverage"; cat $bench sim/ecp5_models.sv $rtl) | sha256sum | cut -d' ' -f1)
exec 9> "$build/lock"
flock 9
if [ "$(cat "$build/hash" 2>/dev/null)" != "$hash" ]; then
  echo "run: building the $simulator model of the design"
  rm -f "$build/hash"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 $defines -s tb_top -o "$build/tb_top.vvp" $bench sim/ecp5_models.sv $rtl \
      > "$build/build.log" 2>&1 || { grep -v "sorry: constant selects" "$build/build.log" | tail -30; echo "run: FAIL, build"; exit 1; }
  else
    extra_flags=""
    [ $coverage = 1 ] && extra_flags="--coverage-line"
    # Compile the flat netlist without C++ optimization, which otherwise takes most of an hour
    [ $netlist = 1 ] && extra_flags="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
    # Verilator 5.046 reads stale values after a loop that waits unless its life optimization is off
    verilator --binary --timing -fno-life -Wno-fatal -Wno-lint -Wno-style $defines $extra_flags \
      --top-module tb_top -Mdir "$build/obj" -o tb_top -j 4 $bench sim/ecp5_models.sv $rtl \
      > "$build/build.log" 2>&1 || { grep -A4 "%Error" "$build/build.log" | head -40; echo "run: FAIL, build"; exit 1; }
  fi
  echo "$hash" > "$build/hash"
fi
flock -u 9
if [ $build_only = 1 ]; then
  echo "run: $simulator model of the design is built"
  exit 0
fi

# Simulate
echo "run: simulating into $out"
plusargs="+STIM=$stim +OUT=$out +TIMEOUT_US=$timeout_us ${TB_PLUSARGS:-}"
if [ "$simulator" = icarus ]; then
  vvp -n "$build/tb_top.vvp" $plusargs 2>&1 | tee "$out/sim.log"
else
  (cd "$out" && "$build/obj/tb_top" $plusargs) 2>&1 | tee "$out/sim.log"
fi
sim_status=$?

status=0
if [ $sim_status != 0 ]; then
  echo "run: FAIL, simulator exited with $sim_status"
  status=1
fi
if [ ! -s "$out/summary.txt" ]; then
  echo "run: FAIL, no summary.txt"
  status=1
else
  echo "run: testbench checks"
  sed 's/^/  /' "$out/summary.txt"
  grep -q "^FAIL" "$out/summary.txt" && status=1
fi

# Check the results against the model, or the netlist against the RTL
if [ $netlist = 1 ]; then
  echo "run: model check not run, the netlist has no meter log port"

  # The netlist must send the same frames at the same times and read the same registers as the RTL.
  # The meter dump is left out because the RTL run takes it later, at its logged write count.
  # Run it in a folder of its own, because the same case may be running in CI beside this one.
  echo "run: running $case_name on the RTL for comparison"
  rtl_out=$root/build/tb/$case_name-$simulator-netlist_reference/out
  if TB_VARIANT=netlist_reference "$root/tb/top/run.sh" "$case_name" "$simulator" > "$work/rtl_run.log" 2>&1; then
    compared=0
    for result in tx0.log tx1.log tx2.log tx3.log host.log events.log; do
      if cmp -s "$rtl_out/$result" "$out/$result"; then
        compared=$((compared + $(wc -l < "$out/$result")))
      else
        echo "run: FAIL, $result differs from the RTL run"
        diff "$rtl_out/$result" "$out/$result" | head -4 | cut -c1-120
        status=1
      fi
    done
    echo "run: $compared result lines compared with the RTL run"
  else
    tail -3 "$work/rtl_run.log"
    echo "run: FAIL, the RTL run of $case_name did not pass (see $work/rtl_run.log)"
    status=1
  fi
else
  echo "run: model check"
  "$model" check "$stim" "$out" 2>&1 | tee "$out/check.log"
  check_status=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/check.log" | tail -1)
  if [ $check_status != 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
    echo "run: FAIL, model check (${summary:-no summary line})"
    status=1
  fi
fi

if [ $status = 0 ]; then
  echo "run: $case_name PASSED on $variant"
else
  echo "run: $case_name FAILED on $variant"
fi
exit $status
