#!/bin/sh
# Usage: run.sh NAME BINARY LOG RESULT [PLUSARGS...]
name=$1
binary=$2
log=$3
result=$4
shift 4

# The error limit lets the bench finish after an RTL assertion fails, and the
# failures are counted here instead, because the simulator then exits with 0.
"$binary" +verilator+error+limit+1000000 "$@" > "$log" 2>&1
status=$?
grep -v '%Error: .*Assertion failed' "$log"
assertions=$(grep -c '%Error: .*Assertion failed' "$log")
grep '%Error: .*Assertion failed' "$log" | head -10

line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
passed=${line%% passed*}
failed=${line#* passed, }
failed=${failed%% failed}
if [ -z "$line" ]; then
  echo "FAIL: $name ended without a result (exit $status)"
  passed=0
  failed=1
fi
if [ "$assertions" -ne 0 ]; then
  echo "FAIL: $name: $assertions RTL assertion failures"
  failed=$((failed + 1))
elif [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL: $name: simulator exit $status"
  failed=1
fi
echo "$passed passed, $failed failed" > "$result"
