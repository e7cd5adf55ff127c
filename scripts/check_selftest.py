# ============================================================================
# check_selftest.py : layout checks must fail on damaged databases
# ============================================================================
#
# python3 scripts/check_selftest.py OUTPUT LEVEL=ODB [LEVEL=ODB ...]

import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = [os.environ.get("OPENROAD", "openroad"), "-python", "-exit", "-no_splash", "-threads", "1"]
DAMAGE_SCRIPT = os.path.join(REPOSITORY, "tests", "cases", "check_damage.py")
CHECKS = {
    "floorplan": os.path.join(REPOSITORY, "scripts", "check_floorplan.py"),
    "compliance": os.path.join(REPOSITORY, "scripts", "compliance.py"),
}

# damage kind, check, table item that must gain a miss
CASES = [
    ("macro", "floorplan", {"ase_part": "macro orientation", "ase_top": "partition origins"}),
    ("keepout", "floorplan", "keep-outs"),
    ("pin", "floorplan", "pin sides"),
    ("scan", "floorplan", "scan flops"),
    ("layers", "floorplan", "routing layers"),
    ("track", "compliance", "reserved tracks"),
    ("padding", "compliance", "padding"),
]

ROW = re.compile(r"^(?P<item>\S.*?)\s{2,}.*\s(?P<misses>\d+|-)\s+(?P<result>pass|FAIL|ERROR|open|info)$")


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=REPOSITORY, timeout=1800)
    return result.returncode


def misses(log):
    found = {}
    with open(log) as stream:
        for line in stream:
            match = ROW.match(line.rstrip())
            if match and match.group("misses") != "-":
                found[match.group("item")] = int(match.group("misses"))
    return found


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: check_selftest.py OUTPUT LEVEL=ODB [LEVEL=ODB ...]")
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    results = []

    for argument in sys.argv[2:]:
        level, _, database = argument.partition("=")

        # Inputs that no check may accept
        for name, path, make in [
            ("missing file", os.path.join(output, "none.odb"), None),
            ("not a database", os.path.join(output, "text.odb"), lambda path: open(path, "w").write("text\n")),
            ("truncated database", os.path.join(output, f"{level}_truncated.odb"),
             lambda path: open(path, "wb").write(open(database, "rb").read()[:4096])),
        ]:
            if os.path.exists(path):
                os.remove(path)
            if make is not None:
                if not os.path.isfile(database):
                    results.append((level, name, "both", "-", "-", "FAIL", f"{database}: no such file"))
                    continue
                make(path)
            for check, script in CHECKS.items():
                log = os.path.join(output, f"{level}_{check}_{name.replace(' ', '_')}.log")
                code = run(OPENROAD + [script, level, path], log)
                verdict = "pass" if code != 0 else "FAIL"
                results.append((level, name, check, "-", f"exit {code}", verdict, ""))

        if not os.path.isfile(database):
            results.append((level, "damage cases", "both", "-", "-", "FAIL", f"{database}: no such file"))
            continue

        # Undamaged figures
        before = {}
        for check, script in CHECKS.items():
            log = os.path.join(output, f"{level}_{check}_original.log")
            run(OPENROAD + [script, level, database], log)
            before[check] = misses(log)

        # One damage at a time
        for kind, check, item in CASES:
            item = item[level] if isinstance(item, dict) else item
            damaged = os.path.join(output, f"{level}_{kind}.odb")
            damage_log = os.path.join(output, f"{level}_{kind}_damage.log")
            if run(OPENROAD + [DAMAGE_SCRIPT, kind, level, database, damaged], damage_log) != 0:
                results.append((level, kind, check, "-", "-", "FAIL", f"damage did not apply, see {damage_log}"))
                continue
            log = os.path.join(output, f"{level}_{check}_{kind}.log")
            code = run(OPENROAD + [CHECKS[check], level, damaged], log)
            after = misses(log).get(item)
            first = before[check].get(item)
            if first is None or after is None:
                verdict, note = "FAIL", f"item '{item}' was not measured"
            elif code != 0 and after > first:
                verdict, note = "pass", ""
            else:
                verdict, note = "FAIL", f"exit {code}, the damage was not seen"
            results.append((level, kind, check, str(first), f"{after} (exit {code})", verdict, note))
            os.remove(damaged)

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
