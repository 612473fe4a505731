#!/usr/bin/env python3
import argparse

from witness import input_ports, read_witness, simulate, write_witness

parser = argparse.ArgumentParser()
parser.add_argument("--witness", required=True, help="trace of the cut miter")
parser.add_argument("--folder", required=True, help="folder of the whole miter")
parser.add_argument("--top", required=True)
args = parser.parse_args()

# The whole unit takes the same port values and powers up at zero. Every
# register without reset sat in the cut instances, so the trace needs no
# other power-up.
ports = input_ports(f"{args.folder}/miter.il", args.top)
steps = read_witness(args.witness)
kept = [{port: values.get(port, 0) for port, _ in ports if port != "power_up"} for values in steps]
write_witness(f"{args.folder}/replay.yw", ports, kept)
status = simulate(args.folder, args.top, "replay.yw", "trace.vcd", "sim.log")
print(f"replay.py: {len(steps)} steps simulated on the whole unit, yosys exit {status}")
