# ============================================================================
# check_selftest.py : own checks must fail on damaged inputs
# ============================================================================
#
# python3 scripts/check_selftest.py OUTPUT LEVEL=ODB [LEVEL=ODB ...]

import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = os.environ.get("OPENROAD", "openroad")
OPENROAD_PYTHON = [OPENROAD, "-python", "-exit", "-no_splash", "-threads", "1"]
OPENROAD_TCL = [OPENROAD, "-no_init", "-no_splash", "-exit", "-threads", "1"]
LAYOUT_DAMAGE = os.path.join(REPOSITORY, "tests", "cases", "check_damage.py")
STAGE_DAMAGE = os.path.join(REPOSITORY, "tests", "cases", "check_stage_damage.tcl")
CHAIN_DAMAGE = os.path.join(REPOSITORY, "tests", "scan", "chain_damage.py")
PADDING_SCRIPT = os.path.join(REPOSITORY, "flow", "scripts", "padding.tcl")
CHECKS = {
    "floorplan": os.path.join(REPOSITORY, "scripts", "check_floorplan.py"),
    "compliance": os.path.join(REPOSITORY, "scripts", "compliance.py"),
}

# damage kind, check, table item that must gain a miss (a level left out of
# the item's table has no such rule)
LAYOUT_CASES = [
    ("macro", "floorplan", {"ase_part": "macro orientation", "ase_top": "partition origins"}),
    ("keepout", "floorplan", "keep-outs"),
    ("pin", "floorplan", "pin sides"),
    ("scan", "floorplan", "scan flops"),
    ("layers", "floorplan", "routing layers"),
    ("utilization", "floorplan", "utilization"),
    ("aspect", "floorplan", {"ase_top": "aspect ratio"}),
    ("chain", "floorplan", "scan chains"),
    ("padding_script", "floorplan", "padding settings"),
    ("track", "compliance", "reserved tracks"),
    ("padding", "compliance", "padding"),
    ("density", "compliance", {"ase_part": "Metal5 density"}),
]

# chain damage kinds, each seen by the floorplan check's chain item
CHAIN_CASES = ["chain_skip", "chain_domain", "chain_enable"]

# damage kind, stage gate item that must fail
STAGE_CASES = [
    ("sdc_unmatched", "sdc"),
    ("unconstrained", "check_setup"),
    ("macro_overlap", "macros"),
    ("macro_off_grid", "macros"),
    ("macro_outside", "macros"),
    ("macro_orientation", "macros"),
    ("supply_pin", "supplies"),
    ("supply_grid", "supplies"),
]

ROW = re.compile(r"^(?P<item>\S.*?)\s{2,}.*\s(?P<misses>\d+|-)\s+(?P<result>pass|FAIL|ERROR|open|info)$")
STAGE_ROW = re.compile(r"^  (?P<item>\S+)\s{2,}.*\s(?P<result>pass|FAIL)$")


def run(command, log, environment=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                env=environment, timeout=1800)
    return result.returncode


def misses(log):
    """Misses of each table item, or -1 for an item that could not be measured."""
    found = {}
    with open(log) as stream:
        for line in stream:
            match = ROW.match(line.rstrip())
            if match:
                found[match.group("item")] = -1 if match.group("misses") == "-" else int(match.group("misses"))
    return found


def stage_results(log):
    found = {}
    with open(log) as stream:
        for line in stream:
            match = STAGE_ROW.match(line.rstrip())
            if match:
                found[match.group("item")] = match.group("result")
    return found


# ----------------------------------------------------------------------------
# Inputs that no check may accept
# ----------------------------------------------------------------------------

def unreadable_inputs(level, database, output, results):
    for name, path, make in [
        ("missing file", os.path.join(output, "none.odb"), None),
        ("not a database", os.path.join(output, "text.odb"), lambda path: open(path, "w").write("text\n")),
        ("truncated database", os.path.join(output, f"{level}_truncated.odb"),
         lambda path: open(path, "wb").write(open(database, "rb").read()[:4096])),
    ]:
        if os.path.exists(path):
            os.remove(path)
        if make is not None:
            make(path)
        for check, script in CHECKS.items():
            log = os.path.join(output, f"{level}_{check}_{name.replace(' ', '_')}.log")
            code = run(OPENROAD_PYTHON + [script, level, path], log)
            results.append((level, name, check, "-", f"exit {code}", "pass" if code != 0 else "FAIL", ""))


# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

