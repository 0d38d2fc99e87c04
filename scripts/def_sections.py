#!/usr/bin/env python3
"""Writes a DEF with some of its sections taken from another DEF of the same die."""

import re
import sys


def sections(lines, names):
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(\w+) \d+ ;", line)
        if match and match.group(1) in names:
            start = index
            for end in range(index, len(lines)):
                if lines[end].startswith("END " + match.group(1)):
                    found[match.group(1)] = (start, end)
                    break
            else:
                raise ValueError(f"section {match.group(1)} has no END")
    return found


def main():
    if len(sys.argv) < 5:
        print("usage: def_sections.py BASE.def DONOR.def OUT.def SECTION...")
        return 2
    base_path, donor_path, out_path, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(base_path, encoding="utf-8") as handle:
        base = handle.read().split("\n")
    with open(donor_path, encoding="utf-8") as handle:
        donor = handle.read().split("\n")
    base_sections = sections(base, names)
    donor_sections = sections(donor, names)
    for name in names:
        if name not in base_sections or name not in donor_sections:
            print(f"FAIL def_sections: section {name} missing in the base or the donor")
            return 1
    # Replace from the last section back, so that earlier line numbers stay valid
    for name in sorted(names, key=lambda item: base_sections[item][0], reverse=True):
        start, end = base_sections[name]
        donor_start, donor_end = donor_sections[name]
        base[start:end + 1] = donor[donor_start:donor_end + 1]
    with open(out_path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(base))
    print(f"def_sections: {', '.join(names)} of {donor_path} in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
