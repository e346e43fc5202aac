#!/bin/sh
# ============================================================================
# stage.sh : run a layout step when its inputs' content changes
# ============================================================================

set -e

# Stamp file, output, inputs, then the command after --
stamp=$1
output=$2
shift 2

inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: missing input $input" >&2
    exit 1
  fi
done

hash=$(cat $inputs | sha256sum | cut -d' ' -f1)
name=$(basename "$stamp" .hash)

# File dates never count, so a restored build cache and a fresh checkout
# agree on what is current
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
echo "$hash" > "$stamp"
