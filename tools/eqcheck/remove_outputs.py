#!/usr/bin/env python3
"""Copy of a flat netlist whose named output ports become plain wires.

With --invert, the buffer that drives the given port becomes an inverter,
which a check of the copy must find.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--module", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("--invert")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    lines = source.readlines()

# port list of the module
header = re.compile(r"^module\s+" + re.escape(arguments.module) + r"\s*\(")
first = next((k for k, line in enumerate(lines) if header.match(line)), None)
if first is None:
    sys.exit("no module %s in %s" % (arguments.module, arguments.netlist))
last = next(k for k in range(first, len(lines)) if ");" in lines[k])
text = "".join(lines[first:last + 1]).split("(", 1)[1].split(");", 1)[0]
ports = [name.strip() for name in text.split(",") if name.strip()]
removed = set(arguments.port)
missing = removed - set(ports)
if missing:
    sys.exit("no such port of %s: %s" % (arguments.module, " ".join(sorted(missing))))
kept = [name for name in ports if name not in removed]
lines[first:last + 1] = ["module %s (%s);\n" % (arguments.module, ",\n    ".join(kept))]

# declarations
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\w+)\s*;")
end = next(k for k in range(first, len(lines)) if lines[k].startswith("endmodule"))
for k in range(first, end):
    match = declaration.match(lines[k])
    if match and match.group(3) in removed:
        lines[k] = "%swire%s%s;\n" % (match.group(1), match.group(2), match.group(3))

# planted fault: the instance line stands just above the line of its output pin
if arguments.invert:
    buffer = re.compile(r"^(\s*)BUFx\w+_ASAP7_75t_(\w+)(\s)")
    pin = ".Y(%s));" % arguments.invert
    for k in range(first + 1, end):
        if lines[k].strip() == pin and buffer.match(lines[k - 1]):
            lines[k - 1] = buffer.sub(r"\1INVx2_ASAP7_75t_\2\3", lines[k - 1], count=1)
            print("inverted: %s" % lines[k - 1].strip())
            break
    else:
        sys.exit("no buffer drives %s" % arguments.invert)

with open(arguments.output, "w") as target:
    target.writelines(lines)
