# ============================================================================
# drop_port.py : turn an output port of a netlist into a wire
# ============================================================================
"""python3 tools/drop_port.py PORT IN.v OUT.v

The equivalence check compares outputs that both designs have. Scan
outputs exist in the RTL as constants and in the layout as chain ends, so
they are taken off a copy of the netlist before the check.
"""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"\bmodule\s+sfu\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module sfu")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: module sfu has no port {port}")
    names.remove(port)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    wired = re.search(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
    replacement = "" if wired else (lambda match: f"{match.group(1)}wire{match.group(2)}{port};")
    body, count = declaration.subn(replacement, body, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
    text = text[:header.start()] + f"module sfu ({', '.join(names)});" + body + text[body_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
