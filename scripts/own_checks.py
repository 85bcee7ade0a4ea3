#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# CHECKS
# Target, log, and the key for a miss line that names none. A self-test has no key, because it
# must pass.
CHECKS = [
    ("xcheck", "build/checks/xcheck.log", None),
    ("xcheck-selftest", None, None),
    ("layout-checks", "build/checks/layout_checks.log", None),
    ("layout-checks-selftest", None, None),
    ("clock-checks", "build/checks/clock_checks.log", None),
    ("clock-checks-selftest", None, None),
    ("scan-sim", "build/backend/scan_sim.log", "scan_chains"),
    ("scan-sim-selftest", None, None),
    ("fpcheck-final", "build/checks/fpcheck_final.log", "floorplan"),
    ("fpcheck-selftest", None, None),
    ("views-a0", "build/checks/views_a0.log", None),
    ("views-check-selftest", None, None),
    ("pin-order-check", "build/checks/pin_order.log", None),
    ("pin-order-check-selftest", None, None),
]

# ECO REVISION
# Run by make signoff-b0: B0 against A0, and A0's checks on B0's database and netlist.
ECO_CHECKS = [
    ("views-b0", "build/checks/views_b0.log", None),
    ("eco-checks", "build/checks/eco_checks.log", None),
    ("eco-checks-selftest", None, None),
    ("xcheck-b0", "build/checks/xcheck_b0.log", None),
    ("layout-checks-b0", "build/checks/layout_checks_b0.log", None),
    ("clock-checks-b0", "build/checks/clock_checks_b0.log", None),
    ("scan-sim-b0", "build/checks/scan_sim_b0.log", "scan_chains"),
]
KEYED_MISS = re.compile(r"^MISS ([a-z_]+):? ")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


def missed_keys(log, default_key):
    if not log or not Path(log).exists():
        return None
    keys = set()
    for line in Path(log).read_text().splitlines():
        match = KEYED_MISS.match(line)
        if match and default_key is None:
            keys.add(match.group(1))
        elif line.startswith("MISS") and default_key is not None:
            keys.add(default_key)
        elif default_key == "scan_chains" and "mismatch" in line:
            keys.add(default_key)
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--make", default="make")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--eco", action="store_true", help="the ECO revision's checks")
    args = parser.parse_args()

    pending = pending_keys(args.pending) if Path(args.pending).exists() else set()
    failed = []
    for target, log, default_key in ECO_CHECKS if args.eco else CHECKS:
        if args.only and target not in args.only:
            continue
        result = subprocess.run([args.make, "--no-print-directory", target])
        if result.returncode == 0:
            print(f"PASS  {target}")
            continue
        keys = missed_keys(log, default_key)
        if log is None:
            print(f"FAIL  {target}: the self-test did not see its check fail as it should")
            failed.append(target)
        elif not keys:
            print(f"FAIL  {target}: failed without a miss that names a key (it could not run)")
            failed.append(target)
        elif keys <= pending:
            print(f"OPEN  {target}: {', '.join(sorted(keys))} in signoff/pending")
        else:
            print(f"FAIL  {target}: {', '.join(sorted(keys - pending))} missed and not in signoff/pending")
            failed.append(target)

    if failed:
        print(f"own checks failed: {' '.join(failed)}")
        return 1
    print("own checks passed or open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
