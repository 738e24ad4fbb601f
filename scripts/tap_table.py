#!/usr/bin/env python3
# ============================================================================
# tap_table.py : TAP instruction table as plain text
# ============================================================================
"""Usage: tap_table.py DOCUMENT OUTPUT

Reads section 9.3 of the interface document and writes its prose and its
instruction table as plain text. Exits 1 when the section or the table is
missing or malformed.
"""

import re
import sys
import textwrap

SECTION = "9.3"
TITLE = "Transcendental slot: interface"


def fail(message):
    print(f"tap table: {message}", file=sys.stderr)
    sys.exit(1)


def section_lines(lines, number):
    """Lines of the numbered section, up to the next heading of any level."""
    def is_heading(index):
        return (index + 1 < len(lines) and lines[index].strip()
                and re.fullmatch(r"([-=~^])\1{2,}", lines[index + 1].strip())
                and len(lines[index + 1].strip()) >= len(lines[index].strip()))

    start = None
    for index in range(len(lines)):
        if is_heading(index) and lines[index].split()[0] == number:
            start = index
            break
    if start is None:
        fail(f"no section {number}")
    end = start + 2
    while end < len(lines) and not is_heading(end):
        end += 1
    return lines[start].strip(), lines[start + 2:end]


def simple_table(lines):
    """Header and rows of the first simple table, by its rule of '=' runs."""
    rules = [index for index, line in enumerate(lines)
             if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        fail("no complete table in the section")
    starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]
    bounds = list(zip(starts, starts[1:] + [None]))

    def cells(line):
        return [line[start:stop].strip() for start, stop in bounds]

    header = cells(lines[rules[0] + 1])
    rows = [cells(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]
    if not rows:
        fail("the table has no rows")
    return header, rows, lines[:rules[0]], lines[rules[2] + 1:]


def paragraphs(lines):
    """Prose without markup, wrapped, one blank line between paragraphs."""
    text = re.sub(r"``([^`]+)``", r"\1", "\n".join(lines))
    wrapped = [textwrap.fill(" ".join(part.split()), 76)
               for part in re.split(r"\n\s*\n", text) if part.strip()]
    return "\n\n".join(wrapped).splitlines()


def main():
    if len(sys.argv) != 3:
        fail("usage: tap_table.py DOCUMENT OUTPUT")
    try:
        with open(sys.argv[1], encoding="utf-8") as document:
            lines = document.read().splitlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    heading, body = section_lines(lines, SECTION)
    header, rows, before, after = simple_table(body)
    if [name.lower() for name in header[:3]] != ["code", "name", "length"]:
        fail(f"unexpected columns {header}")
    widths = {len(row[0]) for row in rows}
    if len(widths) != 1 or not all(re.fullmatch(r"[01]+", row[0]) for row in rows):
        fail("instruction codes are not binary words of one length")
    if not all(row[2].isdigit() for row in rows):
        fail("register lengths are not whole numbers")

    output = [f"sfu TAP instructions ({TITLE}, section {heading})", ""]
    output.extend(paragraphs(before))
    output.append("")
    sizes = [max(len(header[column]), *(len(row[column]) for row in rows))
             for column in range(len(header))]
    for row in [header] + rows:
        output.append("  ".join(field.ljust(size) for field, size in zip(row, sizes)).rstrip())
    output.append("")
    output.extend(paragraphs(after))

    with open(sys.argv[2], "w", encoding="utf-8") as table:
        table.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
