#!/usr/bin/env python3
# Writes the cells that the ECO removed into the except list of its sign-off
# configuration, six names a line.

import re
import sys

removed, config = sys.argv[1], sys.argv[2]
names = sorted(line.split()[0] for line in open(removed) if line.strip() and not line.startswith("FILLER"))
rows = [", ".join(f'"{name}"' for name in names[i:i + 6]) for i in range(0, len(names), 6)]
listing = "except = [\n" + "".join(f"  {row},\n" for row in rows) + "]" if names else "except = []"
text = open(config).read()
text, count = re.subn(r"(?ms)^except = \[.*?\]$", lambda _: listing, text)
if count != 1:
    sys.exit(f"{config}: no single except list")
open(config, "w").write(text)
print(f"{len(names)} removed cells written into {config}")
