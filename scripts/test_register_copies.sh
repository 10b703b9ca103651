#!/usr/bin/env bash
# usage: ODB=PLACED.odb scripts/test_register_copies.sh "ROUTER_RUN" WORK
# The register copy list must pass on the placed layout and fail on a copy of it in which every step and op
# register of the lanes above lane 0 is merged into its lane-0 copy, as synthesis would merge registers
# that are equal from reset, and on a missing database.
set -uo pipefail

runner=$1
work=$2
mkdir -p "$work"

RESULT="$work/clean.txt" $runner scripts/register_copies.tcl > "$work/clean.log" 2>&1
status=$?
tail -1 "$work/clean.log"
if [ $status -ne 0 ]; then
    echo "test: the register copy list fails on the placed layout"
    exit 1
fi

# lanes 1 and up hand their loads to lane 0
cat > "$work/merge.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set kept {}
set merged {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![regexp {^u_solver\.g_lane\\?\[([0-9]+)\\?\]\.(step|op)\\?\[([0-9]+)\\?\]} $name -> lane register bit]} continue
    if {$lane == 0} {
        dict set kept "$register $bit" $instance
    } else {
        lappend merged [list $register $bit $instance]
    }
}
set count 0
foreach entry $merged {
    lassign $entry register bit instance
    if {![dict exists $kept "$register $bit"]} { puts "merge: $register\[$bit\] has no lane-0 copy"; exit 1 }
    set target [[[dict get $kept "$register $bit"] findITerm Q] getNet]
    set source [[$instance findITerm Q] getNet]
    if {$target eq "NULL" || $source eq "NULL"} { puts "merge: [$instance getName] or its lane-0 copy has no output net"; exit 1 }
    foreach load [$source getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $target
    }
    foreach terminal [$instance getITerms] { $terminal disconnect }
    odb::dbInst_destroy $instance
    incr count
}
if {$count == 0} { puts "merge: no lane register was merged"; exit 1 }
write_db $::env(MERGED)
puts "merge: $count registers merged into lane 0"
TCL
MERGED="$work/merged.odb" $runner "$work/merge.tcl" > "$work/merge.log" 2>&1
status=$?
grep '^merge:' "$work/merge.log"
[ $status -eq 0 ] || exit 1

ODB="$work/merged.odb" RESULT="$work/merged.txt" $runner scripts/register_copies.tcl > "$work/merged.log" 2>&1
status=$?
rm -f "$work/merged.odb"
tail -1 "$work/merged.log"
if [ $status -eq 0 ] || ! tail -1 "$work/merged.txt" | grep -q 'FAIL: no copies of step, op were found'; then
    echo "test: the register copy list passes a layout whose lane registers are merged"
    exit 1
fi

ODB="$work/no_such.odb" RESULT="$work/missing.txt" $runner scripts/register_copies.tcl > "$work/missing.log" 2>&1
status=$?
tail -1 "$work/missing.log"
if [ $status -eq 0 ]; then
    echo "test: the register copy list passes without its database"
    exit 1
fi
echo "test: the register copy list passes the placed layout and fails merged lane registers and a missing database"
