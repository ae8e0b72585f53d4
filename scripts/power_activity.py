#!/usr/bin/env python3
"""Net toggle counts and duty over a window of a gate-level VCD, one table for each netlist scope."""

import argparse
import pathlib
import re
import sys

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def fail(message):
    sys.exit(f"power_activity: {message}")


def sta_name(vcd_name):
    # Icarus writes an escaped Verilog name with its backslash and no trailing
    # space. The database keeps it bare, brackets and all.
    if vcd_name.startswith("\\"):
        return vcd_name[1:]
    return vcd_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="KEY=dotted.scope, for example top=xpmc_top_tb.dut")
    parser.add_argument("--out", required=True, help="folder for KEY.tsv")
    args = parser.parse_args()

    scopes = {}
    for entry in args.scope:
        key, _, path = entry.partition("=")
        scopes[path] = key

    path = pathlib.Path(args.vcd)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no VCD at {path}")

    # Header
    stream = path.open("r", errors="replace")
    scale_ps = None
    stack = []
    variables = {}
    found = set()
    tokens = []
    for line in stream:
        tokens.extend(line.split())
        if not tokens or tokens[-1] != "$end":
            continue
        keyword = tokens[0]
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(tokens[1:-1]))
            if not match or match.group(2) not in UNITS:
                fail(f"unparsed timescale {tokens}")
            scale_ps = int(match.group(1)) * UNITS[match.group(2)]
        elif keyword == "$scope":
            stack.append(tokens[2])
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$var":
            scope_key = scopes.get(".".join(stack))
            if scope_key is not None:
                found.add(scope_key)
                width = int(tokens[2])
                code = tokens[3]
                name = sta_name(tokens[4])
                if width == 1:
                    bits = [name]
                else:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", tokens[5]) if len(tokens) > 6 else None
                    if not match:
                        fail(f"vector without a range: {' '.join(tokens)}")
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                variables.setdefault(code, []).append((scope_key, bits))
        elif keyword == "$enddefinitions":
            tokens = []
            break
        elif keyword not in ("$date", "$version", "$comment"):
            fail(f"unexpected header entry {keyword}")
        tokens = []
    if scale_ps is None:
        fail("no timescale in the VCD header")
    missing = set(scopes.values()) - found
    if missing:
        fail("scopes not in the VCD: " + " ".join(sorted(missing)))

    start = round(args.from_ns * 1000 / scale_ps)
    end = round(args.to_ns * 1000 / scale_ps)
    if end <= start:
        fail("empty window")

    # Value changes. Scalars keep one character, vectors a string of bits.
    value = {}
    toggles = {}
    high = {}
    since = {}
    time = 0
    last_time = None
    for line in stream:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if last_time is not None and time < last_time:
                fail(f"time goes back at {time}")
            last_time = time
            if time >= end:
                break
            continue
        if head == "b" or head == "B":
            bits, code = line[1:].split()
            width = len(variables[code][0][1]) if code in variables else 0
            pad = bits[0] if bits[0] in "xXzZ" else "0"
            bits = bits.rjust(width, pad).lower()
        elif head in "01xXzZ":
            bits, code = head.lower(), line[1:].strip()
        elif line.strip() == "":
            continue
        else:
            fail(f"unparsed value line {line.strip()!r}")
        if code not in variables:
            continue
        at = max(time, start)
        old = value.get(code)
        if old is None:
            value[code] = bits
            toggles[code] = [0.0] * len(bits)
            high[code] = [0] * len(bits)
            since[code] = at
            continue
        # Before the window only the value is kept
        if time >= start:
            counts = toggles[code]
            ones = high[code]
            elapsed = at - since[code]
            for index, (was, now) in enumerate(zip(old, bits)):
                if was == "1":
                    ones[index] += elapsed
                if was != now:
                    counts[index] += 1.0 if was in "01" and now in "01" else 0.5
        value[code] = bits
        since[code] = at
    stream.close()
    if last_time is None or last_time < end:
        fail(f"VCD ends at {last_time} before the window closes at {end}")

    duration = end - start
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tables = {key: [] for key in scopes.values()}
    unknown = 0
    for code, entries in variables.items():
        if code not in value:
            fail(f"no value for {entries[0][1][0]}")
        bits = value[code]
        ones = high[code]
        for index, was in enumerate(bits):
            if was == "1":
                ones[index] += end - since[code]
            if was not in "01":
                unknown += 1
        for scope_key, names in entries:
            for index, name in enumerate(names):
                tables[scope_key].append(f"{name}\t{toggles[code][index]:g}\t{ones[index] / duration:.6f}\n")
    for key, rows in tables.items():
        with (out / f"{key}.tsv").open("w") as table:
            table.write(f"# window_ps {duration * scale_ps:g}\n")
            table.writelines(rows)
    total = sum(len(rows) for rows in tables.values())
    print(f"power_activity: {total} net bits over {duration * scale_ps / 1000:g} ns, {unknown} unknown at the end")


if __name__ == "__main__":
    main()
