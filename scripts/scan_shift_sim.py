#!/usr/bin/env python3
"""Scan shift simulation of the placed partition and top netlists."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 3
EXTRA_CYCLES = 96
SIM_TIMEOUT = 900

LEVELS = {
    "subcarrier": {
        "module": "xpmc_subcarrier",
        "results": "build/xpmc_subcarrier/results/asap7/xpmc_subcarrier/base",
        "chains": "build/xpmc_subcarrier/scan_chains.txt",
        "clock": "clk",
        "models": ["sim/fakeregfile_64x64.v", "sim/fakeregfile_128x64.v"],
        "black_boxes": [],
    },
    "top": {
        "module": "xpmc_top",
        "results": "build/xpmc_top/results/asap7/xpmc_top/base",
        "chains": "build/xpmc_top/scan_chains.txt",
        "clock": "scan_clk",
        "models": [],
        "black_boxes": ["xpmc_subcarrier"],
    },
}

SEQUENTIAL_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    SEQUENTIAL_MODEL,
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
PORT = re.compile(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$", re.M)


class CheckFailed(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} ended with status {result.returncode}, see {log}")


# Netlist

class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.loads = {}
        body_start = self.first_instance_offset()
        self.ports = [(match.group(1), match.group(4), match.group(2), match.group(3))
                      for match in PORT.finditer(text, 0, body_start)]
        for match in INSTANCE.finditer(text, body_start):
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ("module", "wire", "assign"):
                continue
            pins = {pin: value for pin, value in PIN.findall(body)}
            self.cells[name] = {"master": master, "pins": pins, "span": match.span()}
            for pin, value in pins.items():
                if not value.startswith("{"):
                    self.loads.setdefault(net_name(value), []).append((name, pin))

    def first_instance_offset(self):
        match = INSTANCE.search(self.text, self.text.find(";") + 1)
        return match.start() if match else len(self.text)

    def pin_net(self, cell, pin):
        value = self.cells[cell]["pins"].get(pin)
        if value is None or value.strip() == "":
            return None
        return net_name(value)


def repeater_kind(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return None


def find_path(netlist, start_net, target, depth=64):
    """Buffers and inverters from start_net to a target, which is (cell, pin) or a port net.
    Returns the buffers and inverters on the way, or None."""
    frontier = [(start_net, [])]
    seen = set()
    for _ in range(depth):
        next_frontier = []
        for net, repeaters in frontier:
            if isinstance(target, str) and net == target:
                return repeaters
            for cell, pin in netlist.loads.get(net, []):
                if not isinstance(target, str) and (cell, pin) == target:
                    return repeaters
                kind = repeater_kind(netlist.cells[cell]["master"])
                if kind and pin == "A" and cell not in seen:
                    seen.add(cell)
                    output = netlist.pin_net(cell, "Y")
                    if output:
                        next_frontier.append((output, repeaters + [kind]))
        frontier = next_frontier
    return None


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckFailed(f"{path}:{number}: unreadable line '{line}'")
        bit, position, flop = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        chain = chains.setdefault(bit, [])
        if position != len(chain):
            raise CheckFailed(f"{path}:{number}: position {position} out of order")
        chain.append(flop)
    if not chains:
        raise CheckFailed(f"{path} lists no chain")
    return chains


def trace_chain(netlist, bit, flops):
    """Buffers and inverters along the chain that the flow recorded, and the links that the
    netlist lacks."""
    repeaters = []
    broken = []
    net = f"scan_in[{bit}]"
    previous = f"scan_in[{bit}]"
    for flop in flops:
        if flop not in netlist.cells:
            raise CheckFailed(f"chain {bit}: flop {flop} is not in the netlist")
        found = find_path(netlist, net, (flop, "SI"))
        if found is None:
            broken.append(f"{previous} to {flop}/SI")
        else:
            repeaters += found
        net = netlist.pin_net(flop, "QN")
        previous = f"{flop}/QN"
        if net is None:
            raise CheckFailed(f"chain {bit}: {flop}/QN is unconnected")
    found = find_path(netlist, net, f"scan_out[{bit}]")
    if found is None:
        broken.append(f"{previous} to scan_out[{bit}]")
    else:
        repeaters += found
    return repeaters.count("buffer"), repeaters.count("inverter"), broken


def bypass_flop(netlist, bit, flops):
    """Copy of the netlist in which the middle flop of one chain is left out: the next flop's
    scan input takes the net that feeds the middle flop."""
    middle = flops[len(flops) // 2]
    following = flops[len(flops) // 2 + 1]
    source = netlist.cells[middle]["pins"]["SI"]
    start, end = netlist.cells[following]["span"]
    instance = netlist.text[start:end]
    # The space ends an escaped name
    changed = re.sub(r"\.SI\([^()]*\)", f".SI({source} )", instance, count=1)
    print(f"fault: {following}/SI now takes {source.strip()}, the scan input of {middle}")
    return netlist.text[:start] + changed + netlist.text[end:]


# Simulation

def black_box_stub(netlist, module):
    widths = {}
    for cell in netlist.cells.values():
        if cell["master"] != module:
            continue
        for pin, value in cell["pins"].items():
            width = value.count(",") + 1 if value.startswith("{") else 1
            widths[pin] = max(widths.get(pin, 1), width)
    if not widths:
        return ""
    lines = [f"module {module} ({', '.join(sorted(widths))});"]
    for pin in sorted(widths):
        lines.append(f"  inout [{widths[pin] - 1}:0] {pin};" if widths[pin] > 1 else f"  inout {pin};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_bench(path, netlist, level, cycles):
    module = level["module"]
    widths = [int(high) + 1 for direction, name, high, low in netlist.ports if name == "scan_in" and high]
    if not widths:
        raise CheckFailed(f"{module} has no scan_in bus")
    scan_width = widths[0]
    lines = ["// Generated by scripts/scan_shift_sim.py", "`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, high, low in netlist.ports:
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        f"  {module} dut ({', '.join(connections)});",
        "  initial begin",
        f"    $readmemb(\"{path.parent / 'pattern.txt'}\", pattern);",
    ]
    for direction, name, high, low in netlist.ports:
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines += [
        "    scan_mode = 1;",
        "    scan_en = 1;",
        "    rst_n = 1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #5;",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        "      #5;",
        f"      {level['clock']} = 1;",
        "      #5;",
        f"      {level['clock']} = 0;",
        "      #5;",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return scan_width


def observed_delay(outputs, pattern, bit, cycles):
    """Delay and inversion at which every known output bit matches the pattern shifted in."""
    for delay in range(0, cycles - EXTRA_CYCLES // 2):
        for inverted in (0, 1):
            if all(outputs[t][bit] == str(pattern[t - delay][bit] ^ inverted) for t in range(delay, cycles)):
                return delay, inverted
    return None


def check_level(name, args, out):
    level = LEVELS[name]
    out.mkdir(parents=True, exist_ok=True)

    # Database and chain order
    results = ROOT / level["results"]
    if args.odb:
        database = Path(args.odb)
    else:
        databases = sorted(results.glob("*.odb"), key=lambda path: path.stat().st_mtime)
        if not databases:
            raise CheckFailed(f"no database in {level['results']}")
        database = databases[-1]
    if not database.is_file():
        raise CheckFailed(f"no database {database}")
    chain_file = ROOT / level["chains"]
    if not chain_file.is_file():
        raise CheckFailed(f"no chain order file {level['chains']}")
    if chain_file.stat().st_mtime > database.stat().st_mtime:
        raise CheckFailed(f"{level['chains']} is newer than {database.name}, so the database predates its chains")
    print(f"{name}: database {database.relative_to(ROOT) if database.is_relative_to(ROOT) else database}")
    chains = read_chains(chain_file)

    # Netlist
    netlist_path = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist_path}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(script)],
        out / "write_netlist.log", 600)
    netlist = Netlist(netlist_path.read_text())
    if level["module"] not in netlist.text.split("(", 1)[0]:
        raise CheckFailed(f"{netlist_path} does not hold module {level['module']}")

    if args.bypass is not None:
        if args.bypass not in chains:
            raise CheckFailed(f"no chain {args.bypass} to break")
        netlist = Netlist(bypass_flop(netlist, args.bypass, chains[args.bypass]))

    # Lengths from the chain order, inversions from the netlist (every SDFH inverts)
    expected = {}
    repeater_counts = {}
    failures = []
    for bit, flops in sorted(chains.items()):
        buffers, inverters, broken = trace_chain(netlist, bit, flops)
        expected[bit] = (len(flops), (len(flops) + inverters) % 2)
        repeater_counts[bit] = f"{buffers} buffers, {inverters} inverters"
        if broken:
            failures.append(f"chain {bit}: the netlist lacks {len(broken)} of its {len(flops) + 1} links, "
                            f"the first from {broken[0]}")

    # Flops left off the chains
    flops = {cell for cell, entry in netlist.cells.items() if SEQUENTIAL.match(entry["master"])}
    chained = {flop for order in chains.values() for flop in order}
    print(f"{name}: {len(flops)} flops, {len(chained & flops)} of them on the {len(chains)} chains")
    if flops - chained:
        failures.append(f"{len(flops - chained)} flops on no chain, for example {sorted(flops - chained)[0]}")

    # Kit cells of every threshold voltage take the RVT models, which have the same function.
    simulated = out / "netlist_rvt.v"
    text = re.sub(r"(_ASAP7_75t_)(SL|L|R)\b", r"\1R", netlist.text)
    stubs = "".join(black_box_stub(netlist, module) for module in level["black_boxes"])
    simulated.write_text(text + stubs)

    cycles = max(length for length, _ in expected.values()) + EXTRA_CYCLES
    bench = out / "scan_shift_tb.v"
    scan_width = write_bench(bench, netlist, level, cycles)
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) if bit in chains else 0 for bit in range(scan_width)]
               for _ in range(cycles)]
    with open(out / "pattern.txt", "w") as handle:
        for row in pattern:
            handle.write("".join(str(value) for value in reversed(row)) + "\n")

    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = [str(kit / file) for file in KIT_MODEL_FILES] + [str(ROOT / file) for file in level["models"]]
    for model in models:
        if not Path(model).is_file():
            raise CheckFailed(f"cell model {model} is missing")

    # Flops and latches get 10 ps from clock to output, in a run-time copy of
    # the kit's sequential models. With none, a hop from a register with few
    # clock buffers to one behind many raced in the simulator, and the data
    # passed the capturing flop at the same edge: two top chains of run r14c
    # came out one cycle short. Hold in shift mode is the sign-off's check.
    sequential = kit / SEQUENTIAL_MODEL
    text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);",
                          sequential.read_text(), flags=re.M)
    if count < 20:
        raise CheckFailed(f"{count} flop outputs found in {sequential}, so no delay could be given to them")
    delayed = out / "sequential_delayed.v"
    delayed.write_text(text)
    models = [str(delayed) if model == str(sequential) else model for model in models]
    run(["iverilog", "-g2012", "-o", str(out / "shift.vvp"), "-s", "scan_shift_tb", str(bench),
         str(simulated)] + models, out / "compile.log", 600)
    run(["vvp", "-n", str(out / "shift.vvp")], out / "sim.log", SIM_TIMEOUT)

    # Outputs against the pattern
    outputs = {}
    for line in (out / "sim.log").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            outputs[int(fields[1])] = fields[2][::-1]
    if "SHIFT DONE" not in (out / "sim.log").read_text() or len(outputs) != cycles:
        raise CheckFailed(f"the simulation printed {len(outputs)} of {cycles} cycles, see {out / 'sim.log'}")

    print(f"{name}: {len(chains)} chains, {cycles} shift cycles of random data")
    for bit, (length, inverted) in sorted(expected.items()):
        found = observed_delay(outputs, pattern, bit, cycles)
        expectation = f"{length} flops, {repeater_counts[bit]}, {'inverting' if inverted else 'non-inverting'}"
        if found is None:
            failures.append(f"chain {bit}: scan_out[{bit}] matches the data at no delay ({expectation} expected)")
            print(f"  chain {bit}: {expectation}; no match")
        elif found != (length, inverted):
            failures.append(f"chain {bit}: data out after {found[0]} cycles, "
                            f"{'inverted' if found[1] else 'not inverted'} ({expectation} expected)")
            print(f"  chain {bit}: {expectation}; out after {found[0]}, {'inverted' if found[1] else 'not inverted'}")
        else:
            print(f"  chain {bit}: {expectation}; out after {found[0]} cycles as expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", help="subcarrier, top or both (default)")
    parser.add_argument("--odb", help="database to use instead of the newest in the level's results")
    parser.add_argument("--bypass", type=int, metavar="CHAIN",
                        help="leave the middle flop of this chain out of a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    unknown = set(args.levels) - set(LEVELS)
    if unknown:
        parser.error(f"no level {', '.join(sorted(unknown))}")

    missing = [tool for tool in ("openroad", "iverilog", "vvp") if shutil.which(tool) is None]
    if missing or "FLOW_HOME" not in os.environ:
        print(f"check-scan: FAIL, missing {' '.join(missing) or 'FLOW_HOME'}")
        return 1

    # The kit's flop models clock from the delayed nets of their timing checks,
    # which Icarus drives only from version 13 on.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    major = re.match(r"Icarus Verilog version (\d+)\.", version)
    if not major or int(major.group(1)) < 13:
        print(f"check-scan: FAIL, Icarus Verilog 13 or later needed, found {version}")
        return 1

    verdict = 0
    for name in args.levels or list(LEVELS):
        out = ROOT / "build/checks" / (f"scan_{name}" + ("_bypass" if args.bypass is not None else ""))
        if out.exists():
            shutil.rmtree(out)
        start = time.monotonic()
        try:
            failures = check_level(name, args, out)
        except CheckFailed as error:
            failures = [str(error)]
        except Exception as error:
            failures = [f"{type(error).__name__}: {error}"]
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"check-scan {name}: {'FAIL' if failures else 'PASS'} ({time.monotonic() - start:.0f} s)")
        verdict |= bool(failures)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
