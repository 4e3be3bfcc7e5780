#!/usr/bin/env bash
# Picture of a level's cells and macros (DEF PNG WIDTH LEF...)
set -euo pipefail
def=$1
png=$2
width=$3
shift 3

# Wiring and supply nets are left out of a copy of the DEF, so that placement shows.
copy=$(dirname "$png")/$(basename "$png" .png).cells.def
awk '/^SPECIALNETS/ {skip = 1} /^NETS/ {skip = 1} !skip {print} /^END SPECIALNETS/ {skip = 0} /^END NETS/ {skip = 0}' "$def" > "$copy"
LEFS="$*" DEF="$copy" PNG="$png" WIDTH="$width" QT_QPA_PLATFORM=offscreen openroad -exit "$(dirname "$0")/layout_picture.tcl"
rm -f "$copy"
