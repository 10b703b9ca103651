#!/usr/bin/env python3
"""Functional patch of the routed design: which registers, macro pins and ports the patched netlist drives with
other logic than the released one, and the cells that must join the layout to drive them."""
import argparse
import hashlib
import io
import random
import re
import sys

# gates whose inputs may be exchanged (not the ones with an inverted input, such as nand2b, whose pins differ), and
# groups of exchangeable pins in the and-or gates
SYMMETRIC = re.compile(r"^sg13g2_(nand|nor|and|or|xor|xnor)\d+_\d+$")
GROUPED = re.compile(r"^sg13g2_[ao]\d+[ao]i?")
# flip-flops, latches and clock gates; the hold delay cells (dlygate) pass their input on, as buffers do
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
PASSING = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


def read_lef(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins, blocks


def identifiers(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", text)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    modules = {}
    module = None
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        header = re.match(r"module\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if header:
            module = {"ports": [clean(p) for p in header.group(2).split(",")], "instances": [], "directions": {}}
            modules[header.group(1)] = module
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            if declaration.group(1) != "wire":
                for name in declaration.group(4).split(","):
                    if declaration.group(2) is None:
                        module["directions"][clean(name)] = declaration.group(1)
                        continue
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        module["directions"][f"{clean(name)}[{bit}]"] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"eco patch: assignments are not read ({statement[:60]})")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if instance and module is not None:
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
                if "'" in net:
                    raise SystemExit(f"eco patch: constant on {instance.group(2)}.{pin}")
                if net.startswith("{"):
                    bits = [clean(b) for b in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            module["instances"].append((instance.group(1), clean(instance.group(2)), connections))
            continue
        raise SystemExit(f"eco patch: unread statement in {path}: {statement[:80]}")
    return modules


def flatten(modules, top):
    cells = {}

    def expand(name, prefix, nets):
        for master, instance, connections in modules[name]["instances"]:
            mapped = {pin: nets.get(net, prefix + net) for pin, net in connections.items()}
            if master in modules:
                inner = {port: mapped[port] for port in modules[master]["ports"] if port in mapped}
                expand(master, prefix + instance + "/", inner)
            else:
                cells[prefix + instance] = (master, mapped)

    expand(top, "", {})
    return cells


def register_name(name):
    """a register's name without the cell kind that synthesis appends"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, path, top, pins, blocks):
        modules = read_netlist(path)
        self.cells = flatten(modules, top)
        self.ports = modules[top]["directions"]
        self.pins = pins
        self.blocks = blocks
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            if master not in pins:
                raise SystemExit(f"eco patch: no LEF for {master} ({name})")
            for pin, net in connections.items():
                direction = pins[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco patch: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.blocks or SEQUENTIAL.match(master):
            return "storage"
        if master in TIE:
            return "tie"
        if PASSING.match(master):
            return "buffer"
        return "logic"

    def signature(self, net):
        """a hash of the logic that drives the net, from registers, macros, ports and constants"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                if self.ports.get(current) == "input":
                    self.signatures[current] = "port:" + current
                else:
                    self.signatures[current] = "open:" + current
                stack.pop()
                continue
            name, pin = source
            master, connections = self.cells[name]
            kind = self.kind(name)
            if kind == "storage":
                self.signatures[current] = f"out:{register_name(name)}:{pin}"
                stack.pop()
                continue
            if kind == "tie":
                self.signatures[current] = "const:" + TIE[master]
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if self.pins[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            if kind == "buffer":
                self.signatures[current] = self.signatures[inputs["A"]]
            else:
                self.signatures[current] = hashlib.sha1(self.describe(master, inputs).encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def describe(self, master, inputs):
        function = re.sub(r"_\d+$", "", master)
        if SYMMETRIC.match(master):
            terms = sorted(self.signatures[n] for n in inputs.values())
        elif GROUPED.match(master):
            groups = {}
            for pin, n in inputs.items():
                groups.setdefault(re.sub(r"\d+$", "", pin), []).append(self.signatures[n])
            terms = [g + "=" + ",".join(sorted(s)) for g, s in sorted(groups.items())]
        else:
            terms = [p + "=" + self.signatures[n] for p, n in sorted(inputs.items())]
        return function + "(" + ";".join(terms) + ")"

    def endpoints(self):
        """every input of a register, clock gate or macro, and every output port, with the net that reaches it"""
        points = {}
        for name, (master, connections) in self.cells.items():
            if self.kind(name) != "storage":
                continue
            for pin, net in connections.items():
                if self.pins[master][pin] != "OUTPUT":
                    points[(register_name(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def read_functions(path):
    """output functions of the library's logic cells, as Python expressions on bit vectors"""
    functions = {}
    cell = pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1)
            if re.search(r"\b(IQ|IQN|int_\w+|CLK)\b", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def simulate(design, functions, nets, seed_words, preset=None):
    """values of the nets over random vectors, the same for every leaf of the same name in any design; preset gives
    some nets other values, as if other logic drove them"""
    values = dict(preset or {})
    mask = (1 << VECTORS) - 1
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            signature = design.signature(current)
            source = design.driver.get(current)
            kind = design.kind(source[0]) if source else None
            if source is None or kind in ("storage", "tie"):
                if signature.startswith("const:"):
                    values[current] = mask if signature.endswith("1") else 0
                else:
                    values[current] = seed_words(signature)
                stack.pop()
                continue
            name, pin = source
            master, connections = design.cells[name]
            inputs = {p: n for p, n in connections.items() if design.pins[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f"eco patch: no function for {master}.{pin}")
            scope = {p: values[n] for p, n in inputs.items()}
            scope["MASK"] = mask
            values[current] = eval(functions[master][pin], {}, scope) & mask
            stack.pop()
    return values


# ones with a chance of 1/2, 1/4, 3/4, 1/8, 7/8, 1/32, 31/32 and 1/2
DENSITIES = [(1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True), (1, False)]
BLOCK = 16384
VECTORS = BLOCK * len(DENSITIES)


def random_word(leaf):
    """the random values of a leaf (register output, macro output or input port), the same in every netlist"""
    generator = random.Random(hashlib.sha1(leaf.encode()).hexdigest())
    word = 0
    for terms, inverted in DENSITIES:
        block = (1 << BLOCK) - 1
        for _ in range(terms):
            block &= generator.getrandbits(BLOCK)
        if inverted:
            block ^= (1 << BLOCK) - 1
        word = (word << BLOCK) | block
    return word


class Patch:
    """cells and connections that give the layout the patched logic"""

    def __init__(self, patched, layout):
        self.patched = patched
        self.layout = layout
        self.cells = []
        self.made = {}
        self.count = 0
        self.layout_registers = {}
        for name in layout.cells:
            if layout.kind(name) == "storage":
                self.layout_registers[register_name(name)] = name
        self.layout_signals = {}
        for net, (name, pin) in layout.driver.items():
            if layout.kind(name) == "logic":
                self.layout_signals.setdefault(layout.signature(net), {"inst": name, "pin": pin})
        self.new_registers = {}

    def new_net(self):
        self.count += 1
        return f"eco1_net{self.count}"

    def reference(self, net):
        """the layout's net that carries what the patched netlist's net carries, made where needed"""
        if net in self.made:
            return self.made[net]
        signature = self.patched.signature(net)
        source = self.patched.driver.get(net)
        if signature.startswith("port:"):
            result = {"port": signature[5:]}
        elif signature.startswith("open:"):
            raise SystemExit(f"eco patch: {net} has no driver")
        elif source and self.patched.kind(source[0]) == "storage":
            name, pin = source
            register = register_name(name)
            if register in self.new_registers:
                result = {"net": self.new_registers[register]["outputs"][pin]}
            elif register in self.layout_registers:
                result = {"inst": self.layout_registers[register], "pin": pin}
            elif name in self.layout.cells:
                result = {"inst": name, "pin": pin}
            else:
                raise SystemExit(f"eco patch: {name} is neither in the layout nor new")
        elif signature.startswith("const:"):
            result = self.make(TIE_OF[signature[6:]], {}, "L_HI" if signature.endswith("1") else "L_LO")
            self.made[net] = result
        elif signature in self.layout_signals:
            result = dict(self.layout_signals[signature])
        else:
            name, pin = source
            master, connections = self.patched.cells[name]
            if self.patched.kind(name) == "buffer":
                result = self.reference(connections["A"])
            else:
                inputs = {p: self.reference(n) for p, n in connections.items() if self.patched.pins[master][p] != "OUTPUT"}
                result = self.make(master, inputs, pin)
        self.made[net] = result
        return result

    def make(self, master, inputs, output):
        net = self.new_net()
        self.cells.append({"name": net.replace("net", "cell"), "master": master, "inputs": inputs,
                           "output": {output: net}})
        return {"net": net}


TIE_OF = {"0": "sg13g2_tielo", "1": "sg13g2_tiehi"}


def passed(design, net):
    """the net ahead of any buffers and hold delay cells that drive it"""
    while True:
        source = design.driver.get(net)
        if not source or design.kind(source[0]) != "buffer":
            return net
        net = design.cells[source[0]][1]["A"]


def fan_in(design, net, depth, limit):
    """nets of the logic cone ahead of a net, nearest first, up to a depth of gates, buffers passed"""
    found = []
    level = [passed(design, net)]
    seen = set(level)
    for _ in range(depth):
        following = []
        for current in level:
            found.append(current)
            source = design.driver.get(current)
            if not source or design.kind(source[0]) != "logic":
                continue
            master, connections = design.cells[source[0]]
            for pin, net_in in sorted(connections.items()):
                if design.pins[master][pin] == "OUTPUT":
                    continue
                net_in = passed(design, net_in)
                if net_in not in seen:
                    seen.add(net_in)
                    following.append(net_in)
        level = following
        if len(found) >= limit:
            break
    return found[:limit]


def fan_out(design, net, limit):
    """the inputs of registers, clock gates and macros, and the output ports, that a net reaches through logic"""
    reached = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.ports.get(current) == "output":
            reached.add(("port", current))
        for name, pin in design.loads.get(current, []):
            if design.kind(name) == "storage":
                reached.add((register_name(name), pin))
                continue
            master, connections = design.cells[name]
            for out_pin, out_net in connections.items():
                if design.pins[master][out_pin] == "OUTPUT":
                    stack.append(out_net)
        if len(reached) > limit:
            return None
    return reached


def substitutions(patched, layout, functions, seed_words, changed, after, report):
    """Released nets of the layout that, driven by a net of the patched logic instead, give several changed
    endpoints their new function at once, so that the released logic behind them and its buffer tree stay: a
    register bank's load enable that changes, where synthesis gave every register of the bank a new multiplexer
    gate. A net qualifies where the vectors show that it mends two changed endpoints or more and changes no
    endpoint that the patch leaves as it was; endpoints that it reaches and does not mend get their own cone. The
    vectors decide which endpoints a net mends; only the equivalence check of the layout proves it."""
    layout_endpoints = layout.endpoints()
    registers = {register_name(n): n for n in layout.cells if layout.kind(n) == "storage"}
    wanted = {}

    def expected(key):
        if key not in wanted:
            wanted.update(simulate(patched, functions, [after[key]], seed_words))
        return wanted[after[key]]

    def patched_value(net):
        if net not in wanted:
            wanted.update(simulate(patched, functions, [net], seed_words))
        return wanted[net]

    candidates = {}
    for key in sorted(changed):
        register, pin = key
        if register == "port" or pin in ("CLK", "SCE", "SCD") or key not in layout_endpoints:
            continue
        layout_net = layout_endpoints[key]
        source = layout.driver.get(passed(layout, layout_net))
        if not source or layout.kind(source[0]) != "logic":
            continue
        goal = expected(key)
        for released_net in fan_in(layout, layout_net, 6, 40)[1:]:
            source = layout.driver.get(released_net)
            if not source or layout.kind(source[0]) != "logic":
                continue
            for patched_net in fan_in(patched, after[key], 6, 40):
                if patched.signature(patched_net).startswith(("const:", "open:")):
                    continue
                value = simulate(layout, functions, [layout_net], seed_words,
                                 {released_net: patched_value(patched_net)})[layout_net]
                if value == goal:
                    candidates.setdefault((released_net, patched.signature(patched_net)), (patched_net, set()))[1].add(key)
                    break

    chosen = {}
    mended = set()
    for (released_net, _), (patched_net, keys) in sorted(candidates.items(), key=lambda item: -len(item[1][1])):
        keys = keys - mended
        if len(keys) < 2 or released_net in chosen:
            continue
        reached = fan_out(layout, released_net, 4000)
        if reached is None:
            continue
        reached = {key for key in reached if key[1] not in ("CLK", "SCE", "SCD") and key in layout_endpoints
                   and key in after}
        preset = {net: patched_value(other) for net, other in chosen.items()}
        preset[released_net] = patched_value(patched_net)
        values = simulate(layout, functions, [layout_endpoints[key] for key in reached], seed_words, preset)
        mends = {key for key in reached if values[layout_endpoints[key]] == expected(key)}
        # An endpoint that the patch leaves as it was must not be reached at all: the vectors can show that it
        # changes, but not that it stays (trial e20 changed u_apb.frame_error_q, which they did not show).
        kept = {key for key in reached if key not in changed}
        if kept:
            print(f"substitution refused {released_net} by {patched_net}: it reaches {len(kept)} endpoints that "
                  f"stay as they were, such as {sorted(kept)[0]}", file=report)
            continue
        chosen[released_net] = patched_net
        mended |= {key for key in mends if key in changed}
        print(f"substitution {released_net} by {patched_net}: {len(reached)} endpoints reached, "
              f"{len([k for k in mends if k in changed])} changed ones mended", file=report)

    # every endpoint that the nets reach, judged with all of them in place
    preset = {net: patched_value(other) for net, other in chosen.items()}
    reached = set()
    for net in chosen:
        reached |= {key for key in fan_out(layout, net, 4000) if key in layout_endpoints and key in after
                    and key[1] not in ("CLK", "SCE", "SCD")}
    values = simulate(layout, functions, [layout_endpoints[key] for key in reached], seed_words, preset)
    mended = {key for key in reached if key in changed and values[layout_endpoints[key]] == expected(key)}
    broken = {key for key in reached if key not in changed}
    if broken:
        raise SystemExit(f"eco patch: the substitutions reach {len(broken)} endpoints that stay, such as {sorted(broken)[:3]}")
    return chosen, mended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", help="netlist of the released layout")
    parser.add_argument("--liberty", help="Liberty of the standard cells, for their functions")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="charente_ce")
    parser.add_argument("--out", help="the patch, as Tcl lists for the layout's script")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    pins, blocks = read_lef(arguments.lef)
    released = Design(arguments.released, arguments.top, pins, blocks)
    patched = Design(arguments.patched, arguments.top, pins, blocks)
    if not arguments.layout or not arguments.liberty:
        raise SystemExit("eco patch: --layout and --liberty are needed")
    layout = Design(arguments.layout, arguments.top, pins, blocks)

    before = released.endpoints()
    after = patched.endpoints()
    gone = sorted(set(before) - set(after))
    if gone:
        raise SystemExit(f"eco patch: the patched netlist loses {len(gone)} endpoints, such as {gone[:3]}")

    # Registers and macro pins whose logic differs, found by simulating both netlists on the same random values at
    # every register output, port and macro output. A difference that the vectors miss leaves the layout unlike the
    # patched netlist, which the equivalence check of the final layout then shows.
    functions = read_functions(arguments.liberty)
    random_words = {}

    # Vectors come in blocks of their own density of ones, so that decodes of a whole address or state, which
    # uniform values seldom hit, are reached too.
    def seed_words(leaf):
        if leaf not in random_words:
            random_words[leaf] = random_word(leaf)
        return random_words[leaf]

    common = [key for key in after if key in before]
    old_values = simulate(released, functions, [before[key] for key in common], seed_words)
    new_values = simulate(patched, functions, [after[key] for key in common], seed_words)
    changed = set()
    for key in common:
        if key[1] in ("CLK", "SCE", "SCD"):
            continue
        if old_values[before[key]] != new_values[after[key]]:
            changed.add(key)
    # The bits of a register or macro bus come from the same logic, so where one bit changes, every bit is taken
    # from the patched netlist, to cover a difference that the vectors reached on some bits only.
    buses = {(re.sub(r"\[\d+\]$", "", register), re.sub(r"\[\d+\]$", "", pin)) for register, pin in changed}
    for key in common:
        if key[1] in ("CLK", "SCE", "SCD"):
            continue
        if (re.sub(r"\[\d+\]$", "", key[0]), re.sub(r"\[\d+\]$", "", key[1])) in buses:
            changed.add(key)
    for key, net in after.items():
        if key in before and key not in changed:
            was = released.signature(before[key])
            now = patched.signature(net)
            if was.startswith("const:") and was != now:
                changed.add(key)
    added = sorted(set(after) - set(before))

    patch = Patch(patched, layout)
    registers = {}
    for register, pin in added:
        if register == "port":
            raise SystemExit(f"eco patch: new output port {pin}")
        full = [n for n in patched.cells if register_name(n) == register]
        if len(full) != 1:
            raise SystemExit(f"eco patch: new endpoint {register}.{pin} is no single cell")
        name = full[0]
        master, connections = patched.cells[name]
        if patched.kind(name) != "storage" or name in blocks:
            raise SystemExit(f"eco patch: new endpoint {register}.{pin} is no register")
        if register not in registers:
            outputs = {p: patch.new_net() for p, n in connections.items() if pins[master][p] == "OUTPUT"}
            registers[register] = {"name": name, "master": master, "outputs": outputs, "inputs": {}}
            patch.new_registers[register] = registers[register]

    # a new register is clocked from a port, through no gate
    for entry in registers.values():
        clock = patched.signature(patched.cells[entry["name"]][1]["CLK"])
        if not clock.startswith("port:"):
            raise SystemExit(f"eco patch: new register {entry['name']} is clocked by {clock}")
        entry["clock"] = clock[5:]

    substitution_report = io.StringIO()
    chosen, mended = substitutions(patched, layout, functions, seed_words, changed, after, substitution_report)
    # logic that a substituted net reaches computes something else from now on, and is not taken for the patch
    for net in chosen:
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = layout.driver.get(current)
            if source and layout.kind(source[0]) != "storage":
                signature = layout.signature(current)
                if patch.layout_signals.get(signature, {}).get("inst") == source[0]:
                    del patch.layout_signals[signature]
            for name, _ in layout.loads.get(current, []):
                if layout.kind(name) == "storage":
                    continue
                master, outputs = layout.cells[name]
                stack.extend(n for p, n in outputs.items() if pins[master][p] == "OUTPUT")

    connections = []
    reties = []
    for net, patched_net in chosen.items():
        reference = None
        for name, pin in layout.loads.get(net, []):
            if reference is None:
                reference = patch.reference(patched_net)
            connections.append({"inst": name, "pin": pin, "ref": reference})
    for entry in registers.values():
        for pin, net in patched.cells[entry["name"]][1].items():
            if pins[entry["master"]][pin] != "OUTPUT" and pin != "CLK":
                entry["inputs"][pin] = patch.reference(net)
    for register, pin in sorted(changed):
        if register == "port":
            raise SystemExit(f"eco patch: output port {pin} changes")
        if (register, pin) in mended:
            continue
        net = after[(register, pin)]
        if patched.signature(net) == "port:" + "clk" or patched.signature(net).startswith("port:") and pin.endswith("CLK"):
            # a clock pin of a macro joins the net of the macro's functional clock pin
            functional = pin.replace("BIST_", "")
            reference = {"inst": layout_name(layout, register), "pin": functional}
        elif patched.signature(net).startswith("const:") and register in blocks_in(layout):
            # A macro pin that its own tie cell holds at the other value gets the other tie cell in the same place,
            # so that its short wire stays; other tied pins share a tie cell that holds a pin of the same macro.
            value = patched.signature(net)[6:]
            own = layout.driver.get(layout.cells[register][1].get(pin))
            if own and layout.cells[own[0]][0] in TIE.keys() and len(layout.loads[layout.cells[register][1][pin]]) == 1:
                reties.append((own[0], TIE_OF[value]))
                continue
            reference = layout_tie(layout, register, value)
            if reference is None:
                reference = patch.reference(net)
        else:
            reference = patch.reference(net)
        connections.append({"inst": layout_name(layout, register, patch), "pin": pin, "ref": reference})

    with open(arguments.out, "w") as stream:
        print("# generated by flow/eco_patch.py from the released and the patched netlist", file=stream)
        print("set ::eco_registers {", file=stream)
        for entry in registers.values():
            outputs = " ".join(f"{{{p}}} {{{n}}}" for p, n in entry["outputs"].items())
            inputs = " ".join(f"{{{p}}} {tcl_reference(r)}" for p, r in entry["inputs"].items())
            print(f"    {{{{{entry['name']}}} {entry['master']} {entry['clock']} {{{outputs}}} {{{inputs}}}}}", file=stream)
        print("}", file=stream)
        print("set ::eco_cells {", file=stream)
        for cell in patch.cells:
            outputs = " ".join(f"{{{p}}} {{{n}}}" for p, n in cell["output"].items())
            inputs = " ".join(f"{{{p}}} {tcl_reference(r)}" for p, r in cell["inputs"].items())
            print(f"    {{{cell['name']} {cell['master']} {{{outputs}}} {{{inputs}}}}}", file=stream)
        print("}", file=stream)
        print("set ::eco_reties {", file=stream)
        for name, master in reties:
            print(f"    {{{{{name}}} {master}}}", file=stream)
        print("}", file=stream)
        print("set ::eco_connections {", file=stream)
        for connection in connections:
            print(f"    {{{{{connection['inst']}}} {{{connection['pin']}}} {tcl_reference(connection['ref'])}}}", file=stream)
        print("}", file=stream)

    report = open(arguments.report, "w")
    masters = {}
    for cell in patch.cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco patch: {len(changed)} endpoints changed, {len(registers)} new registers, {len(patch.cells)} new cells, "
          f"{len(connections)} pins reconnected, {len(reties)} tie cells of macro pins inverted in place, "
          f"{len(chosen)} released nets driven anew for {len(mended)} changed endpoints", file=report)
    report.write(substitution_report.getvalue())
    for register, pin in sorted(changed):
        print("changed", register, pin, file=report)
    for register in sorted(registers):
        print("new register", registers[register]["name"], registers[register]["master"], file=report)
    for master, count in sorted(masters.items()):
        print("new cells", master, count, file=report)
    report.close()
    print(open(arguments.report).readline().strip())


def blocks_in(layout):
    return {name for name, (master, _) in layout.cells.items() if master in layout.blocks}


def layout_tie(layout, macro, value):
    for pin, net in sorted(layout.cells[macro][1].items()):
        source = layout.driver.get(net)
        if source and layout.cells[source[0]][0] == TIE_OF[value]:
            return {"inst": source[0], "pin": source[1]}
    return None


def tcl_reference(reference):
    if "net" in reference:
        return f"{{net {{{reference['net']}}}}}"
    if "port" in reference:
        return f"{{port {{{reference['port']}}}}}"
    return f"{{inst {{{reference['inst']}}} {{{reference['pin']}}}}}"


def layout_name(layout, register, patch=None):
    if patch and register in patch.layout_registers:
        return patch.layout_registers[register]
    if register in layout.cells:
        return register
    for name in layout.cells:
        if register_name(name) == register:
            return name
    raise SystemExit(f"eco patch: {register} is not in the layout")


if __name__ == "__main__":
    main()
