#!/bin/sh
# Planted faults in the Murphi models

set -u
here=$(cd "$(dirname "$0")" && pwd)
build=$1
mkdir -p "$build"
failed=0
count=0

plant() {
  name=$1
  model=$2
  shift 2
  count=$((count + 1))
  sed "$@" "$here/$model.m" >"$build/$name.m"
  if cmp -s "$here/$model.m" "$build/$name.m"; then
    echo "FAIL $name: the edit no longer applies to $model.m"
    failed=$((failed + 1))
    return
  fi
  "$here/check.sh" "$build/$name.m" "$build" fail || failed=$((failed + 1))
}

# compare the forwarding rule against the second read of a bucket
plant meter_second_read meter_pipeline -e 's/if n % 2 = 0 then/if n % 2 = 1 then/'

# forward only from entries whose write is still pending
plant meter_pending_only meter_pipeline \
  -e 's/if !table\[newest\].written | table\[newest\].readers\[0\] then/if !table[newest].written then/'

# drop an entry as soon as it is written
plant meter_early_retire meter_pipeline \
  -e 's/if k < op_count & table\[e\].readers\[k\] then/if false then/'

# count an op in flight only until compute
plant meter_count_to_compute meter_pipeline -e 's/op_count + writing_ops < MAX_OPS/op_count < MAX_OPS/g'

# one entry short in the in-flight table
plant meter_small_table meter_pipeline -e 's/TABLE_SIZE:  5;/TABLE_SIZE:  4;/'

# one entry short in the in-flight table, and one word short in the write queue, under the engine's issue rule
plant meter_engine_small_table meter_pipeline -e 's/READS_AHEAD: false;/READS_AHEAD: true;/' \
  -e 's/PAIR_WHOLE: false;/PAIR_WHOLE: true;/' -e 's/WRITE_SLOTS: 6;/WRITE_SLOTS: 8;/'
plant meter_engine_small_queue meter_pipeline -e 's/READS_AHEAD: false;/READS_AHEAD: true;/' \
  -e 's/PAIR_WHOLE: false;/PAIR_WHOLE: true;/' -e 's/TABLE_SIZE:  5;/TABLE_SIZE:  6;/' \
  -e 's/WRITE_SLOTS: 6;/WRITE_SLOTS: 7;/'

# let the merger load a held op, with one descriptor per port to keep the liveness search short
plant commit_merge_ignores_hold commit -e 's/^  !held(port_queue\[p\]\[0\])$/  true/' \
  -e 's/port_count\[p\] < PORT_DEPTH - p$/port_count[p] < 1/'

# clear busy before the reuse list has run
plant commit_busy_ignores_reuse commit \
  -e 's/busy & in_epoch\[1 - active_bank\] = 0 & !reuse_armed/busy \& in_epoch[1 - active_bank] = 0/'

# count an op retired when the meter engine takes it
plant commit_count_at_take commit \
  -e '/meter_count := meter_count + 1;/a\  in_epoch[merged.epoch] := in_epoch[merged.epoch] - 1;' \
  -e 's/  in_epoch\[q.epoch\] := in_epoch\[q.epoch\] - 1;//' \
  -e 's/forall b: bank_t do in_epoch\[b\] = packets_of(b) end/true/'

# accept shadow writes during a commit
plant commit_shadow_while_busy commit -e 's/      if busy then/      if false then/'

echo "$((count - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
