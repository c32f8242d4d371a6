#!/usr/bin/env python3
# ----------------------------------------------------------------
# drop_outputs.py : netlist copy with output ports made wires
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some top outputs turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.netlist).read_text()
    except OSError as error:
        print(f"drop_outputs: cannot read {arguments.netlist}: {error}", file=sys.stderr)
        return 1

    header = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        print(f"drop_outputs: no module {arguments.top} in {arguments.netlist}", file=sys.stderr)
        return 1
    ports = [port.strip() for port in header[1].split(",")]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in arguments.port:
        if port not in ports:
            print(f"drop_outputs: {arguments.top} has no port {port}", file=sys.stderr)
            return 1
        ports.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            print(f"drop_outputs: {port} is not declared as an output", file=sys.stderr)
            return 1

    port_list = ",\n    ".join(ports)
    Path(arguments.output).write_text(
        text[:header.start()] + f"module {arguments.top} ({port_list});" + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
