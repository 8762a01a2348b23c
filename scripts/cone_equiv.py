"""Next-state proof of single registers between two gate-level netlists.

Each register's D function is built as a BDD over the registers, ports and
macro outputs that feed it, in both netlists, with scan_en held at 0. A
register is named by its base name (the part before '$'), and a leaf stands
for the stored value of a register, so QN outputs enter inverted. Cell
functions come from the Liberty files. A cone that reaches a cell without a
function fails the proof.

    cone_equiv.py FINAL.v REFERENCE.v LIBERTY_DIR REGISTER[=REFERENCE_REGISTER] ...
"""

import glob
import gzip
import re
import sys

sys.setrecursionlimit(100000)


# LIBERTY
def read_liberty(folder):
    pins = {}
    for path in sorted(glob.glob(folder + "/*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            cell_pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end(): pin.end() + 4000].split("timing")[0].split("internal_power")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r'function\s*:\s*"([^"]+)"', head)
                cell_pins[pin.group(1)] = (direction.group(1) if direction else None,
                                           function.group(1) if function else None)
            pins[cell.group(1)] = cell_pins
    return pins


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: net.strip().lstrip("\\").strip()
                       for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
        instances[name.lstrip("\\").strip()] = (cell, connections)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns[left.lstrip("\\")] = right.lstrip("\\")
    return instances, assigns


# BDD
class Bdd:
    def __init__(self):
        self.nodes = [(None, None, None), (None, None, None)]
        self.unique = {}
        self.cache = {}
        self.order = {}

    def var(self, name):
        if name not in self.order:
            self.order[name] = len(self.order)
        return self.make(self.order[name], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def level(self, node):
        return self.nodes[node][0] if node > 1 else 1 << 30

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        top = min(self.level(f), self.level(g), self.level(h))

        def cofactors(node):
            if node > 1 and self.nodes[node][0] == top:
                return self.nodes[node][1], self.nodes[node][2]
            return node, node

        f0, f1 = cofactors(f)
        g0, g1 = cofactors(g)
        h0, h1 = cofactors(h)
        result = self.make(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.cache[key] = result
        return result

    def neg(self, f):
        return self.ite(f, 0, 1)

    def conj(self, f, g):
        return self.ite(f, g, 0)

    def disj(self, f, g):
        return self.ite(f, 1, g)

    def xor(self, f, g):
        return self.ite(f, self.neg(g), g)


# LIBERTY FUNCTION PARSER
def parse_function(text):
    if text.strip() in ("0", "1"):
        return ("const", int(text.strip()))
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            node = ("or" if operator in "+|" else "xor", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = expression()
            take()
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


class Cone:
    def __init__(self, bdd, liberty, instances, assigns, constants, aliases=None):
        self.aliases = aliases or {}
        self.bdd = bdd
        self.liberty = liberty
        self.instances = instances
        self.assigns = assigns
        self.constants = constants
        self.driver = {}
        for name, (cell, connections) in instances.items():
            for pin, net in connections.items():
                if liberty.get(cell, {}).get(pin, (None,))[0] == "output":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def net(self, net):
        net = net.strip().lstrip("\\").strip()
        if net in self.memo:
            return self.memo[net]
        bdd = self.bdd
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        if net in self.constants:
            return self.constants[net]
        if net in self.assigns:
            result = self.net(self.assigns[net])
        elif net not in self.driver:
            result = bdd.var("port " + net)
        else:
            name, pin = self.driver[net]
            cell, connections = self.instances[name]
            pins = self.liberty[cell]
            function = pins[pin][1]
            inputs = [other for other, (direction, _) in pins.items() if direction == "input"]
            sequential = function is None or any(
                token not in inputs for token in re.findall(r"[A-Za-z_]\w*", function))
            if sequential:
                base = name.split("$")[0]
                base = self.aliases.get(base, base)
                if pin == "QN":
                    result = bdd.neg(bdd.var("register " + base))
                elif pin == "Q":
                    result = bdd.var("register " + base)
                elif cell.startswith("fake"):
                    result = bdd.var(f"macro {name}/{pin}")
                else:
                    raise ValueError(f"{name} ({cell}) pin {pin} has no function")
            else:
                result = self.evaluate(parse_function(function), connections)
        self.memo[net] = result
        return result

    def evaluate(self, tree, connections):
        bdd = self.bdd
        kind = tree[0]
        if kind == "const":
            return tree[1]
        if kind == "pin":
            return self.net(connections.get(tree[1], "1'b0"))
        if kind == "not":
            return bdd.neg(self.evaluate(tree[1], connections))
        left = self.evaluate(tree[1], connections)
        right = self.evaluate(tree[2], connections)
        return {"and": bdd.conj, "or": bdd.disj, "xor": bdd.xor}[kind](left, right)

    def next_state(self, register):
        hits = [name for name in self.instances if name.split("$")[0] == register]
        if len(hits) != 1:
            raise ValueError(f"register {register}: {len(hits)} instances")
        return self.net(self.instances[hits[0]][1]["D"])


def main():
    final_path, reference_path, liberty_folder = sys.argv[1:4]
    pairs = [argument.split("=") if "=" in argument else (argument, argument) for argument in sys.argv[4:]]
    if not pairs:
        print("CONE EQUIV FAIL: no register named")
        return 1
    liberty = read_liberty(liberty_folder)
    if not liberty:
        print(f"CONE EQUIV FAIL: no Liberty in {liberty_folder}")
        return 1
    bdd = Bdd()
    constants = {"scan_en": 0}
    # A register that the final netlist holds under another name (a spare
    # flop) stands for the reference's register in every cone.
    aliases = {final_name: reference_name for final_name, reference_name in pairs if final_name != reference_name}
    final = Cone(bdd, liberty, *read_netlist(final_path), constants, aliases)
    reference = Cone(bdd, liberty, *read_netlist(reference_path), constants)
    failures = 0
    for final_register, reference_register in pairs:
        try:
            same = final.next_state(final_register) == reference.next_state(reference_register)
        except (ValueError, KeyError) as error:
            print(f"CONE EQUIV FAIL {final_register}: {error}")
            failures += 1
            continue
        verdict = "equal" if same else "DIFFER"
        print(f"CONE EQUIV {final_register} against {reference_register}: {verdict}")
        failures += not same
    print(f"CONE EQUIV {'PASS' if not failures else 'FAIL'}: {len(pairs) - failures} of {len(pairs)} next states "
          f"proved equal, {len(bdd.nodes)} BDD nodes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
