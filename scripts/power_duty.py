#!/usr/bin/env python3
"""Load duty of every register group and work window of every unit over a testbench run."""

import argparse
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

FRAME = 170

# activity of each unit, sampled between edges
UNITS = {
    "builder": "b.sequencing | b.midrd_en | b.rxrd_en | (|b.midamble_valid_pipe) | (|b.rx_valid_pipe)"
               " | b.product_active | b.select_valid | b.multiply_valid | b.add_valid | b.write_valid"
               " | b.rx_last_request | b.rx_last_pipe",
    "normalizer": "n.select_valid | n.fetch_valid | n.loaded_valid | n.shifted_valid | (|n.rf_wr_en) | n.solv_start",
    "loader": "l.pa_men | l.second_read | (|l.arrive_valid) | l.feed_valid | (|l.u_recip.valid_pipe)"
              " | l.scaled_valid",
    "solver": "s.solv_start | s.start_delayed | (s.g_lane[0].step != 0) | (s.control_step != 0)"
              " | s.output_select[4] | s.sol_valid | (|s.u_recip.valid_pipe)",
    "lanes": "s.g_lane[0].issue | s.g_lane[1].issue | s.g_lane[0].u_lane.valid_1 | s.g_lane[1].u_lane.valid_1"
             " | s.g_lane[0].u_lane.valid_2 | s.g_lane[1].u_lane.valid_2 | s.g_lane[0].u_lane.valid_3"
             " | s.g_lane[1].u_lane.valid_3 | s.g_lane[0].u_lane.acc_valid | s.g_lane[1].u_lane.acc_valid"
             " | s.g_lane[0].op[30] | s.g_lane[1].op[30]",
    "output": "o.valid_q | (o.held_q != 0) | o.sol_valid",
    "intake": "i.ready_q | i.write_first_q | i.write_second_q | i.mem_men_q",
    "smoother": "m.capture_valid_q | m.update_valid_q | m.sweep_active_q | m.notice_en_q | (|m.port_men_q)",
}

# multiplier operands and the condition under which the product formed in the cycle is used
MULTIPLIERS = [
    ("builder partial products", "{b.a_i, b.a_q, b.b_i, b.b_q}", "b.select_valid"),
    ("lane 0 complex product", "{s.g_lane[0].a_operand, s.g_lane[0].b_operand}", "s.g_lane[0].issue"),
    ("lane 1 complex product", "{s.g_lane[1].a_operand, s.g_lane[1].b_operand}", "s.g_lane[1].issue"),
    ("lane 0 real scale", "{s.g_lane[0].u_lane.value_real_2[15:0], s.g_lane[0].u_lane.value_imag_2[15:0],"
     " s.g_lane[0].u_lane.scale_2}", "s.g_lane[0].u_lane.valid_2 && s.g_lane[0].u_lane.kind_2 == 2'd0"),
    ("lane 1 real scale", "{s.g_lane[1].u_lane.value_real_2[15:0], s.g_lane[1].u_lane.value_imag_2[15:0],"
     " s.g_lane[1].u_lane.scale_2}", "s.g_lane[1].u_lane.valid_2 && s.g_lane[1].u_lane.kind_2 == 2'd0"),
    ("solver reciprocal error", "{s.u_recip.normal_1, s.u_recip.seed_1}", "s.u_recip.valid_pipe[0]"),
    ("solver reciprocal refine", "{s.u_recip.seed_2, s.u_recip.error_2}", "s.u_recip.valid_pipe[1]"),
    ("loader reciprocal error", "{l.u_recip.normal_1, l.u_recip.seed_1}", "l.u_recip.valid_pipe[0]"),
    ("loader reciprocal refine", "{l.u_recip.seed_2, l.u_recip.error_2}", "l.u_recip.valid_pipe[1]"),
    ("loader noise product", "{l.noise_sample, l.u_recip.out_mantissa}", "l.u_recip.valid_pipe[3]"),
]

