#!/bin/bash
set -u
top=$1
file_list=$2
log=$3
shift 3

options=(-nospecify --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" -f "$file_list" --top "$top")
status_file=$log.status
rm -f "$status_file"
if [ -n "${SIM_ACTIVITY:-}" ]; then
  options+=(--activity "$SIM_ACTIVITY" --activity-from "${SIM_ACTIVITY_FROM:-0}")
  if [ -n "${SIM_ACTIVITY_TO:-}" ]; then
    options+=(-timeout "$SIM_ACTIVITY_TO" --status "$status_file" --status-ended)
  fi
fi

poppy sim "${options[@]}" "$@" > "$log" 2>&1
result=$?

# the end of the activity window stops the run on purpose, at the last event before it;
# an error before it still fails
if [ $result -ne 0 ] && [ -n "${SIM_ACTIVITY_TO:-}" ] && [ -f "$status_file" ]; then
  read -r stop_word errors < <(sed -n 1p "$status_file")
  read -r end_word end_time < <(sed -n 2p "$status_file")
  if [ "$stop_word $errors $end_word" = "stopped 0 timeout" ] && [ "$end_time" -le "$SIM_ACTIVITY_TO" ]; then
    echo "simulation stopped at the end of the activity window, last event at $end_time ps" >> "$log"
    result=0
  fi
fi
exit $result
