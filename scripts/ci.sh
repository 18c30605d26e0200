#!/usr/bin/env bash
# runs each landing check in turn and prints one line of totals
set -uo pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

for target in "$@"; do
  step "${target}" make --no-print-directory "${target}"
done

if [ "${failed}" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${CHECK_LABEL:-ci}: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
