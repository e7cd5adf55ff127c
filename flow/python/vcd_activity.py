# ============================================================================
# vcd_activity.py : toggle rate and duty of every RTL bit in a dump
# ============================================================================
#
# python3 flow/python/vcd_activity.py VCD PERIOD_NS OUT_DIR SCOPE=NAME [SCOPE=NAME ...]
#
# Writes OUT_DIR/activity_NAME.tcl for each scope, one line a bit:
#   activity {NET} TOGGLES_PER_PERIOD DUTY
# with NET relative to the scope. A scope's file leaves out the bits of any
# other scope given below it, so the top's file holds no partition net.

import os
import re
import sys

VAR = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")


class ActivityError(Exception):
    pass


def read_header(stream):
    scopes = []
    bits = {}
    timescale = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:-1]) if words[-1] == "$end" else next(stream).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise ActivityError(f"timescale {text!r} not understood")
            unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            timescale = int(match.group(1)) * unit
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            match = VAR.match(line.strip())
            if not match:
                raise ActivityError(f"unparsed line {line.strip()!r}")
            width, code, name, high, low = match.groups()
            width = int(width)
            if high is None:
                names = [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
            else:
                high = int(high)
                low = int(low) if low is not None else high
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            if len(names) != width:
                raise ActivityError(f"{name}: width {width} against its range")
            bits.setdefault(code, []).append((".".join(scopes), names))
        elif words[0] == "$enddefinitions":
            if timescale is None:
                raise ActivityError("no timescale")
            return timescale, bits
    raise ActivityError("no $enddefinitions")


def main():
    if len(sys.argv) < 5:
        print("usage: vcd_activity.py VCD PERIOD_NS OUT_DIR SCOPE=NAME ...")
        return 2
    vcd, period, out_dir = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    scopes = [tuple(item.split("=", 1)) for item in sys.argv[4:]]
    try:
        with open(vcd) as stream:
            timescale, bits = read_header(stream)
            values = {}
            toggles = {}
            high_time = {}
            since = {}
            first = None
            now = 0
            for line in stream:
                if not line.strip():
                    continue
                head = line[0]
                if head == "#":
                    now = int(line[1:])
                    if first is None:
                        first = now
                    continue
                if head == "$":
                    continue
                if head in "bB":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:].strip()
                if code not in bits:
                    raise ActivityError(f"value for undeclared code {code!r}")
                width = len(bits[code][0][1])
                value = value.lower().rjust(width, "0" if value[0] in "01" else value[0])[-width:]
                old = values.get(code)
                if old is None:
                    values[code] = value
                    toggles[code] = [0] * width
                    high_time[code] = [0] * width
                    since[code] = now
                    continue
                elapsed = now - since[code]
                counts = toggles[code]
                highs = high_time[code]
                for index, (was, new) in enumerate(zip(old, value)):
                    if was == "1":
                        highs[index] += elapsed
                    if was != new:
                        counts[index] += 1
                values[code] = value
                since[code] = now
    except (OSError, ValueError, ActivityError) as error:
        print(f"ACTIVITY ERROR {vcd}: {error}")
        return 2

    if first is None or now <= first:
        print(f"ACTIVITY ERROR {vcd}: no time passes in the dump")
        return 2
    window = now - first
    periods = window * timescale / period
    for code, value in values.items():
        for index, bit in enumerate(value):
            if bit == "1":
                high_time[code][index] += now - since[code]

    os.makedirs(out_dir, exist_ok=True)
    for position, (scope, name) in enumerate(scopes):
        others = [other for other, _ in scopes[position + 1:] if other.startswith(scope + ".")]
        lines = []
        for code, entries in bits.items():
            if code not in values:
                continue
            for path, names in entries:
                if not (path == scope or path.startswith(scope + ".")):
                    continue
                if any(path == other or path.startswith(other + ".") for other in others):
                    continue
                relative = path[len(scope) + 1:].replace(".", "/")
                for index, bit_name in enumerate(names):
                    net = f"{relative}/{bit_name}" if relative else bit_name
                    rate = toggles[code][index] / periods
                    duty = high_time[code][index] / window
                    lines.append(f"activity {{{net}}} {rate:.6g} {duty:.6g}")
        if not lines:
            print(f"ACTIVITY ERROR {vcd}: no bit under scope {scope}")
            return 2
        path = os.path.join(out_dir, f"activity_{name}.tcl")
        with open(path, "w") as channel:
            channel.write(f"# {vcd}, scope {scope}, {window * timescale:.1f} ns, {periods:.0f} periods of {period} ns\n")
            channel.write("\n".join(sorted(set(lines))) + "\n")
        print(f"{path}: {len(set(lines))} bits, {periods:.0f} clock periods")
    return 0


if __name__ == "__main__":
    sys.exit(main())
