#!/bin/bash
# Exit status of a check that a flow stage ran and recorded in a file, so
# that the stage goes on and the signoff target judges the check at the end.
# A missing, empty or unparsed record fails.
set -u
record="$1"
if [ ! -f "$record" ]; then
  echo "no record $record: the check did not run"
  exit 2
fi
status=$(tr -d '[:space:]' < "$record")
if ! [[ "$status" =~ ^[0-9]+$ ]]; then
  echo "unparsed record $record: '$status'"
  exit 2
fi
echo "recorded status $status in $record"
exit "$status"
