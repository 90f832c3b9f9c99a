#!/bin/sh
# tests/faults/bench_fault.sh FAULT RUN
# applies tests/faults/FAULT.patch to a copy of the tree, runs bench run RUN in the simulator on
# two cores, and passes only when the run fails with the lines listed for FAULT in expected
fault=$1
run=$2
copy=build/faults/$fault
test -f tests/faults/$fault.patch || { echo "fault $fault: no patch"; exit 1; }

rm -rf "$copy"
mkdir -p "$copy"
cp -r Makefile mk tools rtl model tb "$copy"/
patch -s -d "$copy" -p1 < tests/faults/$fault.patch || { echo "fault $fault: the patch does not apply"; exit 1; }

if taskset -c 0,1 make -C "$copy" --no-print-directory bench-sim-$run BENCH_RUNS=$run > "$copy/run.out" 2>&1; then
    echo "fault $fault: run $run passed"
    exit 1
fi
grep -q '^BENCH FAIL' "$copy/build/bench/sim-$run.log" || { echo "fault $fault: run $run ended without a verdict"; tail -5 "$copy/run.out"; exit 1; }
tests/faults/expect.sh "$fault" "$copy/build/bench/sim-$run.log"
