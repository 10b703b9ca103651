#!/usr/bin/env bash
# usage: scripts/test_scan_flush.sh WORK NETLIST SCAN_FLUSH_ARGUMENTS...
# The scan flush must fail on a copy of the netlist with the scan inputs of two flip-flops swapped between
# chains 2 and 5, and on a missing netlist. The routed netlist itself is checked by the scan flush target.
set -uo pipefail

work=$1
netlist=$2
shift 2
mkdir -p "$work"

# the 100th flip-flop from scan_out of chain 2 and the 900th of chain 5 take each other's scan input
python3 - "$netlist" "$work/swapped.v" <<'PY'
import re
import sys
sys.path.insert(0, "scripts")
import scan_flush

source, target = sys.argv[1:]
drivers, flops = scan_flush.read_netlist(source)
chains = scan_flush.trace_chains(drivers, flops)
first, second = chains[2][4][99], chains[5][4][899]
text = open(source).read()
scan_pin = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")
blocks = {}
for match in scan_flush.INSTANCE.finditer(text):
    if scan_flush.net_name(match.group(2)) in (first, second):
        blocks[scan_flush.net_name(match.group(2))] = match
if len(blocks) != 2:
    sys.exit("test: the two flip-flops are not in the netlist")
connection = {name: scan_pin.search(match.group(0)).group(0) for name, match in blocks.items()}
pieces = []
end = 0
for name, match in sorted(blocks.items(), key=lambda item: item[1].start()):
    other = second if name == first else first
    pieces.append(text[end:match.start()])
    pieces.append(match.group(0).replace(connection[name], connection[other]))
    end = match.end()
pieces.append(text[end:])
open(target, "w").write("".join(pieces))
print(f"test: swapped the scan inputs of {first} (chain 2) and {second} (chain 5)")
PY
[ $? -eq 0 ] || exit 1

python3 scripts/scan_flush.py --netlist "$work/swapped.v" --work "$work/swapped" "$@" > "$work/swapped.log" 2>&1
status=$?
grep -E '^chain|^structure|^scan flush' "$work/swapped.log"
if [ $status -eq 0 ] || [ "$(grep -c '^chain [25] .*FAIL$' "$work/swapped.log")" -ne 2 ]; then
    echo "test: the scan flush does not fail chains 2 and 5 with swapped scan inputs"
    exit 1
fi

python3 scripts/scan_flush.py --netlist "$work/no_such.v" --work "$work/missing" "$@" > "$work/missing.log" 2>&1
status=$?
tail -1 "$work/missing.log"
if [ $status -eq 0 ]; then
    echo "test: the scan flush passes without its netlist"
    exit 1
fi
echo "test: the scan flush fails a netlist with two scan inputs swapped and a missing netlist"
