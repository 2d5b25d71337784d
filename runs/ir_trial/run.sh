#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : static IR trial of the two-row bump array on 1.1
# ----------------------------------------------------------------------------

set -eu
cd "$(dirname "$0")/../.."

release=${RELEASE_BUILD:-/var/cache/vostok-rdp/release-build}
width=${STRAP_WIDTH:-2.2}
cases=${*:-full_bumps two_rows two_rows_wide two_rows_no_buffers}

# Layout of release 1.1
mkdir -p build/flow build/ir_trial
for link in flow/vostok_rdp flow/rdp_lane signoff_lane; do
    if [ ! -e "build/$link" ]; then ln -sfn "$release/$link" "build/$link"; fi
done

# Bump arrays
outline=build/flow/vostok_rdp/outline.mk
python3 scripts/power/bump_sources.py --outline "$outline" -o runs/ir_trial/bumps_full.toml
python3 scripts/power/bump_sources.py --outline "$outline" --inside 1014.336 97.2 -o runs/ir_trial/bumps_two_rows.toml

# The top's settings less their bump list, and the limits less the
# capture buffers' power, since an included file can't set a key again to
# another value
sed '/^\[power\]/,$d' signoff/vostok_rdp.common.toml > build/ir_trial/settings.toml
sed '/^macro_mw\.fakeram_256x128/d' signoff/vostok_rdp.limits.toml > build/ir_trial/limits_no_buffers.toml
if grep -q '^sources\.' build/ir_trial/settings.toml || grep -q '^macro_mw' build/ir_trial/limits_no_buffers.toml; then
    echo "run.sh: a power key is left in the copied settings" >&2
    exit 1
fi

# One case at a time, since each analysis of the top is large
for case in $cases; do
    out=$case
    vars=""
    if [ "$case" = two_rows_wide ]; then
        out=${case}_$width
        vars="-D width=$width"
        mkdir -p "build/ir_trial/straps_$width"
        python3 runs/ir_trial/widen_straps.py build/flow/vostok_rdp/results/asap7/vostok_rdp/base/6_final.def \
            "build/ir_trial/straps_$width/6_final.def" --width "$width"
    fi
    signoff run "runs/ir_trial/$case.toml" $vars --only ir -j 4 --out "build/ir_trial/$out" > "build/ir_trial/$out.log" 2>&1 || true
    tail -n 5 "build/ir_trial/$out.log"
done
