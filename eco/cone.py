#!/usr/bin/env python3
# Lists the gates that the target registers' new next-state logic needs
# beyond what the released netlist already computes. eco/functional.tcl
# builds the gates that are listed.
#
# A net of the new netlist is taken from the released one where a released
# net has the same values over random and biased stimulus of the cut points
# (registers, macros and ports, which both netlists name alike), or the
# inverse through one inverter. Nets with few ones or few zeros are never
# matched, because such stimulus cannot tell them apart. The match is a
# candidate only: the equivalence check of the final netlist against the new
# one proves it.

import argparse
import glob
import gzip
import random
import subprocess
import tempfile
import json
import re
import sys
from collections import defaultdict, deque

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


def fail(message):
    print(f"cone: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def base_name(instance):
    # Yosys appends the flop's cell type to a register's name ($_SDFFE_PN0P_).
    return instance.split("$", 1)[0]


# NETLIST
def read_netlist(path, macro_outputs):
    text = open(path).read()
    start = text.find("module huron_bge")
    if start < 0:
        fail(f"{path}: no module huron_bge")
    body = re.sub(r"\(\*.*?\*\)", "", text[start:text.find("endmodule", start)], flags=re.S)
    inputs = set()
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        head = words[0]
        if head == "input":
            match = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            name = net_name(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
            continue
        if head in ("module", "output", "wire", "inout"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s?|[^;]+)$", statement)
            if not match:
                fail(f"unparsed assign: {statement[:120]}")
            left, right = net_name(match.group(1)), net_name(match.group(2))
            if ":" in left or "{" in left or ":" in right or "{" in right:
                fail(f"vector assign not handled: {statement[:120]}")
            aliases[left] = right
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        master, instance, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*)\)", pins, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [item.strip() for item in net.strip("{} \n").split(",")]
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = net_name(bit)
            elif net:
                connections[pin] = net_name(net)
        cells[instance] = (master, connections)
    return inputs, cells, aliases


def resolve(name, aliases):
    seen = set()
    while name in aliases:
        if name in seen:
            fail(f"assign loop at {name}")
        seen.add(name)
        name = aliases[name]
    return name


def is_output(master, pin, macro_outputs):
    if master in macro_outputs:
        return pin in macro_outputs[master]
    return pin in OUTPUT_PINS



