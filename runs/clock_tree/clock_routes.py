"""Compare the clock nets' global routes of segment files with their routes in clock.segments.

Experiment helper for runs/clock_tree.rst (Clock nets first): planar length of the clock nets, how many
routes are identical, and the five largest detours, for each file named on the command line.
"""
import sys

GCELL = 570


def read(path):
    nets, name, segs = {}, None, []
    for line in open(path):
        s = line.strip()
        if name is None:
            name, segs = s, []
        elif s == "(":
            continue
        elif s == ")":
            nets[name] = segs
            name = None
        else:
            f = s.split()
            if len(f) != 6:
                sys.exit(f"{path}: segment line not read: {s}")
            segs.append(tuple(f))
    if name is not None:
        sys.exit(f"{path}: ends inside the segments of {name}")
    return nets


def planar(segs):
    return sum(abs(int(a[0]) - int(a[3])) + abs(int(a[1]) - int(a[4])) for a in segs if a[2] == a[5])


def main():
    alone = read("clock.segments")
    if not alone:
        sys.exit("clock.segments: no net")
    for path in sys.argv[1:]:
        nets = read(path)
        missing = [n for n in alone if n not in nets]
        if missing:
            sys.exit(f"{path}: {len(missing)} clock nets missing, e.g. {missing[0]}")
        total = sum(planar(nets[n]) for n in alone) / 1000
        base = sum(planar(alone[n]) for n in alone) / 1000
        same = sum(1 for n in alone if sorted(nets[n]) == sorted(alone[n]))
        worst = sorted(((planar(nets[n]) - planar(alone[n])) / 1000, n) for n in alone)[-5:]
        print(f"{path}: clock nets {total:.0f} um planar, {base:.0f} um alone; {same} of {len(alone)} identical")
        for d, n in reversed(worst):
            print(f"  {d:+.2f} um  {n}")


if __name__ == "__main__":
    main()
