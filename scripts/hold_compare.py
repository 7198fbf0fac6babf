#!/usr/bin/env python3
import argparse
import math
import sys


def fail(message):
    print(f"hold_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_flow(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: expected endpoint and slack, got {line.strip()!r}")
            try:
                slack = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[1]!r} is no number")
            if not math.isfinite(slack):
                fail(f"{path}:{number}: slack {fields[1]!r} is not finite")
            slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks


# Hold rows of the sign-off table are (slack, min, role, top-level flag, slack in ns, endpoint, startpoint).
# Rows of other kinds are skipped.
def read_signoff(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
                fail(f"{path}:{number}: unexpected hold row {line.strip()!r}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is no number")
            if not math.isfinite(slack):
                fail(f"{path}:{number}: slack {fields[4]!r} is not finite")
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"{path}: no hold row")
    return slacks


def percentile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def distribution(label, differences):
    ordered = sorted(differences)
    if not ordered:
        return f"{label:<28} {0:>6}" + "".join(f" {'-':>7}" for _ in range(6))
    points = [ordered[0]] + [percentile(ordered, p) for p in (0.01, 0.5, 0.99, 0.999)] + [ordered[-1]]
    return f"{label:<28} {len(ordered):>6}" + "".join(f" {value:>7.1f}" for value in points)


def main():
    parser = argparse.ArgumentParser(description="hold slack of each endpoint, flow against sign-off, in ps")
    parser.add_argument("flow", help="endpoint and slack in ps, one a line")
    parser.add_argument("signoff", help="sign-off timing table of the same mode and corner")
    parser.add_argument("--near", type=float, default=30.0, help="sign-off slack under which an endpoint is near-critical (ps)")
    parser.add_argument("--worst", type=int, default=10, help="optimistic endpoints listed")
    parser.add_argument("--unmatched", type=int, default=20, help="unmatched endpoints listed on each side")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    signoff = read_signoff(arguments.signoff)
    matched = sorted(set(flow) & set(signoff))
    flow_only = sorted(set(flow) - set(signoff))
    signoff_only = sorted(set(signoff) - set(flow))
    if not matched:
        fail("no endpoint in both tables")

    print(f"endpoints: {len(matched)} matched, {len(flow_only)} in the flow's table only, "
          f"{len(signoff_only)} in the sign-off table only")
    for side, names in (("flow only", flow_only), ("sign-off only", signoff_only)):
        for name in names[:arguments.unmatched]:
            print(f"  {side}: {name}")
        if len(names) > arguments.unmatched:
            print(f"  {side}: {len(names) - arguments.unmatched} more")

    difference = {name: flow[name] - signoff[name] for name in matched}
    near = [name for name in matched if signoff[name] < arguments.near]
    print()
    print("flow minus sign-off hold slack (ps)")
    print(f"{'endpoints':<28} {'count':>6} {'min':>7} {'1%':>7} {'50%':>7} {'99%':>7} {'99.9%':>7} {'max':>7}")
    print(distribution("all", difference.values()))
    print(distribution(f"sign-off slack < {arguments.near:g} ps", [difference[name] for name in near]))
    print()
    print(f"flow worst {min(flow[name] for name in matched):.1f} ps, sign-off worst {min(signoff[name] for name in matched):.1f} ps")
    print()
    print(f"most optimistic {arguments.worst} (ps)")
    print(f"{'flow':>7} {'sign-off':>8} {'diff':>6}  endpoint")
    for name in sorted(matched, key=lambda name: (-difference[name], name))[:arguments.worst]:
        print(f"{flow[name]:>7.1f} {signoff[name]:>8.1f} {difference[name]:>6.1f}  {name}")


if __name__ == "__main__":
    main()
