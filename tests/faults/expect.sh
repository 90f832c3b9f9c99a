#!/bin/sh
# tests/faults/expect.sh FAULT REPORT
fault=$1
report=$2
test -s "$report" || { echo "fault $fault: no report $report"; exit 1; }
listed=0
missing=0
while read -r name pattern; do
    [ "$name" = "$fault" ] || continue
    listed=$((listed + 1))
    if ! grep -Eq "$pattern" "$report"; then
        echo "fault $fault: no line matches: $pattern"
        missing=$((missing + 1))
    fi
done < tests/faults/expected
[ $listed -gt 0 ] || { echo "fault $fault: nothing expected"; exit 1; }
[ $missing -eq 0 ] || exit 1
echo "fault $fault: caught, $listed lines as expected"