# read strobes on the macro pins, functional and test
READS = [
    ("u_rx", "i.mem_men_q && i.mem_ren_q"),
    ("u_midamble.u_mid0", "d.mem_men_q[0] && d.mem_ren_q[0]"),
    ("u_midamble.u_mid1", "d.mem_men_q[1] && d.mem_ren_q[1]"),
    ("u_midamble.u_mid2", "d.mem_men_q[2] && d.mem_ren_q[2]"),
    ("u_midamble.u_mid3", "d.mem_men_q[3] && d.mem_ren_q[3]"),
    ("u_prof0.a", "l.pa_men && l.pa_ren"),
    ("u_prof1.a", "l.pa_men && l.pa_ren"),
    ("u_prof0.b", "m.port_men_q[0] && m.port_ren_q[0]"),
    ("u_prof1.b", "m.port_men_q[1] && m.port_ren_q[1]"),
    ("bist", "t.bist_ren && (|t.bist_men_q)"),
]

SCOPES = {
    "b": "u_builder", "n": "u_normalizer", "l": "u_loader", "s": "u_solver", "o": "u_output",
    "i": "u_intake", "m": "u_smoother", "d": "u_midamble", "t": "u_memory_test", "c": "u_slot",
}


def fail(message):
    print(f"power_duty: {message}", file=sys.stderr)
    sys.exit(1)


