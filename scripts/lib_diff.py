import re
import sys

# Compares the timing tables of two Liberty models of the same block, such as
# the hand-off models of two releases. Each table is keyed by its pin, related
# pin, timing type, when condition and table name. Prints the tables found in
# one model only, the number of tables whose values differ, and for each
# timing type and table name the largest change, with its pin. A report, not a
# check: it ends with status 0 whatever it finds, and 1 only when it cannot
# read a model.
# Usage: lib_diff.py BEFORE.lib AFTER.lib


def tables(path):
    found = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
            if match:
                pin, pin_depth = match.group(1), depth
            elif re.match(r"timing\(\)\s*\{", stripped):
                timing, timing_depth = {"related_pin": "", "timing_type": "combinational", "when": ""}, depth
            elif timing is not None and (match := re.match(r'(related_pin|timing_type|when)\s*:\s*"?([^";]*)"?\s*;', stripped)):
                timing[match.group(1)] = match.group(2)
            elif timing is not None and (match := re.match(r"(\w+)\([^)]*\)\s*\{", stripped)):
                table, table_depth = match.group(1), depth
            elif table is not None and (match := re.match(r'values\((.*)\)\s*;', stripped)):
                values = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", match.group(1))]
                if not values:
                    sys.exit(f"{path}:{number}: a values line without numbers")
                key = (pin, timing["related_pin"], timing["timing_type"], timing["when"], table)
                if key in found:
                    sys.exit(f"{path}:{number}: table {key} twice")
                found[key] = values
            depth += line.count("{") - line.count("}")
            if table is not None and depth <= table_depth:
                table = None
            if timing is not None and depth <= timing_depth:
                timing = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if depth != 0:
        sys.exit(f"{path}: braces do not balance")
    if not found:
        sys.exit(f"{path}: no timing table")
    return found


if len(sys.argv) != 3:
    sys.exit("usage: lib_diff.py BEFORE.lib AFTER.lib")
before = tables(sys.argv[1])
after = tables(sys.argv[2])
print(f"{len(before)} tables before, {len(after)} after")
for key in sorted(set(before) ^ set(after)):
    print(f"only {'before' if key in before else 'after'}: {' '.join(part for part in key if part)}")
changed = 0
largest = {}
for key in sorted(set(before) & set(after)):
    old, new = before[key], after[key]
    if len(old) != len(new):
        print(f"table size differs: {' '.join(part for part in key if part)}")
        changed += 1
        continue
    change = max(abs(b - a) for a, b in zip(old, new))
    if change > 0:
        changed += 1
    group = (key[2], key[4])
    if group not in largest or change > largest[group][0]:
        at = max(range(len(old)), key=lambda index: abs(new[index] - old[index]))
        largest[group] = (change, new[at] - old[at], key[0], key[1], old[at], new[at])
print(f"{changed} of {len(set(before) & set(after))} common tables differ")
print(f"{'timing type':<20} {'table':<16} {'largest change':>14} {'from':>10} {'to':>10}  pin (related pin)")
for (timing_type, table), (change, signed, pin, related, was, now) in sorted(largest.items()):
    print(f"{timing_type:<20} {table:<16} {signed:>+14.3f} {was:>10.3f} {now:>10.3f}  {pin} ({related})")
