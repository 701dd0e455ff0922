#!/bin/sh
# Build and run one rumur model: run.sh MODEL THREADS [VARIANT EXPECTED_ERROR]
# SET=CONSTANT:VALUE gives a constant another value for the run, whose files are then
# named after the value.
set -u

model=$1
threads=$2
variant=${3:-0}
expected=${4:-}
setting=${SET:-}

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}
timeout=${TIMEOUT:-600}
cflags=${CFLAGS:--std=c11 -O2 -mcx16}
mkdir -p "$build" || exit 1

name=$model
if [ -n "$setting" ]; then
  constant=${setting%%:*}
  value=${setting#*:}
  name=$name.$(echo "$value" | tr 'A-Z' 'a-z')
fi
if [ "$variant" != 0 ]; then
  name=$name.broken$variant
fi
source=$build/$name.m
log=$build/$name.log

# Model source, with the broken variant and the setting switched on
sed "s/^  BROKEN : 0;\$/  BROKEN : $variant;/" "$here/$model.m" > "$source" || exit 1
if ! grep -q "^  BROKEN : $variant;\$" "$source"; then
  echo "$name: variant switch not found in $model.m"
  exit 1
fi
if [ -n "$setting" ]; then
  sed -i "s/^  $constant : [^;]*;\$/  $constant : $value;/" "$source" || exit 1
  if ! grep -q "^  $constant : $value;\$" "$source"; then
    echo "$name: constant $constant not found in $model.m"
    exit 1
  fi
fi

# Verifier
rumur --quiet --threads "$threads" --output "$build/$name.c" "$source" || exit 1
cc $cflags -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# Check
start=$(date +%s)
timeout "$timeout" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" = 124 ]; then
  echo "$name: FAIL, no result within $timeout s"
  exit 1
fi

if [ "$variant" = 0 ]; then
  if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states ($seconds s)"
    exit 0
  fi
  echo "$name: FAIL (exit $status), see $log"
  grep -A 2 'error trace for the error' "$log" | tail -1
  exit 1
fi

# A broken variant passes only when the verifier reports the expected error.
if [ "$status" != 0 ] && grep -qF -- "$expected" "$log"; then
  steps=$(grep -c '^Rule .* fired\.$' "$log")
  echo "$name: fails as expected after $steps steps: $expected ($seconds s)"
  exit 0
fi
echo "$name: FAIL, expected \"$expected\" (exit $status), see $log"
exit 1
