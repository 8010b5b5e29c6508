"""Per-layer wire resistance and capacitance of the global-route estimate, fitted to an extraction.

Usage: python3 calibrate.py LAYERS_DIR SPANS ROUTED_SPEF SET_RC REFERENCE OUT_TCL OUT_RST
       python3 calibrate.py --check VALUES_TCL LAYERS_DIR SPANS ROUTED_SPEF SET_RC REFERENCE OUT_RST

With --check nothing is fitted: the per-layer values of VALUES_TCL (a file that this script wrote)
take the place of the fitted ones in the ratio tables, for a block routed after the calibration.

LAYERS_DIR holds the output of flow/rc/estimate_layers.tcl on a global-route database: M1.spef to
M7.spef give each net's estimated wire length on that layer (the total capacitance at 1 fF/um), and
vias.spef the vias' share of its estimated resistance at the platform's via values. SPANS (from
flow/rc/net_spans.py) gives half the perimeter of each net's pins. ROUTED_SPEF is the extraction of
the same block after detailed routing. SET_RC is the platform's layer table, whose values the fit
starts from and whose via resistances it keeps. REFERENCE names the databases in the generated files.

For each layer L from M2 to M7 the fit finds the capacitance c_L and resistance r_L per um that make
sum_L c_L * length_L and sum_L r_L * length_L + vias closest (least squares weighted by one over the
square root of the extracted value) to the extracted
wire capacitance and summed wire resistance of each net whose pins span 20 um or more (non-negative least squares,
Lawson and Hanson). M1 keeps the platform's values. The placement estimate's one resistance and
capacitance per um of Steiner tree (set_wire_rc) are fitted in the same way, for signal and clock
nets apart (LAYERS_DIR/placement_slow.spef gives each net's Steiner length). It writes OUT_TCL
(set_layer_rc for every layer and via, set_wire_rc) and OUT_RST (the ratio of extraction to estimate by net length, before and
after the fit, and the maximum wire length that the global-route stage's slew repair uses).
"""

import math
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FITTED = LAYERS[1:]
FIT_SPAN = 20.0
BINS = [(0, 5, "under 5 um"), (5, 10, "5 to 10 um"), (10, 20, "10 to 20 um"),
        (20, 40, "20 to 40 um"), (40, 80, "40 to 80 um"), (80, math.inf, "80 um and more")]
# far-end slew budget of one buffered wire at SS (ps): the specification's 320 ps less the stage's
# 25% slew margin leaves 240 ps; a driver's own output slew of up to 150 ps adds to the wire's
# in quadrature, which leaves sqrt(240^2 - 150^2) = 187 ps, taken as 180 ps
WIRE_SLEW_PS = 180.0
# 10% to 90% rise at the open end of a distributed RC line driven by a step: 0.9 R C
RISE_FACTOR = 0.9


def unit(value, scale):
    return value * scale


def parse_spef(path, want_res):
    """name -> [total capacitance fF, summed resistance ohm]"""
    names = {}
    nets = {}
    cscale = 1.0
    rscale = 1.0
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                cscale = float(parts[1]) * {"PF": 1e3, "FF": 1.0}[parts[2]]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                rscale = float(parts[1]) * {"OHM": 1.0, "KOHM": 1e3}[parts[2]]
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = parts[1]
                if name.startswith("*"):
                    name = names[name]
                name = name.replace("\\", "")
                current = [float(parts[2]) * cscale, 0.0]
                nets[name] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*") and section is None and current is None:
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].strip()
            elif section == "res" and want_res:
                parts = line.split()
                if len(parts) == 4:
                    current[1] += float(parts[3]) * rscale
    return nets


