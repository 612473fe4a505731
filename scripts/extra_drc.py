#!/usr/bin/env python3
import argparse
import collections
import os
import re
import resource
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
SWITCHES = {"fillerRules": "true", "latchUpRules": "true", "no_recommended": "false"}

# RULE GROUPS
# By the rule's prefix, in the order of the design rule manual. A prefix that
# is not listed here becomes a group of its own.
GROUPS = [
    ("NWell", r"NW"),
    ("PWell:block", r"PWB"),
    ("nBuLay", r"NBLB?"),
    ("Activ", r"Act|AFil"),
    ("ThickGateOx", r"TGO"),
    ("GatPoly", r"Gat|GFil"),
    ("pSD", r"pSD"),
    ("nSD:block", r"nSDB"),
    ("EXTBlock", r"EXTB"),
    ("SalBlock", r"Sal"),
    ("Cont", r"Cnt|CntB"),
    ("Metal1-Metal5", r"M\d"),
    ("Metal filler", r"T?M\dFil"),
    ("Via1-Via4", r"V\d"),
    ("npn", r"npn\w*"),
    ("Resistors", r"Rsil|Rppd|Rhi"),
    ("Isolated NMOS", r"nmosi"),
    ("Schottky diode", r"Sdiod"),
    ("Pad", r"Padc?"),
    ("Seal ring", r"Seal"),
    ("MIM", r"MIM"),
    ("Latch-up", r"LU"),
    ("Metal slits", r"Slt"),
    ("LBE", r"LBE"),
]

# SPLIT WEIGHTS
# Seconds in deep mode on one thread, measured on the release layout, for the
# derived layers and rules that took over a minute. The latch-up rules grow
# contacts and ties in steps of 0.21 um and 0.1 um, and each step is a sizing
# and a boolean over the whole die. LU.d1 grows the contacts again instead of
# reusing size_Cont, which LU.d reads.
WEIGHTS = {
    "LU.a": 3500, "LU.d1": 3100, "size_Cont": 2840, "Abut_PWell_Tie_NAct": 2720, "LU.c": 1500, "LU.c1": 1200,
    "pSD.e": 500, "M1.c1": 470, "pSD.d": 350, "Gat.c": 240, "Cont_not_outside_NAct": 220, "Cont_SQ": 190,
    "Cnt.b1": 190, "CntB.a": 170, "hard_n_tie": 170, "ntap": 170, "M1.c": 160, "ContBar": 150, "Slt.c.M1": 130,
    "NW.f": 120, "Cont_not_M1": 90, "Cont_Act": 80, "pSD.d1": 80, "pSD.f": 70, "M1.d": 60, "pSD.g": 60,
    "Cont_not_Act_GP": 60, "Slt.c.M2": 60,
}
DEFAULT_WEIGHT = 5

SETUP = "reading and set-up"
SHARED = "layers and derivations"

NAME = re.compile(r"(?<![.\w:$@])([A-Za-z_]\w*)")


def group_of(rule):
    prefix = rule.split(".")[0]
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, prefix):
            return name
    return prefix


