#!/usr/bin/env bash
# Afton-TBU layout picture

set -euo pipefail

# Read the arguments
# MARKS is a file whose lines "cell NAME" name the instances drawn in red
# (ECO 1's new-cell list); its other lines are skipped.
if [ $# -lt 2 ] || [ $# -gt 4 ]; then
    echo "usage: scripts/layout_picture.sh DATABASE.odb PICTURE.png [HEIGHT [MARKS]]" >&2
    exit 2
fi
database=$(realpath -ms "$1")
picture=$(realpath -ms "$2")
height=${3:-720}
marks=""
if [ $# -eq 4 ]; then
    marks=$(realpath -ms "$4")
fi
cd "$(dirname "$0")/.."

fail() {
    echo "layout picture: FAIL $*"
    exit 1
}

# Check the tools and the database
for tool in openroad klayout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lef_dir=$FLOW_HOME/platforms/asap7/lef
[ -s "$database" ] || fail "$database is missing or empty"
[ -z "$marks" ] || [ -s "$marks" ] || fail "$marks is missing or empty"
mkdir -p "$(dirname "$picture")"

# Export the DEF
work=build/picture
mkdir -p "$work"
name=$(basename "$(dirname "$database")")_$(basename "$database" .odb)
def=$work/$name.def
rm -f "$def" "$picture"
echo "layout picture: reading $database"
if ! PICTURE_DB=$database PICTURE_DEF=$def openroad -exit -no_splash -threads 4 \
        scripts/layout_picture.tcl > "$work/$name.openroad.log" 2>&1; then
    grep "layout picture\|ERROR" "$work/$name.openroad.log" || tail -5 "$work/$name.openroad.log"
    fail "OpenROAD could not export $database"
fi
grep "^layout picture:" "$work/$name.openroad.log" | grep -v library
[ -s "$def" ] || fail "no DEF was written"

# Find the LEF file of each library
lef_files=""
for library in $(sed -n 's/^layout picture: library //p' "$work/$name.openroad.log"); do
    [ -f "$lef_dir/$library.lef" ] || fail "no LEF file for library $library in $lef_dir"
    lef_files="$lef_files $lef_dir/$library.lef"
done
[ -n "$lef_files" ] || fail "the database names no library"

# Draw the picture
# KLayout warns about every routing layer that the picture leaves out, so its
# messages go to a log and only the script's own lines are shown.
if ! klayout -zz -r scripts/layout_picture.py -rd "def_file=$def" -rd "lef_files=$lef_files" \
        -rd "picture_file=$picture" -rd "height=$height" -rd "marks_file=$marks" \
        > "$work/$name.klayout.log" 2>&1; then
    grep "^layout picture:\|ERROR" "$work/$name.klayout.log" || tail -5 "$work/$name.klayout.log"
    fail "KLayout could not draw $def"
fi
grep "^layout picture:" "$work/$name.klayout.log"
grep -q "^layout picture: FAIL" "$work/$name.klayout.log" && fail "see $work/$name.klayout.log"

# Check the result
[ -s "$picture" ] || fail "no picture was written"
[ "$(head -c 4 "$picture" | tail -c 3)" = "PNG" ] || fail "$picture is not a PNG file"
echo "layout picture: done, $picture"
