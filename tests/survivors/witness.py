import json
import re
import subprocess

PERIOD = 10


def input_ports(design, top):
    ports = []
    inside = False
    pattern = re.compile(r"\s*wire (?:width (\d+) )?(?:signed )?input (\d+) \\(\S+)$")
    with open(design) as rtlil:
        for line in rtlil:
            if line.startswith("module "):
                inside = line.split()[1] == "\\" + top
            elif inside:
                match = pattern.match(line)
                if match:
                    ports.append((int(match.group(2)), match.group(3), int(match.group(1) or 1)))
    return [(port, width) for _, port, width in sorted(ports)]


def read_witness(path):
    with open(path) as witness:
        data = json.load(witness)
    signals = [(signal["path"][-1].lstrip("\\"), signal["width"], signal["offset"]) for signal in data["signals"]]
    steps = []
    for step in data["steps"]:
        bits = step["bits"][::-1]
        values = {}
        position = 0
        for port, width, offset in signals:
            field = bits[position:position + width][::-1].replace("?", "0")
            values[port] = values.get(port, 0) | (int(field, 2) << offset)
            position += width
        steps.append(values)
    return steps


# Bit 0 of the first signal comes last in a step
def write_witness(path, ports, steps):
    signals = [{"path": ["\\" + port], "width": width, "offset": 0, "init_only": False} for port, width in ports]
    rows = []
    for values in steps:
        text = "".join(format(values.get(port, 0), f"0{width}b") for port, width in reversed(ports))
        rows.append({"bits": text})
    with open(path, "w") as witness:
        json.dump({"format": "Yosys Witness Trace", "clocks": [{"path": ["\\clk"], "edge": "posedge", "offset": 0}],
                   "signals": signals, "steps": rows}, witness)


def simulate(folder, top, witness, vcd, log):
    command = (f"read_rtlil miter.il; prep -top {top}; chformal -lower; "
               f"sim -hdlname -r {witness} -scope {top} -vcd {vcd}")
    return subprocess.run(["yosys", "-q", "-l", log, "-p", command], cwd=folder,
                          stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
