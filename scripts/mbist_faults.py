#!/usr/bin/env python3
# ----------------------------------------------------------------
# mbist_faults.py : memory test runs with planted macro faults
# ----------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

from bunburia_model import (DONE, EXPECT_FAIL, FAIL_VALID, HISTORY_MACROS, LANES, MACROS, MBIST_CONTROL,
                            MBIST_CYCLES, MBIST_FAIL, MBIST_STATUS, PASS, START, Fault, ModelError,
                            macro_width, ring_address, run_mbist)
from generate_cases import RING_POLL, Case
import scan_sim
from scan_sim import ScanError, declared_modules, instances, read_netlist, unconnected_masters, write_models

GENERATOR = "python3 scripts/mbist_faults.py"
FAULT_LIST = ROOT / "tests" / "cases" / "mbist_faults.txt"
DESIGN = "design.json"
RUN_SECONDS = 3600
WORDS = 256

# Fields each kind needs besides the macro
KINDS = {
    "stuck0":   ("address", "bit"),
    "stuck1":   ("address", "bit"),
    "rise":     ("address", "bit"),
    "fall":     ("address", "bit"),
    "alias":    ("address", "address2"),
    "coupling": ("address", "bit", "address2", "bit2"),
    "bridge":   ("address", "bit", "bit2"),
}
FIELDS = ("macro", "address", "bit", "address2", "bit2")


class FaultError(Exception):
    pass


def macro_type(macro):
    return "history" if macro < HISTORY_MACROS else "reference"


# ================================================================
# Fault list
# ================================================================

def read_fault_list(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise FaultError(f"cannot read fault list {path}: {error}")
    runs = []
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"
        if len(words) != 8:
            raise FaultError(f"{where}: {len(words)} columns, expected 8")
        name, expect_fail, kind = words[0], words[1], words[2]
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name):
            raise FaultError(f"{where}: bad run name {name!r}")
        if expect_fail not in ("0", "1"):
            raise FaultError(f"{where}: expect_fail must be 0 or 1")
        values = {}
        for field, word in zip(FIELDS, words[3:]):
            if word == "-":
                values[field] = None
            elif re.fullmatch(r"\d+", word):
                values[field] = int(word)
            else:
                raise FaultError(f"{where}: {field} {word!r} is no number")
        run = {"name": name, "expect_fail": int(expect_fail), "kind": None if kind == "-" else kind}
        run.update(values)
        check_fault(run, where)
        runs.append(run)
    names = [run["name"] for run in runs]
    for name in set(names):
        if names.count(name) > 1:
            raise FaultError(f"{path}: run {name} is listed twice")
    if not runs:
        raise FaultError(f"{path}: no runs")
    return runs


def check_fault(run, where):
    kind = run["kind"]
    if kind is None:
        if any(run[field] is not None for field in FIELDS):
            raise FaultError(f"{where}: a fault-free run takes no fault fields")
        return
    if kind not in KINDS:
        raise FaultError(f"{where}: unknown kind {kind}")
    macro = run["macro"]
    if macro is None or macro >= MACROS:
        raise FaultError(f"{where}: macro must be 0 to {MACROS - 1}")
    for field in FIELDS[1:]:
        needed = field in KINDS[kind]
        if needed and run[field] is None:
            raise FaultError(f"{where}: {kind} needs {field}")
        if not needed and run[field] is not None:
            raise FaultError(f"{where}: {kind} takes no {field}")
    for field in ("address", "address2"):
        if run[field] is not None and run[field] >= WORDS:
            raise FaultError(f"{where}: {field} {run[field]} beyond {WORDS} words")
    for field in ("bit", "bit2"):
        if run[field] is not None and run[field] >= macro_width(macro):
            raise FaultError(f"{where}: {field} {run[field]} beyond the {macro_width(macro)} bits of macro {macro}")
    if kind == "alias" and run["address2"] == run["address"]:
        raise FaultError(f"{where}: alias of an address to itself")
    if kind == "bridge" and run["bit2"] == run["bit"]:
        raise FaultError(f"{where}: bridge of a bit to itself")
    if kind == "coupling" and (run["address"], run["bit"]) == (run["address2"], run["bit2"]):
        raise FaultError(f"{where}: coupling of a cell to itself")


def check_coverage(runs):
    """Every macro, every kind in each macro type, and a fault-free run."""
    faulty = [run for run in runs if run["kind"]]
    missing = [str(macro) for macro in range(MACROS) if not any(run["macro"] == macro for run in faulty)]
    if missing:
        raise FaultError(f"no fault in macro {', '.join(missing)}")
    for kind in KINDS:
        for kind_type in ("history", "reference"):
            if not any(run["kind"] == kind and macro_type(run["macro"]) == kind_type for run in faulty):
                raise FaultError(f"no {kind} fault in a {kind_type} macro")
    if not any(run["kind"] is None and not run["expect_fail"] for run in runs):
        raise FaultError("no fault-free run")


