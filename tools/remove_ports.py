#!/usr/bin/env python3
# ====================================================================
# remove_ports.py   Copy of a netlist without some top ports
# ====================================================================

import re
import sys


def remove_port(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port}")
    return text


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(remove_port(text, port))


if __name__ == "__main__":
    main()
