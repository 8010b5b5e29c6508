"""Summarise routing heatmaps dumped by gui::dump_heatmap (x0,y0,x1,y1,value in %).

Experiment helper for runs/clock_tree.rst (Clock nets first): mean GCell usage and the GCells above 90%
and at 100% (the heatmap stops at 100) of each file named on the command line.
"""
import sys


def main():
    for path in sys.argv[1:]:
        vals = []
        with open(path) as f:
            head = f.readline().strip()
            if not head.startswith("x0,y0,x1,y1,value"):
                sys.exit(f"{path}: not a heatmap dump (first line {head!r})")
            for line in f:
                parts = line.strip().split(",")
                if len(parts) != 5:
                    sys.exit(f"{path}: line not read: {line.strip()}")
                vals.append(float(parts[4]))
        if not vals:
            sys.exit(f"{path}: no GCell")
        print(f"{path}: {len(vals)} GCells, mean {sum(vals) / len(vals):.2f}%, "
              f"{sum(v > 90 for v in vals)} above 90%, {sum(v >= 100 for v in vals)} at 100%")


if __name__ == "__main__":
    main()
