#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    # Drop each port from the header and declare its net as a wire
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
        names.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")

        # Drop a second wire declaration of the same net, which a non-ANSI header may carry
        declaration = r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;\n"
        first = re.search(declaration, body, flags=re.M)
        body = body[:first.end()] + re.sub(declaration, "", body[first.end():], flags=re.M)
        print(f"remove_ports: {port} of {args.top} is a wire in {args.out}")

    ports = ",\n    ".join(names)
    text = text[:header.start()] + f"module {args.top} ({ports});" + body + text[end:]
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
