"""Writes the part of a SPEF file that covers the nets named in a list (one name per line).

Used by the ECO's repair session (flow/eco.tcl) to read the extraction back on the nets that keep
their routed pins and wires. Exits with an error if no net of the list is in the file."""
import sys

def norm(name):
    return name.replace("\\", "")

def main(spef, names_file, out):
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
    print(f"spef subset: {kept} nets kept, {dropped} left out", flush=True)
    if kept == 0:
        sys.exit("spef subset: no net kept")

if __name__ == "__main__":
    main(*sys.argv[1:4])
