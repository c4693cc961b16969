#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, read_table  # noqa: E402

RESOLUTION_PS = 0.1                        # the slack reports' last digit
COLUMNS = ["scene", "endpoint", "slack_ps", "touched"]


def read_slacks(path, expect_flags):
    slacks = {}
    try:
        rows = read_table(path, COLUMNS)
    except OSError as error:
        raise CheckError(str(error))
    for number, line, row in rows:
        if list(row) != COLUMNS:
            raise CheckError(f"{path}: unexpected header {list(row)}")
        if expect_flags and row["touched"] not in ("touched", "coupled", "no"):
            raise CheckError(f"{path}:{number}: no touched flag")
        try:
            slack = float(row["slack_ps"])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        slacks[(row["scene"], row["endpoint"])] = (slack, row["touched"])
    if not slacks:
        raise CheckError(f"{path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="hold slacks of the start layout")
    parser.add_argument("changed", help="hold slacks of the ECO's layout, with touched flags")
    parser.add_argument("--limit", type=float, default=50.0, help="slack under which both files list endpoints, ps")
    args = parser.parse_args()

    try:
        start = read_slacks(args.start, False)
        changed = read_slacks(args.changed, True)
    except CheckError as error:
        print(f"ECO HOLD CANNOT RUN: {error}")
        return 2

    worst = {}
    lowered = {"touched": 0, "coupled": 0, "no": []}
    for key, (slack, flag) in changed.items():
        before = start.get(key, (args.limit, "-"))[0]
        drop = before - slack
        if flag not in worst or drop > worst[flag][0]:
            worst[flag] = (drop, key, before, slack)
        if drop <= RESOLUTION_PS:
            continue
        if flag == "no":
            lowered["no"].append((drop, key, before, slack))
        else:
            lowered[flag] += 1

    print(f"endpoints under {args.limit:.0f} ps: {len(start)} at the start, {len(changed)} after the ECO")
    print(f"lowered by more than {RESOLUTION_PS} ps with a touched net on the path or a clock path: {lowered['touched']}")
    print(f"lowered by more than {RESOLUTION_PS} ps with only a net beside a touched wire: {lowered['coupled']}")
    print(f"lowered by more than {RESOLUTION_PS} ps elsewhere: {len(lowered['no'])}")
    for flag in ("touched", "coupled", "no"):
        if flag in worst:
            drop, (scene, endpoint), before, slack = worst[flag]
            print(f"largest change, {flag}: {endpoint} in {scene}, {before:.2f} to {slack:.2f} ps")
    for drop, (scene, endpoint), before, slack in sorted(lowered["no"], reverse=True)[:20]:
        print(f"LOWERED {endpoint} in {scene}: {before:.2f} to {slack:.2f} ps, away from the ECO's nets and wires")
    if lowered["no"]:
        print(f"ECO HOLD FAIL: {len(lowered['no'])} endpoints away from the ECO's nets and wires lost hold slack")
        return 1
    print("ECO HOLD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