def monitor_source(bench_top):
    dut = f"{bench_top}.dut"

    def expand(expression):
        return re.sub(r"\b([a-z])\.", lambda m: f"{dut}.{SCOPES[m.group(1)]}.", expression)

    lines = [
        "module power_monitor;",
        "    localparam int FRAME = %d;" % FRAME,
        "    integer handle;",
        "    string path;",
        "    longint edges = 0;",
        "    longint run_cycles = 0;",
        "    longint idle_cycles = 0;",
        "    longint bin_frames = 0;",
        "    longint prefix_frames = 0;",
    ]
    for name in UNITS:
        lines.append(f"    longint {name}_bin [FRAME];")
        lines.append(f"    longint {name}_prefix [FRAME];")
        lines.append(f"    longint {name}_outside = 0;")
        lines.append(f"    longint {name}_total = 0;")
    for index, (name, operands, used) in enumerate(MULTIPLIERS):
        lines.append(f"    logic [$bits({expand(operands)})-1:0] operand_{index}_last = '0;")
        lines.append(f"    longint operand_{index}_used = 0;")
        lines.append(f"    longint operand_{index}_unused = 0;")
        lines.append(f"    longint operand_{index}_cycles = 0;")
    for index, _ in enumerate(READS):
        lines.append(f"    longint read_{index} = 0;")
    lines.append("")
    lines.append("    initial begin")
    for name in UNITS:
        lines.append(f"        foreach ({name}_bin[k]) begin {name}_bin[k] = 0; {name}_prefix[k] = 0; end")
    lines.append("    end")
    lines.append("")
    lines.append(f"    always @(posedge {bench_top}.clk) edges++;")
    lines.append("")
    lines.append(f"    always @(negedge {bench_top}.clk) begin")
    lines.append(f"        automatic bit running = {dut}.u_slot.state == 2'd1;")
    lines.append(f"        automatic int offset = {dut}.u_slot.frame_timer;")
    lines.append(f"        automatic bit prefix = {dut}.u_slot.frame_prefix;")
    lines.append("        if (running) run_cycles++;")
    lines.append(f"        if (!running && !{dut}.u_slot.core_busy) idle_cycles++;")
    lines.append("        if (running && offset == 0) begin")
    lines.append("            if (prefix) prefix_frames++; else bin_frames++;")
    lines.append("        end")
    for name, expression in UNITS.items():
        lines.append(f"        if ({expand(expression)}) begin")
        lines.append(f"            {name}_total++;")
        lines.append("            if (!running || offset >= FRAME) " + f"{name}_outside++;")
        lines.append(f"            else if (prefix) {name}_prefix[offset]++;")
        lines.append(f"            else {name}_bin[offset]++;")
        lines.append("        end")
    for index, (name, operands, used) in enumerate(MULTIPLIERS):
        lines.append("        begin")
        lines.append(f"            automatic int changed = $countones({expand(operands)} ^ operand_{index}_last);")
        lines.append(f"            if ({expand(used)}) begin")
        lines.append(f"                operand_{index}_used += changed;")
        lines.append(f"                operand_{index}_cycles++;")
        lines.append("            end else begin")
        lines.append(f"                operand_{index}_unused += changed;")
        lines.append("            end")
        lines.append(f"            operand_{index}_last = {expand(operands)};")
        lines.append("        end")
    for index, (name, expression) in enumerate(READS):
        lines.append(f"        if ({expand(expression)}) read_{index}++;")
    lines.append("    end")
    lines.append("")
    lines.append("    final begin")
    lines.append('        if (!$value$plusargs("power_monitor=%s", path)) path = "power_monitor.tsv";')
    lines.append('        handle = $fopen(path, "w");')
    lines.append('        $fdisplay(handle, "edges\\t%0d", edges);')
    lines.append('        $fdisplay(handle, "run_cycles\\t%0d", run_cycles);')
    lines.append('        $fdisplay(handle, "idle_cycles\\t%0d", idle_cycles);')
    lines.append('        $fdisplay(handle, "bin_frames\\t%0d", bin_frames);')
    lines.append('        $fdisplay(handle, "prefix_frames\\t%0d", prefix_frames);')
    for name in UNITS:
        lines.append(f'        $fdisplay(handle, "active\\t{name}\\t%0d\\t%0d", {name}_total, {name}_outside);')
        lines.append("        for (int k = 0; k < FRAME; k++)")
        lines.append(f'            if ({name}_bin[k] != 0 || {name}_prefix[k] != 0)')
        lines.append(f'                $fdisplay(handle, "offset\\t{name}\\t%0d\\t%0d\\t%0d", k, {name}_bin[k], '
                     f'{name}_prefix[k]);')
    for index, (name, operands, used) in enumerate(MULTIPLIERS):
        lines.append(f'        $fdisplay(handle, "operands\\t{name}\\t%0d\\t%0d\\t%0d", operand_{index}_used, '
                     f'operand_{index}_unused, operand_{index}_cycles);')
    for index, (name, expression) in enumerate(READS):
        lines.append(f'        $fdisplay(handle, "reads\\t{name}\\t%0d", read_{index});')
    lines.append("        $fclose(handle);")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# RTL structure

def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", blank, text)
    return re.sub(r'"(?:[^"\\\n]|\\.)*"', blank, text)


def evaluate(expression, env):
    text = expression.strip()
    text = re.sub(r"\d+'[sS]?[dD](\d+)", r"\1", text)
    text = re.sub(r"\d+'[sS]?[hH]([0-9a-fA-F_]+)", lambda m: str(int(m.group(1).replace("_", ""), 16)), text)
    text = re.sub(r"\d+'[sS]?[bB]([01_]+)", lambda m: str(int(m.group(1).replace("_", ""), 2)), text)
    match = re.fullmatch(r"\(?(.+?)\)?\s*\?\s*(.+?)\s*:\s*(.+)", text)
    if match:
        return evaluate(match.group(2), env) if evaluate(match.group(1), env) else evaluate(match.group(3), env)
    text = text.replace("&&", " and ").replace("||", " or ").replace("!", " not ").replace(" not =", "!=")
    text = re.sub(r"\bnot\s*=", "!=", text)
    names = set(re.findall(r"[A-Za-z_]\w*", text)) - {"and", "or", "not"}
    if any(name not in env for name in names):
        raise ValueError(expression)
    try:
        return int(eval(text.replace("/", "//"), {"__builtins__": {}}, dict(env)))
    except Exception as error:
        raise ValueError(expression) from error