def read_set_rc(path):
    layers = {}
    vias = {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?")
    with open(path) as tcl:
        for line in tcl:
            m = pattern.match(line.strip())
            if not m:
                continue
            if m.group(1) == "layer":
                layers[m.group(2)] = (float(m.group(3)), float(m.group(4)))
            else:
                vias[m.group(2)] = float(m.group(3))
    return layers, vias


def read_set_wire_rc(path):
    wire = {}
    pattern = re.compile(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as tcl:
        for line in tcl:
            m = pattern.match(line.strip())
            if m:
                wire[m.group(1)] = (float(m.group(2)), float(m.group(3)), 0)
    return wire


def nnls(a, b, iterations=200):
    """Lawson and Hanson's active-set method for min |a x - b| with x >= 0."""
    n = a.shape[1]
    x = np.zeros(n)
    passive = np.zeros(n, dtype=bool)
    w = a.T @ (b - a @ x)
    for _ in range(iterations):
        if passive.all() or w[~passive].max() <= 1e-12:
            break
        j = np.argmax(np.where(passive, -np.inf, w))
        passive[j] = True
        while True:
            z = np.zeros(n)
            z[passive] = np.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            mask = passive & (z <= 0)
            alpha = np.min(x[mask] / (x[mask] - z[mask]))
            x = x + alpha * (z - x)
            passive &= x > 1e-15
        w = a.T @ (b - a @ x)
    return x


def ratio_rows(spans, extracted, estimated):
    rows = []
    for low, high, label in BINS + [(0, math.inf, "all")]:
        sel = (spans >= low) & (spans < high)
        if not sel.any():
            rows.append((label, 0, float("nan"), float("nan"), float("nan")))
            continue
        ratio = extracted[sel] / estimated[sel]
        rows.append((label, int(sel.sum()), extracted[sel].sum() / estimated[sel].sum(),
                     float(np.median(ratio)), float(np.percentile(ratio, 95))))
    return rows


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for r in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)))
    out.append(rule)
    return "\n".join(out)