def plusargs(run):
    if run["kind"] is None:
        return []
    words = [f"+fault_kind={run['kind']}"]
    words += [f"+fault_{field}={run[field]}" for field in FIELDS if run[field] is not None]
    return words


# ================================================================
# Expected results
# ================================================================

def model_fault(run):
    if run["kind"] is None:
        return None
    fields = {field: run[field] or 0 for field in FIELDS}
    return Fault(run["kind"], **fields)


def fail_macros(status):
    bits = status >> 4 & 0xFFF
    return [macro for macro in range(MACROS) if bits >> macro & 1]


def describe(status, fail):
    macros = fail_macros(status)
    text = "PASS" if status & PASS else "fail " + (",".join(map(str, macros)) or "none")
    if fail & FAIL_VALID:
        text += (f", first macro {fail & 0xF} element {fail >> 12 & 0x7} address {fail >> 4 & 0xFF}"
                 f" {'checkerboard' if fail >> 15 & 1 else 'solid'}")
    return text


def check_expectation(run, status, fail, cycles):
    """The model's outcome must itself be the one that the run is meant to show."""
    name = run["name"]
    if status & 0x3 != DONE or status >> 16 != cycles or status >> 29:
        raise FaultError(f"{name}: the model gives MBIST_STATUS {status:08x}, not DONE after {cycles} cycles")
    if run["kind"] is None and not run["expect_fail"]:
        wanted = (DONE | PASS | cycles << 16, 0)
    elif run["kind"] is None:
        wanted = (DONE | 0xFFF << 4 | cycles << 16, FAIL_VALID | 1 << 12)
    else:
        macro = run["macro"]
        if fail_macros(status) != [macro] or status & PASS:
            raise FaultError(f"{name}: the model gives {describe(status, fail)}, not a fail of macro {macro} "
                             "alone, so the fault list holds a fault that the test cannot single out")
        if not fail & FAIL_VALID or fail & 0xF != macro or fail >> 17:
            raise FaultError(f"{name}: the model gives MBIST_FAIL {fail:08x} for a fault in macro {macro}")
        return
    if (status, fail) != wanted:
        raise FaultError(f"{name}: the model gives MBIST_STATUS {status:08x} MBIST_FAIL {fail:08x}, "
                         f"expected {wanted[0]:08x} {wanted[1]:08x}")


def damage(status, fail):
    """The same outcome blamed on the next macro."""
    macro = fail & 0xF
    other = (macro + 1) % MACROS
    status = status & ~(0xFFF << 4) | 1 << (4 + other)
    fail = fail & ~0xF | other
    return status, fail


# ================================================================
# Case files
# ================================================================

# The bench's power-up reset is the case's start, so the case holds the
# test alone: START, then the two snapshots polled to their end values.
def write_case(directory, run, model_result):
    title = f"memory test, {describe(run['status'], run['fail'])}"
    case = Case(run["name"], title, generator=GENERATOR, fault=model_fault(run))
    case.retry(MBIST_CONTROL, START | (EXPECT_FAIL if run["expect_fail"] else 0))
    polled = (case.poll(MBIST_STATUS), case.poll(MBIST_FAIL))
    if polled != model_result:
        raise FaultError(f"{run['name']}: the model's registers read {polled[0]:08x} {polled[1]:08x}, "
                         f"its run_mbist gives {model_result[0]:08x} {model_result[1]:08x}")
    if polled != (run["status"], run["fail"]):
        del case.lines[-2:]
        case.command(RING_POLL, ring_address(MBIST_STATUS), run["status"])
        case.command(RING_POLL, ring_address(MBIST_FAIL), run["fail"])
    case.finish()
    case.write_files(str(directory))


# The cell and macro models come in through --model, so the bench's own
# copies of them are left out.
def design_files(name):
    try:
        design = json.loads((ROOT / name).read_text())
        bench = [path for path in design["bench"]["files"] if not path.startswith("tb/models/")]
        return design["files"], bench
    except (OSError, ValueError, KeyError) as error:
        raise FaultError(f"cannot read the file lists of {name}: {error}")


