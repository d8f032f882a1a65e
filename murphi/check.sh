#!/bin/sh
# Murphi model check

# A third argument "fail" marks a planted mutant, which passes only if the
# verifier refuses it.
set -u
model=$1
build=$2
expect=${3:-pass}
name=${model##*/}
name=${name%.m}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL $name: rumur not found (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"

# generate and compile the verifier
echo "rumur $name"
if ! rumur --threads "$threads" "$model" --output "$build/$name.c" >"$build/$name.rumur.txt" 2>&1; then
  cat "$build/$name.rumur.txt"
  echo "FAIL $name: rumur could not translate the model"
  exit 1
fi
echo "cc $name"
if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "FAIL $name: the verifier does not compile"
  exit 1
fi

# Run it under the time limit. The limit counts CPU time of all its threads, so a loaded machine
# does not fail a model that fits, and a wall-clock bound of four times the limit catches a hang.
echo "check $name (limit ${limit} s on $threads threads)"
start=$(date +%s)
(ulimit -t $((limit * threads)); exec timeout $((4 * limit)) "$build/$name") >"$build/$name.txt" 2>&1
status=$?
[ "$status" -eq 152 ] || [ "$status" -eq 137 ] && status=124
elapsed=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$build/$name.txt" | tail -1 | sed 's/^[[:space:]]*//')
problem=$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|[0-9]+ error\(s\) found' "$build/$name.txt" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s of $threads threads"
  exit 1
fi
if [ "$expect" = fail ]; then
  if [ "$status" -ne 0 ] && [ -n "$problem" ]; then
    echo "PASS $name refused: $problem (${elapsed} s)"
    exit 0
  fi
  echo "FAIL $name: planted fault not found (status $status, $states)"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.txt"; then
  echo "PASS $name: $states (${elapsed} s)"
  exit 0
fi
echo "FAIL $name: ${problem:-verifier status $status} (report in $build/$name.txt)"
exit 1
