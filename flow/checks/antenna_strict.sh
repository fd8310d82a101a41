#!/usr/bin/env bash
# Strict antenna check of a GDS: the kit's antenna deck, changed at run time so
# that a diode or a driver counts only from the metal that joins it. The kit's
# deck counts a net's diode at every layer once the net has one, so a gate
# whose lower metal reaches its driver or diode only through a higher metal
# passes it. The changed copy is written next to the report; nothing of the
# kit is kept in the project.
#
#   flow/checks/antenna_strict.sh GDS TOP PREFIX [ALLOWANCE]
#
# Writes PREFIX.drc, PREFIX.log, PREFIX.lyrdb and PREFIX.txt; fails when
# flow/checks/antenna_report.py fails the report.
set -euo pipefail
# The deck reads and writes paths from its own folder: make them absolute
gds=$(realpath -m "$1")
top=$2
prefix=$(realpath -m "$3")
allowance=${4:-220}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -f "$gds" ]; then
    echo "no layout $gds"
    exit 1
fi
mkdir -p "$(dirname "$prefix")"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$prefix.drc"

# Each change must have taken exactly once, or the deck is not the strict one
for change in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
    "script_dir = '$decks'"; do
    count=$(grep -cF "$change" "$prefix.drc" || true)
    if [ "$count" != 1 ]; then
        echo "the strict deck has '$change' $count times, not once: the kit's antenna deck has changed"
        exit 1
    fi
done

rm -f "$prefix.lyrdb" "$prefix.txt"
echo "strict antenna deck on $gds (top cell $top), log $prefix.log"
klayout -b -r "$prefix.drc" -rd input="$gds" -rd topcell="$top" -rd report="$prefix.lyrdb" > "$prefix.log" 2>&1 || {
    tail -20 "$prefix.log"
    echo "the strict antenna deck stopped"
    exit 1
}
python3 "$(dirname "$0")/antenna_report.py" "$prefix.lyrdb" "$prefix.txt" "$allowance"
