#!/usr/bin/env bash
# ============================================================================
# scan_skip_flop.sh : netlist copy with one chain flop bypassed
# ============================================================================
# usage: scripts/scan_skip_flop.sh NETLIST CHAINS CHAIN POSITION > COPY
# POSITION counts the chain's flops from its scan input, from 1
set -euo pipefail

netlist=$1
chains=$2
chain=$3
position=$4

# The flop after POSITION takes the scan input of the flop at POSITION,
# which leaves the chain one flop short
names=$(awk -v chain="$chain" -v position="$position" '
  $1 == "flop" && $2 == chain { index_in_chain++ }
  $1 == "flop" && $2 == chain && (index_in_chain == position || index_in_chain == position + 1) {
    gsub(/\\/, "", $3)
    print $3
  }' "$chains")
previous=$(echo "$names" | sed -n 1p)
target=$(echo "$names" | sed -n 2p)
if [ -z "$previous" ] || [ -z "$target" ]; then
  echo "scan_skip_flop.sh: chain $chain has no flop at position $position" >&2
  exit 1
fi

awk -v previous="$previous" -v target="$target" '
  function instance_name(line,  words) {
    split(line, words, " ")
    sub(/^\\/, "", words[2])
    return words[2]
  }
  /^ [a-z0-9_]+ [^ ]+ +\(/ { current = instance_name($0) }
  NR == FNR {
    if (current == previous && match($0, /\.SCD\([^)]*\)/)) {
      scan_input = substr($0, RSTART, RLENGTH)
    }
    next
  }
  current == target && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, scan_input) }
  { print }
  END {
    if (scan_input == "") {
      print "scan_skip_flop.sh: no scan input found for " previous > "/dev/stderr"
      exit 1
    }
  }' "$netlist" "$netlist"
