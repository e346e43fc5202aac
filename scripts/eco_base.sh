#!/bin/bash
# ============================================================================
# eco_base.sh : rebuilt base layouts against their recorded checksums
# ============================================================================
# eco_base.sh RECORD LEVEL=RESULTS... : each level's 6_final.def and
# 6_final.gds must match the record's lines "DIGEST def|gds LEVEL". A
# missing file, level or line fails.
set -uo pipefail

record=$1
shift
status=0

if [ ! -f "$record" ]; then
  echo "eco-base: no record $record"
  exit 1
fi

while read -r line; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  if ! [[ "$line" =~ ^[0-9a-f]{64}\ +(def|gds)\ +[a-z_]+$ ]]; then
    echo "eco-base: unread line in $record: $line"
    status=1
  fi
done < "$record"

for entry in "$@"; do
  level=${entry%%=*}
  results=${entry#*=}
  for kind in def gds; do
    file=$results/6_final.$kind
    want=$(awk -v k=$kind -v l=$level '$2 == k && $3 == l { print $1 }' "$record")
    if [ -z "$want" ]; then
      echo "eco-base: $record has no $kind checksum of $level"
      status=1
      continue
    fi
    if [ ! -f "$file" ]; then
      echo "eco-base: $level has no $file"
      status=1
      continue
    fi
    if [ $kind = def ]; then
      have=$(sha256sum "$file" | cut -d' ' -f1)
    else
      have=$(python3 "$(dirname "$0")/gds_digest.py" "$file" | cut -d' ' -f1) || { status=1; continue; }
    fi
    if [ "$have" = "$want" ]; then
      echo "eco-base: $level ${kind^^} equal to the record"
    else
      echo "eco-base: $level ${kind^^} differs from the record ($have)"
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  echo "eco-base: the rebuilt base is not the recorded one; the ECO stops"
fi
exit $status
