"""Trial script of runs/run8_hold_eco.rst (not part of the flow): compares two outputs of
scan_hold_slack.tcl, the global-route stage's (first argument) and the routed block's (second), and
prints the routed minus global-route hold slack of the SI endpoints in both, across clock gates and
below one gate, and the routed misses with their global-route slack."""
import sys
import tkinter


def load(path):
    tcl = tkinter.Tcl()
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = tcl.splitlist(line.strip())
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: not 'endpoint start slack across': {line!r}")
            rows[fields[0]] = (float(fields[2]), fields[3] == "1")
    return rows


def main():
    grt, routed = load(sys.argv[1]), load(sys.argv[2])
    common = [name for name in grt if name in routed]
    for across in (True, False):
        deltas = sorted(routed[n][0] - grt[n][0] for n in common if routed[n][1] == across)
        if not deltas:
            continue
        count = len(deltas)
        rank = lambda p: deltas[min(count - 1, int(p * count))]
        print(f"{'across gates' if across else 'below one gate'}: {count} SI endpoints in both;"
              f" routed minus global-route hold slack: worst {deltas[0]:.1f}, 1st percentile {rank(0.01):.1f},"
              f" 5th {rank(0.05):.1f}, median {rank(0.5):.1f}, 95th {rank(0.95):.1f}, best {deltas[-1]:.1f} ps")
    misses = sorted((routed[n][0], n) for n in routed if routed[n][0] < 0)
    print(f"routed SI endpoints under 0 ps: {len(misses)}")
    for slack, name in misses:
        before = grt[name][0] if name in grt else float("nan")
        print(f"  {name}: routed {slack:.1f} ps, global route {before:.1f} ps, across gates {routed[name][1]}")


if __name__ == "__main__":
    main()
