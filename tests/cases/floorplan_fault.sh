#!/bin/sh
# Deliberate test faults for the floorplan check: each edited copy of a placed DEF must fail it.
# usage: floorplan_fault.sh PLACED.def SETTINGS.tcl LEF OUT_FOLDER
set -eu

placed=$1
settings=$2
lef=$3
out=$4
mkdir -p "$out"

expect_failure() {
    name=$1
    pattern=$2
    if python3 scripts/check_floorplan.py colgroup "$out/$name.def" "$settings" --lef "$lef" > "$out/$name.log" 2>&1; then
        echo "floorplan fault $name: the check passed a bad layout"
        exit 1
    fi
    if ! grep -q "$pattern" "$out/$name.log"; then
        echo "floorplan fault $name: the check failed without naming the fault"
        cat "$out/$name.log"
        exit 1
    fi
    echo "floorplan fault $name: caught"
}

# column 0's valid pin moved into column 31's slot
awk '/^ *- col_valid\[0\] /{hit=1} hit && /FIXED|PLACED/{sub(/\( *[0-9-]+ /, "( 3411130 "); hit=0} {print}' "$placed" > "$out/pin_order.def"
expect_failure pin_order "col_valid\[0\]: x = 3411.13 outside"

# column pins dropped to met1
sed 's/^\( *+ LAYER \)met2/\1met1/' "$placed" > "$out/pin_layer.def"
expect_failure pin_layer "not met2"

# routing allowed up to met5
sed 's/^\( *set \+\(::\)\?max_routing_layer \+\).*/\1met5/' "$settings" > "$out/settings.tcl"
cp "$placed" "$out/layers.def"
if python3 scripts/check_floorplan.py colgroup "$out/layers.def" "$out/settings.tcl" --lef "$lef" > "$out/layers.log" 2>&1; then
    echo "floorplan fault layers: the check passed a bad setting"
    exit 1
fi
grep -q "max_routing_layer is met5" "$out/layers.log"
echo "floorplan fault layers: caught"
