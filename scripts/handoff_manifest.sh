#!/usr/bin/env bash
# ============================================================================
# handoff_manifest.sh : list of the hand-off views with checksums
# ============================================================================
# usage: scripts/handoff_manifest.sh HANDOFF_DIR RUN COMMIT LEVEL...
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 HANDOFF_DIR RUN COMMIT LEVEL..." >&2
  exit 2
fi
dir=$1
run=$2
commit=$3
shift 3

manifest=$dir/MANIFEST.tsv
rows=$(mktemp)
trap 'rm -f "$rows"' EXIT

for level in "$@"; do
  if [ ! -d "$dir/$level" ]; then
    echo "handoff_manifest: $dir/$level is missing" >&2
    exit 1
  fi
  for path in "$dir/$level"/*; do
    file=${path##*/}
    stem=${file#"$level"}
    mode=-
    corner=-
    case $stem in
      .gds)               view=gds ;;
      .lef)               view=lef ;;
      _synth.v)           view=netlist_synthesized ;;
      _routed.v)          view=netlist_routed ;;
      _routed_physical.v) view=netlist_routed_physical ;;
      _rc_*.spef)         view=spef; corner=${stem#_}; corner=${corner%.spef} ;;
      _*_*.sdc)           view=sdc; mode=${stem#_}; mode=${mode%%_*}; corner=${stem##*_}; corner=${corner%.sdc} ;;
      _*.lib)             view=liberty; corner=${stem#_}; corner=${corner%.lib} ;;
      _scan_chains.txt)   view=scan_chains ;;
      *)
        echo "handoff_manifest: $path is no known view" >&2
        exit 1 ;;
    esac
    sum=$(sha256sum "$path" | cut -d' ' -f1)
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' \
      "$level/$file" "$level" "$view" "$mode" "$corner" "$run" "$commit" "$sum" >> "$rows"
  done
done

{
  printf 'file\tlevel\tview\tmode\tcorner\trun\tcommit\tsha256\n'
  sort "$rows"
} > "$manifest"
echo "handoff_manifest: $(($(wc -l < "$manifest") - 1)) views in $manifest"