# KIT DECK
# Header and helpers, then one derived layer a line, then the rule blocks, each
# a lambda that ends in output, and a tail. Anything else in the deck stops
# the check, so that no rule can drop out of a part unseen.
class Deck:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()
        lines = self.lines
        self.helpers = next(i for i, line in enumerate(lines) if line.startswith("class DRC::"))
        self.layers = next(i for i, line in enumerate(lines) if line.startswith("$start_time"))
        self.rules_start = next(i for i, line in enumerate(lines) if re.match(r"\s*-> ", line))
        self.tail = next(i for i, line in enumerate(lines) if line.startswith("puts(\"Number of DRC errors"))

        self.definitions = {}
        for index in range(self.layers + 1, self.rules_start):
            match = re.fullmatch(r"([A-Za-z_]\w*) = (.+)", lines[index])
            if match:
                self.definitions[match.group(1)] = (index, set(NAME.findall(match.group(2))))
            elif lines[index].strip():
                raise ValueError(f"line {index + 1} is not one assignment")

        self.blocks = []
        guard = start = None
        for index in range(self.rules_start, self.tail):
            line = lines[index]
            if start is None and re.fullmatch(r"if \$\w+", line):
                guard = index
            elif start is None and line == "end":
                guard = None
            elif re.match(r"\s*-> ", line):
                start = index
            elif start is not None and re.match(r"\s*end\.\(\)", line):
                text = "\n".join(lines[start:index + 1])
                names = re.findall(r"output\(\"([^\"]+)\"", text)
                if not names:
                    raise ValueError(f"block at line {start + 1} has no output")
                self.blocks.append({"first": start, "last": index, "names": names, "guard": guard,
                                    "uses": set(NAME.findall(text))})
                start = None
            elif start is None and line.strip():
                raise ValueError(f"line {index + 1} is outside every rule block")

    def rules(self):
        return list(dict.fromkeys(name for block in self.blocks for name in block["names"]))

    def needed(self, blocks):
        wanted = set()
        stack = [name for block in blocks for name in block["uses"] if name in self.definitions]
        while stack:
            name = stack.pop()
            if name not in wanted:
                wanted.add(name)
                stack += [used for used in self.definitions[name][1] if used in self.definitions and used != name]
        return wanted

    def part(self, blocks, head):
        keep = list(range(self.layers + 1))
        keep += sorted(self.definitions[name][0] for name in self.needed(blocks))
        guard = None
        for block in blocks:
            if block["guard"] != guard:
                if guard is not None:
                    keep.append(None)
                if block["guard"] is not None:
                    keep.append(block["guard"])
                guard = block["guard"]
            keep += range(block["first"], block["last"] + 1)
        if guard is not None:
            keep.append(None)
        keep += range(self.tail, len(self.lines))
        text = [line for line in head.splitlines()] + [self.lines[i] if i is not None else "end" for i in keep]
        origin = [0] * len(head.splitlines()) + [i + 1 if i is not None else 0 for i in keep]
        return "\n".join(text) + "\n", origin


# RUN-TIME DECK
# Each deck begins with a trace that writes a line each time the deck moves to
# another of its own lines. Lines of the helper methods are left out, so that
# time spent inside them counts for the statement that called them.
TRACE = """\
$extra_drc_trace = File.open("{trace}", "w")
$extra_drc_trace.sync = true
extra_drc_last = 0
extra_drc_hook = TracePoint.new(:line) do |point|
  line = point.lineno
  if line != extra_drc_last && (line < {helpers} || line > {layers}) && point.path.start_with?("{path}")
    extra_drc_last = line
    $extra_drc_trace.write("#{{line}} #{{Process.clock_gettime(Process::CLOCK_MONOTONIC)}}\\n")
  end
end
extra_drc_hook.enable
"""


def trace_head(trace, deck_path, offset, deck):
    return TRACE.format(trace=trace, path=deck_path, helpers=deck.helpers + 1 + offset,
                        layers=deck.layers + 1 + offset)


def write_whole(out, deck):
    path = out / "whole.drc"
    lines = TRACE.count("\n")
    # KLayout names an included file's lines by the path of the including
    # script, which it prefixes with '@'.
    head = trace_head(out / "whole.trace", "@", lines, deck)
    path.write_text(head + f"# %include {deck.path}\n")
    return path, [0] * lines + list(range(1, len(deck.lines) + 1))


def write_part(out, deck, number, blocks):
    path = out / f"part{number}.drc"
    lines = TRACE.count("\n")
    head = trace_head(out / f"part{number}.trace", str(path), lines, deck)
    text, origin = deck.part(blocks, head)
    path.write_text(text)
    return path, origin


