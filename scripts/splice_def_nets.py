#!/usr/bin/env python3
"""Splices the wiring of named nets from one DEF into another.

Usage: splice_def_nets.py TARGET.def SOURCE.def NETS.txt OUT.def [REROUTED.txt]

TARGET is the patched design, in which the nets named in NETS (one a line) have no wiring. SOURCE is the
session in which those nets were routed, with the nets named in REROUTED, whose wiring in TARGET is
replaced too. Each named net's entry in TARGET's NETS section is replaced by its entry in SOURCE, after a
check that both connect the same pins. Every other line of TARGET is kept as it is. The script fails if a
named net is missing from either file, if its pins differ, if TARGET already has wiring for a net of NETS,
or if SOURCE has none.
"""
import os
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(lines):
    """Returns {name: (first, last)} line spans of the entries of the NETS section."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if re.match(r"^NETS\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            if name is not None:
                raise SystemExit(f"net {name} has no closing ';' before END NETS")
            return entries
        if name is None:
            match = re.match(r"^-\s+(\S+)", stripped)
            if not match:
                raise SystemExit(f"line {number + 1}: expected a net entry, read: {stripped[:80]}")
            name = match.group(1)
            first = number
        if stripped.endswith(";"):
            if name in entries:
                raise SystemExit(f"net {name} appears twice")
            entries[name] = (first, number)
            name = None
    raise SystemExit("no complete NETS section")


def pins_and_routing(lines, span):
    text = " ".join(line.strip() for line in lines[span[0]:span[1] + 1])
    head, _, routing = text.partition("+ ROUTED")
    head = head.split("+", 1)[0]
    return sorted(PIN.findall(head)), routing.strip()


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    target_path, source_path, nets_path, out_path = sys.argv[1:5]
    target = open(target_path).read().split("\n")
    source = open(source_path).read().split("\n")
    names = [name.strip() for name in open(nets_path) if name.strip()]
    rerouted = set()
    if len(sys.argv) == 6:
        rerouted = {name.strip() for name in open(sys.argv[5]) if name.strip()}
        if rerouted & set(names):
            raise SystemExit("a net is listed both as unrouted and as rerouted")
        names += sorted(rerouted)
    if not names:
        raise SystemExit("no nets to splice")
    target_entries = net_entries(target)
    source_entries = net_entries(source)
    replacement = {}
    for name in names:
        # DEF escapes brackets in names; the list holds the database's names
        key = name if name in target_entries else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in target_entries:
            raise SystemExit(f"net {name} is not in {target_path}")
        if key not in source_entries:
            raise SystemExit(f"net {name} is not in {source_path}")
        target_pins, target_routing = pins_and_routing(target, target_entries[key])
        source_pins, source_routing = pins_and_routing(source, source_entries[key])
        if target_pins != source_pins:
            raise SystemExit(f"net {name} connects other pins in the two files")
        if target_routing and name not in rerouted:
            raise SystemExit(f"net {name} already has wiring in {target_path}")
        if not source_routing:
            raise SystemExit(f"net {name} has no wiring in {source_path}")
        first, last = source_entries[key]
        replacement[target_entries[key][0]] = (target_entries[key][1], source[first:last + 1])
    out = []
    number = 0
    while number < len(target):
        if number in replacement:
            last, lines = replacement[number]
            out.extend(lines)
            number = last + 1
        else:
            out.append(target[number])
            number += 1
    with open(out_path + ".part", "w") as handle:
        handle.write("\n".join(out))
    os.replace(out_path + ".part", out_path)
    print(f"spliced the wiring of {len(replacement)} nets, {len(rerouted)} of them rerouted, into {out_path}")


if __name__ == "__main__":
    main()
