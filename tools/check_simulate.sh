#!/bin/bash
# check_simulate.sh [--netlist] [--activity FILE SCOPE FROM_PS TO_PS] [--also-top MODULE] FILELIST TOP LOG [PLUSARG...]
set -u

options=()
status_file=
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)
      options+=(-nospecify)
      shift
      ;;
    --activity)
      # the run stops at the window's end, so the activity file covers exactly the window
      options+=(--activity "$2" --activity-scope "$3" --activity-from "$4" -timeout "$5")
      status_file="$2.status"
      options+=(--status "$status_file" --status-ended)
      shift 5
      ;;
    --also-top)
      # a probe module beside the bench, e.g. one that dumps chosen nets
      options+=(--top "$2")
      shift 2
      ;;
    *)
      break
      ;;
  esac
done

if [ $# -lt 3 ]; then
  echo "usage: check_simulate.sh [--netlist] [--activity FILE SCOPE FROM_PS TO_PS] [--also-top MODULE] FILELIST TOP LOG [PLUSARG...]" >&2
  exit 2
fi
file_list=$1
top=$2
log=$3
shift 3

threads=${CHECK_THREADS:-4}
poppy sim -f "$file_list" --top "$top" --seed 1 --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" "${options[@]}" "$@" > "$log" 2>&1
status=$?

# a run cut at the window's end exits 1, which is no failure here
if [ -n "$status_file" ] && [ $status -eq 1 ] && grep -q "^timeout " "$status_file"; then
  echo "simulation: stopped at the end of the activity window" >> "$log"
  exit 0
fi
exit $status
