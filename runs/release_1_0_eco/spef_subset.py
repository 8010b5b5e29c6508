"""Writes the part of a SPEF file that covers the nets named in a list (one name per line), and,
given a second SPEF of placement estimates, every other net from that one.

Used by the ECO's repair session (flow/eco.tcl) to read the extraction back on the nets that keep
their routed pins and wires. A SPEF read replaces the parasitics of every net, so the nets that are
not in the extraction's part (new nets, and nets whose pins or wires the repairs changed) are taken
from the estimate that `estimate_parasitics -placement -spef_file` writes; read without them they
would be timed with no wire at all. The estimate's capacitances and resistances are converted to
the extraction's units. Exits with an error if no net of the list is in the extraction, or if a
unit or a line of the estimate is not understood."""
import re
import sys

# unit scale to farad and ohm
CAP_UNITS = {"PF": 1e-12, "FF": 1e-15}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def norm(name):
    return name.replace("\\", "")


def units(path):
    """The C_UNIT and R_UNIT of a SPEF header, as farad and ohm per unit."""
    cap = res = None
    with open(path) as src:
        for line in src:
            parts = line.split()
            if line.startswith("*C_UNIT"):
                cap = float(parts[1]) * CAP_UNITS[parts[2]]
            elif line.startswith("*R_UNIT"):
                res = float(parts[1]) * RES_UNITS[parts[2]]
            elif line.startswith("*D_NET"):
                break
    if cap is None or res is None:
        sys.exit(f"spef subset: no C_UNIT or R_UNIT in {path}")
    return cap, res


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def estimates(path, skip, cap_factor, res_factor, dst):
    """Copies the D_NET sections of PATH whose net is not in SKIP, converting their values."""
    count = 0
    section = "head"
    writing = False
    with open(path) as src:
        for line in src:
            if line.startswith("*D_NET"):
                parts = line.split()
                name = parts[1]
                if name.startswith("*"):
                    sys.exit(f"spef subset: the estimate uses a name map ({name}), not read")
                writing = norm(name) not in skip
                section = "conn"
                if writing:
                    count += 1
                    dst.write(f"*D_NET {name} {scaled(parts[2], cap_factor)}\n")
                continue
            if section == "head" or not writing:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = "between"
            elif line.strip() and section in ("cap", "res"):
                parts = line.split()
                if section == "cap" and len(parts) == 3:
                    parts[2] = scaled(parts[2], cap_factor)
                elif section == "res" and len(parts) == 4:
                    parts[3] = scaled(parts[3], res_factor)
                else:
                    sys.exit(f"spef subset: line of the estimate not read: {line.strip()}")
                line = " ".join(parts) + "\n"
            dst.write(line)
    return count


def main(spef, names_file, out, estimate=None):
    keep = {norm(line.strip()) for line in open(names_file) if line.strip()}
    name_map = {}
    kept = dropped = 0
    with open(spef) as src, open(out, "w") as dst:
        section = "head"
        writing = True
        for line in src:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "net"
                key = line.split()[1]
                name = name_map.get(key, key)
                writing = norm(name) in keep
                if writing:
                    kept += 1
                else:
                    dropped += 1
            elif section == "map" and line.startswith("*"):
                parts = line.split(None, 1)
                if len(parts) == 2:
                    name_map[parts[0]] = parts[1].strip()
            if section != "net" or writing:
                dst.write(line)
        message = f"spef subset: {kept} nets kept, {dropped} left out"
        if estimate:
            cap, res = units(spef)
            est_cap, est_res = units(estimate)
            dst.write("\n")
            added = estimates(estimate, keep, est_cap / cap, est_res / res, dst)
            message += f", {added} nets from the placement estimate"
    print(message, flush=True)
    if kept == 0:
        sys.exit("spef subset: no net kept")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spef_subset.py EXTRACTION NAMES OUT [ESTIMATE]")
    main(*sys.argv[1:])
