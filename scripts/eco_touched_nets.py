#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError  # noqa: E402


# The wiring of every signal net of a DEF file, as the text of its entry.
def net_wiring(path):
    wiring = {}
    inside = False
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                entry = " ".join(text)
                routed = entry.find("+ ROUTED")
                wiring[name] = entry[routed:] if routed >= 0 else ""
                name = None
    if not wiring:
        raise CheckError(f"{path} has no signal nets")
    return wiring


# Pairs of nets joined by a coupling capacitance in a SPEF file.
def coupling_pairs(path):
    names = {}
    pairs = set()
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1])
                section = None
            elif fields[0] == "*CAP":
                section = "cap"
            elif fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = None
            elif section == "map" and len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
            elif section == "cap" and len(fields) == 4:
                node = fields[2].rsplit(":", 1)[0]
                pairs.add((net, names.get(node, node)))
    if not pairs:
        raise CheckError(f"{path} holds no coupling capacitance")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def", help="routed DEF of the start layout")
    parser.add_argument("eco_def", help="routed DEF of the ECO's layout")
    parser.add_argument("rewired", help="nets whose pins the ECO changed, one a line")
    parser.add_argument("start_spef", help="extracted parasitics of the start layout")
    parser.add_argument("eco_spef", help="extracted parasitics of the ECO's layout")
    parser.add_argument("--touched", required=True, help="out: nets rewired or wired anew")
    parser.add_argument("--coupled", required=True,
                        help="out: other nets beside a touched net's wires, before or after the ECO")
    args = parser.parse_args()

    try:
        with open(args.rewired) as stream:
            rewired = {line.strip() for line in stream if line.strip()}
        if not rewired:
            raise CheckError(f"{args.rewired} names no net")
        start = net_wiring(args.start_def)
        changed = net_wiring(args.eco_def)
        pairs = coupling_pairs(args.start_spef) | coupling_pairs(args.eco_spef)
    except (CheckError, OSError) as error:
        print(f"ECO NETS CANNOT RUN: {error}")
        return 2

    rerouted = {name for name, wires in changed.items() if start.get(name) != wires}
    touched = rewired | rerouted
    coupled = set()
    for first, second in pairs:
        if first in touched and second not in touched and second in changed:
            coupled.add(second)
        if second in touched and first not in touched:
            coupled.add(first)

    for path, nets in ((args.touched, touched), (args.coupled, coupled)):
        with open(path, "w") as out:
            out.write("".join(f"{name}\n" for name in sorted(nets)))
    print(f"{len(rewired)} nets rewired, {len(rerouted)} wired anew, {len(rerouted - rewired)} of them by the "
          f"router alone; {len(coupled)} other nets lie beside their wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
