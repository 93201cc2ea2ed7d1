#!/usr/bin/env bash
# Stricter antenna check of a stream: antenna_strict.sh GDS TOP OUTPUT_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOP OUTPUT_DIR" >&2
    exit 2
fi
gds=$1
top=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
threads=${ANTENNA_THREADS:-4}

fail() {
    echo "FAIL antenna-strict $gds: $*"
    exit 1
}

[ -f "$gds" ] || fail "no stream"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
command -v klayout > /dev/null || fail "no klayout"
mkdir -p "$out"

# KLayout takes the report's path from the stream's folder
gds=$(realpath "$gds")
out=$(realpath "$out")

# Stricter copy of the kit's deck
# The kit's deck takes a gate as protected, and holds it to a ratio of 20,000, once any diffusion (a diode
# or a driver) joins its net, even through a higher metal only. The copy drops a layer's ratio only where
# the net up to that layer already reaches a diffusion, and reads the rule values from the kit's folder.
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"

# Each edit must have taken exactly once, or the copy is the kit's deck under another name
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    count=$(grep -cF "$edit" "$deck" || true)
    [ "$count" -eq 1 ] || fail "the kit's deck took the edit '$edit' $count times, not once"
done

# Run
report=$out/antenna.lyrdb
rm -f "$report" "$out/usage.txt" "$out/summary.txt"
echo "antenna-strict: $gds, top $top, $threads threads, log in $out/klayout.log"
status=0
/usr/bin/time -v -o "$out/usage.txt" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
    -rd report="$report" -rd threads="$threads" -rd run_mode=deep > "$out/klayout.log" 2>&1 || status=$?
if [ -f "$out/usage.txt" ]; then
    seconds=$(awk -F': ' '/Elapsed \(wall clock\)/ { n = split($2, part, ":"); t = 0; for (i = 1; i <= n; i++) t = t * 60 + part[i]; print t }' "$out/usage.txt")
    memory=$(awk -F': ' '/Maximum resident set size/ { printf "%.2f", $2 / 1048576 }' "$out/usage.txt")
    echo "antenna-strict: $gds took ${seconds} s, at most ${memory} GiB of memory"
fi
if [ "$status" -ne 0 ]; then
    tail -20 "$out/klayout.log"
    fail "klayout ended with status $status"
fi
# KLayout can end with status 0 after an error in its script, the report's writing included
if grep -q '^ERROR' "$out/klayout.log"; then
    grep '^ERROR' "$out/klayout.log" | head -5
    fail "klayout reported an error"
fi
grep -q 'Executing rule Ant.i' "$out/klayout.log" || fail "the log does not reach the last rule"
[ -s "$report" ] || fail "no report $report"

# Markers
python3 "$here/antenna_report.py" "$report" | tee "$out/summary.txt"
