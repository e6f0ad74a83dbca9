#!/usr/bin/env bash
# ============================================================================
# layout_checks_selftest.sh - each layout check on broken copies of a DEF
# ============================================================================

# Usage: scripts/layout_checks_selftest.sh PLACED_OR_ROUTED.def [FOLDER]
# Passes only if the unbroken DEF passes each check and every broken copy
# fails the check it is meant for. LAYOUT_CONFIG names a release's own flow
# configuration (the block's by default).
set -u
here="$(cd "$(dirname "$0")" && pwd)"
config="${LAYOUT_CONFIG:-$here/../flow/config.mk}"
layout="$1"
folder="${2:-${TMPDIR:-/tmp}/layout_checks_selftest}"
mkdir -p "$folder"
misses=0

# expect NAME pass|fail COMMAND ARGUMENTS...
expect() {
    local name="$1" expected="$2"
    shift 2
    "$@" > "$folder/$name.log" 2>&1
    local status=$?
    if [ "$expected" = pass ] && [ $status -eq 0 ]; then
        echo "passed the unbroken layout: $name"
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q '^FAIL' "$folder/$name.log"; then
        echo "failed, as it should: $name: $(grep -m1 '^FAIL' "$folder/$name.log")"
    else
        echo "MISS $name: exit $status, expected $expected (log $folder/$name.log)"
        misses=$((misses + 1))
    fi
}

floorplan() { python3 "$here/check_floorplan.py" "$1" --config "$config"; }
distance()  { python3 "$here/check_rf_distance.py" "$1"; }
vt_mix()    { python3 "$here/check_vt_mix.py" "$1"; }

# ----------------------------------------------------------------------------
# Unbroken
# ----------------------------------------------------------------------------

expect floorplan pass floorplan "$layout"
expect rf_distance pass distance "$layout"
expect vt_mix pass vt_mix "$layout"

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# every LVT cell made SLVT
sed -E 's/(_ASAP7_75t_)L /\1SL /' "$layout" > "$folder/slvt.def"
expect slvt fail vt_mix "$folder/slvt.def"

# one read-port register of the file moved to the south-east corner
east=$(awk '/^DIEAREA/ {print $7 - 6968; exit}' "$layout")
sed -E "0,/(u_candidate_rf\.g_lane\\\\\[0\\\\\]\.position\\\\\[0\\\\\]\S* \S+ \+ PLACED) \( [0-9]+ [0-9]+ \)/s//\1 ( $east 5000 )/" \
    "$layout" > "$folder/far_register.def"
expect far_register fail distance "$folder/far_register.def"

# window RAM 1 turned to R0, so its pins face the back of window RAM 0
sed -E 's/(g_ram\\\[1\\\]\.u_ram\.u_macro fakeregfile_128x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN/\1 N/' \
    "$layout" > "$folder/macro_turned.def"
expect macro_turned fail floorplan "$folder/macro_turned.def"

# the die one site wider than the configuration's outline
awk '/^DIEAREA/ && !done {$7 += 54; done = 1} {print}' "$layout" > "$folder/die_wider.def"
expect die_wider fail floorplan "$folder/die_wider.def"

# the first SI connection removed, which cuts a chain
sed -E '0,/ \( [^ ]+ SI \)/s///' "$layout" > "$folder/chain_cut.def"
expect chain_cut fail floorplan "$folder/chain_cut.def"

if grep -q '^ *- LAYER M7 RECT' "$layout"; then
    # the M7 bands dropped from a placed layout
    sed '/- LAYER M7 RECT/d' "$layout" > "$folder/no_bands.def"
    expect no_bands fail floorplan "$folder/no_bands.def"
else
    # a signal wire put into the first M7 band, and one on M8
    awk '/^NETS /{nets=1} nets && !done && /\+ ROUTED /{sub(/\+ ROUTED /, "+ ROUTED M7 ( 2300 10000 ) ( * 20000 ) NEW "); done=1} {print}' \
        "$layout" > "$folder/wire_in_band.def"
    expect wire_in_band fail floorplan "$folder/wire_in_band.def"
    awk '/^NETS /{nets=1} nets && !done && /\+ ROUTED /{sub(/\+ ROUTED /, "+ ROUTED M8 ( 12000 10000 ) ( 19000 * ) NEW "); done=1} {print}' \
        "$layout" > "$folder/wire_on_m8.def"
    expect wire_on_m8 fail floorplan "$folder/wire_on_m8.def"
fi

if [ $misses -ne 0 ]; then
    echo "layout checks self-test: $misses misses"
    exit 1
fi
echo "layout checks self-test: every broken copy failed"