def prepare(arguments):
    out = Path(arguments.out)
    cases = out / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    for stale in list(cases.glob("*.hex")) + list(out.glob("logs/*.log")) + [out / "results.json"]:
        stale.unlink(missing_ok=True)

    Case.lanes = arguments.lanes
    runs = read_fault_list(arguments.faults)
    check_coverage(runs)
    if arguments.damage:
        runs = [run for run in runs if run["name"] == arguments.damage]
        if not runs or runs[0]["kind"] is None:
            raise FaultError(f"{arguments.damage} is no faulty run of the list")

    for run in runs:
        try:
            model_result = run_mbist(model_fault(run), expect_fail=bool(run["expect_fail"]))
            check_expectation(run, *model_result, MBIST_CYCLES)
            run["status"], run["fail"] = damage(*model_result) if arguments.damage else model_result
            run["macro_expected"] = run["fail"] & 0xF if run["kind"] else None
            run["plusargs"] = plusargs(run)
            write_case(cases, run, model_result)
        except (ModelError, ValueError) as error:
            raise FaultError(f"{run['name']}: the model refuses the run: {error}")

    # File list of the run: the design or a netlist, the macro models, the bench
    models = [str(Path(model_file).resolve()) for model_file in arguments.model]
    sources, bench_files = design_files(arguments.design)
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        if not netlist.is_file():
            raise FaultError(f"no netlist at {netlist}")
        scan_sim.TOP = json.loads((ROOT / arguments.design).read_text())["top"]
        design = [str(netlist.resolve()), str(cell_models(netlist, arguments.liberty, arguments.model, out))]
    else:
        design = [str((ROOT / name).resolve()) for name in sources]
    bench = [str((ROOT / name).resolve()) for name in bench_files]
    (out / "files.f").write_text("\n".join(["--timescale 1ns/1ps"] + design + models + bench) + "\n")
    (out / "runs.json").write_text(json.dumps(runs, indent=1) + "\n")
    print(f"mbist_faults: {len(runs)} runs prepared in {out}, "
          f"{sum(1 for run in runs if run['kind'])} with a fault, the netlist "
          f"{arguments.netlist or 'none (RTL)'}")


def cell_models(netlist, liberty, models, out):
    try:
        text = read_netlist(netlist)
        masters = set(instances(text).values())
        count, flops, scan_flops = write_models(masters, liberty, declared_modules(models),
                                                unconnected_masters(text), out / "cells.v")
    except ScanError as error:
        raise FaultError(f"cell models: {error}")
    print(f"mbist_faults: {count} cell models from Liberty for {len(masters)} masters")
    return (out / "cells.v").resolve()


# ================================================================
# Runs
# ================================================================

def simulate(base, run, out):
    log = out / "logs" / f"{run['name']}.log"
    words = base + [f"+test={run['name']}", f"+cases={(out / 'cases').resolve()}"] + run["plusargs"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(word) for word in words) + "\n")
        handle.flush()
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            handle.write(f"cannot start the simulator: {error}\n")
            status = "no start"
    seconds = time.time() - start
    print(f"  {run['name']:16s} exit {status}  {seconds:6.1f} s", flush=True)
    return {"name": run["name"], "exit": status, "seconds": round(seconds, 1)}


def run_all(arguments):
    out = Path(arguments.out)
    try:
        runs = json.loads((out / "runs.json").read_text())
    except (OSError, ValueError) as error:
        raise FaultError(f"cannot read the prepared runs: {error}")
    if arguments.only:
        runs = [run for run in runs if run["name"] in arguments.only]
    (out / "logs").mkdir(exist_ok=True)
    base = shlex.split(arguments.command)
    start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: simulate(base, run, out), runs))
    (out / "results.json").write_text(json.dumps(results, indent=1) + "\n")
    print(f"mbist_faults: {len(results)} runs in {time.time() - start:.0f} s, {arguments.jobs} at a time")


# ================================================================
# Check
# ================================================================

PLANTED = re.compile(r"^fault: macro (\d+) carries (\w+) address (-?\d+) bit (\d+) address2 (-?\d+) bit2 (\d+) in (\S+)",
                     re.M)
POLL_MISS = re.compile(r"ring poll of ([0-9a-f]{4}) never read ([0-9a-fx]{8}) \(last ack (\S) data ([0-9a-fxz]{8})\)",
                       re.I)


def observed_values(run, log):
    """MBIST_STATUS and MBIST_FAIL as the run read them, as text."""
    status, fail = ring_address(MBIST_STATUS), ring_address(MBIST_FAIL)
    seen = {status: f"{run['status']:08x}", fail: f"{run['fail']:08x}"}
    for address, expected, ack, data in POLL_MISS.findall(log):
        seen[int(address, 16)] = data.lower() if ack == "1" else "no ack"
    return seen[status], seen[fail]


