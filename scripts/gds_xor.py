# ----------------------------------------------------------------
# gds_xor.py : layer-by-layer XOR of two streamed layouts
# ----------------------------------------------------------------
# klayout -zz -rd reference=A -rd candidate=B -rd report=R -rd threads=N
#         -rd expect=equal|differ -r gds_xor.py

import re
import subprocess
import sys

import pya

names = globals()
reference = names["reference"]
candidate = names["candidate"]
report = names["report"]
threads = names.get("threads", "4")
expect = names["expect"]
if expect not in ("equal", "differ"):
    print(f"FAIL: expect is equal or differ, not {expect}")
    sys.exit(1)


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# ================================================================
# Layers and top cells of both files
# ================================================================

def contents(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: cannot read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, expected one")
    layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
    return tops[0].name, layers


reference_top, reference_layers = contents(reference)
candidate_top, candidate_layers = contents(candidate)
if reference_top != candidate_top:
    fail(f"top cells differ: {reference_top} and {candidate_top}")

# ================================================================
# XOR
# ================================================================

# strmxor lists only the layers that differ, and treats a layer missing
# on one side as empty with -l.
command = ["strmxor", "-u", "-l", f"--threads={threads}", reference, candidate]
result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr
differences = {}
if "No differences found" in output:
    if result.returncode != 0:
        fail(f"strmxor exited with {result.returncode} and found no differences")
else:
    rows = re.findall(r"^\s*(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*$", output, re.MULTILINE)
    if not rows or "Result summary" not in output:
        fail(f"strmxor output not understood (exit {result.returncode}):\n{output[-2000:]}")
    for layer, datatype, hierarchical, flat in rows:
        differences[(int(layer), int(datatype))] = int(flat)

# ================================================================
# Report
# ================================================================

layers = sorted(reference_layers | candidate_layers | set(differences))
lines = [f"reference {reference}", f"candidate {candidate}", f"top cell  {reference_top}", "",
         f"{'layer':<10} {'reference':>9} {'candidate':>9} {'differing shapes':>17}"]
for key in layers:
    lines.append(f"{key[0]:>4}/{key[1]:<5} {'yes' if key in reference_layers else 'no':>9} "
                 f"{'yes' if key in candidate_layers else 'no':>9} {differences.get(key, 0):>17}")
total = sum(differences.values())
lines += ["", f"{len(layers)} layers, {len(differences)} differing, {total} differing shapes"]
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
differ = bool(total) or reference_layers != candidate_layers
print(f"GDS XOR: the layouts {'differ' if differ else 'are equal on every layer'}, as expected"
      if differ == (expect == "differ") else
      f"FAIL: the layouts {'differ' if differ else 'are equal on every layer'}, expected {expect}")
sys.exit(0 if differ == (expect == "differ") else 1)
