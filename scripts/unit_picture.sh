#!/usr/bin/env bash
# Unit picture of a placed or routed database
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: scripts/unit_picture.sh DATABASE PICTURE" >&2
  exit 2
fi
database=$(realpath -m "$1")
picture=$(realpath -m "$2")
unit_map=${picture%.png}.units
cd "$(dirname "$0")/.."
mkdir -p "$(dirname "$picture")"

# Map every cell to its unit
echo "unit picture: mapping $database"
INPUT_DB=$database OUTPUT=$unit_map openroad -no_init -no_splash -exit -threads 2 scripts/unit_map.tcl

# Draw the map
"${PYTHON_EXE:-python3}" scripts/unit_picture.py "$unit_map" "$picture"
