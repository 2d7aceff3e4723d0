#!/bin/sh
# Constraint log check
#
# tools/check_log.sh LOG...
#
# Fails when laypnr reports an SDC name that matches nothing or an exception that covers nothing.

status=0
for log in "$@"; do
    echo "check_log: $log"
    if [ ! -s "$log" ]; then
        echo "check_log: $log is missing or empty"
        status=1
        continue
    fi
    if grep -E 'STA-0(35[0-9]|36[0-9]|471)|not found\.|does nothing' "$log"; then
        echo "check_log: $log has constraints that match nothing"
        status=1
    fi
done
exit $status
