#!/usr/bin/env bash
# ============================================================================
# layout_picture.sh : layout picture of a flow database
# ============================================================================
# Usage: scripts/layout_picture.sh DESIGN.odb OUT.png
set -euo pipefail
cd "$(dirname "$0")/.."

odb=$1
png=$2
def=${png%.png}.def
echo "read_db $odb
write_def $def" | openroad -no_init -exit > /dev/null
"${PYTHON_EXE:-python3}" scripts/layout_picture.py "$def" "$png"
rm -f "$def"
