#!/usr/bin/env python3
"""Writes a copy of a SPEF file without the parasitics of the named nets.

The ECO steps that follow a repair read the routed database's extraction, and
a net that the repair changed keeps there the wires of its old pins. With those
nets left out, the steps estimate them from placement, as they do new nets.
Every named net must have exactly one *D_NET in the file; a name that matches
none, a *D_NET without its *END, or a name map entry that does not parse fails.
"""
import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line, as the database names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        # The database keeps some names escaped (head_record\[0\]), as the SPEF does.
        wanted = {unescape(line.strip()) for line in handle if line.strip()}

    names = {}
    found = {}
    dropped = kept = 0
    in_map = False
    skipping = None
    with open(args.spef) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if skipping is not None:
                if stripped == "*END":
                    skipping = None
                elif stripped.startswith("*D_NET"):
                    sys.exit(f"spef_without: line {number}: the *D_NET of {skipping} has no *END")
                continue
            if stripped == "*NAME_MAP":
                in_map = True
                out.write(line)
                continue
            if in_map:
                if stripped.startswith("*") and not re.match(r"^\*\d+\s", stripped):
                    in_map = False
                elif stripped:
                    match = re.match(r"^(\*\d+)\s+(\S+)$", stripped)
                    if not match:
                        sys.exit(f"spef_without: line {number}: name map entry not understood: {stripped}")
                    names[match.group(1)] = unescape(match.group(2))
                    out.write(line)
                    continue
            if stripped.startswith("*D_NET"):
                fields = stripped.split()
                if len(fields) < 3:
                    sys.exit(f"spef_without: line {number}: *D_NET not understood: {stripped}")
                name = unescape(names.get(fields[1], fields[1]))
                if name in wanted:
                    found[name] = found.get(name, 0) + 1
                    skipping = name
                    dropped += 1
                    continue
                kept += 1
            out.write(line)
    if skipping is not None:
        sys.exit(f"spef_without: the *D_NET of {skipping} has no *END")
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"spef_without: {len(missing)} nets have no *D_NET, first {missing[:5]}")
    twice = sorted(name for name, count in found.items() if count > 1)
    if twice:
        sys.exit(f"spef_without: nets with several *D_NET: {twice[:5]}")
    print(f"spef_without: {dropped} nets left out, {kept} kept, into {args.out}")


if __name__ == "__main__":
    main()
