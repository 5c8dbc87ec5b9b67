#!/usr/bin/env bash
# ============================================================================
# layout_picture.sh : layout picture of a flow database
# ============================================================================
# Usage: scripts/layout_picture.sh [--units|--spares] DESIGN.odb|DESIGN.def OUT.png
set -euo pipefail
cd "$(dirname "$0")/.."

mode=()
if [[ ${1:-} == --units || ${1:-} == --spares ]]; then
    mode=($1)
    shift
fi
if [[ $# -ne 2 ]]; then
    echo "usage: scripts/layout_picture.sh [--units|--spares] DESIGN.odb|DESIGN.def OUT.png" >&2
    exit 2
fi
design=$1
png=$2
if [[ ! -f $design ]]; then
    echo "layout_picture: no file $design" >&2
    exit 1
fi
mkdir -p "$(dirname "$png")"

# A database is written out as DEF first, into a folder of its own.
def=$design
if [[ $design == *.odb ]]; then
    scratch=$(mktemp -d "${TMPDIR:-/tmp}/layout_picture.XXXXXX")
    trap 'rm -rf "$scratch"' EXIT
    def=$scratch/design.def
    echo "read_db $design
write_def $def" | openroad -no_init -exit > "$scratch/openroad.log" 2>&1 \
        || { tail -20 "$scratch/openroad.log"; exit 1; }
fi
"${PYTHON_EXE:-python3}" scripts/layout_picture.py "${mode[@]}" "$def" "$png"