def damaged_padding_script(output):
    with open(PADDING_SCRIPT) as stream:
        text = stream.read()
    if "-left 1" not in text:
        return None
    path = os.path.join(output, "padding_damaged.tcl")
    with open(path, "w") as stream:
        stream.write(text.replace("-left 1", "-left 0"))
    return path


def layout_cases(level, database, output, results):
    before = {}
    for check, script in CHECKS.items():
        log = os.path.join(output, f"{level}_{check}_original.log")
        run(OPENROAD_PYTHON + [script, level, database], log)
        before[check] = misses(log)

    for kind, check, item in LAYOUT_CASES + [(kind, "floorplan", "scan chains") for kind in CHAIN_CASES]:
        if isinstance(item, dict):
            if level not in item:
                continue
            item = item[level]
        arguments = [level, database]
        damaged = None
        if kind == "padding_script":
            script = damaged_padding_script(output)
            if script is None:
                results.append((level, kind, check, "-", "-", "FAIL", "padding script has no '-left 1'"))
                continue
            arguments += ["--padding-script", script]
        else:
            damaged = os.path.join(output, f"{level}_{kind}.odb")
            damage_log = os.path.join(output, f"{level}_{kind}_damage.log")
            damage = CHAIN_DAMAGE if kind in CHAIN_CASES else LAYOUT_DAMAGE
            if run(OPENROAD_PYTHON + [damage, kind, level, database, damaged], damage_log) != 0:
                results.append((level, kind, check, "-", "-", "FAIL", f"damage did not apply, see {damage_log}"))
                continue
            arguments[1] = damaged
        log = os.path.join(output, f"{level}_{check}_{kind}.log")
        code = run(OPENROAD_PYTHON + [CHECKS[check]] + arguments, log)
        after = misses(log).get(item)
        first = before[check].get(item)
        if first is None or after is None or first < 0:
            verdict, note = "FAIL", f"item '{item}' was not measured"
        elif code != 0 and (after > first or after < 0):
            verdict, note = "pass", ""
        else:
            verdict, note = "FAIL", f"exit {code}, the damage was not seen"
        shown = "not measured" if after is not None and after < 0 else after
        results.append((level, kind, check, str(first), f"{shown} (exit {code})", verdict, note))
        if damaged is not None:
            os.remove(damaged)


# ----------------------------------------------------------------------------
# Stage gate
# ----------------------------------------------------------------------------

def stage_cases(level, database, output, results):
    environment = dict(os.environ, DESIGN=level, FLOW_DIR="flow", BUILD_DIR=os.path.relpath(output, REPOSITORY),
                       THREADS="1", STAGE_ODB=os.path.abspath(database), STAGE_NAME="global_place")

    log = os.path.join(output, f"{level}_stage_none.log")
    code = run(OPENROAD_TCL + [STAGE_DAMAGE], log, dict(environment, DAMAGE="none"))
    clean = code == 0
    results.append((level, "undamaged", "check_stage", "-", f"exit {code}", "pass" if clean else "FAIL",
                    "" if clean else f"the undamaged database fails, see {log}"))

    for kind, item in STAGE_CASES:
        log = os.path.join(output, f"{level}_stage_{kind}.log")
        code = run(OPENROAD_TCL + [STAGE_DAMAGE], log, dict(environment, DAMAGE=kind))
        result = stage_results(log).get(item)
        seen = clean and code == 1 and result == "FAIL"
        note = "" if seen else f"exit {code}, {item} {result or 'not reported'}"
        results.append((level, kind, "check_stage", "-", f"{item} {result} (exit {code})",
                        "pass" if seen else "FAIL", note))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: check_selftest.py OUTPUT LEVEL=ODB [LEVEL=ODB ...]")
    output = os.path.abspath(sys.argv[1])
    os.makedirs(output, exist_ok=True)
    results = []

    for argument in sys.argv[2:]:
        level, _, database = argument.partition("=")
        if not os.path.isfile(database):
            results.append((level, "database", "all", "-", "-", "FAIL", f"{database}: no such file"))
            continue
        unreadable_inputs(level, database, output, results)
        layout_cases(level, database, output, results)
        stage_cases(level, database, output, results)

    header = ("level", "input", "check", "misses before", "after", "result", "")
    widths = [max(len(str(row[column])) for row in results + [header]) for column in range(7)]
    for row in [header] + results:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    passed = sum(1 for row in results if row[5] == "pass")
    failed = len(results) - passed
    print("")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
