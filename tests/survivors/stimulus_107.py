#!/usr/bin/env python3
import argparse
import sys

from trace_table import read_vcd
from witness import PERIOD, input_ports, simulate, write_witness

RESET_CYCLES = 3


def value(step_values, name):
    bits = step_values.get(name)
    return int(bits, 2) if bits and all(bit in "01" for bit in bits) else None


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--top", default="equalizer_miter")
parser.add_argument("--probe-steps", type=int, default=6000)
parser.add_argument("--after", type=int, default=40)
parser.add_argument("--upper", type=int, help="step found by an earlier probe")
args = parser.parse_args()

ports = input_ports(f"{args.folder}/miter.il", args.top)

# PROBE

# One last carrier right after the reset starts the update pass, and nothing
# holds it up, so it reaches the upper side as early as it can.
steps = [{} for _ in range(args.probe_steps)]
steps[RESET_CYCLES] = {"car_valid": 1, "car_last": 1, "car_index": 1}
upper = args.upper
if upper is None:
    write_witness(f"{args.folder}/probe.yw", ports, steps)
    simulate(args.folder, args.top, "probe.yw", "probe.vcd", "probe.log")
    trace = read_vcd(f"{args.folder}/probe.vcd")
    for time in sorted(trace):
        values = trace[time]
        if time % PERIOD == 0 and value(values, "original.update_side") == 1 \
                and value(values, "original.update_state") == 1:
            upper = time // PERIOD
            break
if upper is None:
    sys.exit(f"stimulus_107.py: the update pass did not reach the upper side in {args.probe_steps} steps")
print(f"stimulus_107.py: the upper side of the update pass asks for its first reference at step {upper}")

# COLLISION

# A reference carrier of the upper side meets that request, and a read-back of
# the upper memory waits behind them.
steps = steps[:upper + args.after]
steps[upper - 1] = {"car_valid": 1, "car_side": 1, "car_index": 0, "car_data": 0x0123456789ABCDEF}
steps[upper] = {"rb_request": 1, "rb_memory": 9, "rb_word": 267}
write_witness(f"{args.folder}/stimulus.yw", ports, steps)
status = simulate(args.folder, args.top, "stimulus.yw", "trace.vcd", "sim.log")
print(f"stimulus_107.py: {len(steps)} steps simulated, yosys exit {status}")