class Scope:
    def __init__(self, kind, label, parent, variable=None, start=None, bound=None, condition=None):
        self.kind = kind
        self.label = label
        self.parent = parent
        self.variable = variable
        self.start = start
        self.bound = bound
        self.condition = condition
        self.declarations = {}

    def chain(self):
        scopes = []
        scope = self
        while scope is not None:
            scopes.append(scope)
            scope = scope.parent
        return list(reversed(scopes))

    def path(self):
        parts = []
        for scope in self.chain()[1:]:
            parts.append(f"{scope.label}[*]" if scope.kind == "for" else scope.label)
        return ".".join(parts)

    def lookup(self, name):
        scope = self
        while scope is not None:
            if name in scope.declarations:
                return scope, scope.declarations[name]
            scope = scope.parent
        return None, None

    def copies(self, env):
        loops = []
        conditions = []
        for scope in self.chain()[1:]:
            if scope.kind == "for":
                loops.append(scope)
            else:
                conditions.append((scope.condition, len(loops)))
        total = 0
        ranges = []
        for loop in loops:
            ranges.append(range(evaluate(loop.start, env), evaluate(loop.bound, env)))
        for values in itertools.product(*ranges):
            local = dict(env)
            for loop, value in zip(loops, values):
                local[loop.variable] = value
            if all(condition_holds(condition, local) for condition, _ in conditions):
                total += 1
        return total


def condition_holds(condition, env):
    positive, negatives = condition
    if positive is not None and not evaluate(positive, env):
        return False
    return not any(evaluate(negative, env) for negative in negatives)


class Module:
    def __init__(self, name, path, text, start_line):
        self.name = name
        self.path = path
        self.text = text
        self.start_line = start_line
        self.env = {}
        self.ports = set()
        self.root = Scope("module", name, None)
        self.instances = []
        self.blocks = []
        self.types = {}


def declared_width(packed, env, types, type_name=None):
    if type_name and type_name in types:
        return types[type_name]
    if not packed:
        return 1
    match = re.fullmatch(r"\[(.+):(.+)\]", packed.strip())
    if not match:
        return None
    try:
        return abs(evaluate(match.group(1), env) - evaluate(match.group(2), env)) + 1
    except (ValueError, SyntaxError, NameError, ZeroDivisionError):
        return None


def parse_modules(path):
    text = strip_comments(path.read_text())
    modules = []
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        start_line = text.count("\n", 0, match.start()) + 1
        modules.append(Module(match.group(1), path, match.group(0), start_line))
    return modules


DECLARATION = re.compile(
    r"^\s*(?:logic|reg|bit|(\w+_t))\s*(signed\s*)?(\[[^\]]*\])?\s*(signed\s*)?(\w+)\s*(\[[^\]]*\])?\s*;")


