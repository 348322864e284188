#!/usr/bin/env python3
# ==============================================================================
# listed_misses.py : verdict of an own check against its rows in the pending
#                    list
# ==============================================================================
"""Verdict of one of the project's own checks with items, from its log.

    listed_misses.py CHECK LOG STATUS [PENDING]

CHECK is the check's name in make signoff or make check-eco (sram_clock,
port_clock, eco_sram_clock, eco_port_clock), LOG its output and STATUS its
exit status. PENDING (default signoff/pending) holds the project's own rows,
keyed own:CHECK:ITEM, where ITEM names a failing item (an SRAM clock pin, or
a port register's clock and clock pin as CLOCK/PIN) and may hold * for any
run of characters; backslashes of escaped names are ignored on both sides.

Prints one line and exits 0 for PASS (the check passed and no row stands
under it) or OPEN (it failed, and every item that it failed is under a row
of its own), and 1 for FAIL: an item under no row, a row under which nothing
fails, a log whose verdict or items cannot be read, or whose item count
differs from the count in its own verdict line. The check itself and its
limits are unchanged; an open check is still printed with its figures.
"""

import re
import sys

CHECKS = {
    "sram_clock": "sram",
    "eco_sram_clock": "sram",
    "port_clock": "port",
    "eco_port_clock": "port",
}

SRAM_ITEM = re.compile(r"^(\S+/\S+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)((?: over \d+\.\d at SS| under \d+\.\d at FF)+)\s*$")
SRAM_FAIL = re.compile(r"^FAIL SRAM clock advance: (\d+) of (\d+) pins outside the window\s*$")
SRAM_PASS = re.compile(r"^PASS SRAM clock advance: ")
PORT_HEADER = re.compile(r"^clock\s+group\s+SS \(ps\)\s+FF \(ps\)\s+register beyond the limit\s*$")
PORT_ITEM = re.compile(r"^(\S+)\s+(.+?)\s+([+-]\d+\.\d)\s+([+-]\d+\.\d)  (\S+)\s*$")
PORT_FAIL = re.compile(r"^FAIL port clock: (\d+) of (\d+) port registers lie further than ")
PORT_PASS = re.compile(r"^PASS port clock: ")


def plain(name):
    return name.replace("\\", "")


def glob_match(pattern, name):
    parts = [re.escape(part) for part in plain(pattern).split("*")]
    return re.fullmatch(".*".join(parts), plain(name)) is not None


def read_rows(path, check):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            key = line.split()[0]
            if not key.startswith("own:"):
                continue
            fields = key.split(":", 2)
            if len(fields) != 3 or not fields[1] or not fields[2]:
                raise ValueError(f"{path}:{number}: own row key '{key}' is not own:CHECK:ITEM")
            if fields[1] not in CHECKS:
                raise ValueError(f"{path}:{number}: own row key '{key}' names no check with items")
            if fields[1] == check:
                rows.append(fields[2])
    return rows


def parse(kind, lines):
    """Failing items with their figures, the verdict's count and total, and
    whether the log passed; None for a log whose verdict cannot be read."""
    items = {}
    verdict = None
    passed = False
    if kind == "sram":
        for line in lines:
            match = SRAM_ITEM.match(line)
            if match:
                items[match.group(1)] = f"{match.group(2)} ps at SS, {match.group(3)} ps at FF"
            elif SRAM_FAIL.match(line):
                verdict = tuple(int(value) for value in SRAM_FAIL.match(line).groups())
            elif SRAM_PASS.match(line):
                passed = True
    else:
        in_table = False
        for line in lines:
            if PORT_HEADER.match(line):
                in_table = True
                continue
            if in_table:
                match = PORT_ITEM.match(line)
                if match:
                    clock, group, slow, fast, pin = match.groups()
                    items[f"{clock}/{pin}"] = f"{slow} ps at SS, {fast} ps at FF ({group.strip()})"
                    continue
                in_table = False
            if PORT_FAIL.match(line):
                verdict = tuple(int(value) for value in PORT_FAIL.match(line).groups())
            elif PORT_PASS.match(line):
                passed = True
    if passed == (verdict is not None):
        return None
    return items, verdict, passed


def main(argv):
    if len(argv) not in (4, 5):
        print("FAIL listed misses: usage: listed_misses.py CHECK LOG STATUS [PENDING]")
        return 1
    check, log, status = argv[1], argv[2], argv[3]
    pending = argv[4] if len(argv) == 5 else "signoff/pending"
    if check not in CHECKS:
        print(f"FAIL {check}: no check with items of that name")
        return 1
    try:
        status = int(status)
        rows = read_rows(pending, check)
        with open(log) as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        print(f"FAIL {check}: {error}")
        return 1
    parsed = parse(CHECKS[check], lines)
    if parsed is None:
        print(f"FAIL {check}: no single PASS or FAIL verdict in {log}")
        return 1
    items, verdict, passed = parsed
    if passed != (status == 0):
        print(f"FAIL {check}: exit status {status} against the log's {'PASS' if passed else 'FAIL'} verdict")
        return 1
    if passed:
        if rows:
            print(f"FAIL {check}: it passes, and own:{check}:{rows[0]} has nothing failing under it; remove the row")
            return 1
        print(f"PASS {check}")
        return 0
    failing, total = verdict
    if not items or len(items) != failing:
        print(f"FAIL {check}: its verdict counts {failing} items and {len(items)} were read from {log}")
        return 1
    unlisted = [name for name in items if not any(glob_match(row, name) for row in rows)]
    if unlisted:
        print(f"FAIL {check}: {len(unlisted)} of {failing} failing items under no row of {pending}, "
              f"first {unlisted[0]} ({items[unlisted[0]]})")
        return 1
    stale = [row for row in rows if not any(glob_match(row, name) for name in items)]
    if stale:
        print(f"FAIL {check}: own:{check}:{stale[0]} has nothing failing under it; remove the row")
        return 1
    first = next(iter(items))
    print(f"OPEN {check}: {failing} of {total} items fail, each listed in {pending} (first {first}: {items[first]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