def judge(run, result, log):
    """The reason the run fails, or None."""
    name = run["name"]
    planted = PLANTED.findall(log)
    if run["kind"] is None and planted:
        return f"{name}: a fault was planted in a fault-free run"
    if run["kind"] is not None:
        wanted = (run["macro"], run["kind"], run["address"], run["bit"] or 0,
                  run["address2"] if run["address2"] is not None else run["address"], run["bit2"] or 0)
        found = [tuple(int(value) if value.lstrip("-").isdigit() else value for value in line[:6])
                 for line in planted]
        if found != [wanted]:
            return f"{name}: planted {found or 'nothing'}, expected one fault {wanted}"

    status_text, fail_text = observed_values(run, log)
    if status_text != f"{run['status']:08x}" or fail_text != f"{run['fail']:08x}":
        if re.fullmatch(r"[0-9a-f]{8}", status_text) and re.fullmatch(r"[0-9a-f]{8}", fail_text):
            seen = describe(int(status_text, 16), int(fail_text, 16))
            blamed = int(fail_text, 16) & 0xF if int(fail_text, 16) & FAIL_VALID else None
            return (f"{name}: MBIST_STATUS {status_text} MBIST_FAIL {fail_text} ({seen}), expected "
                    f"{run['status']:08x} {run['fail']:08x} ({describe(run['status'], run['fail'])})"
                    + (f": first failure in macro {blamed}, expected macro {run['macro_expected']}"
                       if run["kind"] is not None and blamed != run["macro_expected"] else ""))
        return f"{name}: MBIST_STATUS {status_text} MBIST_FAIL {fail_text}, expected {run['status']:08x} {run['fail']:08x}"

    if result["exit"] != 0:
        return f"{name}: the simulator ended with exit {result['exit']}"
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", log, re.M)
    if verdicts != ["PASS"]:
        return f"{name}: {verdicts[-1] if verdicts else 'no bench verdict'}"
    if re.search(r"%Error|^ERROR|^FATAL|Assertion failed", log, re.M):
        return f"{name}: an error in the log"
    return None


def check(arguments):
    out = Path(arguments.out)
    try:
        runs = json.loads((out / "runs.json").read_text())
        results = {result["name"]: result for result in json.loads((out / "results.json").read_text())}
    except (OSError, ValueError) as error:
        raise FaultError(f"cannot read the runs and their results: {error}")

    failures = []
    print(f"{'run':16s} {'kind':9s} {'macro':>5s}  {'STATUS':8s} {'FAIL':8s}  {'result':6s}  outcome that the model expects")
    for run in runs:
        result = results.get(run["name"])
        try:
            log = (out / "logs" / f"{run['name']}.log").read_text(errors="replace")
        except OSError:
            log = None
        if result is None or log is None:
            reason = f"{run['name']}: not run"
        else:
            reason = judge(run, result, log)
        macro = "-" if run["macro"] is None else str(run["macro"])
        print(f"{run['name']:16s} {run['kind'] or '-':9s} {macro:>5s}  {run['status']:08x} {run['fail']:08x}  "
              f"{'pass' if reason is None else 'FAIL':6s}  {describe(run['status'], run['fail'])}")
        if reason:
            failures.append(reason)
    for reason in failures:
        print(f"FAIL {reason}")
    if failures:
        raise FaultError(f"{len(failures)} of {len(runs)} runs failed")
    print(f"mbist_faults: all {len(runs)} runs pass")


# ================================================================
# Commands
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Memory test runs with planted macro faults.")
    commands = parser.add_subparsers(dest="command_name", required=True)

    command_parser = commands.add_parser("prepare")
    command_parser.add_argument("--out", required=True)
    command_parser.add_argument("--faults", default=str(FAULT_LIST))
    command_parser.add_argument("--netlist", help="a gate netlist in place of the RTL")
    command_parser.add_argument("--liberty", nargs="*", default=[])
    command_parser.add_argument("--model", nargs="*", default=[], help="macro and cell models")
    command_parser.add_argument("--damage", help="blame this run's first failure on the next macro")
    command_parser.add_argument("--design", default=DESIGN, help="design file with the RTL and bench lists")
    command_parser.add_argument("--lanes", type=int, default=LANES, help="LANES of the top under test")

    command_parser = commands.add_parser("run")
    command_parser.add_argument("--out", required=True)
    command_parser.add_argument("--command", required=True, help="simulator or bench binary, without plusargs")
    command_parser.add_argument("--jobs", type=int, default=4)
    command_parser.add_argument("--only", nargs="*")

    command_parser = commands.add_parser("check")
    command_parser.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "run": run_all, "check": check}[arguments.command_name](arguments)
    except FaultError as error:
        print(f"mbist_faults: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
