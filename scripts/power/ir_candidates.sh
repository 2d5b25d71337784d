#!/bin/sh
# ----------------------------------------------------------------------------
# ir_candidates.sh : M8 and M9 grid candidates on a routed top
# ----------------------------------------------------------------------------

set -eu

if [ $# -lt 2 ]; then
    echo "usage: ir_candidates.sh ROUTED_ODB OUT_DIR [CANDIDATE...]" >&2
    exit 1
fi
: "${OPENROAD_EXE:?OPENROAD_EXE must name the layout tool}"
source_odb=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
outline=$(realpath "${OUTLINE:-build/flow/vostok_rdp/outline.mk}")
shift 2
cd "$(dirname "$0")/../.."

# Straps of each candidate, as width, spacing, pitch and offset in um
candidate() {
    case $1 in
        own)     m8="{1.6 1.0 5.4 4.32}"; m9="{1.6 1.0 5.4 4.32}" ;;
        m8w20)   m8="{2.0 1.0 6.0 4.32}"; m9="{1.6 1.0 5.4 4.32}" ;;
        m89w20)  m8="{2.0 1.0 6.0 4.32}"; m9="{2.0 1.0 6.0 4.32}" ;;
        m89p625) m8="{2.0 1.0 6.0 4.32}"; m9="{2.0 1.0 6.25 5.17}" ;;
        *) echo "ir_candidates: no candidate $1" >&2; exit 1 ;;
    esac
}

for name in ${*:-own m8w20 m89w20 m89p625}; do
    candidate "$name"
    mkdir -p "$out/$name"
    SOURCE_ODB=$source_odb OUTPUT_DEF=$out/$name/6_final.def M8_STRAPS=$m8 M9_STRAPS=$m9 \
        "$OPENROAD_EXE" -exit -no_init -no_splash -threads 1 scripts/power/redraw_straps.tcl > "$out/$name/draw.log" 2>&1 \
        || { tail -n 5 "$out/$name/draw.log"; exit 1; }
    grep "^redraw_straps" "$out/$name/draw.log"

    # Sign-off's feed points follow the M9 straps under each pad
    set -- $(echo "$m9" | tr -d '{}')
    python3 scripts/power/bump_sources.py --outline "$outline" --exact-rows \
        --strap-width "$1" --strap-spacing "$2" --strap-pitch "$3" --strap-offset "$4" \
        -o "$out/$name/bumps.toml"
done
