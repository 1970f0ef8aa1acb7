"""Copy the standard-cell LEF for the layout tools, with no gate area on the
antenna diodes.

The kit's LEF gives the diode's pin a gate area as well as a diffusion area.
The layout tool's antenna check then adds the diode to the gates that share
the metal, and reads each repaired net a diode's worth better than the
sign-off check, which takes each pin's own gate. Without that gate area both
read the same ratios. Nothing else changes.
"""

import re
import sys

source, target = sys.argv[1:3]
lines = []
antenna_cell = False
dropped = 0
for line in open(source):
    if re.match(r"MACRO\s", line):
        antenna_cell = False
    if re.match(r"\s*CLASS\s+CORE\s+ANTENNACELL\s*;", line):
        antenna_cell = True
    if antenna_cell and re.match(r"\s*ANTENNAGATEAREA\s", line):
        dropped += 1
        continue
    lines.append(line)
if dropped == 0:
    sys.exit("no antenna cell with a gate area in " + source)
open(target, "w").writelines(lines)
print(f"{target}: gate area taken off {dropped} antenna cell pin(s)")
