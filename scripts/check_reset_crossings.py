#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SCAN_PINS = {"SCD", "SCE"}
CELL_SUFFIX = re.compile(r"\$_[A-Z]*(DFF|DLATCH)[A-Z0-9_]*$")


def fail(message):
    print("check_reset_crossings: FAIL, " + message)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


# LIBERTY
LIB_TOKEN = re.compile(
    r'/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|\w+\s*\([^)]*\)\s*;|(\})',
    re.S)


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


def read_liberty(path, cells):
    stack = []
    cell = pin = None
    for match in LIB_TOKEN.finditer(read(path)):
        group, argument, key, value, close = match.groups()
        groups = [entry[0] for entry in stack]
        if group:
            name = re.sub(r"\[.*", "", argument.strip().strip('"'))
            if group == "cell" and groups == ["library"]:
                cell = cells[name] = {"pins": {}, "seq": {}, "icg": False, "state": False}
            elif group in ("pin", "bus") and groups[-1:] in (["cell"], ["bus"]) and "test_cell" not in groups:
                pin = cell["pins"].setdefault(name, {})
            elif group in ("ff", "latch") and groups[-1:] == ["cell"]:
                pin = cell["seq"]
            elif group == "statetable":
                cell["state"] = True
            stack.append((group, name))
        elif close and stack:
            if stack.pop()[0] in ("pin", "bus", "ff", "latch"):
                pin = None
        elif key and stack:
            value = value.strip('"')
            if "test_cell" in groups:
                if key == "signal_type" and value in ("test_scan_in", "test_scan_enable") and groups[-1] == "pin":
                    SCAN_PINS.add(stack[-1][1])
            elif key == "clock_gating_integrated_cell":
                cell["icg"] = True
            elif pin is not None and groups[-1] in ("pin", "bus", "ff", "latch"):
                pin.setdefault(key, value)
    return cells


def cell_roles(cell):
    inputs = {name for name, pin in cell["pins"].items() if pin.get("direction") == "input"}
    outputs = {name for name, pin in cell["pins"].items() if pin.get("direction") == "output"}
    scan = {name for name in inputs if name in SCAN_PINS
            or cell["pins"][name].get("clock_gate_test_pin") == "true"}
    clocks = {name for name in inputs if cell["pins"][name].get("clock") == "true"}
    if not cell["seq"] and not (cell["state"] and not cell["icg"]):
        return {"kind": "comb", "through": inputs - scan, "clock": clocks, "out": outputs}
    seq = cell["seq"]
    clear = pin_names(seq.get("clear")) | pin_names(seq.get("preset"))
    clock = pin_names(seq.get("clocked_on")) | pin_names(seq.get("enable"))
    clock |= clocks
    roles = {}
    for name in inputs:
        roles[name] = "scan" if name in scan else "clear" if name in clear else "clock" if name in clock else "D"
    return {"kind": "seq", "roles": roles, "out": outputs}


# NETLIST
NET_TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|`[^\n]*|\(\*.*?\*\)|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = read(path)
    tokens = [token for token in NET_TOKEN.findall(text) if not token.startswith(("/*", "//", "(*", "`"))]
    widths = {}
    ports = collections.defaultdict(set)
    instances = []
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        try:
            if statement:
                parse_statement(statement, widths, ports, instances)
        except (ValueError, IndexError):
            where = text.find(statement[1] if len(statement) > 1 else statement[0])
            fail("unparsed netlist statement at line %d: %s" % (text.count("\n", 0, where) + 1, " ".join(statement[:16])))
        statement = []
    if statement and statement != ["endmodule"]:
        fail("netlist ends inside a statement near: " + " ".join(statement[:12]))
    return ports, instances


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        bounds = "".join(tokens[position + 1:close]).split(":")
        return [int(bound) for bound in bounds], close + 1
    return None, position


def parse_expression(tokens, position, widths):
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            bits, position = parse_expression(tokens, position, widths)
            nets += bits
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if "'" in token:
        return [None] * int(token.split("'")[0] or 1), position + 1
    name = clean(token)
    bounds, position = parse_range(tokens, position + 1)
    if bounds is None:
        bounds = widths.get(name)
        if bounds is None:
            return [name], position
    if len(bounds) == 1:
        return ["%s[%d]" % (name, bounds[0])], position
    step = -1 if bounds[0] > bounds[1] else 1
    return ["%s[%d]" % (name, bit) for bit in range(bounds[0], bounds[1] + step, step)], position


