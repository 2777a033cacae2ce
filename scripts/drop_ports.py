#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    path, top, *ports = sys.argv[1:]
    text = open(path).read()
    start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"drop_ports: no module {top} in {path}")
    end = text.index(";", start.end())
    header = text[start.start():end]
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        header, count = re.subn(rf"(,\s*)?\\?\b{re.escape(port)}\b\s*(,)?", lambda m: "," if m.group(1) and m.group(2) else "", header)
        if not count:
            sys.exit(f"drop_ports: {top} has no port {port}")
        body, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+\\?{re.escape(port)}\s*;", lambda m: f"wire{m.group(1) or ''} {port};", body)
        if not count:
            sys.exit(f"drop_ports: {port} is not declared as an output")
    sys.stdout.write(text[:start.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
