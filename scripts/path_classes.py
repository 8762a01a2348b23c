"""Groups the failing endpoints of a path table by start and end unit."""

import re
import sys
from collections import defaultdict


def register(name):
    base = name.split("/")[0]
    base = re.sub(r"\$.*$", "", base)
    return re.sub(r"\[\d+\]", "", base)


def unit(name):
    base = register(name)
    return base.split(".")[0] if "." in base else base


def main(path):
    classes = defaultdict(list)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["check", "slack_ps", "start", "end", "start_clock", "end_clock"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line {line!r}")
            check, slack, start, end, _, _ = fields
            key = (check, unit(start), unit(end))
            classes[key].append((float(slack), register(start), register(end)))
    rows = sorted(classes.items(), key=lambda item: min(s for s, _, _ in item[1]))
    print(f"{'check':6} {'start unit':22} {'end unit':22} {'worst ps':>9} {'count':>6}  registers")
    for (check, start, end), paths in rows:
        worst = min(s for s, _, _ in paths)
        names = sorted({f"{a} -> {b}" for _, a, b in paths})
        shown = "; ".join(names[:3]) + (f"; +{len(names) - 3} more" if len(names) > 3 else "")
        print(f"{check:6} {start:22} {end:22} {worst:9.1f} {len(paths):6}  {shown}")
    total = sum(len(p) for p in classes.values())
    print(f"failing endpoints: {total}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: path_classes.py TABLE")
    main(sys.argv[1])