def analyse_module(module, known):
    text = module.text
    lines = text.split("\n")

    header = text[:text.find(");")]
    for name in re.findall(r"\binput\s+(?:logic|wire|bit)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
        module.ports.add(name)
    for packed, name in re.findall(r"\boutput\s+(?:logic|reg|bit)?\s*(\[[^\]]*\])?\s*(\w+)", header):
        module.root.declarations[name] = (packed or None, None, None)
    for name, value in re.findall(r"\bparameter\s+(?:int|bit|logic)?\s*(\w+)\s*=\s*([^,\)\n]+)", header):
        try:
            module.env[name] = evaluate(value, module.env)
        except (ValueError, SyntaxError, NameError):
            pass

    for match in re.finditer(r"typedef\s+enum\s+logic\s*(\[[^\]]*\])?\s*\{[^}]*\}\s*(\w+)\s*;", text, flags=re.S):
        module.types[match.group(2)] = declared_width(match.group(1), module.env, {})

    scope = module.root
    index = 0
    while index < len(lines):
        line = lines[index]
        number = module.start_line + index
        stripped = line.strip()

        match = re.match(r"localparam\s+(?:int|bit|logic\s*(?:\[[^\]]*\])?)?\s*(\w+)\s*=\s*(.+?);", stripped)
        if match:
            try:
                module.env[match.group(1)] = evaluate(match.group(2), module.env)
            except (ValueError, SyntaxError, NameError, ZeroDivisionError):
                pass
            index += 1
            continue

        match = re.match(r"(always_ff|always_comb|always_latch|always|initial|final)\b", stripped)
        if match:
            end = block_end(lines, index)
            if match.group(1) == "always_ff":
                module.blocks.append(analyse_block(module, lines, index, end, scope))
            index = end + 1
            continue

        match = re.match(r"(function|task)\b", stripped)
        if match:
            closing = "end" + match.group(1)
            while index < len(lines) and not re.search(rf"\b{closing}\b", lines[index]):
                index += 1
            index += 1
            continue

        match = re.match(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\w+\s*<\s*([^;]+);[^)]*\)\s*begin\s*:\s*(\w+)",
                         stripped)
        if match:
            scope = Scope("for", match.group(4), scope, match.group(1), match.group(2), match.group(3))
            index += 1
            continue

        match = re.match(r"if\s*\((.*)\)\s*begin\s*:\s*(\w+)", stripped)
        if match:
            scope = Scope("if", match.group(2), scope, condition=(match.group(1), []))
            index += 1
            continue

        match = re.match(r"end\s+else\s+if\s*\((.*)\)\s*begin\s*:\s*(\w+)", stripped)
        if match:
            previous = scope
            negatives = previous.condition[1] + [previous.condition[0]]
            scope = Scope("if", match.group(2), previous.parent, condition=(match.group(1), negatives))
            index += 1
            continue

        match = re.match(r"end\s+else\s+begin\s*:\s*(\w+)", stripped)
        if match:
            previous = scope
            negatives = previous.condition[1] + [previous.condition[0]]
            scope = Scope("if", match.group(1), previous.parent, condition=(None, negatives))
            index += 1
            continue

        if re.match(r"end\b", stripped) and scope.parent is not None:
            scope = scope.parent
            index += 1
            continue

        match = DECLARATION.match(line)
        if match:
            type_name, _, packed, _, name, unpacked = match.groups()
            scope.declarations[name] = (packed, unpacked, type_name)
            index += 1
            continue

        match = re.match(r"(\w+)\b", stripped)
        if match and match.group(1) in known:
            rest = "\n".join(lines[index:index + 40])
            found = re.match(r"\s*\w+\s+(\w+)\s*\(", rest) or re.search(r"\)\s*(\w+)\s*\(", rest)
            if found:
                module.instances.append((scope, match.group(1), found.group(1), number))
        index += 1


def block_end(lines, index):
    depth = 0
    seen = False
    for position in range(index, len(lines)):
        for word in re.findall(r"\b(begin|end)\b", lines[position]):
            depth += 1 if word == "begin" else -1
            seen = True
            if depth == 0:
                return position
        if not seen and position > index and lines[position].strip().endswith(";"):
            return position
    return len(lines) - 1


