#!/usr/bin/env bash
# The layout-rule checks that sign-off's deck does not make, each run on a
# layout that must fail it and on one that must pass it
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/tests/antenna
mkdir -p $out
failures=0
expect() {
    local want=$1 name=$2
    shift 2
    local got=0
    "$@" > $out/$name.out 2>&1 || got=1
    if [ $got = "$want" ]; then
        echo "ok    $name (exit $got)"
    else
        echo "wrong $name: exit $got, expected $want"
        cat $out/$name.out
        failures=$((failures + 1))
    fi
}

# Strict antenna deck: all three cases, then the protected one alone
klayout -b -r tests/antenna/make_layout.py -rd output=$out/antenna_all.gds > /dev/null
klayout -b -r tests/antenna/make_layout.py -rd output=$out/antenna_good.gds -rd cases=diode_m2 > /dev/null
expect 1 antenna_all flow/checks/antenna_strict.sh $out/antenna_all.gds antenna_test $out/antenna_all
expect 0 antenna_good flow/checks/antenna_strict.sh $out/antenna_good.gds antenna_test $out/antenna_good
# The failing run must name the gates of bad_m1 (from Metal1, y under 4 um)
# and of diode_m3 (from Metal2, y over 40 um), and not those of diode_m2
over=$(grep -c '^over ' $out/antenna_all.txt || true)
metal1=$(grep -cE '^over +gate \(0\.65,[0-3]\.[0-9]+;.* from Metal1,' $out/antenna_all.txt || true)
metal2=$(grep -cE '^over +gate \(0\.65,4[0-3]\.[0-9]+;.* from Metal2,' $out/antenna_all.txt || true)
if [ "$over" = 4 ] && [ "$metal1" = 2 ] && [ "$metal2" = 2 ]; then
    echo "ok    antenna_all names the gates of bad_m1 and diode_m3"
else
    echo "wrong antenna_all gates: $over over, $metal1 from Metal1, $metal2 from Metal2"
    failures=$((failures + 1))
fi

# TopMetal2 space beside a wide line
klayout -b -r tests/antenna/make_tm2.py -rd output=$out/tm2_bad.gds -rd gap=4.0 > /dev/null
klayout -b -r tests/antenna/make_tm2.py -rd output=$out/tm2_good.gds -rd gap=5.0 > /dev/null
expect 1 tm2_bad klayout -b -r flow/checks/tm2_space.drc -rd input=$out/tm2_bad.gds -rd topcell=tm2_test -rd report=$out/tm2_bad.txt
expect 0 tm2_good klayout -b -r flow/checks/tm2_space.drc -rd input=$out/tm2_good.gds -rd topcell=tm2_test -rd report=$out/tm2_good.txt
if grep -q '^markers 1$' $out/tm2_bad.txt; then
    echo "ok    tm2_bad has one marker"
else
    echo "wrong tm2_bad markers: $(tail -1 $out/tm2_bad.txt)"
    failures=$((failures + 1))
fi

echo "layout-rule check tests: $failures wrong"
[ $failures = 0 ]
