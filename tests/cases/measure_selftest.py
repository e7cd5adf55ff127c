#!/usr/bin/env python3
# =============================================================================
# measure_selftest.py : own measures on damaged inputs
# =============================================================================
#
# python3 tests/cases/measure_selftest.py utilization|clock|power|abstract OUT_DIR LEVEL=FILE ... [--vcd VCD]
#
# Each measure must stop with an error on every damaged input and run to
# the end on the inputs as given. The inputs are never written.

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
OPENROAD_PYTHON = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1"]
OPENROAD_TCL = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2"]
DAMAGE = os.path.join(ROOT, "tests", "cases", "measure_damage.py")
FIGURE = re.compile(r"^UTILIZATION (MEETS|MISSES) \S+ ([\d.]+)%", re.M)


def run(command, log, environment=None):
    with open(log, "w") as channel:
        result = subprocess.run(command, cwd=ROOT, stdout=channel, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {})))
    with open(log) as channel:
        return result.returncode, channel.read()


class Cases:

    def __init__(self):
        self.failures = 0

    def result(self, name, good, detail):
        print(f"{name:<44} {'as expected' if good else 'WRONG':<12} {detail}")
        if not good:
            self.failures += 1


# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

def utilization(cases, level, odb, out):
    def measure(name, path, measured_level=level):
        return run(OPENROAD_PYTHON + ["flow/python/utilization.py", measured_level, path, os.path.join(out, f"{name}.txt")],
                   os.path.join(out, f"{name}.log"))

    code, text = measure(f"{level}_given", odb)
    given = FIGURE.search(text)
    cases.result(f"{level} as given", code in (0, 1) and given is not None,
                 f"exit {code}, {given.group(0) if given else 'no figure'}")

    text_file = os.path.join(out, f"{level}_text.odb")
    with open(text_file, "w") as channel:
        channel.write("not a database\n")
    other = "ase_top" if level == "ase_part" else "ase_part"
    for name, path, measured_level in ((f"{level}_text", text_file, level), (f"{level}_as_{other}", odb, other)):
        code, text = measure(name, path, measured_level)
        error = re.search(r"^UTILIZATION ERROR.*$", text, re.M)
        cases.result(name, code == 2 and error is not None, f"exit {code}, {error.group(0) if error else 'no error line'}")

    for kind in ("no_rows", "half_rows"):
        damaged = os.path.join(out, f"{level}_{kind}.odb")
        code, text = run(OPENROAD_PYTHON + [DAMAGE, kind, odb, damaged], os.path.join(out, f"{level}_{kind}_damage.log"))
        if code != 0 or not os.path.isfile(damaged):
            cases.result(f"{level} {kind}", False, f"damage did not run, exit {code}")
            continue
        code, text = measure(f"{level}_{kind}", damaged)
        if kind == "no_rows":
            error = re.search(r"^UTILIZATION ERROR.*$", text, re.M)
            cases.result(f"{level} {kind}", code == 2 and error is not None,
                         f"exit {code}, {error.group(0) if error else 'no error line'}")
        else:
            figure = FIGURE.search(text)
            raised = figure and given and float(figure.group(2)) > 1.5 * float(given.group(2))
            cases.result(f"{level} {kind}", code == 1 and bool(raised),
                         f"exit {code}, {figure.group(0) if figure else 'no figure'}")


# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

def rename_spef_net(source, target):
    with open(source) as channel:
        text = channel.read()
    match = re.search(r"^\*D_NET (\S+)", text, re.M)
    if "*NAME_MAP" in text:
        match = re.search(r"^\*NAME_MAP\s*\n\*\d+ (\S+)$", text, re.M)
    if not match:
        raise RuntimeError(f"no net in {source}")
    with open(target, "w") as channel:
        channel.write(text[:match.start(1)] + "measure_no_such_net" + text[match.end(1):])


