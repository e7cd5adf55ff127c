# ============================================================================
# power_summary.py : power of the block from the sessions' reports
# ============================================================================
#
# python3 flow/python/power_summary.py POWER_DIR RUN ...

import os
import re
import sys

TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$")
SRAM = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S*u_macro\s*$")


def read_report(path):
    with open(path) as channel:
        lines = channel.read().splitlines()
    totals = [TOTAL.match(line) for line in lines]
    totals = [match for match in totals if match]
    if len(totals) != 1:
        raise ValueError(f"{path}: {len(totals)} total lines, expected 1")
    internal, switching, leakage, total = (float(value) for value in totals[0].groups())
    sram = sum(float(match.group(4)) for match in map(SRAM.match, lines) if match)
    return internal, switching, leakage, total, sram


def main():
    if len(sys.argv) < 3:
        print("usage: power_summary.py POWER_DIR RUN ...")
        return 2
    power_dir, runs = sys.argv[1], sys.argv[2:]
    rows = []
    failed = []
    for run in runs:
        path = os.path.join(power_dir, f"power_{run}.txt")
        try:
            rows.append((run,) + read_report(path))
        except (OSError, ValueError) as error:
            failed.append(f"{run}: {error}")

    print("Power at the typical corner from the workload's steady phase (RTL activity)")
    print("")
    print(f"{'run':<10} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>10} {'SRAM mW':>9}")
    for run, internal, switching, leakage, total, sram in rows:
        print(f"{run:<10} {internal * 1e3:>12.2f} {switching * 1e3:>13.2f} {leakage * 1e3:>11.3f} {total * 1e3:>10.2f} {sram * 1e3:>9.2f}")
    if rows:
        whole = {"ase_top", "u_part0", "u_part1", "u_part2", "u_part3"} <= {row[0] for row in rows}
        print(f"{'block' if whole else 'sum':<10} {sum(row[1] for row in rows) * 1e3:>12.2f} {sum(row[2] for row in rows) * 1e3:>13.2f} "
              f"{sum(row[3] for row in rows) * 1e3:>11.3f} {sum(row[4] for row in rows) * 1e3:>10.2f} "
              f"{sum(row[5] for row in rows) * 1e3:>9.2f}")
    print("")
    print("The SRAM column rests on the kit's SRAM Liberty power. The top's run holds its own")
    print("cells only, because the partition views carry no power, and each partition run")
    print("takes its own instance's activity.")
    for line in failed:
        print(f"POWER ERROR {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
