#!/usr/bin/env python3
# ============================================================================
# eco11_cones.py  Release 1.1 cones and delta as a layout patch
# ============================================================================
"""Usage: eco11_cones.py --new SYNTH.v --old ROUTED.v --delta DELTA.v --lib CELLS.lib [--lib ...]
                      --patch PATCH.tcl --report REPORT.txt"""

import argparse
import ast
import random
import re
import subprocess
import sys
from collections import defaultdict

PREFIX = "eco11_"
GENERATED = re.compile(r"_\d+_")
SIMULATION_WORDS = 1024

# Points that take a hand-written local change instead of their whole new
# cone: the read data register and the unit clock gate.
LOCAL_POINTS = re.compile(r"u_regs\.ack_rdata\[\d+\]\$\w+/D|u_regs\.u_unit_gate\.u_cell/GATE")

# The patch changes one unit. Its pins that simulation finds unchanged are
# proved so by z3, because a decoded address is rarely hit at random.
PROVED_UNIT = re.compile(r"u_regs\.")

# Bit offsets in the read data of the delta's groups
READ_GROUPS = {"low": 0, "id": 8, "high": 16}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    return compile("-1" if text == "1" else text, "<liberty>", "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    if match.group(1) == "cell":
                        cell = cells.setdefault(match.group(2), {"outputs": {}, "inputs": set(), "state": False})
                        pin = None
                    else:
                        pin = match.group(2)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["state"] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    if match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    elif match.group(1) == "input":
                        cell["inputs"].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        cell["code"] = {}
        cell["text"] = {}
        for pin, function in cell["outputs"].items():
            if function and not re.search(r"\bI?QN?\b|int_", function):
                cell["code"][pin] = liberty_expression(function)
                text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
                cell["text"][pin] = {"1": "True", "0": "False"}.get(text, text)
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[().,;{}=\[\]:]|\S")


def statements(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            statement = []
        else:
            statement.append(token)


def pin_base(pin):
    return pin.split("[")[0]


def join_net(words):
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    if len(words) == 1:
        return words[0]
    raise ValueError(f"net {' '.join(words)} is not a plain bit")


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for words in statements(path):
            if not words or words[0] in ("module", "wire", "assign"):
                if words and words[0] == "assign":
                    raise ValueError(f"{path}: assign statements are not handled")
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_ports(words)
                continue
            master, name = words[0], words[1]
            pins = {}
            position = 3
            while position < len(words) and words[position] == ".":
                pin = words[position + 1]
                end = position + 3
                while words[end] != ")":
                    end += 1
                net_words = words[position + 3:end]
                if net_words and net_words[0] == "{":
                    bits = [word for word in " ".join(net_words[1:-1]).replace(" [ ", "[").replace(" ]", "]").split(" , ")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit.replace(" ", "")
                elif net_words:
                    pins[pin] = join_net(net_words)
                position = end + 1
                if position < len(words) and words[position] == ",":
                    position += 1
            self.instances[name] = (master, pins)
            if master not in cells:
                raise ValueError(f"{path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if pin_base(pin) in cells[master]["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def read_ports(self, words):
        direction = words[0]
        if words[1] == "[":
            high, low = int(words[2]), int(words[4])
            for name in words[6:]:
                if name == ",":
                    continue
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        else:
            for name in words[1:]:
                if name != ",":
                    self.ports[name] = direction


# ----------------------------------------------------------------------------
# Anchors and evaluation
# ----------------------------------------------------------------------------
def base_name(name):
    return name.split("$")[0]


def is_anchor(netlist, name, cells):
    """Registers, gates, macros and named cells are kept by name in layout."""
    master = netlist.instances[name][0]
    return cells[master]["state"] or not cells[master]["code"] or not GENERATED.fullmatch(name)


class Evaluator:
    """Bit-parallel values of nets from random values at the anchor outputs."""

    def __init__(self, netlist, cells, anchors, values):
        self.netlist = netlist
        self.cells = cells
        self.anchors = anchors
        self.values = values
        self.mask = (1 << SIMULATION_WORDS) - 1
        self.memo = {}

    def source_value(self, name, pin):
        key = (name, pin)
        if key not in self.values:
            self.values[key] = random.getrandbits(SIMULATION_WORDS)
        return self.values[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.memo[current] = 0
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            if name == "":
                self.memo[current] = self.source_value("", pin)
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            if name in self.anchors:
                if pin == "Q_N":
                    self.memo[current] = ~self.source_value(name, "Q") & self.mask
                else:
                    self.memo[current] = self.source_value(name, pin)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p in self.cells[master]["inputs"]}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(self.cells[master]["code"][pin], {}, scope) & self.mask
            stack.pop()
        return self.memo[net]


# ----------------------------------------------------------------------------
# Proof of the points that simulation found unchanged
# ----------------------------------------------------------------------------
def smt_of(node):
    if isinstance(node, ast.Expression):
        return smt_of(node.body)
    if isinstance(node, ast.Name):
        return f"${node.id}"
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    if isinstance(node, ast.UnaryOp):
        if isinstance(node.op, ast.USub):
            return "true"
        return f"(not {smt_of(node.operand)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt_of(node.left)} {smt_of(node.right)})"
    raise ValueError(f"no SMT form for {ast.dump(node)}")


class SmtCone:
    """Defines each net of a cone once, with anchors as shared constants."""

    def __init__(self, netlist, cells, anchors, tag, lines, constants):
        self.netlist = netlist
        self.cells = cells
        self.anchors = anchors
        self.tag = tag
        self.lines = lines
        self.constants = constants
        self.names = {}
        self.templates = {}

    def template(self, master, pin):
        if (master, pin) not in self.templates:
            tree = ast.parse(self.cells[master]["text"][pin].strip(), mode="eval")
            self.templates[(master, pin)] = smt_of(tree)
        return self.templates[(master, pin)]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            name, pin = self.netlist.driver.get(current, (None, None))
            if name is None:
                self.names[current] = "false"
            elif name == "" or name in self.anchors:
                key = (name, "Q" if pin == "Q_N" else pin)
                if key not in self.constants:
                    self.constants[key] = f"a{len(self.constants)}"
                    self.lines.append(f"(declare-const {self.constants[key]} Bool)")
                value = self.constants[key]
                self.names[current] = f"(not {value})" if pin == "Q_N" else value
            else:
                master, pins = self.netlist.instances[name]
                inputs = {p: n for p, n in pins.items() if p in self.cells[master]["inputs"]}
                missing = [n for n in inputs.values() if n not in self.names]
                if missing:
                    stack.extend(missing)
                    continue
                text = self.template(master, pin)
                for input_pin in sorted(inputs, key=len, reverse=True):
                    text = text.replace(f"${input_pin}", self.names[inputs[input_pin]])
                defined = f"{self.tag}{len(self.names)}"
                self.lines.append(f"(define-fun {defined} () Bool {text})")
                self.names[current] = defined
            stack.pop()
        return self.names[net]


def prove_unchanged(points, new, old, cells, new_anchors, old_anchors):
    """Returns the points that z3 finds different, given as (name, pin, new net, old net)."""
    lines = []
    constants = {}
    new_cone = SmtCone(new, cells, new_anchors, "s", lines, constants)
    old_cone = SmtCone(old, cells, old_anchors, "r", lines, constants)
    for name, pin, new_net, old_net in points:
        left = new_cone.net(new_net)
        right = old_cone.net(old_net)
        lines.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True, check=False)
    answers = result.stdout.split()
    if len(answers) != len(points) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco11_cones: the proof gave {len(answers)} answers for {len(points)} points: "
                 f"{result.stderr.strip()[:200]}")
    return [point for point, answer in zip(points, answers) if answer == "sat"]


def prove_patch(lines, points, new, old, cells, new_anchors, old_anchors):
    """Proves each changed point, as the patch wires it, equal to the new netlist."""
    smt = []
    constants = {}
    new_cone = SmtCone(new, cells, new_anchors, "s", smt, constants)
    old_cone = SmtCone(old, cells, old_anchors, "r", smt, constants)
    drivers = {}
    masters = {}
    inputs = defaultdict(dict)
    targets = {}
    for line in lines:
        words = split_line(line)
        if words[0] in ("cell", "flop", "gate"):
            masters[words[1]] = words[2]
        elif words[0] == "pin":
            name, pin, reference = words[1], words[2], words[3:]
            master = masters[name]
            if pin in cells[master]["outputs"]:
                drivers[reference[1]] = (name, pin)
            else:
                inputs[name][pin] = reference
        elif words[0] == "rewire":
            targets[f"{words[1]}/{words[2]}"] = words[3:]
    names = {}

    def expression(reference):
        key = tuple(reference)
        if key in names:
            return names[key]
        kind = reference[0]
        if kind == "tree" and reference[1] == "port":
            value = new_cone.net(reference[2])
        elif kind == "tree":
            value = new_cone.net(new.instances[reference[2]][1][reference[3]])
        elif kind == "dbpin":
            value = old_cone.net(old.instances[reference[1]][1][reference[2]])
        else:
            name, pin = drivers[reference[1]]
            master = masters[name]
            if master not in cells or cells[master]["state"]:
                value = new_cone.net(new.instances[name][1][pin])
            else:
                text = new_cone.template(master, pin)
                for input_pin in sorted(inputs[name], key=len, reverse=True):
                    text = text.replace(f"${input_pin}", expression(inputs[name][input_pin]))
                value = f"p{len(names)}"
                smt.append(f"(define-fun {value} () Bool {text})")
        names[key] = value
        return value

    for point in points:
        name, pin = point.rsplit("/", 1)
        if point not in targets:
            return [point]
        left = new_cone.net(new.instances[name][1][pin])
        right = expression(targets[point])
        smt.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(smt) + "\n",
                            capture_output=True, text=True, check=False)
    answers = result.stdout.split()
    if len(answers) != len(points) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco11_cones: the proof of the patch gave {len(answers)} answers for {len(points)} points")
    return [point for point, answer in zip(points, answers) if answer == "sat"]


def split_line(line):
    """Words of a patch line, with braced names as one word."""
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]



# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, new, old, cells):
        self.new = new
        self.old = old
        self.cells = cells
        self.lines = []
        self.copied = {}
        self.net_names = {}
        self.count = 0
        self.kinds = defaultdict(int)

    def new_cell(self, master, label=""):
        self.count += 1
        self.kinds[master] += 1
        return f"{PREFIX}{label}{self.count}"

    def reference(self, net):
        """Where a net of the new netlist comes from in the layout."""
        if net in self.net_names:
            return self.net_names[net]
        name, pin = self.new.driver.get(net, (None, None))
        if name is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        if name == "":
            reference = f"tree port {pin}"
        elif name in self.old.instances and not GENERATED.fullmatch(name):
            reference = f"tree pin {{{name}}} {pin}"
        elif name in self.new_anchors:
            reference = f"new {self.flop_net(name, pin)}"
        else:
            reference = f"new {self.copy_cell(name, net)}"
        self.net_names[net] = reference
        return reference

    def flop_net(self, name, pin):
        return f"{PREFIX}{base_name(name)}_{pin}".replace(".", "_").replace("[", "_").replace("]", "")

    def copy_cell(self, name, output_net):
        master, pins = self.new.instances[name]
        if name in self.copied:
            return self.copied[name][1][output_net]
        outputs = {}
        cell_name = self.new_cell(master)
        for pin, net in pins.items():
            if pin in self.cells[master]["outputs"]:
                outputs[net] = f"{cell_name}_{pin}"
        self.copied[name] = (cell_name, outputs)
        self.lines.append(f"cell {cell_name} {master} {{{name}}}")
        for pin, net in pins.items():
            if pin in self.cells[master]["outputs"]:
                self.lines.append(f"pin {cell_name} {pin} new {outputs[net]}")
        for pin, net in pins.items():
            if pin not in self.cells[master]["outputs"]:
                self.lines.append(f"pin {cell_name} {pin} {self.reference(net)}")
        return outputs[output_net]


