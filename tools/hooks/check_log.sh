#!/bin/sh
# Fails a synthesis or layout run whose log shows a constraint that matched nothing or an error.
log=$1
[ -f "$log" ] || { echo "check_log: no log $log"; exit 1; }
bad=$(grep -E '\[SDC-002\]|\[TCL-002\]|^ERROR|\[ERROR|\[WARNING STA-036[0-9]\]|\[WARNING STA-0473\]|\[WARNING STA-0350\]' "$log")
if [ -n "$bad" ]; then
    echo "check_log: $log"
    echo "$bad" | head -20
    exit 1
fi
exit 0
