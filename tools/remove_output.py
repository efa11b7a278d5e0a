#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire: PORT IN OUT."""

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output {port} in {source}")
open(target, "w").write(text)
