#!/usr/bin/env bash
# ============================================================================
# route_pictures.sh
# Small routed-layout pictures for the README from the flow's final images
# ============================================================================
# Usage: scripts/route_pictures.sh [TOP_VARIANT [TILE_VARIANT]], with TOP_VARIANT
# '-' for the tile's picture alone. Reads the final routing
# images that the flow's final report draws (final_routing.webp.png, a PNG)
# and writes scaled copies to runs/pictures with ImageMagick's convert.
set -euo pipefail
variant="${1:-base}"
tile_variant="${2:-base}"
top="build/ctn_node/reports/asap7/ctn_node/${variant}/final_routing.webp.png"
tile="build/port_tile/reports/asap7/port_tile/${tile_variant}/final_routing.webp.png"
images=("${tile}")
[ "${variant}" = "-" ] || images+=("${top}")
for image in "${images[@]}"; do
  [ -f "${image}" ] || { echo "route_pictures: ${image} not found"; exit 1; }
done
mkdir -p runs/pictures
convert "${tile}" -resize x500 runs/pictures/port_tile_routed.png
if [ "${variant}" = "-" ]; then
  ls -la runs/pictures/port_tile_routed.png
  exit 0
fi
# The whole strip, 1,600 pixels wide
convert "${top}" -resize 1600x runs/pictures/ctn_node_routed.png
# The top logic region between tiles 7 and 8 (x 730 to 875 um of 1,604.232 um)
width=$(identify -format %w "${top}")
height=$(identify -format %h "${top}")
left=$(( width * 730 / 1604 ))
span=$(( width * 145 / 1604 ))
convert "${top}" -crop "${span}x${height}+${left}+0" +repage -resize x500 runs/pictures/ctn_node_routed_region.png
ls -la runs/pictures
