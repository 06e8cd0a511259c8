#!/bin/sh
# usage: check.sh MODEL NAME EXPECTED [SED-EDIT...]
set -e
model=$(realpath "$1")
name=$2
expected=$3
shift 3
build=${BUILD:-../build/model}
mkdir -p "$build"
cd "$build"

cp "$model" "$name.m"
for edit in "$@"; do
  sed -i "$edit" "$name.m"
done
if [ $# -gt 0 ] && cmp -s "$model" "$name.m"; then
  echo "FAIL $name: switch not found in $model"
  exit 1
fi

rumur --threads "${THREADS:-4}" --deadlock-detection "${DEADLOCK:-stuck}" --output "$name.c" "$name.m" > "$name.gen.log"
cc ${CFLAGS:--O2 -mcx16} -o "$name" "$name.c" -lpthread
start=$(date +%s)
./"$name" > "$name.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))

explored=$(grep -m1 "states," "$name.log" | sed 's/^[[:space:]]*//')
if grep -q "$expected" "$name.log"; then
  echo "pass $name: $explored (${seconds} s)"
else
  echo "FAIL $name: expected \"$expected\", see $build/$name.log"
  exit 1
fi
