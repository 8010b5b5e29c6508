import argparse
import os
import sys

CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}


def fail(detail):
    print(f"FAIL flow_timing: {detail}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def signoff_slack(path):
    # sign-off's own record of the session: tab-separated, one endpoint a line, slack in ns
    found = {check: {} for check in CHECKS}
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path} line {number} not read: {line[:120]}")
        side, role, endpoint = fields[1], fields[2], fields[5]
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path} line {number} not read: {line[:120]}")
        for check, (check_side, roles) in CHECKS.items():
            if side == check_side and role in roles:
                if endpoint not in found[check] or slack < found[check][endpoint]:
                    found[check][endpoint] = slack
    if not ended:
        fail(f"{path} does not end as a finished session's does")
    for check, slacks in found.items():
        if not slacks:
            fail(f"{path} has no {check} endpoint")
    return found


def flow_slack(path):
    lines = read_lines(path)
    if not lines or lines[0] != "check\tendpoint\tslack_ps":
        fail(f"{path} does not start with the flow's header")
    found = {check: {} for check in CHECKS}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in CHECKS:
            fail(f"{path} line {number} not read: {line[:120]}")
        try:
            found[fields[0]][fields[1]] = float(fields[2])
        except ValueError:
            fail(f"{path} line {number} not read: {line[:120]}")
    for check, slacks in found.items():
        if not slacks:
            fail(f"{path} has no {check} endpoint")
    return found


def worst(slacks, count):
    return [endpoint for endpoint, _ in sorted(slacks.items(), key=lambda item: (item[1], item[0]))[:count]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="the flow's results folder")
    parser.add_argument("signoff", help="sign-off's output folder (build/signoff/full)")
    parser.add_argument("--stage", default="6_final", help="stem of the flow's slack lists: 6_final or 5_6_eco_vt")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints of each side at each corner and check")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference in ps")
    args = parser.parse_args()

    rows = []
    for signoff_corner, flow_corner in CORNERS.items():
        reference = signoff_slack(os.path.join(args.signoff, "timing", "func", signoff_corner, "sta.tsv"))
        flow = flow_slack(os.path.join(args.results, f"{args.stage}_slack_{flow_corner}.tsv"))
        for check in CHECKS:
            # sign-off's worst endpoints and the flow's, so that a miss on either side shows
            endpoints = worst(reference[check], args.count)
            endpoints += [endpoint for endpoint in worst(flow[check], args.count) if endpoint not in endpoints]
            for endpoint in endpoints:
                for side, slacks in (("sign-off's", reference[check]), (f"the flow's {args.stage}", flow[check])):
                    if endpoint not in slacks:
                        fail(f"{endpoint} ({check} at {signoff_corner}) has no slack in {side} list")
                rows.append((signoff_corner, check, endpoint, reference[check][endpoint], flow[check][endpoint]))

    width = max(len(row[2]) for row in rows)
    print(f"{'corner':6}  {'check':5}  {'endpoint':{width}}  {'sign-off':>9}  {'flow':>9}  {'difference':>10}")
    over = []
    for corner, check, endpoint, slack, figure in rows:
        difference = figure - slack
        mark = ""
        if abs(difference) > args.limit:
            mark = "  over"
            over.append((abs(difference), corner, check, endpoint))
        print(f"{corner:6}  {check:5}  {endpoint:{width}}  {slack:9.2f}  {figure:9.2f}  {difference:10.2f}{mark}")

    compared = f"{len(rows)} endpoints (the {args.count} worst setup and hold in sign-off's func mode and in {args.stage}, at SS and FF)"
    if over:
        largest = max(over)
        fail(f"{len(over)} of {compared} differ by more than {args.limit} ps, the largest {largest[0]:.2f} ps ({largest[2]} at {largest[1]}, {largest[3]})")
    largest = max(abs(row[4] - row[3]) for row in rows)
    print(f"PASS flow_timing: {compared} within {args.limit} ps, the largest difference {largest:.2f} ps")


if __name__ == "__main__":
    main()
