#!/usr/bin/env python3
# ----------------------------------------------------------------
# metal_design.py : design file of a patched source copy
# ----------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
parser.add_argument("--design", default="design.json", help="design file in the copy")
arguments = parser.parse_args()
copy = Path(arguments.copy)
design_file = copy / arguments.design

design = json.loads(design_file.read_text())


def moved(path):
    target = copy / path
    if not target.exists():
        sys.exit(f"metal_design: {path} is not in {copy}")
    return str(target)


# The top's source and the cases, as the bench names them before the move
top_sources = [path for path in design["files"] if Path(path).stem == design["top"]]
if len(top_sources) != 1:
    sys.exit(f"metal_design: {len(top_sources)} sources named {design['top']}.sv in {design_file}, one expected")
bench = design["bench"]
if len(bench["data"]) != 1:
    sys.exit(f"metal_design: {len(bench['data'])} case folders in {design_file}, one expected")
settings = (("TOP_SOURCE", top_sources[0]), ("CASE_DIRECTORY", bench["data"][0]))

# Sources, bench and model are read from the copy; the specification,
# the flow and its constraints stay those of the project.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
design["model"] = moved(design["model"])

# The bench runs from the project's root and reads the top's source and
# its cases there unless told otherwise, which would be the unpatched
# ones. The setting is a parameter default in the shared bench
# (TOP_SOURCE = "...") or an override in a testbench top (.TOP_SOURCE ("...")).
texts = {Path(path): Path(path).read_text() for path in bench["files"]}
for name, path in settings:
    setting = re.compile(r'(\b%s\s*(?:=|\()\s*)"%s"' % (name, re.escape(path)))
    found = [file for file, text in texts.items() for _ in setting.finditer(text)]
    if len(found) != 1:
        sys.exit(f"metal_design: the bench sets {name} to {path} {len(found)} times, once expected")
    texts[found[0]] = setting.sub(lambda match: f'{match.group(1)}"{copy / path}"', texts[found[0]])
for file, text in texts.items():
    if text != file.read_text():
        file.write_text(text)

design_file.write_text(json.dumps(design, indent=2) + "\n")
print(f"metal_design: {design_file} names {len(design['files'])} RTL files from the copy")