# CELL FUNCTIONS
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()]|[01]|\S", text)
    python = []
    verilog = []
    for token in tokens:
        if token == "!":
            python.append("~")
            verilog.append("~")
        elif token == "*":
            python.append("&")
            verilog.append("&")
        elif token == "+":
            python.append("|")
            verilog.append("|")
        elif token in "()":
            python.append(token)
            verilog.append(token)
        elif token in "01":
            python.append("mask" if token == "1" else "0")
            verilog.append("1'b" + token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            python.append(f"v[{token!r}]")
            verilog.append((token,))
        else:
            fail(f"unparsed function {text!r}")
    return eval("lambda v, mask: (" + " ".join(python) + ") & mask"), verilog


def read_functions(directory):
    functions = {}
    paths = sorted(glob.glob(f"{directory}/*_SS_*.lib.gz"))
    if not paths:
        fail(f"no Liberty files in {directory}")
    for path in paths:
        text = gzip.open(path, "rt").read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            for block in re.split(r"\n\s*pin\s*\(", cell)[1:]:
                pin = block.split(")", 1)[0].strip().strip('"')
                function = re.search(r'[\s;{]function\s*:\s*"([^"]*)"', block)
                if function and re.search(r"direction\s*:\s*output", block):
                    functions.setdefault(name, {})[pin] = compile_function(function.group(1))
    return functions


# SIMULATION
WIDTH = 16384
BLOCK = 512


class Stimulus:
    # Half the vectors are uniform, the rest come in blocks in which each cut
    # point is mostly 0 or mostly 1. Counterexamples from the proofs are
    # appended one bit each.
    def __init__(self):
        self.extra = []
        self.cache = {}

    def width(self):
        return WIDTH + len(self.extra)

    def value(self, key):
        if key not in self.cache:
            rng = random.Random(key)
            value = rng.getrandbits(WIDTH // 2)
            for block in range(WIDTH // 2 // BLOCK):
                depth = rng.choice((0, 2, 3, 5))
                word = rng.getrandbits(BLOCK)
                for _ in range(depth):
                    word &= rng.getrandbits(BLOCK)
                if depth and rng.random() < 0.5:
                    word ^= (1 << BLOCK) - 1
                value |= word << (WIDTH // 2 + block * BLOCK)
            self.cache[key] = value
        value = self.cache[key]
        for position, vector in enumerate(self.extra):
            bit = vector.get(key)
            if bit is None:
                bit = random.Random(f"{key}/{position}").getrandbits(1)
            value |= bit << (WIDTH + position)
        return value


class Netlist:
    def __init__(self, path, macro_outputs, functions):
        self.inputs, self.cells, self.aliases = read_netlist(path, macro_outputs)
        self.macro_outputs = macro_outputs
        self.functions = functions
        self.driver = {}
        for instance, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(master, pin, macro_outputs):
                    net = resolve(net, self.aliases)
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)

    def reset(self, stimulus):
        self.stimulus = stimulus
        self.values = {}
        self.depths = {}

    def cut_key(self, net):
        net = resolve(net, self.aliases)
        if re.fullmatch(r"\d+'[bh][01]", net):
            return ("const", int(net[-1]))
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            fail(f"net {net} has no driver")
        instance, pin = self.driver[net]
        master = self.cells[instance][0]
        if SEQUENTIAL.match(master) or master in self.macro_outputs or master not in self.functions:
            return ("cell", base_name(instance), pin)
        return None

    def inputs_of(self, net):
        instance, pin = self.driver[net]
        master, connections = self.cells[instance]
        return master, pin, {name: resolve(other, self.aliases) for name, other in connections.items()
                             if not is_output(master, name, self.macro_outputs)}

    def evaluate(self, net):
        mask = (1 << self.stimulus.width()) - 1
        net = resolve(net, self.aliases)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.cut_key(current)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = mask if key[1] else 0
                else:
                    self.values[current] = self.stimulus.value(repr(key))
                self.depths[current] = 0
                stack.pop()
                continue
            master, pin, inputs = self.inputs_of(current)
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop near {current}")
                stack.extend(missing)
                continue
            if pin not in self.functions[master]:
                fail(f"{master} has no function for {pin}")
            function = self.functions[master][pin][0]
            self.values[current] = function({name: self.values[other] for name, other in inputs.items()}, mask)
            self.depths[current] = 1 + max((self.depths[other] for other in inputs.values()), default=0)
            stack.pop()
        return self.values[net]

    def cone(self, nets):
        # Combinational gates behind the nets, in evaluation order
        order = []
        seen = set()
        stack = [(resolve(net, self.aliases), False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen or self.cut_key(net) is not None:
                continue
            seen.add(net)
            stack.append((net, True))
            for other in self.inputs_of(net)[2].values():
                stack.append((other, False))
        return order


def active(value, width):
    ones = bin(value).count("1")
    return min(ones, width - ones) >= 64


# PATCH
def build_patch(new, released, targets, by_base, options):
    width = new.stimulus.width()
    mask = (1 << width) - 1
    index = {}
    for net in list(released.driver):
        released.evaluate(net)
    for net, value in released.values.items():
        if not active(value, width) or net in released.inputs:
            continue
        if net in released.driver and released.cells[released.driver[net][0]][0].startswith("TIE"):
            continue
        best = index.get(value)
        if best is None or (released.depths[net], net) < (released.depths[best], best):
            index[value] = net

    net_ids = {}
    gates = []
    leaves = {}
    counts = defaultdict(int)

    def new_net(net):
        if net not in net_ids:
            net_ids[net] = f"eco_net_{len(net_ids)}"
        return {"net": net_ids[net]}

    def reference(net):
        net = resolve(net, new.aliases)
        key = new.cut_key(net)
        if key is not None:
            if key[0] == "const":
                leaf = {"const": key[1]}
            elif key[0] == "port":
                leaf = {"port": key[1]}
            else:
                leaf = {"inst": key[1], "pin": key[2], "master": new.cells[new.driver[net][0]][0]}
            leaves[json.dumps(leaf, sort_keys=True)] = leaf
            return leaf
        value = new.evaluate(net)
        if active(value, width) and value in index:
            counts["matched"] += 1
            return {"existing": index[value]}
        if net in net_ids:
            return {"net": net_ids[net]}
        if active(value, width) and (value ^ mask) in index:
            counts["inverted"] += 1
            output = new_net(net)
            gates.append({"name": f"eco_cell_{len(gates)}", "master": options.inverter, "source": "inverse",
                          "pins": {"A": {"existing": index[value ^ mask]}, "Y": output}})
            return output
        instance, _ = new.driver[net]
        master, connections = new.cells[instance]
        if master.startswith("BUF"):
            return reference(connections["A"])
        pins = {}
        for pin, other in connections.items():
            if is_output(new.cells[instance][0], pin, new.macro_outputs):
                pins[pin] = new_net(resolve(other, new.aliases))
        for pin, other in connections.items():
            if not is_output(master, pin, new.macro_outputs):
                pins[pin] = reference(other)
        counts["copied"] += 1
        gates.append({"name": f"eco_cell_{len(gates)}", "master": master, "source": instance, "pins": pins})
        return {"net": net_ids[net]}

    changed = []
    for base in targets:
        master, connections = new.cells[by_base[base][0]]
        changed.append({"inst": base, "pin": "D", "connect": reference(connections["D"])})
    return {"targets": changed, "gates": gates, "leaves": [leaves[key] for key in sorted(leaves)]}, counts


# PROOF
# Each target's new next state is compared with what the patched released
# netlist computes, over free cut points. A counterexample joins the
# stimulus and the patch is built again.
def verilog_name(net):
    return "\\" + net + " "


def prove(new, released, targets, by_base, patch, functions, macro_outputs, directory):
    cut_names = {}
    lines = []

    def cut(key):
        if key[0] == "const":
            return f"1'b{key[1]}"
        if key not in cut_names:
            cut_names[key] = f"cut_{len(cut_names)}"
        return cut_names[key]

    def gate(prefix, netlist, net):
        master, pin, inputs = netlist.inputs_of(net)
        expression = []
        for token in functions[master][pin][1]:
            if isinstance(token, tuple):
                other = inputs[token[0]]
                key = netlist.cut_key(other)
                expression.append(cut(key) if key else verilog_name(prefix + other))
            else:
                expression.append(token)
        lines.append(f"  wire {verilog_name(prefix + net)};")
        lines.append(f"  assign {verilog_name(prefix + net)} = {' '.join(expression)};")

    def side(prefix, netlist, net):
        key = netlist.cut_key(net)
        return cut(key) if key else verilog_name(prefix + resolve(net, netlist.aliases))

    new_nets = [new.cells[by_base[target["inst"]][0]][1]["D"] for target in patch["targets"]]
    for net in new.cone(new_nets):
        gate("n.", new, net)
    existing = set()
    for gate_entry in patch["gates"]:
        for reference in gate_entry["pins"].values():
            if "existing" in reference:
                existing.add(reference["existing"])
    for target in patch["targets"]:
        if "existing" in target["connect"]:
            existing.add(target["connect"]["existing"])
    for net in released.cone(sorted(existing)):
        gate("r.", released, net)

    def patch_side(reference):
        if "existing" in reference:
            return side("r.", released, reference["existing"])
        if "net" in reference:
            return verilog_name("p." + reference["net"])
        if "const" in reference:
            return f"1'b{reference['const']}"
        if "port" in reference:
            return cut(("port", reference["port"]))
        return cut(("cell", reference["inst"], reference["pin"]))

    for gate_entry in patch["gates"]:
        outputs = [pin for pin in gate_entry["pins"] if is_output(gate_entry["master"], pin, macro_outputs)]
        for pin in outputs:
            expression = []
            for token in functions[gate_entry["master"]][pin][1]:
                expression.append(patch_side(gate_entry["pins"][token[0]]) if isinstance(token, tuple) else token)
            name = patch_side(gate_entry["pins"][pin])
            lines.append(f"  wire {name};")
            lines.append(f"  assign {name} = {' '.join(expression)};")

    outputs = []
    for position, (target, net) in enumerate(zip(patch["targets"], new_nets)):
        outputs.append(f"difference_{position}")
        lines.append(f"  assign difference_{position} = {side('n.', new, net)} ^ {patch_side(target['connect'])};")

    ports = [f"input {name}" for name in cut_names.values()] + [f"output {name}" for name in outputs]
    path = f"{directory}/check.v"
    with open(path, "w") as out:
        out.write("module eco_check (" + ", ".join(ports) + ");\n" + "\n".join(lines) + "\nendmodule\n")
    script = [f"read_verilog {path}", "hierarchy -top eco_check", "proc", "opt_clean"]
    for name in outputs:
        script.append(f"sat -prove {name} 0 -show-inputs")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    log = result.stdout + result.stderr
    if result.returncode:
        fail(f"yosys failed on the proof:\n{log[-2000:]}")
    sections = log.split("Setting up SAT problem")[1:] if "Setting up SAT problem" in log else None
    if sections is None:
        result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True)
        log = result.stdout
        sections = log.split("Setting up SAT problem")[1:]
    if len(sections) != len(outputs):
        fail(f"proof log has {len(sections)} results for {len(outputs)} targets")
    names = {value: key for key, value in cut_names.items()}
    counterexamples = []
    for name, section in zip(outputs, sections):
        if "SUCCESS!" in section:
            continue
        if "FAIL!" not in section:
            fail(f"no verdict for {name}")
        vector = {}
        for line in section.splitlines():
            match = re.match(r"\s+\\?(cut_\d+)\s+(\d+)\s+\S+\s+([01])$", line)
            if match:
                vector[repr(names[match.group(1)])] = int(match.group(3))
        if not vector:
            fail(f"no counterexample read for {name}")
        counterexamples.append(vector)
    return counterexamples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--rounds", type=int, default=40)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    macro_outputs = {}
    for lef in options.macro_lef:
        text = open(lef).read()
        macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
        macro_outputs[macro] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", text))

    functions = read_functions(options.liberty)
    new = Netlist(options.netlist, macro_outputs, functions)
    released = Netlist(options.released, macro_outputs, functions)

    by_base = defaultdict(list)
    for instance, (master, _) in new.cells.items():
        if SEQUENTIAL.match(master) or master in macro_outputs:
            by_base[base_name(instance)].append(instance)
    released_registers = defaultdict(list)
    for instance, (master, _) in released.cells.items():
        if SEQUENTIAL.match(master) or master in macro_outputs:
            released_registers[base_name(instance)].append(instance)

    patterns = []
    for line in open(options.targets):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    targets = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + "$")
        found = sorted(base for base in by_base if regex.match(base))
        if not found:
            fail(f"target {pattern} matches no register of the new netlist")
        targets.extend(found)
    for base in targets:
        if len(by_base[base]) != 1 or len(released_registers[base]) != 1:
            fail(f"target {base} is not one register in both netlists")
        if "D" not in new.cells[by_base[base][0]][1]:
            fail(f"target {base} has no D pin")

    stimulus = Stimulus()
    directory = tempfile.mkdtemp(prefix="cone_")
    for round_number in range(1, options.rounds + 1):
        new.reset(stimulus)
        released.reset(stimulus)
        patch, counts = build_patch(new, released, targets, by_base, options)
        counterexamples = prove(new, released, targets, by_base, patch, functions, macro_outputs, directory)
        print(f"cone: round {round_number}, {len(patch['gates'])} gates, {len(counterexamples)} targets disproved")
        if not counterexamples:
            break
        stimulus.extra.extend(counterexamples)
    else:
        fail(f"patch not proved after {options.rounds} rounds")

    with open(options.out, "w") as out:
        json.dump(patch, out, indent=1)
    masters = defaultdict(int)
    for gate in patch["gates"]:
        masters[gate["master"]] += 1
    existing = {json.dumps(pin) for gate in patch["gates"] for pin in gate["pins"].values() if "existing" in pin}
    existing |= {json.dumps(target["connect"]) for target in patch["targets"] if "existing" in target["connect"]}
    print(f"cone: {len(patch['targets'])} target registers, {len(patch['gates'])} gates to add"
          f" ({counts['copied']} copied, {counts['inverted']} inverters), {len(existing)} released nets taken,"
          f" {len(patch['leaves'])} cut points; every target proved")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {count:4d} {master}")


if __name__ == "__main__":
    main()
