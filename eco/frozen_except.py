#!/usr/bin/env python3
"""Writes the cells that the top's patch stage removed into the except list of an ECO configuration's [frozen]
table, after the "spare_*" pattern, in the order of the stage's report.

usage: frozen_except.py PATCH_REPORT CONFIG
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_except.py PATCH_REPORT CONFIG")
    report, config = sys.argv[1:]

    removed = []
    count = None
    for line in open(report):
        words = line.split()
        if len(words) == 2 and words[0] == "removed":
            removed.append(words[1])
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
    rows = [", ".join(names[index:index + 10]) for index in range(0, len(names), 10)]
    lines = "\n".join(f"  {row}," for row in rows).rstrip(",")
    new_body = body[:listed.start(1)] + lines + body[listed.end(1):]
    text = text[:frozen.start(1)] + new_body + text[frozen.end(1):]
    open(config, "w").write(text)
    print(f"frozen_except.py: {len(removed)} removed cells written to {config}")


if __name__ == "__main__":
    main()
