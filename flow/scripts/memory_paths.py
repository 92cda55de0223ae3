#!/usr/bin/env python3
"""Memory paths behind each level's worst setup and hold slack.

Reads the endpoint slack table that the sign-off command writes for the
functional mode (OUT/timing/func/CORNER/sta.tsv) and prints, for setup at SS
and hold at FF, the level's worst endpoint and the worst endpoint whose path
starts or ends at a memory pin. A memory pin is a macro pin of an instance
called u_ram, the kit memory inside each of the project's SRAM wrappers, so
that a partition's pins at the top do not count. The table holds the worst path of each endpoint only, so a memory
path that is not its endpoint's worst path is not seen.

The memories are timed from the kit's typical-only views, so these are the
paths to time again once corner views of the memories exist.

Usage: memory_paths.py LABEL=SIGNOFF_OUT [LABEL=SIGNOFF_OUT ...]
Exits non-zero when a table is missing, empty or holds a line it cannot read.
"""

import sys
from pathlib import Path

SIDES = (("setup", "SS", "max"), ("hold", "FF", "min"))


def fail(message):
    print(f"memory_paths: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    macro_pins = set()
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            if len(fields) != 2:
                fail(f"{path}:{number}: macro_pin line with {len(fields)} fields")
            # the wrappers' kit memories, not the partitions that the top places as macros
            instance = fields[1].rpartition("/")[0]
            if instance.replace("/", ".").split(".")[-1] == "u_ram":
                macro_pins.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: slack line with {len(fields)} fields")
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
            # the check is "setup" or "hold", or "output setup" or "output hold" at an output port
            slacks.append((fields[1], fields[2].split(" ")[-1], value, fields[5], fields[6]))
    if not macro_pins:
        fail(f"{path} lists no memory pin")
    if not slacks:
        fail(f"{path} holds no endpoint slack")
    return macro_pins, slacks


def worst(rows):
    return min(rows, key=lambda row: row[2]) if rows else None


def show(row):
    if row is None:
        return "none"
    return f"{row[2] * 1000:+.1f} ps, {row[4]} -> {row[3]}"


def main(arguments):
    if not arguments:
        fail("no LABEL=SIGNOFF_OUT given")
    for argument in arguments:
        label, separator, folder = argument.partition("=")
        if not separator:
            fail(f"{argument!r} is not LABEL=SIGNOFF_OUT")
        for side, corner, delay in SIDES:
            macro_pins, slacks = read_table(Path(folder) / "timing" / "func" / corner / "sta.tsv")
            rows = [row for row in slacks if row[0] == delay and row[1] == side]
            if not rows:
                fail(f"{folder}: no {side} endpoint at {corner}")
            memory = [row for row in rows if row[3] in macro_pins or row[4] in macro_pins]
            print(f"{label} {side} {corner} worst: {show(worst(rows))}")
            print(f"{label} {side} {corner} worst memory path: {show(worst(memory))}")


if __name__ == "__main__":
    main(sys.argv[1:])
