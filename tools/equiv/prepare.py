#!/usr/bin/env python3
"""Writes the equivalence job and a copy of the netlist without the scan outputs."""

import argparse
import pathlib
import re
import string
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"prepare: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"prepare: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]

    # The port's driver stays and drives a plain wire, so the rest of the netlist reads as before
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"prepare: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, type=pathlib.Path)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock limit in seconds")
    arguments = parser.parse_args()

    # Inputs one folder below the working folder
    inputs = arguments.folder / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = remove_ports(arguments.netlist.read_text(), arguments.top, arguments.remove_port)
    (inputs / "netlist.v").write_text(netlist)

    # Job
    constants = []
    for setting in arguments.constant:
        name, value = setting.split("=")
        constants.append(f"{name}: {value}")
    template = pathlib.Path(__file__).with_name("job.yaml.in").read_text()
    job = string.Template(template).substitute(
        top=arguments.top,
        liberty=arguments.liberty.resolve(),
        clocks=", ".join(arguments.clock),
        constants=", ".join(constants),
        threads=arguments.threads,
        budget=arguments.budget,
    )
    (arguments.folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
