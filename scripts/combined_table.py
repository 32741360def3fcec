#!/usr/bin/env python3
"""Writes the connection tables of metal-only changes made one after another
as one table: OUT, then the tables in the order of the changes. A row of a
later table for a pin takes the place of an earlier table's row for it,
since the later change moved that pin again; every other row stays. The
header stands once, and each table's rows keep their comments."""

import sys

HEADER = "instance,pin,net,use,rtl"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: combined_table.py OUT TABLE...")
    out, tables = sys.argv[1], sys.argv[2:]
    rows = []
    for path in tables:
        header = False
        for line in open(path):
            text = line.rstrip("\n")
            if text.strip() == HEADER:
                header = True
                continue
            if text.strip() and not text.lstrip().startswith("#"):
                if not header:
                    sys.exit(f"{path}: a row before the header")
                fields = [field.strip() for field in text.split(",")]
                if len(fields) != 5:
                    sys.exit(f"{path}: {text!r} is not five fields")
                key = tuple(fields[:2])
                rows = [row for row in rows if row[0] != key]
                rows.append((key, text))
            else:
                rows.append((None, text))
        if not header:
            sys.exit(f"{path} has no header line {HEADER}")
    with open(out, "w") as target:
        target.write(f"# The spares in use after the changes of {', '.join(tables)}, in that order;\n")
        target.write("# written by scripts/combined_table.py. A later row for a pin takes the place of an earlier one.\n")
        target.write(HEADER + "\n")
        for key, text in rows:
            target.write(text + "\n")


if __name__ == "__main__":
    main()
