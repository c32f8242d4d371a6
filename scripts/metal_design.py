#!/usr/bin/env python3
# ----------------------------------------------------------------
# metal_design.py : design.json of a patched source copy
# ----------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
arguments = parser.parse_args()
copy = Path(arguments.copy)

design = json.loads((copy / "design.json").read_text())


def moved(path):
    target = copy / path
    if not target.exists():
        sys.exit(f"metal_design: {path} is not in {copy}")
    return str(target)


# Sources, bench and model are read from the copy; the specification,
# the flow and its constraints stay those of the project.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
design["model"] = moved(design["model"])

# The bench runs from the project's root and reads the top's source and
# its cases there unless told otherwise, which would be the unpatched
# ones.
bench_file = copy / "tb/ftl_bench.sv"
text = bench_file.read_text()
for setting, path in (('parameter string TOP_SOURCE     = "{}",', "rtl/bunburia_ftl.sv"),
                      ('parameter string CASE_DIRECTORY = "{}",', "tests/cases")):
    if text.count(setting.format(path)) != 1:
        sys.exit(f"metal_design: {bench_file} does not read {path} once as expected")
    text = text.replace(setting.format(path), setting.format(copy / path))
bench_file.write_text(text)

(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"metal_design: {copy}/design.json names {len(design['files'])} RTL files from the copy")
