#!/usr/bin/env python3
"""Splice the changed nets' wiring from the scratch route into the edited DEF."""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_entries(lines):
    """Each entry of the NETS section: name -> (first line, last line), 0-based, inclusive."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match and name is None:
            name = match.group(1)
            first = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, number)
            name = None
    if not inside:
        sys.exit("splice: no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("out")
    parser.add_argument("--nets-only", action="store_true",
                        help="write only the header and the changed nets, for an incremental read")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    with open(args.edited) as stream:
        edited = stream.readlines()
    with open(args.routed) as stream:
        routed = stream.readlines()
    edited_nets = net_entries(edited)
    routed_nets = net_entries(routed)
    for name in changed:
        for source, entries in (("edited", edited_nets), ("routed", routed_nets)):
            if name not in entries:
                sys.exit(f"splice: {name} is not in the {source} DEF")

    replacement = {}
    for name in changed:
        first, last = routed_nets[name]
        replacement[edited_nets[name][0]] = (edited_nets[name][1], routed[first:last + 1])

    with open(args.out, "w") as stream:
        if args.nets_only:
            for line in edited:
                if line.startswith(("COMPONENTS", "VIAS", "PINS", "SPECIALNETS", "NETS", "ROW", "TRACKS",
                                    "GCELLGRID", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS")):
                    break
                stream.write(line)
            stream.write(f"NETS {len(changed)} ;\n")
            for first in sorted(replacement):
                stream.writelines(replacement[first][1])
            stream.write("END NETS\nEND DESIGN\n")
        else:
            number = 0
            while number < len(edited):
                if number in replacement:
                    last, lines = replacement[number]
                    stream.writelines(lines)
                    number = last + 1
                else:
                    stream.write(edited[number])
                    number += 1
    print(f"splice: {len(changed)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
