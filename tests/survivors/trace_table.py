#!/usr/bin/env python3
import argparse
import sys


def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    steps = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                steps[time] = dict(values)
                time = int(words[0][1:])
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
    steps[time] = dict(values)
    return steps


def as_hex(bits):
    if bits is None:
        return "-"
    if any(bit not in "01" for bit in bits):
        return bits
    return format(int(bits, 2), "x")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--period", type=int, default=10)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--from-step", type=int, default=0)
    args = parser.parse_args()

    steps = read_vcd(args.vcd)
    times = sorted(time for time in steps if time % args.period == 0)
    if not times:
        sys.exit("trace_table.py: no steps in " + args.vcd)

    # A name ending in * stands for every signal of the original copy that starts with it
    known = steps[times[-1]]
    outputs = []
    for output in args.outputs:
        if output.endswith("*"):
            prefix = "original." + output[:-1]
            outputs += sorted(name[len("original."):] for name in known
                              if name.startswith(prefix) and "." not in name[len("original."):])
        else:
            outputs.append(output)

    print("step " + " ".join(args.inputs) + " | differing outputs (original, mutant)")
    for time in times:
        step = time // args.period
        if step < args.from_step:
            continue
        values = steps[time]
        row = [str(step)] + [as_hex(values.get(name)) for name in args.inputs]
        differences = []
        for output in outputs:
            original = values.get("original." + output)
            mutant = values.get("mutant." + output)
            if original != mutant:
                differences.append(f"{output} {as_hex(original)} {as_hex(mutant)}")
        print(" ".join(row) + " | " + ", ".join(differences))


if __name__ == "__main__":
    main()
