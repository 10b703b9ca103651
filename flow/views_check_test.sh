#!/bin/bash
# Each case spoils one view in a copy of the views folder, and the check must fail on it with the expected fault.
set -u
views=$1
def=$2
work=$3
design=charente_ce
slow=${design}_slow_1p08V_125C.lib
fast=${design}_fast_1p32V_m40C.lib
here=$(dirname "$0")

failed=0
passed=0

# copy of the views, every file linked but the one that a case spoils
fresh() {
    unchanged=""
    rm -rf "$work/case"
    mkdir -p "$work/case"
    for file in "$views"/*; do
        ln -s "$(realpath "$file")" "$work/case/$(basename "$file")"
    done
}

spoil() {
    local file=$1
    shift
    rm "$work/case/$file"
    "$@" < "$views/$file" > "$work/case/$file"
    check_spoiled "$views/$file" "$work/case/$file"
}

# a spoil that no longer matches leaves the view as written, and its case fails
check_spoiled() {
    if cmp -s "$1" "$2"; then
        unchanged=$2
    fi
}

expect() {
    local name=$1 fault=$2
    if [ -n "$unchanged" ]; then
        echo "views_check_test: $name: the spoil left $unchanged as written"
        failed=$((failed + 1))
    elif python3 "$here/views_check.py" --views "$work/case" --def "$def" > "$work/$name.log" 2>&1; then
        echo "views_check_test: $name: the check passed a spoiled view"
        failed=$((failed + 1))
    elif ! grep -q -- "$fault" "$work/$name.log"; then
        echo "views_check_test: $name: the check failed without '$fault'"
        tail -3 "$work/$name.log"
        failed=$((failed + 1))
    else
        passed=$((passed + 1))
    fi
}

mkdir -p "$work"

# the views as written pass
fresh
if python3 "$here/views_check.py" --views "$work/case" --def "$def" > "$work/clean.log" 2>&1; then
    passed=$((passed + 1))
else
    echo "views_check_test: clean: the check fails on the views as written"
    tail -5 "$work/clean.log"
    failed=$((failed + 1))
fi

# abstract without one port
fresh
spoil $design.lef awk '/^  PIN rx_valid$/ { skip = 1 } !skip { print } /^  END rx_valid$/ { skip = 0 }'
expect lef_port "no PIN rx_valid"

# abstract of another size
fresh
spoil $design.lef sed 's/^  SIZE .*/  SIZE 2000 BY 1000 ;/'
expect lef_size "the DEF's die is"

# Liberty without one output
fresh
spoil $slow awk '/^    pin\("est_valid"\) \{$/ { skip = 1 } !skip { print } skip && /^    \}$/ { skip = 0 }'
expect liberty_port "no pin est_valid"

# Liberty without setup arcs
fresh
spoil $slow sed 's/timing_type : setup_rising/timing_type : setup_falling/'
expect liberty_setup "rx_valid lacks a setup or hold arc"

# fast view with the slow corner's delays throughout
fresh
rm "$work/case/$fast"
sed 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' "$views/$slow" > "$work/case/$fast"
check_spoiled "$views/$slow" "$work/case/$fast"
expect slow_as_fast "clock-to-output .* ns fast, not under"

# fast view with the slow minimum periods, as a session with both corners loaded writes it
fresh
rm "$work/case/$fast"
awk 'FNR == 1 { file++ }
    /timing_type : minimum_period;/ { inside = 1 }
    inside && /values\(/ { if (file == 1) period[++slow] = $0; else $0 = period[++fast] }
    inside && /^      }$/ { inside = 0 }
    file == 2 { print }' "$views/$slow" "$views/$fast" > "$work/case/$fast"
check_spoiled "$views/$fast" "$work/case/$fast"
expect mixed_corners "minimum_period .* ns fast, not under"

# Liberty cut short
fresh
spoil $slow head -c 200000
expect liberty_short "unparsed Liberty\|ends inside a group"

# netlist without one memory
fresh
spoil $design.v sed 's/\\u_rx\.u_macro /\\u_spare.u_macro /'
expect netlist_memory "0 macro instances under u_rx"

# a view missing
fresh
rm "$work/case/$design.sdc"
expect sdc_missing "sdc: .*No such file"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
