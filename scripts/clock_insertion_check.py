#!/usr/bin/env python3
"""Latest clock arrival of the die against the insertion aim, from the flat session's clock segments."""

import re
import sys

HEADER = re.compile(r"^latest register of the die: (\S+)$")
ROW = re.compile(r"^\s+(\S+)\s+(\S+)\s+(.+?)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$")


def latest_arrival(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        match = HEADER.match(line)
        if not match:
            continue
        register = match.group(1)
        late = None
        for row in lines[index + 2:]:
            if not row.strip():
                break
            fields = ROW.match(row)
            if not fields:
                raise ValueError(f"unparsed line after the latest register: {row!r}")
            late = float(fields.group(5))
        if late is None:
            raise ValueError("no arrival rows after the latest register")
        return register, late
    raise ValueError("no latest register in the file")


def main():
    if len(sys.argv) != 3:
        print("usage: clock_insertion_check.py SEGMENTS_FILE LIMIT_NS")
        return 2
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        register, late = latest_arrival(path)
    except (OSError, ValueError) as error:
        print(f"FAIL clock insertion: {error}")
        return 1
    verdict = "PASS" if late <= limit else "FAIL"
    print(f"{verdict} clock insertion: latest register {register} at {late:.3f} ns late, aim {limit:.3f} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
