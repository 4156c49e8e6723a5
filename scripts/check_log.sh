#!/bin/sh
# Fails on constraints that matched nothing in an OpenROAD log
log=$1
if grep -E '\[WARNING STA-[0-9]+\].*(not found|matched no|no .* objects)' "$log"; then
    echo "check_log: $log has constraints that match nothing"
    exit 1
fi
exit 0
