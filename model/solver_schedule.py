import argparse
import random
import re
import sys

ROWS = 8
ANTENNAS = 2
SLOTS = 2
RECIPROCAL_DEPTH = 4
FIRST_ISSUE = 2
ISSUE_DELAY = 2
STUCK_CYCLE = 400

# cycles from the issue of an op's last term to the write of its result
SUM_WRITE = 4
SCALING_WRITE = 3

# a written result is read from the bank two cycles later, or one cycle earlier from the own lane
BANK_READ = 2

# seed 102 gave the earliest last estimate of seeds 1 to 300 at two lanes, and none of them beat the plain priorities at three
SEEDS = {2: 102, 3: None}
JITTER = 1.5

INPUTS = ("diag_in", "off_in", "b")
MARKER = re.compile(r"^\s*// written by model/solver_schedule\.py (\d+)\s*$")


class Sum:
    def __init__(self, name, kind, start, terms, destination):
        self.name = name
        self.kind = kind
        self.start = start
        self.terms = terms
        self.destination = destination
        self.lane = None
        self.slot = None
        self.next = 0


class Scaling:
    def __init__(self, name, kind, row, source, column, destination):
        self.name = name
        self.kind = kind
        self.row = row
        self.source = source
        self.column = column
        self.destination = destination


def make_operations():
    sums = []
    scalings = []

    # factorization
    for j in range(1, ROWS):
        terms = [(("l", j, k), ("l", j, k), ("d", k)) for k in range(j)]
        sums.append(Sum(f"D{j}", "diagonal", ("diag_in", j), terms, ("d", j)))
        for i in range(j + 1, ROWS):
            terms = [(("l", i, k), ("l", j, k), ("d", k)) for k in range(j)]
            sums.append(Sum(f"O{i}{j}", "factor", ("off_in", i, j), terms, ("partial", i, j)))
    for j in range(ROWS):
        for i in range(j + 1, ROWS):
            source = ("off_in", i, 0) if j == 0 else ("partial", i, j)
            scalings.append(Scaling(f"S{i}{j}", "factor", i, source, j, ("l", i, j)))

    # substitution
    for a in range(ANTENNAS):
        for i in range(1, ROWS):
            terms = [(("l", i, k), ("b", a, 0) if k == 0 else ("u", a, k), None) for k in range(i)]
            sums.append(Sum(f"U{a}{i}", "forward", ("b", a, i), terms, ("u", a, i)))
        for i in range(ROWS):
            source = ("b", a, 0) if i == 0 else ("u", a, i)
            scalings.append(Scaling(f"Z{a}{i}", "diagonal", i, source, i, ("z", a, i)))
        for i in range(ROWS - 2, -1, -1):
            terms = [(("l", k, i), ("z", a, 7) if k == 7 else ("x", a, k), None) for k in range(i + 1, ROWS)]
            sums.append(Sum(f"X{a}{i}", "back", ("z", a, i), terms, ("x", a, i)))
    return sums, scalings


# smaller is more urgent
def base_priority(name):
    kind = name[0]
    if kind == "D":
        return (0, int(name[1]))
    if kind == "S":
        row, column = int(name[1]), int(name[2])
        return (0, column) if row == column + 1 else (2, column, row)
    if kind == "O":
        return (3, int(name[2]), int(name[1]))
    if kind == "X":
        return (0, -int(name[2]))
    if kind == "Z":
        return (1 if name[2] == "7" else 5, int(name[2]))
    return (4, int(name[2]), int(name[1]))


