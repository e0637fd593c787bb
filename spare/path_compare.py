"""Setup endpoints of revision B against 1.3 at SS: each endpoint under the tables' slack bound in either layout,
with the change, and those that lost more than the allowed picoseconds."""

import argparse
import csv
import sys


def read_table(path):
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise ValueError(f"{path} holds no endpoint")
    return {row["endpoint"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="1.3 endpoint table")
    parser.add_argument("after", help="revision B endpoint table")
    parser.add_argument("--bound", type=float, required=True, help="slack bound of both tables, ps")
    parser.add_argument("--worse", type=float, default=2.0, help="loss in ps that is listed")
    arguments = parser.parse_args()
    try:
        before = read_table(arguments.before)
        after = read_table(arguments.after)
    except (OSError, ValueError, KeyError) as error:
        print(f"path_compare: FAIL, {error}")
        return 1

    losses = []
    for endpoint in sorted(set(before) | set(after)):
        # an endpoint missing from one table has at least the bound there
        old = float(before[endpoint]["slack_ps"]) if endpoint in before else arguments.bound
        new = float(after[endpoint]["slack_ps"]) if endpoint in after else arguments.bound
        start = (after.get(endpoint) or before[endpoint])["startpoint"]
        losses.append((new - old, endpoint, start, old, new))
    losses.sort()
    worse = [loss for loss in losses if loss[0] < -arguments.worse]
    print(f"path_compare: {len(losses)} endpoints under {arguments.bound} ps in either layout, "
          f"worst 1.3 {min(float(r['slack_ps']) for r in before.values()):.1f} ps, "
          f"revision B {min(float(r['slack_ps']) for r in after.values()):.1f} ps")
    print(f"path_compare: {len(worse)} endpoints lost more than {arguments.worse} ps")
    for change, endpoint, start, old, new in worse + [loss for loss in losses[:10] if loss not in worse]:
        print(f"path_compare: {change:+6.1f} ps  {old:6.1f} -> {new:6.1f}  {endpoint}  from {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
