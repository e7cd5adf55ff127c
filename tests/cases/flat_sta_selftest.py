# ============================================================================
# flat_sta_selftest.py : flat timing run on damaged inputs
# ============================================================================
#
# python3 tests/cases/flat_sta_selftest.py OUT_DIR --top-netlist V --top-spef S
#     --part-netlist V --part-spef S --sdc SDC
#
# Each case runs the func mode at the slow corner through the make target,
# on damaged copies where it needs them. The inputs are never written.

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

def cut_net(source, target):
    # A buffer is put in front of one load, as an edit after extraction
    # would, so the new net has no parasitics and the old one lacks a load.
    text = read(source)
    match = re.search(r"\.A\((net\d+)\)", text)
    if not match:
        raise RuntimeError(f"no net to cut in {source}")
    net = match.group(1)
    text = text[:match.start()] + ".A(flat_cut)" + text[match.end():]
    text = re.sub(r"^(\s*wire\s)", r" wire flat_cut;\n\1", text, count=1, flags=re.M)
    end = text.rindex("endmodule")
    buffer = f" sg13g2_buf_1 flat_cut_buffer (.A({net}),\n    .X(flat_cut));\n"
    return write(target, text[:end] + buffer + text[end:]), f"{net} cut before one load"


def rename_module(source, target):
    text, count = re.subn(r"^module ase_part\b", "module ase_part_other", read(source), flags=re.M)
    if count != 1:
        raise RuntimeError(f"no module ase_part in {source}")
    return write(target, text), "module ase_part renamed"


def rename_port(source, target):
    text, count = re.subn(r"\brec_ready\b", "rec_ready_other", read(source))
    if count == 0:
        raise RuntimeError(f"no port rec_ready in {source}")
    return write(target, text), "port rec_ready renamed"


def rename_spef_net(source, target):
    # A net of the SPEF that the netlist does not have. With a name map the
    # first mapped name is changed, otherwise the first net's own name.
    text = read(source)
    if "*NAME_MAP" in text:
        match = re.search(r"^\*NAME_MAP\s*\n(\*\d+) (\S+)$", text, re.M)
        if not match:
            raise RuntimeError(f"empty name map in {source}")
        start, end = match.span(2)
    else:
        match = re.search(r"^\*D_NET (\S+)", text, re.M)
        if not match:
            raise RuntimeError(f"no net in {source}")
        start, end = match.span(1)
    name = text[start:end]
    return write(target, text[:start] + "flat_no_such_net" + text[end:]), f"SPEF net {name} renamed"


def drop_spef_net(source, target):
    # The first net with a load loses its parasitics and nothing else.
    text = read(source)
    for match in re.finditer(r"^\*D_NET (\S+).*?^\*END\n", text, re.M | re.S):
        if re.search(r"^\*I \S+ I\b", match.group(0), re.M):
            return write(target, text[:match.start()] + text[match.end():]), f"SPEF net {match.group(1)} dropped"
    raise RuntimeError(f"no loaded net in {source}")


def unmatched_sdc(source, target):
    text = read(source) + "\nset_load 0.020 [get_ports flat_no_such_port]\n"
    return write(target, text), "load on a port that does not exist"


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# name, input changed, damage, pattern that the log must hold
CASES = [
    ("clean",           None,           None,            None),
    ("missing_netlist", "top_netlist",  "missing",       r"missing or empty input"),
    ("missing_spef",    "part_spef",    "missing",       r"missing or empty input"),
    ("link_module",     "part_netlist", rename_module,   r"link of ase_top failed"),
    ("link_port",       "part_netlist", rename_port,     r"link of ase_top failed"),
    ("spef_net",        "top_spef",     rename_spef_net, r"warnings while the SPEF files were read"),
    ("spef_drop",       "part_spef",    drop_spef_net,   r"[1-9]\d* loaded drivers without parasitics"),
    ("cut_net",         "part_netlist", cut_net,         r"[1-9]\d* loaded drivers without parasitics"),
    ("sdc_unmatched",   "sdc",          unmatched_sdc,   r"constraints in \S+ match nothing"),
]

VARIABLES = {
    "top_netlist": "FLAT_TOP_NETLIST",
    "top_spef": "FLAT_TOP_SPEF",
    "part_netlist": "FLAT_PART_NETLIST",
    "part_spef": "FLAT_PART_SPEF",
    "sdc": "FLAT_SDC",
}


def run_case(out_dir, inputs, name, changed, damage, pattern):
    case_dir = os.path.join(out_dir, name)
    os.makedirs(case_dir, exist_ok=True)
    paths = dict(inputs)
    note = "inputs as given"
    if damage == "missing":
        paths[changed] = os.path.join(case_dir, "missing", os.path.basename(inputs[changed]))
        note = f"{changed} missing"
    elif damage is not None:
        paths[changed], note = damage(inputs[changed], os.path.join(case_dir, os.path.basename(inputs[changed])))

    command = [os.environ.get("MAKE", "make"), "--no-print-directory", "flat-sta-func_slow",
               f"FLAT_DIR={case_dir}", "FLAT_MODES=func", "FLAT_CORNERS=slow"]
    command += [f"{VARIABLES[key]}={path}" for key, path in paths.items()]
    subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)

    run_dir = os.path.join(case_dir, "func_slow")
    exit_path = os.path.join(run_dir, "exit_code")
    log_path = os.path.join(run_dir, "flat_sta.log")
    if not os.path.exists(exit_path) or not os.path.exists(log_path):
        return note, "no exit code or log", False
    code = int(read(exit_path).strip() or -1)
    log = read(log_path)
    if pattern is None:
        passed = code == 0 and os.path.exists(os.path.join(run_dir, "result.txt"))
        seen = f"exit {code}, " + ("row written" if passed else "no row")
        return note, seen, passed
    found = re.search(pattern, log) is not None
    seen = f"exit {code}, " + ("message found" if found else "message missing")
    return note, seen, code != 0 and found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    for key in VARIABLES:
        parser.add_argument("--" + key.replace("_", "-"), required=True)
    arguments = parser.parse_args()

    inputs = {key: getattr(arguments, key) for key in VARIABLES}
    missing = [path for path in inputs.values() if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        print("flat timing self-test: inputs missing: " + ", ".join(missing))
        return 1
    inputs = {key: os.path.join(ROOT, path) for key, path in inputs.items()}
    out_dir = os.path.join(ROOT, arguments.out_dir)
    os.makedirs(out_dir, exist_ok=True)

    rows = []
    for name, changed, damage, pattern in CASES:
        try:
            note, seen, passed = run_case(out_dir, inputs, name, changed, damage, pattern)
        except (OSError, RuntimeError, ValueError) as problem:
            note, seen, passed = "damage not made", str(problem), False
        rows.append((name, note, seen, "pass" if passed else "FAIL"))
        print("%-16s %-44s %-28s %s" % rows[-1], flush=True)

    failed = [row[0] for row in rows if row[3] != "pass"]
    lines = ["%-16s %-44s %-28s %s" % ("case", "input", "seen", "result")]
    lines += ["%-16s %-44s %-28s %s" % row for row in rows]
    lines.append("")
    lines.append(f"flat timing self-test: {len(rows) - len(failed)} passed, {len(failed)} failed")
    write(os.path.join(out_dir, "selftest.txt"), "\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