def parse_statement(tokens, widths, ports, instances):
    keyword = tokens[0]
    if keyword == "endmodule":
        tokens = tokens[1:]
        if not tokens:
            return
        keyword = tokens[0]
    if keyword == "module":
        return
    if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        bounds, position = parse_range(tokens, 1)
        for name in tokens[position:]:
            if name != ",":
                if bounds and len(bounds) == 2:
                    widths[clean(name)] = bounds
                if keyword in ("input", "output", "inout"):
                    ports[keyword].update(parse_expression([name], 0, widths)[0])
        return
    if keyword == "assign":
        equal = tokens.index("=")
        target, _ = parse_expression(tokens, 1, widths)
        source, end = parse_expression(tokens, equal + 1, widths)
        if end != len(tokens) or len(target) != len(source):
            raise ValueError
        instances.append(("assign", "assign " + target[0], [("A", source), ("X", target)]))
        return
    if tokens[2] != "(" or tokens[-1] != ")":
        raise ValueError
    connections = []
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise ValueError
        pin = tokens[position + 1]
        position += 3
        nets = []
        if tokens[position] != ")":
            nets, position = parse_expression(tokens, position, widths)
        if tokens[position] != ")":
            raise ValueError
        connections.append((pin, nets))
        position += 1
        if tokens[position] == ",":
            position += 1
    instances.append((keyword, clean(tokens[1]), connections))


# GRAPH
def build_graph(instances, cells, liberty_root):
    roles = {"assign": {"kind": "comb", "through": {"A"}, "clock": set(), "out": {"X"}}}
    fanout = collections.defaultdict(list)
    for type_name, name, connections in instances:
        if type_name not in roles:
            if type_name not in cells and type_name.startswith("RM_IHPSG13") and liberty_root:
                read_liberty(os.path.join(liberty_root, "sg13g2_sram", "lib", type_name + "_typ_1p20V_25C.lib"), cells)
            if type_name in cells:
                roles[type_name] = cell_roles(cells[type_name])
                if type_name.startswith("RM_"):
                    roles[type_name]["kind"] = "macro"
            elif connections:
                fail("cell %s of type %s is in no liberty file" % (name, type_name))
    graph = []
    drivers = {}
    sources = {}
    for index, (type_name, name, connections) in enumerate(instances):
        role = roles.get(type_name, {"kind": "physical", "out": set()})
        outputs = [net for pin, nets in connections if pin in role["out"] for net in nets if net]
        if role["kind"] == "comb":
            sources.update((net, [net for pin, nets in connections if pin in role["through"] for net in nets if net])
                           for net in outputs)
            follow = role["clock"] or role["through"]
            drivers.update((net, [net for pin, nets in connections if pin in follow for net in nets if net])
                           for net in outputs)
        clocks = [net for pin, nets in connections if role["kind"] == "seq"
                  and role["roles"].get(pin) == "clock" for net in nets if net]
        graph.append((name, role["kind"], outputs, clocks))
        for pin, nets in connections:
            if pin in role["out"]:
                continue
            if role["kind"] == "comb":
                kind = "through" if pin in role["through"] else "scan"
            elif role["kind"] == "seq":
                kind = role["roles"].get(pin, "D")
            elif role["kind"] == "macro":
                kind = "macro"
            else:
                continue
            for net in nets:
                if net:
                    fanout[net].append((index, pin, kind))
    return graph, fanout, drivers, sources


def forward(graph, fanout, ports, starts):
    seen = set(starts)
    queue = list(starts)
    arrivals = []
    while queue:
        net = queue.pop()
        if net in ports:
            arrivals.append((None, net, "port"))
        for index, pin, kind in fanout.get(net, ()):
            if kind == "through":
                for out in graph[index][2]:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
            else:
                arrivals.append((index, pin, kind))
    return arrivals


def clock_roots(drivers, net, cache):
    if net not in cache:
        cache[net] = set()
        if net in drivers:
            cache[net] = set().union(*(clock_roots(drivers, source, cache) for source in drivers[net]))
        else:
            cache[net] = {net}
    return cache[net]


