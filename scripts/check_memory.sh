#!/bin/sh
# Stops a sign-off run early when memory and swap together are short of what the level's run needs.
need=$1
level=$2
memory=$(awk '/^MemTotal:/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
swap=$(awk '/^SwapTotal:/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
if [ -z "$memory" ] || [ -z "$swap" ] || [ -z "$need" ]; then
    echo "memory: cannot read /proc/meminfo or the need of $level"
    exit 1
fi
if [ $((memory + swap)) -lt "$need" ]; then
    echo "memory: the sign-off run of $level needs $need GB of memory and swap together, and this machine has $memory GB and $swap GB of swap. Add swap (README, section Sign-off) and start again."
    exit 1
fi
echo "memory: the sign-off run of $level needs $need GB of memory and swap together; this machine has $memory GB and $swap GB of swap"