class Scheduler:
    def __init__(self, lanes):
        self.lanes = lanes
        self.sums, self.scalings = make_operations()
        generator = random.Random(SEEDS[lanes])
        for operation in self.sums + self.scalings:
            operation.priority = base_priority(operation.name)
            if SEEDS[lanes] is not None:
                jitter = generator.uniform(-JITTER, JITTER)
                operation.priority = (operation.priority[0] + jitter,) + operation.priority[1:]

        # d0 comes from the input bank, as if it were a sum written at cycle 1
        self.results = {("d", 0): ("sum", None, 1 - SUM_WRITE)}
        self.reciprocal_input = {0: 1}

        # a scaled z overwrites its u in place, after the last forward term that reads it
        self.readers = {}
        for operation in self.sums:
            for index, (_, key, _) in enumerate(operation.terms):
                if key[0] in ("u", "b"):
                    self.readers.setdefault(key, []).append((operation, index))

        self.open = [[None] * SLOTS for _ in range(self.lanes)]
        self.write_busy = set()
        self.table = {}

    def ready(self, key, lane, cycle, direct=True, bypass=True):
        if key[0] in INPUTS:
            return "bank"
        if key not in self.results:
            return None
        kind, source_lane, issue = self.results[key]
        write = issue + (SUM_WRITE if kind == "sum" else SCALING_WRITE)
        own = source_lane == lane
        if cycle >= write + BANK_READ:
            return "bank"
        if own and bypass and cycle == write + 1:
            return "acc" if kind == "sum" else "scaled"
        if own and direct and kind == "scaling" and cycle == write:
            return "scaling"
        return None

    def term_ready(self, operation, lane, cycle):
        first, second, diagonal = operation.terms[operation.next]
        tags = (
            self.ready(first, lane, cycle),
            self.ready(second, lane, cycle),
            self.ready(diagonal, lane, cycle, False, False) if diagonal else "none",
            self.ready(operation.start, lane, cycle, False, False) if operation.next == 0 else "none",
        )
        return None if None in tags else tags

    def scaling_ready(self, operation, lane, cycle):
        if operation.kind == "diagonal":
            for reader, index in self.readers.get(operation.source, []):
                if reader.next <= index:
                    return None
        source = self.ready(operation.source, lane, cycle)
        if source is None or operation.column not in self.reciprocal_input:
            return None
        reciprocal = self.reciprocal_input[operation.column] + RECIPROCAL_DEPTH
        # the reciprocal output goes straight into the operand register in the one cycle it is valid
        if cycle == reciprocal + 1:
            return (source, "pivot")
        if cycle >= reciprocal + 2:
            return (source, "ym")
        return None

    def known(self, key):
        return key is None or key[0] in INPUTS or key in self.results

    def candidates(self, lane, cycle, used):
        found = []
        for operation in self.open[lane]:
            if operation is None:
                continue
            tags = self.term_ready(operation, lane, cycle)
            last = operation.next == len(operation.terms) - 1
            if tags and last and (lane, cycle + SUM_WRITE) in self.write_busy:
                tags = None
            if tags:
                found.append((operation.priority, "term", operation, tags))

        for operation in self.scalings:
            tags = self.scaling_ready(operation, lane, cycle)
            if tags and (lane, cycle + SCALING_WRITE) in self.write_busy:
                tags = None
            if not tags or operation.name in used:
                continue
            # a pivot-column step stays on the lane that holds its row's diagonal sum
            # (seeded priorities are never exactly 0, so a seeded run skips this rule)
            if operation.kind == "factor" and operation.priority[0] == 0:
                diagonal = f"D{operation.row}"
                holders = [number for number in range(self.lanes)
                           if any(other is not None and other.name == diagonal for other in self.open[number])]
                if holders and holders[0] != lane:
                    continue
            found.append((operation.priority, "scaling", operation, tags))

        if None in self.open[lane]:
            for operation in self.sums:
                if operation.name in used:
                    continue
                tags = self.term_ready(operation, lane, cycle)
                if tags and len(operation.terms) == 1 and (lane, cycle + SUM_WRITE) in self.write_busy:
                    tags = None
                # only a diagonal sum may hold a slot while its last term is still unknown
                needed = operation.terms[:-1] if operation.kind == "diagonal" else operation.terms
                if tags and all(self.known(key) for term in needed for key in term):
                    found.append((operation.priority, "start", operation, tags))
        return found

    def issue(self, lane, cycle, what, operation, tags):
        if what == "scaling":
            self.scalings.remove(operation)
            self.results[operation.destination] = ("scaling", lane, cycle)
            self.write_busy.add((lane, cycle + SCALING_WRITE))
            self.table[(cycle, lane)] = ("scaling", operation, tags)
            return

        if what == "start":
            self.sums.remove(operation)
            operation.lane = lane
            slots = self.open[lane]
            if operation.kind == "diagonal" and slots[-1] is None:
                operation.slot = len(slots) - 1
            else:
                operation.slot = slots.index(None)
            slots[operation.slot] = operation
        self.table[(cycle, lane)] = ("term", operation, operation.next, tags)
        operation.next += 1
        if operation.next == len(operation.terms):
            self.open[lane][operation.slot] = None
            self.write_busy.add((lane, cycle + SUM_WRITE))
            self.results[operation.destination] = ("sum", lane, cycle)
            if operation.destination[0] == "d":
                self.reciprocal_input[operation.destination[1]] = cycle + SUM_WRITE

    def run(self):
        cycle = FIRST_ISSUE
        while self.sums or self.scalings or any(slot for slots in self.open for slot in slots):
            used = set()
            for lane in range(self.lanes):
                found = self.candidates(lane, cycle, used)
                if not found:
                    continue
                found.sort(key=lambda candidate: candidate[0])
                _, what, operation, tags = found[0]
                used.add(operation.name)
                self.issue(lane, cycle, what, operation, tags)
            cycle += 1
            if cycle > STUCK_CYCLE:
                left = [operation.name for operation in self.sums + self.scalings]
                raise SystemExit(f"no schedule by cycle {STUCK_CYCLE}, left: {' '.join(left)}")

    def written(self, key):
        kind, _, issue = self.results[key]
        return issue + (SUM_WRITE if kind == "sum" else SCALING_WRITE)

    def output_order(self):
        order = []
        cycle = 0
        for row in range(ROWS - 1, -1, -1):
            for antenna in range(ANTENNAS):
                key = ("x", antenna, row) if row < ROWS - 1 else ("z", antenna, row)
                cycle = max(cycle + 1, self.written(key) + 1)
                order.append((cycle, row, antenna))
        return order


