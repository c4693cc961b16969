#!/usr/bin/env python3
"""Write the outline and signal pins of a released layout."""
import argparse
import re
import sys

DEF_KEEP = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def def_reference(lines, source):
    out = []
    in_pins = False
    in_components = False
    blocks = []
    pins = 0
    for line in lines:
        word = line.split(" ", 1)[0]
        if in_components:
            if line.startswith("END COMPONENTS"):
                in_components = False
                out.append(f"COMPONENTS {len(blocks)} ;\n")
                out.extend(blocks)
                out.append(line)
            elif " + FIXED " in line and re.match(r"\s*- \S+ (fakeram|fakeregfile|cpe_slice)", line):
                blocks.append(line)
        elif word == "COMPONENTS":
            in_components = True
        elif in_pins:
            out.append(line)
            if line.startswith("END PINS"):
                in_pins = False
            elif line.lstrip().startswith("- "):
                pins += 1
        elif word in DEF_KEEP:
            out.append(line)
        elif word == "PINS":
            in_pins = True
            out.append(line)
    if pins == 0 or not any(line.startswith("DIEAREA") for line in out):
        sys.exit(f"pin_reference: no outline or no pins in {source}")
    out.append("END DESIGN\n")
    return out, pins


def lef_reference(lines, source):
    out = []
    block = []
    pin = None
    signal = False
    in_obstruction = False
    pins = 0
    for line in lines:
        start = re.match(r"\s*PIN (\S+)\s*$", line)
        if start:
            pin, signal, block = start.group(1), True, [line]
        elif pin is not None:
            block.append(line)
            if re.match(r"\s*USE (POWER|GROUND) ;", line):
                signal = False
            if line.strip() == f"END {pin}":
                if signal:
                    out.extend(block)
                    pins += 1
                pin = None
        elif line.strip() == "OBS":
            in_obstruction = True
        elif in_obstruction:
            in_obstruction = line.strip() != "END"
        else:
            out.append(line)
    if pins == 0:
        sys.exit(f"pin_reference: no signal pins in {source}")
    return out, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--note", required=True)
    args = parser.parse_args()
    with open(args.source) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    if args.source.endswith(".def"):
        out, pins = def_reference(lines, args.source)
    elif args.source.endswith(".lef"):
        out, pins = lef_reference(lines, args.source)
    else:
        sys.exit(f"pin_reference: {args.source} is neither DEF nor LEF")
    with open(args.out, "w") as stream:
        stream.write(f"# {args.note}\n")
        stream.writelines(out)
    print(f"pin_reference: {pins} pins of {args.source} in {args.out}")


if __name__ == "__main__":
    main()
