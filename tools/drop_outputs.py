#!/usr/bin/env python3
# Netlist copy without some outputs

import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()

# Split off the port list of the first module
start = text.index("module ")
end = text.index(");", start)
header = text[start:end]
body = text[end:]

# Take each output out of the port list and declare it as a wire
for name in names:
    header, count = re.subn(r",\s*\\?" + re.escape(name) + r"\b\s*", "", header)
    body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", r"wire\1 " + name + ";", body, count=1)
    if count != 1:
        sys.exit(f"drop_outputs: {name} is not a later port of the first module")
    print(f"drop_outputs: {name} removed", file=sys.stderr)

sys.stdout.write(text[:start] + header + body)
