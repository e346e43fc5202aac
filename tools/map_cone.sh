#!/bin/bash
# ============================================================================
# map_cone.sh : maps an ECO cone onto the given cells alone
# ============================================================================
# map_cone.sh CONE.v MAPPED.v LIBERTY CELL... : every other cell of the
# Liberty file is barred. Exits 1 where the cells cannot make the cone.
set -euo pipefail

cone=$1
mapped=$2
liberty=$3
shift 3

barred=()
while read -r cell; do
  keep=0
  for allowed in "$@"; do
    if [ "$cell" = "$allowed" ]; then
      keep=1
    fi
  done
  if [ $keep -eq 0 ]; then
    barred+=(--dont-use "$cell")
  fi
done < <(sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' "$liberty" | sort -u)

gatesyn --top eco_cone --lib "$liberty" "${barred[@]}" -o "$mapped" "$cone"
