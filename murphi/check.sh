#!/bin/sh
# run one verifier; pass only on a finished run with no error
verifier=$1
limit=$2
log=$verifier.log

/usr/bin/time -f "wall %e s" timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
grep -v "states explored in" "$log" | tail -n 12

if [ "$status" -ne 0 ]; then
  echo "FAIL $verifier: exit status $status (124 is the time limit)"
  exit 1
fi
if ! grep -q "No error found" "$log"; then
  echo "FAIL $verifier: no result line"
  exit 1
fi
echo "PASS $verifier"