def analyse_block(module, lines, first, last, scope):
    header = lines[first]
    match = re.search(r"@\(\s*posedge\s+([\w\[\]]+)(?:\s+or\s+negedge\s+(\w+))?", header)
    clock = match.group(1) if match else "?"
    reset = match.group(2) if match else None
    clock_name = re.sub(r"\[.*", "", clock)
    block = {
        "line": module.start_line + first,
        "clock": clock,
        "gated": clock_name not in module.ports,
        "reset": reset,
        "reset_line": None,
        "scope": scope,
        "assignments": [],
    }
    reset_span = (0, -1)
    if reset:
        for position in range(first, last + 1):
            if re.search(rf"\bif\s*\(\s*!\s*{reset}\s*\)", lines[position]):
                block["reset_line"] = module.start_line + position
                reset_span = (position, block_end(lines, position))
                break
    for position in range(first, last + 1):
        if reset_span[0] <= position <= reset_span[1]:
            continue
        match = re.match(r"\s*(?:end\s+else\s+|else\s+)?(\w+)((?:\s*\[[^\]]*\])*)\s*<=", lines[position])
        if match:
            indices = re.findall(r"\[([^\]]*)\]", match.group(2))
            block["assignments"].append((module.start_line + position, match.group(1), indices))
    return block


