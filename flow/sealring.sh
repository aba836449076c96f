#!/usr/bin/env bash
set -euo pipefail

def_file=$1
out=$2

# DIE
# The ring is drawn over the whole DEF die area, from its lower-left corner.
read -r units < <(awk '/^UNITS DISTANCE MICRONS/ {print $4}' "$def_file")
read -r x0 y0 x1 y1 < <(awk '/^DIEAREA/ {print $3, $4, $7, $8}' "$def_file")
size() { awk -v a="$1" -v b="$2" -v u="$units" 'BEGIN {printf "%.3f", (b - a) / u}'; }
width=$(size "$x0" "$x1")
height=$(size "$y0" "$y1")
offset_x=$(size 0 "$x0")
offset_y=$(size 0 "$y0")

# KIT SCRIPT
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/$PDK/libs.tech/klayout
mkdir -p "$(dirname "$out")"
klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/sealring.py" \
  -rd width="$width" -rd height="$height" -rd offset_x="$offset_x" -rd offset_y="$offset_y" \
  -rd output="$(realpath -m "$out")"
test -s "$out"
echo "sealring: $width x $height um at ($offset_x, $offset_y), $out"
