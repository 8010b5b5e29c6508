import argparse
import re
import sys
from collections import Counter

LIMIT = 0.28
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|assign|supply0|supply1)\b")


def fail(detail):
    print(f"FAIL vt_share: {detail}")
    sys.exit(1)


def statements(text):
    # escaped names end at white space and may hold any other character
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    statement = []
    for token in re.findall(r"\\\S+\s|[^\\;]+|;|\\", text):
        if token == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(token)
    if "".join(statement).strip():
        yield "".join(statement).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist (6_final.v)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")

    modules = []
    cells = Counter()
    for statement in statements(text):
        if statement.startswith("module "):
            modules.append(statement.split()[1].split("(")[0])
            continue
        # endmodule carries no semicolon, so it leads the statement after it
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("module "):
                modules.append(statement.split()[1].split("(")[0])
                continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {args.netlist}: {statement[:80]}")
        cells[match.group(1)] += 1

    # a hierarchical netlist would need its instance counts multiplied out
    if len(modules) != 1:
        fail(f"{args.netlist} holds {len(modules)} modules, expected one flat module")
    unknown = sorted(name for name in cells if not STANDARD_CELL.match(name) and not name.startswith("fakeram"))
    if unknown:
        fail(f"cells of no known library in {args.netlist}: {', '.join(unknown[:5])}")

    counted = {name: count for name, count in cells.items()
               if STANDARD_CELL.match(name) and not PHYSICAL_ONLY.match(name)}
    total = sum(counted.values())
    if total == 0:
        fail(f"no standard cells in {args.netlist}")
    flavors = Counter()
    for name, count in counted.items():
        flavors[STANDARD_CELL.match(name).group(1)] += count
    share = flavors["SL"] / total
    macros = sum(count for name, count in cells.items() if name.startswith("fakeram"))
    figures = (f"{flavors['SL']} SLVT of {total} standard cells, {100 * share:.2f}% "
               f"(LVT {flavors['L']}, RVT {flavors['R']}, macros {macros} not counted)")
    if share > LIMIT:
        fail(f"{figures}, over {100 * LIMIT:.0f}%")
    print(f"PASS vt_share: {figures}")


if __name__ == "__main__":
    main()
