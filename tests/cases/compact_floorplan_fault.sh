#!/bin/sh
# Deliberate faults for the compact top's floorplan check: each edited copy of a placed DEF must fail it.
# usage: compact_floorplan_fault.sh PLACED.def SETTINGS.tcl OUT_FOLDER LEF...
set -eu

placed=$1
settings=$2
out=$3
shift 3
mkdir -p "$out"

check() {
    layout=$1
    flow_settings=$2
    shift 2
    python3 scripts/check_floorplan.py compact "$layout" "$flow_settings" --lef "$@"
}

# The unedited DEF must pass, so that each failure below comes from its own edit
if ! check "$placed" "$settings" "$@" > "$out/good.log" 2>&1; then
    cat "$out/good.log"
    echo "compact floorplan fault: the unedited layout fails the check"
    exit 1
fi
echo "compact floorplan fault good: passed"

expect_failure() {
    name=$1
    pattern=$2
    edited_settings=$3
    shift 3
    if cmp -s "$placed" "$out/$name.def" && cmp -s "$settings" "$edited_settings"; then
        echo "compact floorplan fault $name: the edit changed nothing"
        exit 1
    fi
    if check "$out/$name.def" "$edited_settings" "$@" > "$out/$name.log" 2>&1; then
        echo "compact floorplan fault $name: the check passed a bad layout"
        exit 1
    fi
    if ! grep "$pattern" "$out/$name.log" > "$out/$name.found"; then
        cat "$out/$name.log"
        echo "compact floorplan fault $name: the check failed without naming the fault"
        exit 1
    fi
    echo "compact floorplan fault $name: caught, $(head -1 "$out/$name.found")"
}

# Moves a component and can change its orientation. A place in um is absolute, or relative with a leading +,
# and an empty one is kept.
move() {
    awk -v name="$1" -v x="$2" -v y="$3" -v orient="$4" '
        function moved(old, place) {
            if (place ~ /^\+/) return sprintf("%d", old + substr(place, 2) * units)
            if (place != "") return sprintf("%d", place * units)
            return old
        }
        /^UNITS DISTANCE MICRONS/ { units = $4 }
        $1 == "-" && $2 == name { hit = 1 }
        hit && /FIXED|PLACED/ {
            for (i = 1; i <= NF; i++) {
                if ($i == "FIXED" || $i == "PLACED") {
                    $(i + 2) = moved($(i + 2), x)
                    $(i + 3) = moved($(i + 3), y)
                    if (orient != "") $(i + 5) = orient
                }
            }
            hit = 0
        }
        { print }' "$placed"
}

# die 620 um tall
awk '/^UNITS DISTANCE MICRONS/ { units = $4 } /^DIEAREA/ { $8 = sprintf("%d", 620 * units) } { print }' \
    "$placed" > "$out/die_height.def"
expect_failure die_height "die height 620.00 um, over 600 um" "$settings" "$@"

# SRAM 2 in MX like the left pair
move u_sram_2.u_macro "" "" FS > "$out/sram_orient.def"
expect_failure sram_orient "u_sram_2.u_macro: orientation MX, not R180" "$settings" "$@"

# SRAM 0 moved right until it ends over partition 1's bottom-edge pins
move u_sram_0.u_macro 4600 "" "" > "$out/outer_sram.def"
expect_failure outer_sram "u_sram_0.u_macro: right edge x = 5283.10, not short of partition 1's bottom-edge pins" \
    "$settings" "$@"

# SRAM 2 moved 20 um away from the central block
move u_sram_2.u_macro +20 "" "" > "$out/mirror.def"
expect_failure mirror "not mirror images about x = 7040" "$settings" "$@"

# SRAM 1 raised into the partitions
move u_sram_1.u_macro "" +100 "" > "$out/sram_top.def"
expect_failure sram_top "u_sram_1.u_macro: top edge y = .* not under the partitions' bottom edge" "$settings" "$@"

# hard blockages over the SRAMs in place of soft ones
sed 's/^\( *- PLACEMENT\) + SOFT/\1/' "$placed" > "$out/soft_blockage.def"
expect_failure soft_blockage "u_sram_1.u_macro: no soft placement blockage over the band" "$settings" "$@"

# routing held to met4
sed 's/^\( *set \+\(::\)\?max_routing_layer \+\).*/\1met4/' "$settings" > "$out/settings.tcl"
cp "$placed" "$out/layers.def"
expect_failure layers "max_routing_layer is met4, not met5" "$out/settings.tcl" "$@"
