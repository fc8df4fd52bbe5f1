#!/bin/bash
# ----------------------------------------------------------------------------
# layout_picture.sh    PNG picture of a database for runs/
# ----------------------------------------------------------------------------
#
# scripts/layout_picture.sh DATABASE.odb OUT.png [wires | floorplan [CAPTION]]
#
# Draws the whole die with macros, cells and rails, and with the signal and
# clock wires on M4 and above when the third argument is 'wires', in OpenROAD's viewer without a
# display, at 0.75 um a pixel. With 'floorplan' it draws only the macros with
# their names, the enqueue bus columns, the walker region and the clock tree
# over faint cells, 1000 pixels wide with a legend and the caption (by
# default the database's name). The pictures in runs/ come from this script.

set -euo pipefail
if [ $# -lt 2 ]; then
    echo "usage: $0 DATABASE.odb OUT.png [wires | floorplan [CAPTION]]" >&2
    exit 2
fi
if [ ! -r "$1" ]; then
    echo "LAYOUT PICTURE FAIL: $1 cannot be read" >&2
    exit 1
fi
db=$(realpath "$1")
out=$(realpath -m "$2")
wires=${3:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Floorplan mode
if [ "$wires" = floorplan ]; then
    scripts=$(dirname "$(realpath "$0")")
    pattern=$(sed -n 's/^export ECO_REGION_PATTERN *= *//p' "$scripts/../flow/config.mk")
    if [ -z "$pattern" ]; then
        echo "LAYOUT PICTURE FAIL: no ECO_REGION_PATTERN in flow/config.mk" >&2
        exit 1
    fi
    rm -f "$out"
    DATABASE=$db BOXES=$work/boxes.txt ECO_REGION_PATTERN=$pattern \
        openroad -no_splash -no_init -exit "$scripts/floorplan_picture.tcl"
    "${PYTHON_EXE:-python3}" "$scripts/floorplan_picture.py" "$work/boxes.txt" "$out" "${4:-$(basename "$db")}"
    test -s "$out"
    echo "picture: $out"
    exit 0
fi

routing=false
if [ "$wires" = wires ]; then
    routing=true
fi

cat > "$work/inner.tcl" <<INNER
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible $routing
gui::set_display_controls "Nets/*" visible $routing
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {$routing} {
    foreach layer {M1 V1 M2 V2 M3} {
        gui::set_display_controls "Layers/\$layer" visible false
    }
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.75 $out
INNER

cat > "$work/shot.tcl" <<SHOT
read_db $db
gui::show "source $work/inner.tcl" false
exit
SHOT

QT_QPA_PLATFORM=offscreen openroad -no_splash -exit "$work/shot.tcl"
test -s "$out"
echo "picture: $out"
