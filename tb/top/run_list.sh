#!/bin/sh
# Run every line of a case list side by side
# Usage: tb/top/run_list.sh LIST LOG_FOLDER JOBS
# Each line is a case name and any plusargs. A failing line fails the list.
list=$1
logs=$2
jobs=${3:-4}
[ -f "$list" ] || { echo "run_list: FAIL, no $list"; exit 1; }
mkdir -p "$logs"

grep -v '^#' "$list" | grep -v '^ *$' | tr ' ' ':' | xargs -P "$jobs" -I{} sh -c '
  line=$(echo "$1" | tr ":" " ")
  logs=$2
  set -- $line
  name=$1
  shift
  variant=""
  if [ $# -gt 0 ]; then
    variant=$(echo "$*" | tr -c "a-zA-Z0-9\n" "_" | tr "A-Z" "a-z" | sed "s/^_*//; s/_*\$//")
  fi
  TB_PLUSARGS="$*" TB_VARIANT="$variant" flow/run_logged.sh "case $line" "$logs/case-$name${variant:+-$variant}.log" \
    tb/top/run.sh "$name"
' run_list {} "$logs"