# SPLIT
# The costliest block first, each to the part that it adds least time to, so
# that blocks that share a costly layer tend to share a part.
def split(deck, count):
    def weight(name):
        return WEIGHTS.get(name, DEFAULT_WEIGHT)

    def cost(block, have):
        return weight(block["names"][0]) + sum(weight(name) for name in deck.needed([block]) - have)

    parts = [{"blocks": [], "layers": set(), "cost": 0.0} for _ in range(count)]
    for block in sorted(deck.blocks, key=lambda block: -cost(block, set())):
        best = min(parts, key=lambda part: part["cost"] + cost(block, part["layers"]))
        best["cost"] += cost(block, best["layers"])
        best["blocks"].append(block)
        best["layers"] |= deck.needed([block])
    for part in parts:
        part["blocks"].sort(key=lambda block: block["first"])
    return [part for part in parts if part["blocks"]]


def resident(pid):
    try:
        pages = int(Path(f"/proc/{pid}/statm").read_text().split()[1])
    except (OSError, IndexError, ValueError):
        return 0.0
    return pages * os.sysconf("SC_PAGE_SIZE") / 1024 ** 3


def read_trace(path, origin, end):
    spent = collections.Counter()
    events = []
    try:
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                events.append((int(words[0]), float(words[1])))
    except (OSError, ValueError):
        return spent
    for (line, start), (_, stop) in zip(events, events[1:] + [(0, end)]):
        if 0 < line <= len(origin) and origin[line - 1]:
            spent[origin[line - 1]] += max(stop - start, 0.0)
    return spent