def parts_written(module, block, name, indices):
    declaration_scope, declaration = block["scope"].lookup(name)
    if declaration is None:
        return None, None, "undeclared"
    packed, unpacked, type_name = declaration
    width = declared_width(packed, module.env, module.types, type_name)
    elements = 1
    if unpacked:
        size = unpacked.strip("[] ")
        try:
            if ":" in size:
                high, low = size.split(":")
                elements = abs(evaluate(high, module.env) - evaluate(low, module.env)) + 1
            else:
                elements = evaluate(size, module.env)
        except (ValueError, SyntaxError, NameError):
            return declaration_scope, None, f"size of {name}"
    parts = 1
    remaining = list(indices)
    if unpacked and remaining:
        parts *= elements
        remaining.pop(0)
    if remaining:
        select = remaining[0]
        if width is None:
            return declaration_scope, None, f"width of {name}"
        slice_match = re.match(r".*\+:\s*(.+)$", select)
        if slice_match:
            try:
                parts *= max(1, width // evaluate(slice_match.group(1), module.env))
            except (ValueError, SyntaxError, NameError):
                return declaration_scope, None, f"slice of {name}"
        elif ":" in select:
            high, low = select.split(":")
            try:
                parts *= max(1, width // (abs(evaluate(high, module.env) - evaluate(low, module.env)) + 1))
            except (ValueError, SyntaxError, NameError):
                return declaration_scope, None, f"slice of {name}"
        else:
            parts *= width
    return declaration_scope, parts, None


# coverage

def read_coverage(path):
    points = defaultdict(list)
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        fields = {}
        for field in re.finditer(r"\x01(\w+)\x02([^\x01]*)", match.group(1)):
            fields[field.group(1)] = field.group(2)
        if "f" not in fields or "l" not in fields:
            continue
        if fields.get("t") not in ("line", "branch") or fields.get("o", "").startswith("cond"):
            continue
        covered = set()
        for piece in fields.get("S", "").split(","):
            if not piece:
                continue
            if "-" in piece:
                low, high = piece.split("-")
                covered.update(range(int(low), int(high) + 1))
            else:
                covered.add(int(piece))
        points[os.path.realpath(fields["f"])].append({
            "line": int(fields["l"]),
            "kind": fields.get("o", ""),
            "lines": covered,
            "count": int(match.group(2)),
        })
    return points


def count_of_line(points, line):
    best = None
    for point in points:
        if line in point["lines"]:
            if best is None or len(point["lines"]) < len(best["lines"]):
                best = point
    return best


def block_count(points, block):
    total = None
    for point in points:
        if point["line"] == block["line"] and point["kind"] == "block":
            total = point["count"]
    if total is None or block["reset_line"] is None:
        return total
    for point in points:
        if point["line"] == block["reset_line"] and point["kind"] in ("if", "elsif"):
            return total - point["count"]
    return None


# hierarchy

def elaborate(modules, top):
    instances = []

    def walk(module, prefix, multiplicity):
        instances.append((prefix, module.name, multiplicity))
        for scope, child, name, _ in module.instances:
            if child not in modules or not modules[child].blocks and not modules[child].instances:
                continue
            path = ".".join(part for part in (prefix, scope.path(), name) if part)
            walk(modules[child], path, multiplicity * scope.copies(module.env))

    walk(modules[top], "", 1)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, type=Path, help="design.json with the file list")
    parser.add_argument("--source", required=True, type=Path, help="folder that holds the rtl/ and tb/ of the list")
    parser.add_argument("--build", required=True, type=Path, help="build folder (created)")
    parser.add_argument("--output", required=True, type=Path, help="load-duty table to write")
    parser.add_argument("--run-dir", type=Path, default=Path.cwd(),
                        help="folder the bench runs in, which holds tests/cases (default: current folder)")
    parser.add_argument("--memory-models", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog",
                        help="folder of the kit's SRAM simulation models")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period", default="7.512", help="clk period in ns for the bench")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep an existing build and run of the build folder")
    arguments = parser.parse_args()

    if not arguments.design.is_file():
        fail(f"no design description {arguments.design}")
    design = json.loads(arguments.design.read_text())
    source = arguments.source.resolve()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not (arguments.run_dir / "tests" / "cases").is_dir():
        fail(f"no tests/cases under {arguments.run_dir}")

    # files: the design's list, any module file of rtl/ that the list leaves out but the design instantiates
    listed = [source / name for name in design["files"]]
    for path in listed:
        if not path.is_file():
            fail(f"missing {path}")
    defined = set()
    for path in listed:
        defined.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    added = []
    for path in sorted((source / "rtl").glob("*.sv")):
        if path in listed:
            continue
        names = re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M)
        used = any(re.search(rf"^\s*{name}\b", listed_path.read_text(), flags=re.M)
                   for name in names for listed_path in listed)
        if used and not set(names) & defined:
            added.append(path)
    rtl_files = listed[:-1] + added + listed[-1:]
    bench = design["bench"]
    bench_files = [source / name for name in bench["files"]]
    gate_model = source / "tb" / "sg13g2_slgcp_1.v"
    models = []
    for macro in design.get("macros", []):
        models.append(arguments.memory_models / f"{macro}.v")
        kind = "1P" if "_1P_" in macro else "2P"
        models.extend(sorted(arguments.memory_models.glob(f"RM_IHPSG13_{kind}_core_behavioral_bm_bist*.v"))[:1])
    for path in models + [gate_model] + bench_files:
        if not path.is_file():
            fail(f"missing {path}")

    monitor = build / "power_monitor.sv"
    monitor.write_text(monitor_source(bench["top"]))
    binary = build / "obj" / "bench"
    coverage = build / "coverage.dat"
    monitor_table = build / "power_monitor.tsv"
    log = build / "run.log"
    if not (arguments.reuse and binary.exists()):
        command = ["verilator", "--binary", "--timing", "--coverage-line", "--timescale", bench.get("timescale", "1ns/1ps"),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
                   "-DFUNCTIONAL", "-j", str(arguments.threads), "--Mdir", str(build / "obj"), "--prefix", "Vbench",
                   "-o", "bench"]
        command += [str(path) for path in models + [gate_model] + rtl_files + bench_files + [monitor]]
        with open(build / "build.log", "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build)
        if result.returncode != 0 or not binary.exists():
            fail(f"build failed, see {build / 'build.log'}")
    if not (arguments.reuse and coverage.exists() and monitor_table.exists()):
        for path in (coverage, monitor_table):
            if path.exists():
                path.unlink()
        command = [str(binary), f"+test={arguments.test}", f"+period_ns={arguments.period}",
                   f"+verilator+coverage+file+{coverage}", f"+power_monitor={monitor_table}"]
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=arguments.run_dir)
        if result.returncode != 0 or "BENCH PASS" not in log.read_text():
            fail(f"bench run failed, see {log}")
    if not coverage.exists() or not monitor_table.exists():
        fail("the run left no coverage or monitor table")

    # monitor figures
    figures = {}
    offsets = defaultdict(dict)
    active = {}
    operands = []
    reads = []
    for line in monitor_table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "active":
            active[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "offset":
            offsets[fields[1]][int(fields[2])] = (int(fields[3]), int(fields[4]))
        elif fields[0] == "operands":
            operands.append((fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
        elif fields[0] == "reads":
            reads.append((fields[1], int(fields[2])))
        elif len(fields) == 2:
            figures[fields[0]] = int(fields[1])
    edges = figures.get("edges")
    if not edges:
        fail("the monitor counted no clk edges")

    # registers and their assignment counts
    modules = {}
    for path in rtl_files:
        for module in parse_modules(path):
            modules[module.name] = module
    for module in modules.values():
        analyse_module(module, set(modules))
    points = read_coverage(coverage)
    instances = elaborate(modules, design["top"])
    copies = defaultdict(int)
    for _, name, multiplicity in instances:
        copies[name] += multiplicity

    groups = {}
    problems = []
    for module in modules.values():
        file_points = points.get(os.path.realpath(module.path), [])
        for block in module.blocks:
            if not block["assignments"]:
                continue
            if block["gated"]:
                base = edges * copies[module.name] * block["scope"].copies(module.env)
            else:
                base = block_count(file_points, block)
            if not base:
                problems.append(f"{module.name} line {block['line']}: no count for the block")
                continue
            for line, name, indices in block["assignments"]:
                declaration_scope, parts, problem = parts_written(module, block, name, indices)
                if problem:
                    problems.append(f"{module.name} line {line}: {problem}")
                    continue
                point = count_of_line(file_points, line)
                count = point["count"] if point else base
                key = (module.name, ".".join(p for p in (declaration_scope.path(), name) if p))
                group = groups.setdefault(key, {"duty": 0.0, "lines": [], "clock": block["clock"],
                                                "gated": block["gated"], "base": base})
                group["duty"] += count / base / parts
                group["lines"].append(str(line))

    # write the table
    output = arguments.output
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as handle:
        command = shlex.join(["scripts/power_duty.py"] + sys.argv[1:])
        handle.write(f"# load duty of the register groups over +test={arguments.test}, written by {command}\n")
        handle.write("# record\tfields\n")
        for name in ("edges", "run_cycles", "idle_cycles", "bin_frames", "prefix_frames"):
            handle.write(f"figure\t{name}\t{figures.get(name, 0)}\n")
        for path in added:
            handle.write(f"note\tadded to the file list\t{path.name}\n")
        for prefix, name, multiplicity in instances:
            handle.write(f"instance\t{prefix or '.'}\t{name}\t{multiplicity}\n")
        for (module_name, register), group in sorted(groups.items()):
            for prefix, name, multiplicity in instances:
                if name != module_name:
                    continue
                path = ".".join(p for p in (prefix, register) if p)
                duty = min(1.0, group["duty"])
                clock = "gated" if group["gated"] else group["clock"]
                handle.write(f"group\t{path}\t{module_name}\t{duty:.6f}\t{clock}\t{copies[module_name]}\t"
                             f"{module_name}.sv:{','.join(group['lines'])}\n")
        for unit, (total, outside) in active.items():
            handle.write(f"active\t{unit}\t{total}\t{outside}\n")
            for offset in sorted(offsets[unit]):
                in_bins, in_prefix = offsets[unit][offset]
                handle.write(f"offset\t{unit}\t{offset}\t{in_bins}\t{in_prefix}\n")
        for name, used, unused, cycles in operands:
            handle.write(f"operands\t{name}\t{used}\t{unused}\t{cycles}\n")
        for port, count in reads:
            handle.write(f"reads\t{port}\t{count}\n")
        for problem in problems:
            handle.write(f"problem\t{problem}\n")
    print(f"power_duty: {len(groups)} register groups, {edges} clk edges, {len(problems)} problems; wrote {output}")
    if problems:
        for problem in problems:
            print(f"power_duty: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
