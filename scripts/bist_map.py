#!/usr/bin/env python3
"""BIST map of the block: for each bit of bist_fail, the macro that it
reports, traced through the final netlists, with the engine that tests the
macro, its size and the cycles of the bench's bist run. The map is checked
against the fail-map table of the interface note, and a disagreement fails
the script.

Usage: scripts/bist_map.py TOP_NETLIST SLICE_NETLIST --out bist_map.tsv
         [--interface doc/interface.rst]
         [--bench-log build/tb/bist.verilator.log]

Exit 0 when the traced map agrees with the interface note, 1 when it does
not, 2 when the inputs cannot be read or the trace finds no single macro
for a bit."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, Level, OUTPUT_PINS, Parser, port_bits  # noqa: E402

TOP = "tinos_cpe"
SLICE = "cpe_slice"
FAIL_PORT = "bist_fail"
FAIL_BITS = 18

# March C- (cpe_mbist_engine): w0; up r0,w1; up r1,w0; down r0,w1;
# down r1,w0; r0. Ten operations on each word, one a cycle.
ALGORITHM = "March C-"
MARCH_OPERATIONS = 10

# Cells that hold state: the trace stops at them and goes on from the data
# input of a flop only, not from its scan input.
STATE_CELL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
FLOP_DATA_PINS = ("D",)
MACRO_CELL = re.compile(r"fake(ram|regfile)_")
TIE_CELL = re.compile(r"TIE(HI|LO)")


def pin_base(pin):
    return pin.split("[")[0]


# NETLIST
# Both levels with their connections: for each net the pin that drives it,
# and for each instance its input pins.

class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self.modules.update(Parser(path).modules())
        for name in (TOP, SLICE):
            if name not in self.modules:
                raise CheckError(f"no module {name} in {', '.join(map(str, paths))}")
        self.levels = {}
        for name, module in self.modules.items():
            level = Level(module, self.modules)
            drivers = {}
            inputs = {}
            masters = {}
            for master, instance, pins in module.instances:
                masters[instance] = master
            for (instance, pin), net in level.pin_nets.items():
                master = masters[instance]
                child = self.modules.get(master)
                if child is not None:
                    is_output = child.directions.get(pin_base(pin)) == "output"
                else:
                    is_output = pin_base(pin) in OUTPUT_PINS
                if is_output:
                    drivers[net] = (instance, pin)
                else:
                    inputs.setdefault(instance, []).append((pin, net))
            sources = {}
            for right, lefts in level.aliases.items():
                for left in lefts:
                    sources[left] = right
            self.levels[name] = {"module": module, "level": level, "drivers": drivers,
                                 "inputs": inputs, "masters": masters, "sources": sources}

    def module_of(self, path):
        name = TOP
        for instance in path:
            name = self.levels[name]["masters"][instance]
        return name

    # The state cells and macros whose outputs reach a net through logic
    # alone. path is the tuple of module instances from the top.
    def cone(self, path, net):
        flops = set()
        macros = set()
        stack = [(path, net)]
        seen = set()
        while stack:
            path, net = stack.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            name = self.module_of(path)
            data = self.levels[name]
            if net in data["sources"]:
                stack.append((path, data["sources"][net]))
                continue
            if net.startswith("1'b"):
                continue
            driver = data["drivers"].get(net)
            if driver is None:
                module = data["module"]
                if pin_base(net) in module.directions and module.directions[pin_base(net)] == "input":
                    if path:
                        parent = self.levels[self.module_of(path[:-1])]["level"]
                        outer = parent.pin_nets.get((path[-1], net))
                        if outer is not None:
                            stack.append((path[:-1], outer))
                    continue
                raise CheckError(f"{'/'.join(path) or name}: net {net} has no driver")
            instance, pin = driver
            master = data["masters"][instance]
            if master in self.modules:
                stack.append((path + (instance,), pin))
            elif MACRO_CELL.match(master):
                macros.add((path, instance))
            elif STATE_CELL.match(master):
                flops.add((path, instance))
            elif TIE_CELL.match(master):
                continue
            else:
                for _, input_net in data["inputs"].get(instance, []):
                    stack.append((path, input_net))
        return flops, macros

    def flop_data(self, path, instance):
        data = self.levels[self.module_of(path)]
        nets = [net for pin, net in data["inputs"].get(instance, []) if pin in FLOP_DATA_PINS]
        return nets

    def master(self, path, instance):
        return self.levels[self.module_of(path)]["masters"][instance]


def full_name(path, instance):
    return "/".join(path + (instance,))


# TRACE
# From a bit of bist_fail back through register after register, until the
# logic in front of a register reaches a macro's read data. The macros met
# first are the ones that the bit reports, and the register whose data
# input reaches them is the engine's fail register.

def trace_bit(netlist, bit, depth_limit=16):
    flops, macros = netlist.cone((), f"{FAIL_PORT}[{bit}]")
    visited = set(flops)
    frontier = flops
    depth = 0
    found = {}
    while not found:
        depth += 1
        if depth > depth_limit or not frontier:
            raise CheckError(f"{FAIL_PORT}[{bit}] reaches no macro within {depth_limit} registers")
        following = set()
        for path, instance in sorted(frontier):
            for net in netlist.flop_data(path, instance):
                flops, macros = netlist.cone(path, net)
                for macro in macros:
                    found.setdefault(macro, set()).add((path, instance))
                following |= flops - visited
        visited |= following
        frontier = following
    if len(found) != 1:
        names = ", ".join(full_name(*macro) for macro in sorted(found))
        raise CheckError(f"{FAIL_PORT}[{bit}] reaches {len(found)} macros at once: {names}")
    macro, registers = next(iter(found.items()))
    return macro, sorted(registers), depth


def engine_of(registers):
    names = sorted({"/".join(path + (instance.rsplit(".", 1)[0],)) for path, instance in registers})
    if len(names) != 1:
        raise CheckError(f"the fail registers {names} lie in more than one engine")
    return names[0]


# MACRO VIEWS

def macro_size(platform, master):
    path = Path(platform) / "lib" / "NLDM" / f"{master}.lib"
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read the view of {master}: {error}")
    match = re.search(r"memory\s*\(\s*\)\s*\{(.*?)\}", text, flags=re.S)
    if not match:
        raise CheckError(f"{path} has no memory group")
    address = re.search(r"address_width\s*:\s*(\d+)", match.group(1))
    word = re.search(r"word_width\s*:\s*(\d+)", match.group(1))
    if not address or not word:
        raise CheckError(f"{path}: the memory group gives no address or word width")
    return 2 ** int(address.group(1)), int(word.group(1))


# INTERFACE NOTE
# The fail-map table after "A set bit of ``bist_fail`` marks a failing
# macro". Each row names a range of bits and its macros in order from the
# lowest bit, in the note's words. The words are read into instance names
# of the RTL: the free list's banks are interleaved by word address bits
# [1:0] (cpe_pool_freelist, g_bank[b]), and the ledger's bank 0 holds the
# even communicators (cpe_pool_ledger).

SLICE_MACROS = {"ctx_lo": "u_ctx_lo", "ctx_hi": "u_ctx_hi", "step table": "u_step_table"}
LEDGER_BANKS = {"even": 0, "odd": 1}


def list_table(lines, start):
    """The rows of an rst list-table whose options start at lines[start]."""
    rows = []
    for line in lines[start:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() == "" or line.startswith("   :"):
            continue
        else:
            break
    return rows


def read_fail_map(path):
    lines = Path(path).read_text().splitlines()
    marker = [number for number, line in enumerate(lines) if "marks a failing macro" in line]
    if len(marker) != 1:
        raise CheckError(f"{path}: no single sentence 'marks a failing macro' before the fail-map table")
    tables = [number for number in range(marker[0], len(lines)) if lines[number].startswith(".. list-table::")]
    if not tables:
        raise CheckError(f"{path}: no table after the fail-map sentence")
    rows = list_table(lines, tables[0] + 1)
    if not rows or [cell.lower() for cell in rows[0]] != ["bits", "macros"]:
        raise CheckError(f"{path}: the fail-map table has no header 'bits, macros'")
    named = {}
    order = None
    for bits, words in rows[1:]:
        match = re.fullmatch(r"\[(\d+):(\d+)\]", bits.strip())
        if not match:
            raise CheckError(f"{path}: cannot read the bits '{bits}'")
        high, low = int(match.group(1)), int(match.group(2))
        words = words.replace("``", "")
        if words.startswith("pool free list"):
            banks = re.search(r"= (\d+) to (\d+)", words)
            if not banks:
                raise CheckError(f"{path}: the free-list row '{words}' gives no word addresses")
            macros = [(f"u_pool.u_freelist.g_bank[{bank}]", f"pool free list, word address {bank}")
                      for bank in range(int(banks.group(1)), int(banks.group(2)) + 1)]
        elif words.startswith("pool ledger"):
            kinds = re.findall(r"\b(even|odd)\b", words)
            macros = [(f"u_pool.u_ledger.g_bank[{LEDGER_BANKS[kind]}]", f"pool ledger, {kind} communicators")
                      for kind in kinds]
        else:
            match = re.fullmatch(r"slice (\d+)(?::\s*(.*)|, same order)", words)
            if not match:
                raise CheckError(f"{path}: cannot read the macros '{words}'")
            if match.group(2) is not None:
                order = [name.strip() for name in match.group(2).split(",")]
            if order is None:
                raise CheckError(f"{path}: '{words}' refers to an order not given before")
            unknown = [name for name in order if name not in SLICE_MACROS]
            if unknown:
                raise CheckError(f"{path}: unknown slice macros {unknown}")
            macros = [(f"u_slice{match.group(1)}/{SLICE_MACROS[name]}", f"slice {match.group(1)} {name}")
                      for name in order]
        if len(macros) != high - low + 1:
            raise CheckError(f"{path}: bits [{high}:{low}] name {len(macros)} macros")
        for offset, macro in enumerate(macros):
            if low + offset in named:
                raise CheckError(f"{path}: bit {low + offset} is named twice")
            named[low + offset] = macro
    missing = sorted(set(range(FAIL_BITS)) - set(named))
    if missing:
        raise CheckError(f"{path}: bits {missing} are not in the fail map")
    return named


# RUN CYCLES
# The bench's bist run prints "FIGURE bist_cycles N", the clk cycles from
# the rising edge of bist_start to that of bist_done. A log that is missing,
# failed or has no figure fails the map.

def run_cycles(bench_log):
    if not Path(bench_log).is_file():
        raise CheckError(f"no bench log {bench_log}: run tb/run.sh bist verilator")
    text = Path(bench_log).read_text()
    figure = re.search(r"^FIGURE bist_cycles (\d+)$", text, flags=re.M)
    if not figure or not re.search(r"^BENCH PASS$", text, flags=re.M):
        raise CheckError(f"{bench_log}: the bist run did not pass with a bist_cycles figure")
    return int(figure.group(1)), f"{bench_log}, FIGURE bist_cycles"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--bench-log", default="build/tb/bist.verilator.log")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()
    if not arguments.platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")
        arguments.platform = str(Path(flow_home) / "platforms" / "asap7")

    netlist = Netlist([arguments.top_netlist, arguments.slice_netlist])
    width = port_bits(netlist.modules[TOP], FAIL_PORT)
    if len(width) != FAIL_BITS:
        raise CheckError(f"{TOP} has {len(width)} bits of {FAIL_PORT}, not {FAIL_BITS}")

    traced = {}
    for bit in range(FAIL_BITS):
        macro, registers, depth = trace_bit(netlist, bit)
        traced[bit] = {"macro": macro, "engine": engine_of(registers), "depth": depth}
    macros = [entry["macro"] for entry in traced.values()]
    if len(set(macros)) != FAIL_BITS:
        raise CheckError("two bits of bist_fail report the same macro")
    all_macros = set()
    for path in [()] + [(instance,) for _, instance, _ in netlist.modules[TOP].instances
                        if netlist.levels[TOP]["masters"][instance] == SLICE]:
        module = netlist.modules[netlist.module_of(path)]
        for master, instance, _ in module.instances:
            if MACRO_CELL.match(master):
                all_macros.add((path, instance))
    untested = sorted(all_macros - set(macros))
    if untested:
        raise CheckError(f"no bit of bist_fail reports {', '.join(full_name(*m) for m in untested)}")

    sizes = {}
    engine_words = {}
    for entry in traced.values():
        master = netlist.master(*entry["macro"])
        entry["master"] = master
        if master not in sizes:
            sizes[master] = macro_size(arguments.platform, master)
        words = sizes[master][0]
        engine_words[entry["engine"]] = max(engine_words.get(entry["engine"], 0), words)
    cycles, cycles_source = run_cycles(arguments.bench_log)
    named = read_fail_map(arguments.interface)

    # AGREEMENT
    misses = []
    rows = []
    for bit in range(FAIL_BITS):
        entry = traced[bit]
        path, instance = entry["macro"]
        name = full_name(path, instance)
        expected, words_in_note = named[bit]
        if not name.startswith(expected + "."):
            misses.append(f"bit {bit}: the netlist reports {name}, the interface note names {words_in_note} ({expected})")
        words, bits = sizes[entry["master"]]
        rows.append([bit, SLICE if path else TOP, name, entry["master"], words, bits, entry["engine"], ALGORITHM,
                     MARCH_OPERATIONS * words, MARCH_OPERATIONS * engine_words[entry["engine"]], cycles,
                     words_in_note, cycles_source])

    with open(arguments.out, "w") as out:
        out.write("\t".join(["bit", "level", "instance", "master", "words", "bits", "engine", "algorithm",
                             "macro_operations", "engine_cycles", "run_cycles", "interface_note",
                             "run_cycles_source"]) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")

    engines = sorted(set(entry["engine"] for entry in traced.values()))
    print(f"{FAIL_BITS} bits of {FAIL_PORT} traced to {len(set(macros))} macros through {len(engines)} engines "
          f"({', '.join(engines)})")
    print(f"bist run: {cycles} cycles, from {cycles_source}")
    for miss in misses:
        print("MISS", miss)
    if misses:
        print(f"BIST MAP FAIL: {len(misses)} bits disagree with {arguments.interface}")
        return 1
    print(f"BIST MAP PASS: every bit agrees with {arguments.interface}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"bist map cannot run: {error}", file=sys.stderr)
        sys.exit(2)
