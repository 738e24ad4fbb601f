#!/usr/bin/env python3
# ============================================================================
# tap_table.py : TAP instruction table as plain text
# ============================================================================
"""Usage: tap_table.py DOCUMENT OUTPUT

Reads sections 9.3 (TAP) and 9.4 (MBIST register) of the interface document
and writes their prose and tables as plain text. Exits 1 when a section or
table is missing or malformed, or when the register lengths differ from the
design's.
"""

import re
import sys
import textwrap

TAP_SECTION = "9.3"
MBIST_SECTION = "9.4"
TITLE = "Transcendental slot: interface"

# Data register lengths of the design, which the document must state
LENGTHS = {"IDCODE": 32, "MBIST": 16, "BYPASS": 1}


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
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        row = cells(line)
        # A blank first column continues the row above
        if not row[0] and rows:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], row)]
        else:
            rows.append(row)
    if not rows:
        fail("the table has no rows")
    return header, rows, lines[:rules[0]], lines[rules[2] + 1:]


def paragraphs(lines):
    """Prose without markup, wrapped, one blank line between paragraphs."""
    text = re.sub(r"``([^`]+)``", r"\1", "\n".join(lines))
    wrapped = [textwrap.fill(" ".join(part.split()), 76)
               for part in re.split(r"\n\s*\n", text) if part.strip()]
    return "\n\n".join(wrapped).splitlines()


def check_instructions(header, rows):
    if [name.lower() for name in header[:3]] != ["code", "name", "length"]:
        fail(f"unexpected columns {header}")
    widths = {len(row[0]) for row in rows}
    if len(widths) != 1 or not all(re.fullmatch(r"[01]+", row[0]) for row in rows):
        fail("instruction codes are not binary words of one length")
    if not all(row[2].isdigit() for row in rows):
        fail("register lengths are not whole numbers")
    stated = {row[1]: int(row[2]) for row in rows}
    for name, length in LENGTHS.items():
        if stated.get(name) != length:
            fail(f"{name} is listed with length {stated.get(name)}, the design's register has {length}")
    return stated


def register_width(header, rows):
    """Width of a register whose table lists bits as N or HIGH:LOW, which must
    cover 0 to the top bit once each."""
    if header[0].lower() != "bit":
        fail(f"unexpected columns {header}")
    covered = []
    for row in rows:
        match = re.fullmatch(r"(\d+)(?::(\d+))?", row[0])
        if not match:
            fail(f"cannot read bit field '{row[0]}'")
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        covered += range(low, high + 1)
    if sorted(covered) != list(range(len(covered))):
        fail("the MBIST register fields leave gaps or overlap")
    return len(covered)


def section_text(heading, body):
    header, rows, before, after = simple_table(body)
    output = [heading, ""]
    output.extend(paragraphs(before))
    output.append("")
    sizes = [max(len(header[column]), *(len(row[column]) for row in rows))
             for column in range(len(header))]
    for row in [header] + rows:
        output.append("  ".join(field.ljust(size) for field, size in zip(row, sizes)).rstrip())
    output.append("")
    output.extend(paragraphs(after))
    return output


def main():
    if len(sys.argv) != 3:
        fail("usage: tap_table.py DOCUMENT OUTPUT")
    try:
        with open(sys.argv[1], encoding="utf-8") as document:
            lines = document.read().splitlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    tap_heading, tap_body = section_lines(lines, TAP_SECTION)
    header, rows, _, _ = simple_table(tap_body)
    lengths = check_instructions(header, rows)

    mbist_heading, mbist_body = section_lines(lines, MBIST_SECTION)
    header, rows, _, _ = simple_table(mbist_body)
    width = register_width(header, rows)
    if width != lengths["MBIST"]:
        fail(f"section {MBIST_SECTION} defines {width} MBIST bits, section {TAP_SECTION} a length of {lengths['MBIST']}")

    output = [f"sfu TAP instructions ({TITLE}, sections {TAP_SECTION} and {MBIST_SECTION})",
              "Generated by make handoff (scripts/tap_table.py). Do not edit.", ""]
    output += section_text(tap_heading, tap_body)
    output.append("")
    output += section_text(mbist_heading, mbist_body)

    with open(sys.argv[2], "w", encoding="utf-8") as table:
        table.write("\n".join(output).rstrip() + "\n")


if __name__ == "__main__":
    main()
