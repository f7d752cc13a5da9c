#!/usr/bin/env bash
# Fails unless every tool that the build calls is on the PATH.
set -euo pipefail
status=0
for command in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null; then
    echo "tools: $command is not installed" >&2
    status=1
  fi
done
exit "$status"