def main():
    check = sys.argv[1] == "--check"
    if check:
        values_path, layers_dir, spans_path, routed_path, set_rc_path, reference, out_rst = sys.argv[2:9]
        out_tcl = None
    else:
        layers_dir, spans_path, routed_path, set_rc_path, reference, out_tcl, out_rst = sys.argv[1:8]
    platform, platform_vias = read_set_rc(set_rc_path)
    lengths = {layer: parse_spef(f"{layers_dir}/{layer}_slow.spef", False) for layer in LAYERS}
    vias = parse_spef(f"{layers_dir}/vias_slow.spef", True)
    routed = parse_spef(routed_path, True)
    spans = {}
    kinds = {}
    with open(spans_path) as f:
        for line in f:
            name, span, _pins, kind = line.split()
            spans[name.replace("\\", "")] = float(span)
            kinds[name.replace("\\", "")] = kind
    steiner = parse_spef(f"{layers_dir}/placement_slow.spef", False)

    names = sorted(n for n in spans if n in routed and n in vias and n in steiner
                   and all(n in lengths[l] for l in LAYERS))
    length = np.array([[lengths[l][n][0] for l in LAYERS] for n in names])
    length[length < 1e-6] = 0.0
    span = np.array([spans[n] for n in names])
    cap = np.array([routed[n][0] for n in names])
    res = np.array([routed[n][1] for n in names])
    via_res = np.array([vias[n][1] for n in names])
    steiner_len = np.array([steiner[n][0] for n in names])
    is_clock = np.array([kinds[n] == "CLOCK" for n in names])
    routed_len = length.sum(axis=1)
    usable = (routed_len > 0) & (cap > 0) & (res > 0)

    fit = usable & (span >= FIT_SPAN)
    fitted_cols = [LAYERS.index(l) for l in FITTED]
    # each net's residual is weighted by one over the square root of its extracted value, so that
    # the fit neither follows the longest nets alone (plain least squares) nor comes out low in
    # sum (least squares of the ratio, whose mean of estimate over extraction is one)
    weight = 1 / np.sqrt(cap[fit])
    c_fit = nnls(length[fit][:, fitted_cols] * weight[:, None], cap[fit] * weight)
    weight = 1 / np.sqrt(res[fit])
    r_fit = nnls(length[fit][:, fitted_cols] * weight[:, None], (res[fit] - via_res[fit]) * weight)

    c_new = {"M1": platform["M1"][1]}
    r_new = {"M1": platform["M1"][0]}
    for layer, c, r in zip(FITTED, c_fit, r_fit):
        # a layer that carries no length of the fitted nets keeps the platform's value
        share = length[fit][:, LAYERS.index(layer)].sum()
        c_new[layer] = c if share > 0 and c > 0 else platform[layer][1]
        r_new[layer] = r * 1e-3 if share > 0 and r > 0 else platform[layer][0]
    # the placement estimate (set_wire_rc): one resistance and capacitance per um of Steiner tree for
    # signal nets and one for clock nets, fitted in the same way on the nets of 20 um or more
    wire = {}
    for kind, sel in (("signal", ~is_clock), ("clock", is_clock)):
        rows = usable & sel & (span >= FIT_SPAN) & (steiner_len > 0)
        weight = 1 / np.sqrt(cap[rows])
        c = nnls((steiner_len[rows] * weight)[:, None], cap[rows] * weight)[0]
        weight = 1 / np.sqrt(res[rows])
        r = nnls((steiner_len[rows] * weight)[:, None], res[rows] * weight)[0]
        wire[kind] = (r * 1e-3, c, int(rows.sum()))
    if check:
        values, _ = read_set_rc(values_path)
        r_new = {layer: values[layer][0] for layer in LAYERS}
        c_new = {layer: values[layer][1] for layer in LAYERS}
        wire = read_set_wire_rc(values_path)

    c0 = np.array([platform[l][1] for l in LAYERS])
    r0 = np.array([platform[l][0] for l in LAYERS]) * 1e3
    c1 = np.array([c_new[l] for l in LAYERS])
    r1 = np.array([r_new[l] for l in LAYERS]) * 1e3
    est_cap0 = length @ c0
    est_cap1 = length @ c1
    est_res0 = length @ r0 + via_res
    est_res1 = length @ r1 + via_res
    u = usable
    cap_rows0 = ratio_rows(span[u], cap[u], est_cap0[u])
    cap_rows1 = ratio_rows(span[u], cap[u], est_cap1[u])
    res_rows0 = ratio_rows(span[u], res[u], est_res0[u])
    res_rows1 = ratio_rows(span[u], res[u], est_res1[u])
    platform_wire = {"signal": (3.23151e-2, 1.73323e-1), "clock": (5.13971e-2, 1.44549e-1)}
    placement_rows = {}
    for kind, sel in (("signal", ~is_clock), ("clock", is_clock)):
        v = u & sel & (steiner_len > 0)
        placement_rows[kind] = (
            ratio_rows(span[v], cap[v], steiner_len[v] * platform_wire[kind][1]),
            ratio_rows(span[v], cap[v], steiner_len[v] * wire[kind][1]),
            ratio_rows(span[v], res[v], steiner_len[v] * platform_wire[kind][0] * 1e3),
            ratio_rows(span[v], res[v], steiner_len[v] * wire[kind][0] * 1e3))

    long_nets = usable & (span >= 80)
    share = length[long_nets].sum(axis=0) / length[long_nets].sum()
    # maximum wire length: the slowest layer that carries a tenth or more of the long nets' wire
    carriers = [l for l, s in zip(LAYERS, share) if s >= 0.10]
    worst = max(carriers, key=lambda l: r_new[l] * c_new[l])
    rc_ps_per_um2 = r_new[worst] * c_new[worst]  # kohm/um * fF/um = ps/um^2
    max_wire = math.sqrt(WIRE_SLEW_PS / (RISE_FACTOR * rc_ps_per_um2))
    max_wire = math.floor(max_wire / 10) * 10

    if not check:
        with open(out_tcl, "w") as tcl:
            tcl.write("# Generated by flow/rc/calibrate.py; do not edit. Per-layer wire resistance (kohm/um) and\n")
            tcl.write("# capacitance (fF/um) of the estimate, fitted to the extraction of a routed block of this design:\n")
            tcl.write(f"# {reference}.\n")
            tcl.write(f"# Fitted on {int(fit.sum())} nets whose pins span {FIT_SPAN:.0f} um or more; M1 and the vias keep the\n")
            tcl.write("# platform's values. The fit and its ratio tables: runs/rc_calibration.rst.\n")
            for layer in LAYERS:
                tcl.write(f"set_layer_rc -layer {layer} -resistance {r_new[layer]:.5E} -capacitance {c_new[layer]:.5E}\n")
            for via, value in platform_vias.items():
                tcl.write(f"set_layer_rc -via {via} -resistance {value:.5E}\n")
            tcl.write("# placement estimate (Steiner trees), fitted on the same nets, signal and clock apart\n")
            for kind in ("signal", "clock"):
                tcl.write(f"set_wire_rc -{kind} -resistance {wire[kind][0]:.5E} -capacitance {wire[kind][1]:.5E}\n")
            tcl.write(f"# longest wire between buffers for the slew repair at global route (um): on {worst}, the\n")
            tcl.write(f"# slowest layer with a tenth or more of the wire of nets over 80 um, {RISE_FACTOR} r c L^2 = {WIRE_SLEW_PS:.0f} ps\n")
            tcl.write(f"set ::rc_max_wire_length {max_wire}\n")

    new = "calibrated" if check else "fitted"
    with open(out_rst, "w") as rst:
        title = ("Estimate against extraction, with the calibrated values" if check
                 else "Calibration of the estimate's wire parasitics")
        rst.write(f"{title}\n{'=' * len(title)}\n\n")
        rst.write(f"Generated by flow/rc/calibrate.py (make {'rc_check' if check else 'rc_calibration'}); do not edit.\n\n")
        rst.write(f"Reference: {reference}.\n\n")
        rst.write(f"Nets compared: {int(usable.sum())} signal and clock nets of two pins or more with wire in both the\n")
        if check:
            rst.write(f"estimate and the extraction; the calibrated values are those of {values_path}.\n")
        else:
            rst.write(f"estimate and the extraction; fitted on the {int(fit.sum())} whose pins span {FIT_SPAN:.0f} um or more.\n")
        rst.write("Length: half the perimeter of the net's pins. Capacitance: the extraction's total wire\n")
        rst.write("capacitance of the net (ground and coupling) against the estimate's. Resistance: the extraction's\n")
        rst.write("resistances summed over the net against the estimate's (wire and vias).\n\n")
        rst.write("Per-layer values (resistance ohm/um, capacitance fF/um):\n\n")
        rows = []
        for i, layer in enumerate(LAYERS):
            rows.append((layer, f"{r0[i]:.2f}", f"{r1[i]:.2f}", f"{c0[i]:.4f}", f"{c1[i]:.4f}",
                         f"{share[i] * 100:.1f}%"))
        rst.write(table(("layer", "R platform", f"R {new}", "C platform", f"C {new}", "wire of nets over 80 um"), rows))
        rst.write("\n\n")
        for title, rows0, rows1 in (("Capacitance", cap_rows0, cap_rows1), ("Resistance", res_rows0, res_rows1)):
            rst.write(f"{title}, extracted over estimated (sum over the bin; median and 95th percentile of the nets'\n")
            rst.write(f"ratios), with the platform's values and with the {new} ones:\n\n")
            rows = []
            for a, b in zip(rows0, rows1):
                rows.append((a[0], a[1], f"{a[2]:.2f}", f"{a[3]:.2f}", f"{a[4]:.2f}", f"{b[2]:.2f}", f"{b[3]:.2f}",
                             f"{b[4]:.2f}"))
            rst.write(table(("net length", "nets", "platform", "median", "p95", new, "median", "p95"), rows))
            rst.write("\n\n")
        for kind in ("signal", "clock"):
            rows0c, rows1c, rows0r, rows1r = placement_rows[kind]
            rst.write(f"Placement estimate of {kind} nets (Steiner trees): the platform's {platform_wire[kind][0] * 1e3:.2f} ohm/um and "
                      f"{platform_wire[kind][1]:.4f} fF/um against the {new} {wire[kind][0] * 1e3:.2f} ohm/um and {wire[kind][1]:.4f} fF/um.\n")
            rst.write("Extracted over estimated, capacitance then resistance:\n\n")
            for rows0, rows1 in ((rows0c, rows1c), (rows0r, rows1r)):
                rows = []
                for a, b in zip(rows0, rows1):
                    rows.append((a[0], a[1], f"{a[2]:.2f}", f"{a[3]:.2f}", f"{a[4]:.2f}", f"{b[2]:.2f}", f"{b[3]:.2f}",
                                 f"{b[4]:.2f}"))
                rst.write(table(("net length", "nets", "platform", "median", "p95", new, "median", "p95"), rows))
                rst.write("\n\n")
        rst.write(f"Maximum wire length between buffers for the global-route stage: {max_wire} um, on {worst}\n")
        rst.write(f"({r_new[worst] * 1e3:.2f} ohm/um, {c_new[worst]:.4f} fF/um), where {RISE_FACTOR} r c L^2 = "
                  f"{WIRE_SLEW_PS:.0f} ps: the far-end rise of the\nwire alone, within the specification's 320 ps "
                  "at SS less the stage's 25% margin and a driver slew of up to 150 ps.\n")
    print(open(out_rst).read())


if __name__ == "__main__":
    main()
