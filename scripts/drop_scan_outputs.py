#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header = re.search(r"module\s+hpe\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module hpe header in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"no scan_out port in {source}")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output\s+\[7:0\]\s+scan_out\s*;", re.M)
if len(declaration.findall(text)) != 1:
    sys.exit(f"expected one scan_out declaration in {source}")
text = declaration.sub(r"\1wire [7:0] scan_out;", text)

open(target, "w").write(text)
