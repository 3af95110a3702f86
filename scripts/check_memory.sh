#!/bin/sh
# Stops a sign-off run early when memory and swap together are short of what the level's run needs.
# With a partition report that reads PASS, the top's DRC takes the partition as a black box and
# needs the lower figure.
need=$1
level=$2
report=$3
need_when_passed=$4
if [ -n "$report" ] && [ -f "$report" ] && grep -q '"verdict": *"PASS"' "$report"; then
    need=$need_when_passed
    why=" with the partition passed"
fi
memory=$(awk '/^MemTotal:/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
swap=$(awk '/^SwapTotal:/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
if [ -z "$memory" ] || [ -z "$swap" ] || [ -z "$need" ]; then
    echo "memory: cannot read /proc/meminfo or the need of $level"
    exit 1
fi
if [ $((memory + swap)) -lt "$need" ]; then
    echo "memory: the sign-off run of $level$why needs $need GB of memory and swap together, and this machine has $memory GB and $swap GB of swap. Add swap (README, section Sign-off) and start again."
    exit 1
fi
echo "memory: the sign-off run of $level$why needs $need GB of memory and swap together; this machine has $memory GB and $swap GB of swap"
