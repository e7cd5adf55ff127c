"""Fit wire capacitance and resistance per um on each layer.

Usage: fit_layer_rc.py LENGTHS.tsv FINAL_SLOW.spef

LENGTHS.tsv comes from flow/scripts/layer_rc_dump.tcl: each routed net's
extracted wire capacitance and its routed length by layer. The SPEF gives
each net's total resistance. Nets of at least 20 um (capacitance) and 50 um
(resistance) are fitted by least squares to a value per um on each layer
and a constant per net, which takes pin access and vias.
"""

import re
import sys

import numpy


def fail(message):
    print(f"fit_layer_rc: {message}", file=sys.stderr)
    sys.exit(1)


def read_lengths(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["net", "type", "wire_cap_f"]:
            fail(f"{path}: unexpected header {header[:3]}")
        layers = header[3:]
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append((fields[0].replace("\\", ""), float(fields[2]), [float(value) for value in fields[3:]]))
    if not rows:
        fail(f"{path}: no nets")
    return layers, rows


def read_resistance(path):
    names, totals, net, in_res = {}, {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                net, in_res = line.split()[1], False
                totals[net] = 0.0
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                net, in_res = None, False
            elif in_res and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net] += float(fields[3])
            elif net is None and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if not totals:
        fail(f"{path}: no *D_NET sections")
    return {names.get(key, key).replace("\\", ""): value for key, value in totals.items()}


def fit(lengths, values, floor):
    lengths, values = numpy.array(lengths), numpy.array(values)
    chosen = lengths.sum(axis=1) >= floor
    if chosen.sum() < 10 * (lengths.shape[1] + 1):
        fail(f"only {chosen.sum()} nets of {floor} um or more")
    matrix = numpy.c_[lengths[chosen], numpy.ones(chosen.sum())]
    solution, *_ = numpy.linalg.lstsq(matrix, values[chosen], rcond=None)
    return solution, int(chosen.sum())


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[2])
    layers, rows = read_lengths(sys.argv[1])
    resistance = read_resistance(sys.argv[2])
    capacitance, cap_nets = fit([row[2] for row in rows], [1e15 * row[1] for row in rows], 20.0)
    matched = [row for row in rows if row[0] in resistance]
    if len(matched) < len(rows) // 2:
        fail(f"only {len(matched)} of {len(rows)} nets found in the SPEF")
    ohms, res_nets = fit([row[2] for row in matched], [resistance[row[0]] for row in matched], 50.0)
    print(f"Fit over {cap_nets} nets (capacitance) and {res_nets} nets (resistance)")
    print(f"{'layer':8s} {'ohm/um':>8s} {'fF/um':>8s} {'routed um':>10s}")
    totals = numpy.array([row[2] for row in rows]).sum(axis=0)
    for index, layer in enumerate(layers):
        print(f"{layer:8s} {ohms[index]:8.3f} {capacitance[index]:8.4f} {totals[index]:10.0f}")
    print(f"{'per net':8s} {ohms[-1]:8.1f} {capacitance[-1]:8.3f}")


if __name__ == "__main__":
    main()