def read_report(path):
    root = ElementTree.parse(path).getroot()
    counts = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            counts[name.strip("'")] = 0
    places = collections.defaultdict(list)
    items = root.find("items")
    for item in items.iter("item") if items is not None else []:
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
        if len(places[name]) < 3:
            values = item.find("values")
            shape = values.findtext("value") if values is not None else ""
            places[name].append(f"{(item.findtext('cell') or '').strip()}: {shape}")
    return counts, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="fallow_fac")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--jobs", type=int, default=4, help="KLayout runs side by side, one thread each")
    parser.add_argument("--mode", choices=["deep", "flat"], default="deep")
    parser.add_argument("--timeout", type=float, default=180, help="minutes")
    parser.add_argument("--deck", help="default: the kit's sg13g2_maximal.drc under $PDK_ROOT")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    gds = Path(args.gds).resolve()
    deck_path = Path(args.deck or Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / DECK)
    if not gds.is_file():
        print(f"extra_drc: FAIL, no layout {gds}")
        return 1
    try:
        deck = Deck(deck_path)
    except (OSError, StopIteration, ValueError) as error:
        print(f"extra_drc: FAIL, cannot read the rule blocks of {deck_path}: {error or 'part missing'}")
        return 1
    expected = deck.rules()

    # RUN-TIME DECKS
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("part*"):
        stale.unlink()
    for stale in out.glob("whole*"):
        stale.unlink()
    if args.jobs > 1:
        runs = []
        for number, part in enumerate(split(deck, args.jobs), 1):
            path, origin = write_part(out, deck, number, part["blocks"])
            rules = [name for block in part["blocks"] for name in block["names"]]
            runs.append({"name": f"part{number}", "deck": path, "origin": origin, "rules": rules})
    else:
        path, origin = write_whole(out, deck)
        runs = [{"name": "whole", "deck": path, "origin": origin, "rules": []}]

    # RUN
    # The deck's own switches are set so that no rule is left out: the filler,
    # latch-up and recommended rules all run.
    print(f"extra_drc: {deck_path.name} on {gds} ({args.top}), {args.mode} mode, {len(runs)} runs, "
          f"{len(expected)} rules")
    start = time.monotonic()
    for run in runs:
        run["report"] = out / f"{run['name']}.lyrdb"
        run["log"] = out / f"{run['name']}.log"
        command = ["klayout", "-b", "-r", str(run["deck"]), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={run['report']}", "-rd", f"log={out / (run['name'] + '.deck.log')}",
                   "-rd", "threads=1", "-rd", f"run_mode={args.mode}"]
        command += [item for key, value in SWITCHES.items() for item in ("-rd", f"{key}={value}")]
        (out / f"{run['name']}.cmd").write_text(" ".join(command) + "\n")
        with open(run["log"], "w") as log:
            run["process"] = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        if run["rules"]:
            (out / f"{run['name']}.rules").write_text("\n".join(run["rules"]) + "\n")
            print(f"{run['name']}: {len(run['rules'])} rules, listed in {run['name']}.rules")

    deadline = start + args.timeout * 60
    waiting = list(runs)
    together = 0.0
    while waiting:
        time.sleep(1)
        together = max(together, sum(resident(run["process"].pid) for run in waiting))
        for run in list(waiting):
            status = run["process"].poll()
            if status is None and time.monotonic() < deadline:
                continue
            if status is None:
                os.killpg(run["process"].pid, signal.SIGKILL)
                run["process"].wait()
            run["status"] = status
            run["end"] = time.monotonic()
            waiting.remove(run)
    elapsed = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024

    # RESULTS
    problems = []
    counts, places, ran = {}, {}, set()
    seconds = collections.Counter()
    spent = collections.Counter()
    for run in runs:
        if run["status"] is None:
            problems.append(f"{run['name']} timed out after {args.timeout:.0f} minutes")
        elif run["status"] != 0:
            problems.append(f"{run['name']} ended with exit status {run['status']}, see {run['log']}")
        log = run["log"].read_text(errors="replace") if run["log"].exists() else ""
        ran |= set(re.findall(r"^Rule (\S+): \d+ error\(s\)$", log, re.M))
        try:
            part_counts, part_places = read_report(run["report"])
            counts.update(part_counts)
            places.update(part_places)
        except (OSError, ElementTree.ParseError) as error:
            problems.append(f"cannot read the report {run['report']}: {error}")
        spent += read_trace(out / f"{run['name']}.trace", run["origin"], run["end"])

    for line, value in spent.items():
        block = next((b for b in deck.blocks if b["first"] < line <= b["last"] + 1), None)
        if block:
            seconds[group_of(block["names"][0])] += value
        elif line <= deck.layers + 1:
            seconds[SETUP] += value
        else:
            seconds[SHARED] += value
    with open(out / "lines.csv", "w") as table:
        table.write("line,seconds\n")
        for line in sorted(spent):
            table.write(f"{line},{spent[line]:.2f}\n")

    groups = collections.OrderedDict()
    for rule in expected:
        groups.setdefault(group_of(rule), []).append(rule)
    missing = [rule for rule in expected if rule not in ran or rule not in counts]
    unknown = sorted(set(counts) - set(expected))

    print(f"{'group':<24} {'rules':>5} {'markers':>8} {'seconds':>8}")
    for name in (SETUP, SHARED):
        print(f"{name:<24} {'':>5} {'':>8} {seconds[name]:8.0f}")
    for name, members in groups.items():
        markers = sum(counts.get(rule, 0) for rule in members)
        not_run = sum(rule in missing for rule in members)
        note = f"  {not_run} not run" if not_run else ""
        print(f"{name:<24} {len(members):>5} {markers:>8} {seconds[name]:8.0f}{note}")
    print(f"{'total':<24} {len(expected):>5} {sum(counts.values()):>8} {elapsed:8.0f}"
          f"  ({elapsed / 60:.1f} min, peak {peak:.1f} GB a run, {together:.1f} GB together)")

    with open(out / "rules.csv", "w") as table:
        table.write("rule,group,markers,ran\n")
        for rule in expected:
            table.write(f"{rule},{group_of(rule)},{counts.get(rule, '')},{int(rule not in missing)}\n")

    failed = [rule for rule in expected if counts.get(rule, 0)]
    for rule in failed:
        print(f"{rule}: {counts[rule]} marker{'s' if counts[rule] > 1 else ''}")
        for place in places[rule]:
            print(f"    {place}")
    for rule in unknown:
        print(f"{rule}: {counts[rule]} markers, not a rule of the deck")
    if missing:
        problems.append(f"{len(missing)} rules did not run: {' '.join(missing[:20])}")
    if failed or unknown:
        problems.append(f"rules broken: {' '.join(failed + unknown)}")
    print("extra_drc: " + (f"FAIL, {'; '.join(problems)}" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