def matches(name, query):
    name = name.replace("/", ".")
    return name == query or (name.startswith(query) and name[len(query)] in "._$[")


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def short(name):
    return CELL_SUFFIX.sub("", name)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Reset-assertion crossings in a flat gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--reset", action="append", required=True, metavar="SYNCHRONIZER")
    parser.add_argument("--allow", action="append", nargs=2, default=[], metavar=("SOURCE:DESTINATION", "REASON"))
    parser.add_argument("--liberty", action="append", default=[])
    arguments = parser.parse_args()

    # The kit's folder as the flow's own scripts find it.
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty_root = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    libraries = arguments.liberty or [os.path.join(liberty_root, "sg13g2_stdcell", "lib",
                                                   "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for library in libraries:
        if not os.path.isfile(library):
            fail("no liberty file %s (set PDK_ROOT or give --liberty)" % library)
    allowances = []
    for pair, reason in arguments.allow:
        if ":" not in pair or not reason.strip():
            fail("--allow needs SOURCE:DESTINATION and a reason")
        source, destination = pair.split(":", 1)
        allowances.append([pattern(source), pattern(destination), pair, reason, 0])

    cells = {}
    for library in libraries:
        read_liberty(library, cells)
    pins, instances = read_netlist(arguments.netlist)
    ports = pins["output"] | pins["inout"]
    graph, fanout, drivers, sources = build_graph(instances, cells, liberty_root)
    print("netlist %s: %d instances, %d nets" % (arguments.netlist, len(graph), len(fanout)))
    print("scan pins (%s) are not followed, being no functional path" % ", ".join(sorted(SCAN_PINS)))

    # SCAN-ONLY ELEMENTS
    # A lockup latch has a functional D pin but drives only scan inputs, so
    # arrivals at it are listed apart and not counted.
    functional = set(ports)
    functional.update(net for net, sinks in fanout.items() if any(kind not in ("through", "scan") for _, _, kind in sinks))
    queue = list(functional)
    while queue:
        for net in sources.get(queue.pop(), ()):
            if net not in functional:
                functional.add(net)
                queue.append(net)
    scan_only = {index for index, (name, kind, outputs, _) in enumerate(graph)
                 if kind == "seq" and not functional.intersection(outputs)}
    print("%d scan-only flops or latches (outputs reach no functional pin)" % len(scan_only))
    cache = {}

    def clock(index):
        if not isinstance(index, int):
            return "none"
        return ",".join(sorted(set().union(*(clock_roots(drivers, net, cache) for net in graph[index][3]))))

    def name(index):
        return short(graph[index][0]) if isinstance(index, int) else index

    # CLEARED FLOPS
    total_hazards = 0
    summary = []
    for reset in arguments.reset:
        query = clean(reset).replace("/", ".")
        members = {index for index, (name, kind, _, _) in enumerate(graph) if kind == "seq" and matches(name, query)}
        if members:
            starts = {index: graph[index][2] for index in members}
        elif query in pins["input"]:
            starts = {query: [query]}
        else:
            fail("--reset %s matches no flop or input in the netlist" % reset)
        outputs = []
        cleared = set()
        for start in sorted(starts, key=str):
            reached = {hit for hit, pin, kind in forward(graph, fanout, ports, starts[start])
                       if kind == "clear" and hit not in members}
            if reached:
                outputs.append(start)
                cleared |= reached
        if not outputs:
            fail("--reset %s drives no asynchronous clear or set" % reset)
        summary.append("%d flops cleared by %s" % (len(cleared), reset))
        print()
        print("%s: output %s, %d flops cleared" % (reset, ", ".join(name(start) for start in outputs), len(cleared)))

        # ARRIVALS OUTSIDE THE RESET
        # The synchronizer output asserts with the pin, so it is a source as
        # well as the flops it clears.
        hazards = collections.defaultdict(set)
        for source in outputs + sorted(cleared):
            for hit, pin, kind in forward(graph, fanout, ports, starts.get(source) or graph[source][2]):
                if kind in ("port", "scan") or hit in cleared or hit in members:
                    continue
                label = pin if kind == "macro" else kind
                if graph[hit][1] == "seq" and clock(hit) != clock(source):
                    label += ", " + clock(hit)
                hazards[source].add((name(hit), label, hit in scan_only))
        count = 0
        for index in sorted(hazards, key=name):
            source = name(index)
            lines = []
            for destination, label, scan in sorted(hazards[index]):
                allowed = [rule for rule in allowances if rule[0].match(source) and rule[1].match(destination)]
                if scan:
                    lines.append("SCAN %s: %s -> %s (%s)" % (reset, source, destination, label))
                elif allowed:
                    allowed[0][4] += 1
                    lines.append("ALLOW %s: %s -> %s (%s) [%s]" % (reset, source, destination, label, allowed[0][3]))
                else:
                    lines.append("MISS %s: %s -> %s (%s)" % (reset, source, destination, label))
            missed = sum(line.startswith("MISS") for line in lines)
            count += missed
            print("  %s (%s): %d hazards of %d arrivals" % (source, clock(index), missed, len(lines)))
            for line in lines:
                print("    " + line)
        print("%s: %d hazards" % (reset, count))
        total_hazards += count

    # RESULT
    print()
    for rule in allowances:
        if not rule[4]:
            print("allowance %s matched nothing" % rule[2])
    if total_hazards:
        print("check_reset_crossings: FAIL, %d hazards" % total_hazards)
        sys.exit(1)
    print("check_reset_crossings: PASS (%s, none drives a flop outside its reset)" % ", ".join(summary))


if __name__ == "__main__":
    main()