def clock(cases, level, odb, out):
    prefix = os.path.splitext(odb)[0]

    def report(name, spef_prefix):
        report_path = os.path.join(out, f"clock_{name}.txt")
        os.makedirs(os.path.join(out, name, "logs"), exist_ok=True)
        return run(OPENROAD_TCL + ["flow/scripts/clock_report.tcl"], os.path.join(out, f"clock_{name}.log"), {
            "DESIGN": level, "BUILD_DIR": os.path.join(out, name), "FLOW_DIR": "flow", "THREADS": "2",
            "CLOCK_ODB": odb, "CLOCK_SPEF": spef_prefix, "CLOCK_REPORT": report_path, "CLOCK_CORNERS": "slow fast"})

    code, text = report(f"{level}_given", prefix)
    cases.result(f"{level} as given", code == 0 and "CLOCK REPORT DONE" in text, f"exit {code}")

    missing = os.path.join(out, f"{level}_missing", "6_final")
    os.makedirs(os.path.dirname(missing), exist_ok=True)
    shutil.copyfile(f"{prefix}_slow.spef", f"{missing}_slow.spef")
    code, text = report(f"{level}_missing", missing)
    error = re.search(r"^Error: .*$", text, re.M)
    cases.result(f"{level} fast SPEF missing", code != 0 and "CLOCK REPORT DONE" not in text,
                 f"exit {code}, {error.group(0) if error else 'no error line'}")

    renamed = os.path.join(out, f"{level}_renamed", "6_final")
    os.makedirs(os.path.dirname(renamed), exist_ok=True)
    rename_spef_net(f"{prefix}_slow.spef", f"{renamed}_slow.spef")
    shutil.copyfile(f"{prefix}_fast.spef", f"{renamed}_fast.spef")
    code, text = report(f"{level}_renamed", renamed)
    error = re.search(r"^Error: .*$", text, re.M)
    cases.result(f"{level} slow SPEF net renamed", code != 0 and "CLOCK REPORT DONE" not in text,
                 f"exit {code}, {error.group(0) if error else 'no error line'}")


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def power(cases, level, odb, out, vcd):
    activity_dir = os.path.join(out, "activity")

    def activity(name, path):
        return run(["python3", "flow/python/vcd_activity.py", path, "7.512", activity_dir, "ase_tb.dut=ase_top",
                    "ase_tb.dut.u_part0=u_part0"], os.path.join(out, f"activity_{name}.log"))

    def report(name, scope, activity_file):
        os.makedirs(os.path.join(out, name, "logs"), exist_ok=True)
        return run(OPENROAD_TCL + ["flow/scripts/power.tcl"], os.path.join(out, f"power_{name}.log"), {
            "DESIGN": level, "BUILD_DIR": os.path.join(out, name), "FLOW_DIR": "flow", "THREADS": "2",
            "POWER_ODB": odb, "POWER_VCD": vcd, "POWER_SCOPE": scope, "POWER_ACTIVITY": activity_file,
            "POWER_REPORT": os.path.join(out, f"power_{name}.txt")})

    # A dump cut inside its header
    cut = os.path.join(out, "cut.vcd")
    with open(vcd) as source, open(cut, "w") as target:
        for number, line in enumerate(source):
            if number >= 200:
                break
            target.write(line)
    code, text = activity("cut", cut)
    error = re.search(r"^ACTIVITY ERROR.*$", text, re.M)
    cases.result("activity of a cut dump", code == 2 and error is not None,
                 f"exit {code}, {error.group(0) if error else 'no error line'}")

    code, text = activity("given", vcd)
    cases.result("activity as given", code == 0, f"exit {code}")
    if code != 0:
        return

    if level != "ase_part":
        return
    part = os.path.join(activity_dir, "activity_u_part0.tcl")
    top = os.path.join(activity_dir, "activity_ase_top.tcl")
    for name, scope, activity_file, good in (("given", "ase_tb/dut/u_part0", part, True),
                                             ("no_scope", "ase_tb/dut/u_part9", part, False),
                                             ("top_activity", "ase_tb/dut/u_part0", top, False)):
        code, text = report(name, scope, activity_file)
        done = "POWER REPORT DONE" in text
        error = re.search(r"^Error: .*$", text, re.M)
        cases.result(f"power {name}", done == good and (code == 0) == good,
                     f"exit {code}, {error.group(0) if error else 'report written' if done else 'no error line'}")


# -----------------------------------------------------------------------------
# Reserved tracks in an abstract
# -----------------------------------------------------------------------------

def abstract(cases, level, lef, out):
    def check(name, path):
        return run(["python3", "flow/python/abstract_tracks.py", path], os.path.join(out, f"abstract_{name}.log"))

    code, text = check(f"{level}_given", lef)
    cases.result(f"{level} abstract as given", code == 0 and "ABSTRACT PASS" in text, f"exit {code}")

    # A Metal5 obstruction over the whole block, as the default bloat writes it
    with open(lef) as channel:
        text = channel.read()
    match = re.search(r"^(\s*)OBS\s*$", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not match or not size:
        cases.result(f"{level} abstract Metal5 closed", False, "no OBS or SIZE in the given abstract")
        return
    closed = os.path.join(out, f"{level}_closed.lef")
    with open(closed, "w") as channel:
        channel.write(text[:match.end()] + f"\n    LAYER Metal5 ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;"
                      + text[match.end():])
    code, result = check(f"{level}_closed", closed)
    cases.result(f"{level} abstract Metal5 closed", code == 1 and "ABSTRACT FAIL" in result, f"exit {code}")

    cut = os.path.join(out, f"{level}_cut.lef")
    with open(cut, "w") as channel:
        channel.write(text[:text.index("PIN")])
    code, result = check(f"{level}_cut", cut)
    error = re.search(r"^ABSTRACT ERROR.*$", result, re.M)
    cases.result(f"{level} abstract cut before its pins", code == 2 and error is not None,
                 f"exit {code}, {error.group(0) if error else 'no error line'}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="measure_selftest.py")
    parser.add_argument("measure", choices=["utilization", "clock", "power", "abstract"])
    parser.add_argument("out")
    parser.add_argument("inputs", nargs="*", help="LEVEL=ODB")
    parser.add_argument("--vcd")
    arguments = parser.parse_args()

    inputs = dict(item.split("=", 1) for item in arguments.inputs)
    if not inputs:
        print(f"SELFTEST ERROR {arguments.measure}: no database given or found")
        return 2
    if arguments.measure == "power" and not (arguments.vcd and os.path.isfile(arguments.vcd)):
        print(f"SELFTEST ERROR power: no dump {arguments.vcd}, make activity writes it")
        return 2

    out = os.path.join(arguments.out, arguments.measure)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    cases = Cases()
    for level, odb in sorted(inputs.items()):
        if not os.path.isfile(odb):
            print(f"SELFTEST ERROR {arguments.measure}: no {odb}")
            return 2
        if arguments.measure == "utilization":
            utilization(cases, level, odb, out)
        elif arguments.measure == "clock":
            clock(cases, level, odb, out)
        elif arguments.measure == "abstract":
            abstract(cases, level, odb, out)
        else:
            power(cases, level, odb, out, arguments.vcd)

    if cases.failures:
        print(f"SELFTEST FAIL {arguments.measure}: {cases.failures} cases not as expected, logs in {out}")
        return 1
    print(f"SELFTEST PASS {arguments.measure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
