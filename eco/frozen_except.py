#!/usr/bin/env python3
"""Writes the registers that the top's patch stage added, new sinks of the clock tree, and the cells that it
removed into the except list of an ECO configuration's [frozen] table, after the "spare_*" pattern, in the order
of the stage's report. A register is written as a pattern with "*" for each bracket of its bit index, which
matches its name with the brackets escaped or not.

usage: frozen_except.py PATCH_REPORT CONFIG
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_except.py PATCH_REPORT CONFIG")
    report, config = sys.argv[1:]

    removed = []
    registers = []
    count = None
    for line in open(report):
        words = line.split()
        if len(words) == 2 and words[0] == "removed":
            removed.append(words[1])
        elif len(words) > 2 and words[0] == "register" and words[2] == "clocked":
            registers.append(re.sub(r"\\?[\[\]]", "*", words[1]))
        elif len(words) == 2 and words[0] == "cells_removed":
            count = int(words[1])
    if count is None:
        sys.exit(f"{report}: no cells_removed line; is it the patch stage's report?")
    if count != len(removed):
        sys.exit(f"{report}: cells_removed {count}, but {len(removed)} removed lines")

    text = open(config).read()
    frozen = re.search(r"^\[frozen\]\n(.*?)(?=^\[)", text, re.S | re.M)
    if frozen is None:
        sys.exit(f"{config}: no [frozen] table")
    body = frozen.group(1)
    listed = re.search(r'^except = \[\n  "spare_\*",\n(.*?)\n\]\n', body, re.S | re.M)
    if listed is None:
        sys.exit(f'{config}: the [frozen] table has no except list that starts with "spare_*"')

    names = [f'"{name}"' for name in removed]
    rows = [f'"{name}"' for name in registers]
    rows += [", ".join(names[index:index + 10]) for index in range(0, len(names), 10)]
    lines = "\n".join(f"  {row}," for row in rows).rstrip(",")
    new_body = body[:listed.start(1)] + lines + body[listed.end(1):]
    new_body, counted = re.subn(r"\(\d+ new registers? and \d+ removed cells\)",
                                f"({len(registers)} new registers and {len(removed)} removed cells)", new_body)
    if counted != 1:
        sys.exit(f'{config}: the [frozen] comment gives no "(N new registers and M removed cells)" to update')
    text = text[:frozen.start(1)] + new_body + text[frozen.end(1):]
    open(config, "w").write(text)
    print(f"frozen_except.py: {len(registers)} new registers and {len(removed)} removed cells written to {config}")


if __name__ == "__main__":
    main()
