#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+", help="outputs of the top to turn into plain wires")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {args.top} with a port list")
    end = text.find("\nendmodule", header.end())
    body = text[header.end():end]
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.ports:
        if port not in names:
            sys.exit(f"remove_ports.py: {args.top} has no port {port}")
        names.remove(port)
        # The drivers stay, so the net becomes a wire of the same width.
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\g<2>{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports.py: {port} is not declared as an output of {args.top}")

    ports = ",\n    ".join(names)
    text = f"{text[:header.start()]}module {args.top} ({ports});{body}{text[end:]}"
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
