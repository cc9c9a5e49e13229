#!/usr/bin/env bash
# Run each named make target in turn, keep going past a failure, and end with one summary line.
set -u
passed=0
failed=0
failures=()
mkdir -p build/ci

for target in "$@"; do
  log="build/ci/${target}.log"
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures+=("$target")
  fi
  printf '%-20s %s  %4ds  %s\n' "$target" "$status" $(( $(date +%s) - start )) "$log"
  if [ "$status" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