def main():
    parser = argparse.ArgumentParser(description="Write the layout patch of release 1.1.")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed release database")
    parser.add_argument("--delta", required=True, help="synthesized local change")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    random.seed(11)

    cells = read_liberty(args.lib)
    new = Netlist(args.new, cells)
    old = Netlist(args.old, cells)
    report = []

    # ------------------------------------------------------------------------
    # Anchors
    # ------------------------------------------------------------------------
    new_anchors = {name for name in new.instances if is_anchor(new, name, cells)}
    old_anchors = {name for name in old.instances if not GENERATED.fullmatch(name) and
                   (cells[old.instances[name][0]]["state"] or name in new_anchors)}
    added = sorted(name for name in new_anchors if name not in old.instances)
    for name in new_anchors:
        if name not in added and not cells[new.instances[name][0]]["state"] and \
                new.instances[name][0] != old.instances[name][0]:
            report.append(f"note {name} is {new.instances[name][0]} in the new netlist, "
                          f"{old.instances[name][0]} in layout")
    removed = sorted(name for name in old_anchors if name not in new_anchors
                     and cells[old.instances[name][0]]["state"])
    if removed:
        sys.exit(f"eco11_cones: {len(removed)} registers of the layout are gone, such as {removed[0]}")
    added_flops = [name for name in added if "Q" in cells[new.instances[name][0]]["outputs"]]
    added_gates = [name for name in added if "GCLK" in cells[new.instances[name][0]]["outputs"]]
    if len(added_flops) + len(added_gates) != len(added):
        sys.exit("eco11_cones: a new named cell is neither register nor clock gate")

    # ------------------------------------------------------------------------
    # Changed points, by random simulation of each cone
    # ------------------------------------------------------------------------
    values = {}
    new_eval = Evaluator(new, cells, new_anchors, values)
    old_eval = Evaluator(old, cells, old_anchors, values)
    changed = []
    to_prove = []
    compared = 0
    for name in sorted(new_anchors):
        if name in added:
            continue
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin_base(pin) not in cells[master]["inputs"]:
                continue
            old_net = old.instances[name][1].get(pin)
            if old_net is None:
                sys.exit(f"eco11_cones: {name}/{pin} is open in layout")
            compared += 1
            if new_eval.net(net) != old_eval.net(old_net):
                changed.append(f"{name}/{pin}")
            elif PROVED_UNIT.match(name):
                to_prove.append((name, pin, net, old_net))
    report.append(f"compared {compared} input pins of {len(new_anchors) - len(added)} kept cells "
                  f"by random simulation")
    found = prove_unchanged(to_prove, new, old, cells, new_anchors, old_anchors)
    report.append(f"proved {len(to_prove) - len(found)} of {len(to_prove)} pins in the changed unit unchanged")
    changed.extend(f"{name}/{pin}" for name, pin, _, _ in found)
    for point in changed:
        kind = "local" if LOCAL_POINTS.fullmatch(point) else "cone"
        report.append(f"changed {kind} {point}")

    patch = Patch(new, old, cells)
    patch.new_anchors = set(added)

    # ------------------------------------------------------------------------
    # New registers and gates
    # ------------------------------------------------------------------------
    scan_master = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
    for name in added_flops + added_gates:
        master, pins = new.instances[name]
        kind = "gate" if name in added_gates else "flop"
        layout_master = master if kind == "gate" else scan_master[master]
        patch.lines.append(f"{kind} {{{name}}} {layout_master}")
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                patch.lines.append(f"pin {{{name}}} {pin} new {patch.flop_net(name, pin)}")
        if kind == "flop":
            # The scan twin's enable, as the scan stage ties it
            patch.lines.append(f"pin {{{name}}} SCE tree port scan_en")
    for name in added_flops + added_gates:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin in cells[master]["outputs"]:
                continue
            reference = patch.reference(net)
            patch.lines.append(f"pin {{{name}}} {pin} {reference}")

    # ------------------------------------------------------------------------
    # Whole cones of changed points
    # ------------------------------------------------------------------------
    for point in changed:
        if LOCAL_POINTS.fullmatch(point):
            continue
        name, pin = point.rsplit("/", 1)
        net = new.instances[name][1][pin]
        patch.lines.append(f"rewire {{{name}}} {pin} {patch.reference(net)}")

    # ------------------------------------------------------------------------
    # Local delta
    # ------------------------------------------------------------------------
    delta = Netlist(args.delta, cells)
    local = [point for point in changed if LOCAL_POINTS.fullmatch(point)]
    delta_outputs = {}
    for port, direction in delta.ports.items():
        if direction == "output":
            delta_outputs[port] = None
    delta_nets = {}

    def delta_reference(net):
        if net in delta_nets:
            return delta_nets[net]
        name, pin = delta.driver[net]
        if name == "":
            reference = delta_input(pin)
        else:
            master, pins = delta.instances[name]
            cell_name = patch.new_cell(master, "delta_")
            patch.lines.append(f"cell {cell_name} {master} {{delta {name}}}")
            outputs = {}
            for cell_pin, cell_net in pins.items():
                if cell_pin in cells[master]["outputs"]:
                    outputs[cell_net] = f"new {cell_name}_{cell_pin}"
                    delta_nets[cell_net] = outputs[cell_net]
                    patch.lines.append(f"pin {cell_name} {cell_pin} new {cell_name}_{cell_pin}")
            for cell_pin, cell_net in pins.items():
                if cell_pin not in cells[master]["outputs"]:
                    patch.lines.append(f"pin {cell_name} {cell_pin} {delta_reference(cell_net)}")
            reference = outputs[net]
        delta_nets[net] = reference
        return reference

    registers = {base_name(name): name for name in new.instances if "$" in name}

    def delta_input(port):
        """The old_ groups and old_enable take the layout's present nets."""
        match = re.fullmatch(r"old_(\w+)\[(\d+)\]", port)
        if match:
            flop = registers[f"u_regs.ack_rdata[{READ_GROUPS[match.group(1)] + int(match.group(2))}]"]
            return f"dbpin {{{flop}}} D"
        if port == "old_enable":
            return "dbpin {u_regs.u_unit_gate.u_cell} GATE"
        if port == "rst_n":
            return "tree pin {u_reset_core.u_bypass} X"
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        register = f"{match.group(1)}[{match.group(2)}]" if match else port
        for unit in ("u_regs", "u_axi", "u_scorer"):
            flop = registers.get(f"{unit}.{register}")
            if flop:
                break
        else:
            sys.exit(f"eco11_cones: no register for delta input {port}")
        reference = patch.reference(new.instances[flop][1]["Q"])
        if "_PN1_" in flop or "_PP1_" in flop:
            # Such a register holds the complement of its value.
            cell_name = patch.new_cell("sg13g2_inv_1", "delta_")
            patch.lines.append(f"cell {cell_name} sg13g2_inv_1 {{inverted {flop}}}")
            patch.lines.append(f"pin {cell_name} Y new {cell_name}_Y")
            patch.lines.append(f"pin {cell_name} A {reference}")
            reference = f"new {cell_name}_Y"
        return reference

    served = []
    for port in delta_outputs:
        match = re.fullmatch(r"new_(\w+)\[(\d+)\]", port)
        if match:
            bit = READ_GROUPS[match.group(1)] + int(match.group(2))
            point = f"{registers[f'u_regs.ack_rdata[{bit}]']}/D"
        elif port == "new_enable":
            point = "u_regs.u_unit_gate.u_cell/GATE"
        else:
            sys.exit(f"eco11_cones: delta output {port} serves no point")
        name, pin = point.rsplit("/", 1)
        patch.lines.append(f"rewire {{{name}}} {pin} {delta_reference(port)}")
        served.append(point)
    missing = sorted(set(local) - set(served))
    if missing:
        sys.exit(f"eco11_cones: the delta leaves {len(missing)} changed points, such as {missing[0]}")
    for point in sorted(set(served) - set(local)):
        report.append(f"note the delta drives {point}, which random simulation found unchanged")

    # ------------------------------------------------------------------------
    # Proof of the patch
    # ------------------------------------------------------------------------
    # Each changed point, through the copied cones, the delta and the layout's
    # old nets, must equal its function in the new netlist.
    wrong = prove_patch(patch.lines, changed, new, old, cells, new_anchors, old_anchors)
    if wrong:
        sys.exit(f"eco11_cones: the patch leaves {len(wrong)} points unlike the new netlist, such as {wrong[0]}")
    report.append(f"proved the {len(changed)} changed points of the patch equal to the new netlist")

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    report.append(f"new registers {len(added_flops)}, new clock gates {len(added_gates)}")
    delta_cells = sum(1 for line in patch.lines if line.startswith("cell") and re.search(r" \{(delta|inverted) ", line))
    report.append(f"copied cells {len(patch.copied)}, delta cells {delta_cells}")
    for master, count in sorted(patch.kinds.items()):
        report.append(f"cells {master} {count}")
    with open(args.patch, "w") as output:
        output.write("\n".join(patch.lines) + "\n")
    with open(args.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
