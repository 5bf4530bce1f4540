#!/bin/sh
# every case must change its model and make the verifier report the expected error
build=$1
threads=$2
limit=$3
shift 3

mkdir -p "$build"
failures=0
passes=0

for case in "$@"; do
  name=$(basename "$case" .sed)
  model=$(sed -n 's/^# model: //p' "$case")
  expect=$(sed -n 's/^# expect: //p' "$case")
  if [ -z "$model" ] || [ -z "$expect" ] || [ ! -f "$model.m" ]; then
    echo "FAIL $name: no model or expected error in the case"
    failures=$((failures + 1))
    continue
  fi

  sed -f "$case" "$model.m" > "$build/$name.m"
  if cmp -s "$model.m" "$build/$name.m"; then
    echo "FAIL $name: the case changes nothing in $model.m"
    failures=$((failures + 1))
    continue
  fi

  if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m" ||
     ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: does not build"
    failures=$((failures + 1))
    continue
  fi

  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "$expect" "$build/$name.log"; then
    echo "PASS $name: $expect"
    passes=$((passes + 1))
  else
    echo "FAIL $name: exit status $status, expected \"$expect\""
    failures=$((failures + 1))
  fi
done

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
