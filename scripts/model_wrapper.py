#!/usr/bin/env python3
# ----------------------------------------------------------------
# model_wrapper.py : one-instance top around the block's model
# ----------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a top that holds one instance of the block.")
    parser.add_argument("netlist", help="the block's netlist, for its port declarations")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    module = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        print(f"FAIL: no module {arguments.top} in {arguments.netlist}")
        return 1
    declarations = []
    names = []
    for direction, width, port in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M):
        declarations.append(f"    {direction} {width or ''}{port};")
        names.append(port)
    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    if not names or sorted(names) != sorted(listed):
        print(f"FAIL: the port declarations of {arguments.top} do not match its port list")
        return 1

    with open(arguments.output, "w") as out:
        out.write(f"// written by scripts/model_wrapper.py from {arguments.netlist}\n")
        out.write(f"module {arguments.wrapper} ({', '.join(names)});\n")
        out.write("\n".join(declarations) + "\n")
        connections = ",\n".join(f"        .{name}({name})" for name in names)
        out.write(f"    {arguments.top} u_block (\n{connections}\n    );\nendmodule\n")
    print(f"{arguments.output}: {len(names)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