# table text
def source_code(key, tag):
    own = {"acc": "OWN_ACC", "scaled": "OWN_SCALED", "scaling": "OWN_SCALING"}
    if tag in own:
        return own[tag]
    if key[0] in ("l", "partial", "off_in"):
        return f"from_l({key[1]}, {key[2]})"
    return f"from_v({key[1]}, {key[2]})"


def destination_code(key):
    if key[0] == "d":
        return f"to_d({key[1]})"
    if key[0] in ("l", "partial"):
        return f"to_l({key[1]}, {key[2]})"
    return f"to_v({key[1]}, {key[2]})"


def entry_text(entry):
    if entry[0] == "scaling":
        _, operation, (source, reciprocal) = entry
        if reciprocal == "pivot":
            multiplier, column, flags = "NO_SOURCE", 0, "PIVOT"
        else:
            multiplier, column, flags = f"from_ym({operation.column})", operation.column, "NONE"
        return (f"op_scale({source_code(operation.source, source)}, {multiplier}, {column}, "
                f"{destination_code(operation.destination)}, {flags})")

    _, operation, index, tags = entry
    first, second, diagonal = operation.terms[index]
    flags = []
    if index == 0:
        flags.append("FIRST")
    if index == len(operation.terms) - 1:
        flags.append("LAST")
    if operation.slot == 1:
        flags.append("SLOT1")
    function = {"diagonal": "op_factor", "factor": "op_factor", "forward": "op_forward", "back": "op_back"}[operation.kind]
    column = diagonal[1] if diagonal else 0
    return (f"{function}({source_code(first, tags[0])}, {source_code(second, tags[1])}, {column}, "
            f"{destination_code(operation.destination)}, {' | '.join(flags) or 'NONE'})")


def tables(lanes):
    scheduler = Scheduler(lanes)
    scheduler.run()
    indent = " " * 16
    operations = [f"{indent}{{2'd{lane}, 8'd{cycle - ISSUE_DELAY}}}: entry = {entry_text(scheduler.table[(cycle, lane)])};"
                  for cycle, lane in sorted(scheduler.table, key=lambda place: (place[1], place[0]))]
    outputs = [f"{indent}8'd{cycle - 1}: entry = out_entry({row}, {antenna});"
               for cycle, row, antenna in scheduler.output_order()]
    return [operations, outputs]


def read_tables(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"{path}: {error.strerror}")
    blocks = {}
    for number, line in enumerate(lines):
        match = MARKER.match(line)
        if not match:
            continue
        if number + 1 >= len(lines) or not lines[number + 1].strip().startswith("case ("):
            raise SystemExit(f"{path}:{number + 1}: the table comment is not followed by a case statement")
        block = []
        for entry in lines[number + 2:]:
            if entry.strip().startswith(("default", "endcase")):
                break
            block.append(entry)
        blocks.setdefault(int(match.group(1)), []).append(block)
    return blocks


def check(path, lane_counts):
    blocks = read_tables(path)
    failed = False
    for lanes in lane_counts:
        expected = tables(lanes)
        found = blocks.get(lanes, [])
        if len(found) != len(expected):
            print(f"{path}: {len(found)} tables marked for {lanes} lanes, expected {len(expected)}")
            failed = True
            continue
        for name, want, have in zip(("operation", "output"), expected, found):
            if want == have:
                print(f"{path}: {name} table for {lanes} lanes matches, {len(want)} entries")
                continue
            failed = True
            differing = next((index for index, (a, b) in enumerate(zip(want, have)) if a != b), min(len(want), len(have)))
            print(f"{path}: {name} table for {lanes} lanes differs at entry {differing + 1}")
            print(f"  generated: {want[differing].strip() if differing < len(want) else '(end)'}")
            print(f"  in file:   {have[differing].strip() if differing < len(have) else '(end)'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lanes", nargs="?", type=int, choices=sorted(SEEDS))
    parser.add_argument("--check", metavar="RTL")
    arguments = parser.parse_args()

    if arguments.check:
        lane_counts = [arguments.lanes] if arguments.lanes else sorted(SEEDS)
        sys.exit(check(arguments.check, lane_counts))
    if not arguments.lanes:
        parser.error("give the lane count")
    operations, outputs = tables(arguments.lanes)
    print("\n".join(operations))
    print()
    print("\n".join(outputs))


if __name__ == "__main__":
    main()
