"""Nets whose routing differs between the start and the ECO layout, as DEF names."""
import argparse
import sys


def routes(path):
    nets = {}
    name = None
    parts = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                if name is not None:
                    nets[name] = "".join(parts)
                name = text.split()[1]
                parts = []
            else:
                parts.append(text)
    if name is not None:
        nets[name] = "".join(parts)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--touched", required=True, help="the edit's change list, with a 'net NAME' line a touched net")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    start = routes(args.start)
    eco = routes(args.eco)
    if not start or not eco:
        sys.exit("eco1_rerouted: no NETS section read")
    with open(args.touched) as handle:
        touched = {line.split()[1] for line in handle if line.startswith("net ")}
    changed = sorted(name for name in eco if start.get(name) != eco[name])
    removed = sorted(name for name in start if name not in eco)
    untouched = [name for name in changed if name not in touched]
    with open(args.output, "w") as out:
        for name in changed:
            out.write(f"net {name}\n")
        for name in removed:
            out.write(f"removed {name}\n")
    print(f"eco1_rerouted: {len(changed)} nets rerouted or new, {len(removed)} removed, "
          f"{len(untouched)} of them not touched by the edit: {' '.join(untouched) or 'none'}")


if __name__ == "__main__":
    main()
