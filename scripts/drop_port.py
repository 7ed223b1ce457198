#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_port.py
# Netlist copy with one output port made internal
# ----------------------------------------------------------------------

import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()

# Header: the port list of the first module
start = text.index("(", text.index("module "))
end = text.index(");", start)
names = [name.strip() for name in text[start + 1:end].split(",")]
if port not in names:
    sys.exit(f"{path}: no port {port}")
names.remove(port)
text = text[:start + 1] + ",\n    ".join(names) + text[end:]

# Declaration: the output becomes a wire of the same width
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"{path}: no declaration of {port}")

sys.stdout.write(text)
