#!/bin/bash
# ============================================================================
# eco_base.sh : rebuilt base layouts against their recorded checksums
# ============================================================================
# eco_base.sh RECORD LEVEL=RESULTS... : each level's 6_final.def and
# 6_final.gds must match the record's lines "DIGEST def|gds LEVEL". A
# missing file, level or line fails.
# eco_base.sh --record RECORD LEVEL=RESULTS... writes the record.
set -uo pipefail

mode=compare
if [ "${1:-}" = --record ]; then
  mode=record
  shift
fi

record=$1
shift
status=0

# digest KIND FILE
digest() {
  if [ "$1" = def ]; then
    sha256sum "$2" | cut -d' ' -f1
  else
    python3 "$(dirname "$0")/gds_digest.py" "$2" | cut -d' ' -f1
  fi
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# The file is replaced only when every digest was taken
if [ $mode = record ]; then
  commit=$(git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)
  lines=()
  for entry in "$@"; do
    level=${entry%%=*}
    results=${entry#*=}
    for kind in def gds; do
      file=$results/6_final.$kind
      if [ ! -f "$file" ]; then
        echo "eco-base: $level has no $file"
        status=1
        continue
      fi
      have=$(digest $kind "$file") || { status=1; continue; }
      lines+=("$have  $kind  $level")
      echo "eco-base: $level ${kind^^} recorded"
    done
  done
  if [ $# -eq 0 ] || [ $status -ne 0 ]; then
    echo "eco-base: $record left as it was"
    exit 1
  fi
  {
    echo "# Routed base layouts of commit $commit, from make eco-base-record."
    echo "# DEF: SHA-256 of the file. GDS: SHA-256 from scripts/gds_digest.py,"
    echo "# with the stream's BGNLIB and BGNSTR dates set to zero, since the"
    echo "# stream writer stamps each run's time."
    printf '%s\n' "${lines[@]}"
  } > "$record.new" && mv "$record.new" "$record"
  echo "eco-base: $record written"
  exit 0
fi

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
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
    have=$(digest $kind "$file") || { status=1; continue; }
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
