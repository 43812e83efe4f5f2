#!/usr/bin/env python3
"""Drop output ports of a flat netlist"""
import argparse
import re
import sys


def find_top(text, top):
    """The match of the top module's header and the offset of the endmodule after it
    (-1 where there is none), or None where the module is not found"""
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        return None
    return match, text.find("endmodule", match.end())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the top module
    found = find_top(text, args.top)
    if not found:
        sys.exit(f"drop_ports: module {args.top} not found in {args.netlist}")
    match, body_end = found
    header_ports = [name.strip() for name in match.group(1).split(",")]
    body = text[match.end():body_end]

    for port in args.port:
        # Remove the port from the header
        if port not in header_ports:
            sys.exit(f"drop_ports: {port} is not a port of {args.top}")
        header_ports.remove(port)

        # Keep its net as a wire
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
        print(f"drop_ports: {port} dropped from {args.top}")

    header = "module " + args.top + " (" + ", ".join(header_ports) + ");"
    open(args.output, "w").write(text[:match.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
