#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Strip the wiring of one net in a routed DEF, in place.")
parser.add_argument("def_file")
parser.add_argument("net", nargs="?", help="default: the first routed net")
args = parser.parse_args()

text = open(args.def_file).read()
start = text.index("\nNETS ")
name = re.escape(args.net) if args.net else r"\S+"
match = re.compile(r"\n    - (" + name + r") [^;]*?(\n      \+ ROUTED[^;]*);").search(text, start)
if not match:
    sys.exit(f"unroute_net: no routed net {args.net} in {args.def_file}")
text = text[:match.start(2)] + text[match.end(2):]
open(args.def_file, "w").write(text)
print(f"unroute_net: wiring of {match.group(1)} removed")
