#!/usr/bin/env bash
# Usage: stage.sh STAGE RESULTS_DIR OUTPUT "SECTIONS" "INPUTS" -- COMMAND...
# Runs COMMAND only when the content of its inputs differs from the last
# successful run of STAGE, or when OUTPUT is missing.
set -euo pipefail

stage=$1
results=$2
output=$3
sections=$4
inputs=$5
shift 6

config=$(dirname "$0")/config.mk
stamp=$results/.$stage.sha256
mkdir -p "$results"

digest=$(
  {
    echo "command: $*"
    for section in $sections; do
      echo "section: $section"
      awk -v name="# ${section//_/ }" '
        /^# [A-Z][A-Z ]*$/ { keep = ($0 == name) }
        keep' "$config"
    done
    for file in $inputs; do
      echo "file: $file"
      if [ -f "$file" ]; then sha256sum < "$file"; else echo missing; fi
    done
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$stage: inputs unchanged, keeping $output"
  exit 0
fi

rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
