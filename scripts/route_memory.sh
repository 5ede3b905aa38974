#!/usr/bin/env bash
# Usage: route_memory.sh GB ALLOCATOR CONF
# Checks, before the detailed-routing stage starts, what it needs:
# - ALLOCATOR, the jemalloc library that the stage puts ahead of the C
#   library's malloc (LD_PRELOAD) with the settings CONF (MALLOC_CONF), loads
#   and takes the settings. The loader only warns when a preloaded library is
#   missing, and the router would then keep its freed memory as in run r13
#   (49.0 GB at its peak), so a missing or rejected allocator fails here.
# - memory and swap together hold GB gigabytes (GB = 0 leaves this part out).
# It fails before the router, not an hour into it.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "ROUTE MEMORY FAIL: usage: route_memory.sh GB ALLOCATOR CONF"
  exit 1
fi
need_gb=$1
allocator=$2
conf=$3

if [ ! -r "$allocator" ]; then
  echo "ROUTE MEMORY FAIL: allocator $allocator not found (Debian package libjemalloc2)"
  exit 1
fi
# jemalloc prints its statistics at exit with stats_print, and warns on a
# setting it does not take; the loader warns when it cannot preload.
stats=$(LD_PRELOAD="$allocator" MALLOC_CONF="$conf,stats_print:true" /bin/true 2>&1) || {
  echo "ROUTE MEMORY FAIL: /bin/true failed under $allocator"
  exit 1
}
if ! grep -q "Begin jemalloc statistics" <<<"$stats"; then
  echo "ROUTE MEMORY FAIL: $allocator did not take over malloc:"
  head -3 <<<"$stats"
  exit 1
fi
if grep -q -i "invalid conf\|cannot be preloaded" <<<"$stats"; then
  echo "ROUTE MEMORY FAIL: $allocator rejects the settings $conf:"
  grep -i "invalid conf\|cannot be preloaded" <<<"$stats" | head -3
  exit 1
fi
echo "ROUTE MEMORY PASS: allocator $allocator takes $conf"

if [ "$need_gb" = 0 ]; then
  echo "ROUTE MEMORY: memory not checked (the stage has run before)"
  exit 0
fi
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
