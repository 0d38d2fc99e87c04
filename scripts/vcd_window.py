#!/usr/bin/env python3
"""Copy of a VCD file cut to the first stretch in which one signal is high, for the power of one phase of a run."""

import argparse
import re
import sys

SECONDS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
UNKNOWN = "xXzZ"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="the whole run's VCD")
    parser.add_argument("out", help="the window as a VCD of its own, starting at time 0")
    parser.add_argument("--while", dest="flag",
                        help="1-bit signal that is high during the window, scopes joined by '/', for example "
                             "eoc_tb/dut/u_bist.busy (default: the whole run)")
    parser.add_argument("--hold-unknown", action="store_true",
                        help="an unknown value keeps the last known one, so that a bus driven unknown between "
                             "two values changes once")
    return parser.parse_args()


# A value change is a scalar ('1!') or a vector or real ('b0101 !', 'r1.5 !')
def change_code(line):
    if line[0] in "bBrR":
        return line.split()[1]
    return line[1:].strip()


# Left extension of a vector value, as the format defines it
def widen(bits, width):
    fill = bits[0] if bits[0] in UNKNOWN else "0"
    return fill * (width - len(bits)) + bits


def held(line, old):
    """The change with its unknown bits taken from the old value, or None where nothing changes."""
    if old is None:
        return line
    if line[0] in UNKNOWN:
        return None if old[0] in "01" else line
    if line[0] in "bB" and old[0] in "bB":
        bits, code = line[1:].split()
        if not any(bit in UNKNOWN for bit in bits):
            return line
        old_bits = old[1:].split()[0]
        width = max(len(bits), len(old_bits))
        merged = "".join(older if new in UNKNOWN else new
                         for new, older in zip(widen(bits, width), widen(old_bits, width)))
        if merged == widen(old_bits, width):
            return None
        return f"b{merged} {code}\n"
    return line


def main():
    args = parse_args()
    source = open(args.vcd)
    out = open(args.out, "w")

    # Header, copied as it is
    scopes = []
    flag_code = None
    header = []
    for line in source:
        out.write(line)
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and args.flag:
            name = "/".join(scopes + [words[4].lstrip("\\")])
            if name == args.flag:
                if words[2] != "1":
                    sys.exit(f"vcd_window: {args.flag} is {words[2]} bits wide, not 1")
                flag_code = words[3]
        elif words[0] == "$enddefinitions":
            break
    if args.flag and flag_code is None:
        sys.exit(f"vcd_window: no signal {args.flag} in {args.vcd}")
    timescale = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\b", "".join(header))
    if timescale is None:
        sys.exit(f"vcd_window: no timescale in {args.vcd}")
    tick_ns = int(timescale.group(1)) * SECONDS[timescale.group(2)] * 1e9

    # Value changes
    # Each time step is read whole before the flag is judged, because the flag's change can come anywhere in it.
    state = {}
    time = None
    start = None
    end = None
    step = []

    def close_step():
        nonlocal start, end
        changes = []
        for line in step:
            code = change_code(line)
            if args.hold_unknown:
                line = held(line, state.get(code))
                if line is None:
                    continue
            state[code] = line
            changes.append(line)
        high = flag_code is None or state.get(flag_code, "x")[0] == "1"
        if start is None:
            if high:
                start = time
                out.write("#0\n$dumpvars\n")
                out.writelines(state.values())
                out.write("$end\n")
        elif not high:
            end = time
        elif changes:
            out.write(f"#{time - start}\n")
            out.writelines(changes)
        step.clear()

    for line in source:
        if line[0] == "#":
            if time is not None:
                close_step()
                if end is not None:
                    break
            time = int(line[1:])
        elif line[0] in "01xzXZbBrR":
            step.append(line)
    if end is None and time is not None:
        close_step()
    if start is None:
        sys.exit(f"vcd_window: {args.flag} is never high in {args.vcd}")
    if end is None:
        end = time
    out.write(f"#{end - start}\n")
    out.close()
    print(f"vcd_window: {args.flag or 'whole run'} from {start * tick_ns:.1f} ns to {end * tick_ns:.1f} ns, "
          f"{(end - start) * tick_ns:.1f} ns")


if __name__ == "__main__":
    main()
