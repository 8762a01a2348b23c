#!/usr/bin/env python3
# Copies the fan-in cones of the target registers from the new netlist. The
# cones end at registers, macros and ports, which the released layout holds
# under the same names; eco/functional.tcl builds the gates that are listed.

import argparse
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
            if net.strip():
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    macro_outputs = {}
    for lef in options.macro_lef:
        text = open(lef).read()
        macro = re.search(r"MACRO\s+(\S+)", text).group(1)
        macro_outputs[macro] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", text))

    inputs, cells, aliases = read_netlist(options.netlist, macro_outputs)
    driver = {}
    for instance, (master, connections) in cells.items():
        for pin, net in connections.items():
            if is_output(master, pin, macro_outputs):
                net = resolve(net, aliases)
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (instance, pin)

    by_base = defaultdict(list)
    for instance, (master, _) in cells.items():
        if SEQUENTIAL.match(master) or master in macro_outputs:
            by_base[base_name(instance)].append(instance)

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

    # CONES
    copied = {}
    leaves = {}
    order = []
    queue = deque()
    target_nets = []
    for base in targets:
        if len(by_base[base]) != 1:
            fail(f"target {base} is {len(by_base[base])} cells")
        instance = by_base[base][0]
        master, connections = cells[instance]
        if "D" not in connections:
            fail(f"target {instance} ({master}) has no D pin")
        net = resolve(connections["D"], aliases)
        target_nets.append((base, net))
        queue.append(net)

    def leaf_of(net):
        if re.fullmatch(r"\d+'[bh][01]", net):
            return {"const": int(net[-1])}
        if net in inputs:
            return {"port": net}
        if net not in driver:
            fail(f"net {net} has no driver")
        instance, pin = driver[net]
        master = cells[instance][0]
        if SEQUENTIAL.match(master) or master in macro_outputs:
            return {"inst": base_name(instance), "pin": pin, "master": master}
        return None

    while queue:
        net = queue.popleft()
        if net in leaves or net in copied:
            continue
        leaf = leaf_of(net)
        if leaf is not None:
            leaves[net] = leaf
            continue
        instance, _ = driver[net]
        copied[net] = instance
        if instance in order:
            continue
        order.append(instance)
        master, connections = cells[instance]
        for pin, input_net in connections.items():
            if not is_output(master, pin, macro_outputs):
                queue.append(resolve(input_net, aliases))

    # NAMES
    net_ids = {}

    def reference(net):
        net = resolve(net, aliases)
        if net in leaves:
            return leaves[net]
        if net not in net_ids:
            net_ids[net] = f"eco_net_{len(net_ids)}"
        return {"net": net_ids[net]}

    gates = []
    for index, instance in enumerate(order):
        master, connections = cells[instance]
        pins = {}
        for pin, net in connections.items():
            net = resolve(net, aliases)
            if is_output(master, pin, macro_outputs):
                if net not in net_ids:
                    net_ids[net] = f"eco_net_{len(net_ids)}"
                pins[pin] = {"net": net_ids[net]}
            else:
                pins[pin] = reference(net)
        gates.append({"name": f"eco_cell_{index}", "master": master, "source": instance, "pins": pins})

    result = {
        "targets": [{"inst": base, "pin": "D", "connect": reference(net)} for base, net in target_nets],
        "gates": gates,
        "leaves": sorted({json.dumps(leaf, sort_keys=True) for leaf in leaves.values()}),
    }
    result["leaves"] = [json.loads(leaf) for leaf in result["leaves"]]
    with open(options.out, "w") as out:
        json.dump(result, out, indent=1)
    masters = defaultdict(int)
    for gate in gates:
        masters[gate["master"]] += 1
    print(f"cone: {len(targets)} target registers, {len(gates)} gates to copy, {len(leaves)} boundary nets")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {count:4d} {master}")


if __name__ == "__main__":
    main()
