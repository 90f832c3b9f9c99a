#!/bin/sh
# fail a layout stage on errors and on constraints that match nothing
log=$1
test -s "$log" || { echo "$log: no log"; exit 1; }
bad=$(grep -E '^\[ERROR|^Error|\[WARNING STA-0(3[0-9][0-9]|471)\]' "$log" | grep -E 'ERROR|Error| not found|does nothing' | head -20)
if [ -n "$bad" ]; then
    echo "$log:"
    echo "$bad"
    exit 1
fi
