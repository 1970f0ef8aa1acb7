"""Copy the SRAM's LEF with a gate antenna area on each input pin."""

import re
import sys

source, target = sys.argv[1:3]
lines = []
for line in open(source):
    lines.append(line)
    if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        indent = line[: len(line) - len(line.lstrip())]
        lines.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
open(target, "w").writelines(lines)
