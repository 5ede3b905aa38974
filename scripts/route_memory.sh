#!/usr/bin/env bash
# Usage: route_memory.sh [GB]
# Fails when memory and swap together fall short of what detailed routing
# of the block takes, so that the run stops before the router, not an hour
# into it.
set -euo pipefail
need_gb=${1:-56}
total_kb=$(awk '/^(MemTotal|SwapTotal):/ { sum += $2 } END { print sum + 0 }' /proc/meminfo)
if [ "$total_kb" -le 0 ]; then
  echo "ROUTE MEMORY FAIL: /proc/meminfo unreadable"
  exit 1
fi
have_gb=$((total_kb / 1048576))
if [ "$have_gb" -lt "$need_gb" ]; then
  echo "ROUTE MEMORY FAIL: $have_gb GB of memory and swap, detailed routing needs $need_gb GB"
  exit 1
fi
echo "ROUTE MEMORY PASS: $have_gb GB of memory and swap, $need_gb GB needed"
