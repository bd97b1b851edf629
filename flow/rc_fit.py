#!/usr/bin/env python3
"""Fit per-layer wire RC to a routed run's extraction.

Reads the routed DEF, its nominal SPEF and the placement estimate of every
net's wire capacitance (from flow/rc_estimate.tcl), and writes the Tcl file
that the flow sources for its parasitic estimates.

    rc_fit.py --def 6_final.def --spef 5_3_eco.spef --estimate estimate.txt \
        --run closure_eco --out flow/layer_rc.tcl --report fit.txt

With --check flow/layer_rc.tcl it writes no values and reports the longest
nets with that file's estimate instead of a new fit. With --compare A B it
only compares two estimate files (global route, say, by the platform's
values and by the fitted ones) with the extraction, by routed length.
"""

import argparse
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]

# The kit's platform values the flow used before, per um (kohm, pF)
PLATFORM_SIGNAL = (2.07259e-3, 1.73072e-4)

# Nets shorter than this are mostly pin access and carry little wire
MIN_LENGTH_UM = 50.0

# The placement estimate knows no layers, and long nets run on Metal4 and
# Metal5 with more detour, so its values are fitted on the nets that
# repair_design acts on
LONG_NET_UM = 200.0


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """Routed length per layer in um and via count per cut layer, per net."""
    nets = {}
    units = None
    in_nets = False
    name = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                name = clean(tokens[1])
                nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(VIAS, 0)}
                layer = None
                continue
            if name is None:
                continue
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token in ("RECT", "VIRTUAL"):
                    index = tokens.index(")", index) + 1
                    continue
                if token == "(" and layer is not None:
                    x, y = tokens[index + 1], tokens[index + 2]
                    close = tokens.index(")", index)
                    point = (
                        last[0] if x == "*" else float(x) / units,
                        last[1] if y == "*" else float(y) / units,
                    )
                    if last is not None and layer in nets[name]["length"]:
                        nets[name]["length"][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                    last = point
                    index = close + 1
                    continue
                if token == "(":
                    index = tokens.index(")", index) + 1
                    continue
                for via in VIAS:
                    if token.startswith(via + "_") or token == via:
                        nets[name]["vias"][via] += 1
                index += 1
    if units is None:
        sys.exit(f"rc_fit: no UNITS line in {path}")
    return nets


def read_spef(path):
    """Total capacitance in pF and summed resistance in ohm, per net."""
    names = {}
    totals = {}
    net = None
    section = None
    c_scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                c_scale = float(parts[1]) * {"PF": 1.0, "FF": 1e-3}[parts[2]]
            elif line.startswith("*D_NET"):
                parts = line.split()
                key = parts[1]
                net = clean(names.get(key, key))
                totals[net] = [float(parts[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    totals[net][1] += float(parts[3])
    if c_scale is None:
        sys.exit(f"rc_fit: no *C_UNIT line in {path}")
    return totals


def read_estimate(path):
    estimate = {}
    # Farads, as the timer reports them
    with open(path) as handle:
        for line in handle:
            name, cap = line.rsplit(None, 1)
            estimate[clean(name)] = float(cap) * 1e12
    return estimate


def least_squares(rows, values):
    """Solve the normal equations by Gaussian elimination."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-30:
            sys.exit("rc_fit: the fit is singular (a layer or via has no use)")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for other in range(size):
            if other == column:
                continue
            factor = matrix[other][column] / matrix[column][column]
            for j in range(column, size):
                matrix[other][j] -= factor * matrix[column][j]
            vector[other] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--estimate")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out")
    parser.add_argument("--check")
    parser.add_argument("--compare", nargs=2)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    routes = read_def(args.def_file)
    extracted = read_spef(args.spef)
    if args.compare:
        compare(args, routes, extracted)
        return
    if not args.estimate:
        sys.exit("rc_fit: give --estimate")
    estimate = read_estimate(args.estimate)

    # Nets with wire on the signal layers, found in all three
    nets = []
    for name, route in routes.items():
        length = sum(route["length"].values())
        if length < MIN_LENGTH_UM or name not in extracted or name not in estimate:
            continue
        nets.append((name, route, length))
    if len(nets) < 1000:
        sys.exit(f"rc_fit: only {len(nets)} routed nets matched the extraction and the estimate")

    # Capacitance per um of each layer, vias folded into their length
    rows = [[route["length"][layer] for layer in LAYERS] for _, route, _ in nets]
    cap = least_squares(rows, [extracted[name][0] for name, _, _ in nets])

    # Resistance per um of each layer and per cut of each via
    rows = [[route["length"][layer] for layer in LAYERS] + [route["vias"][via] for via in VIAS]
            for _, route, _ in nets]
    res = least_squares(rows, [extracted[name][1] / 1000.0 for name, _, _ in nets])

    # Placement estimate: one value per um of the estimate's own length, so
    # that the estimate's total on the long nets equals the extraction's
    est_length = {name: estimate[name] / PLATFORM_SIGNAL[1] for name, _, _ in nets}
    long_nets = [name for name, _, _ in nets if est_length[name] >= LONG_NET_UM]
    long_length = sum(est_length[name] for name in long_nets)
    signal_cap = sum(extracted[name][0] for name in long_nets) / long_length
    signal_res = sum(extracted[name][1] / 1000.0 for name in long_nets) / long_length
    total_est_length = sum(est_length.values())
    total_length = sum(length for _, _, length in nets)

    if args.check:
        found = re.search(r"set signal_rc_nominal \{(\S+) (\S+)\}", open(args.check).read())
        if not found:
            sys.exit(f"rc_fit: no signal_rc_nominal in {args.check}")
        signal_res, signal_cap = float(found.group(1)), float(found.group(2))
    elif not args.out:
        sys.exit("rc_fit: give --out or --check")

    for value in cap + res[:len(LAYERS)] + [signal_cap, signal_res]:
        if value <= 0:
            sys.exit(f"rc_fit: a fitted value is not positive: cap {cap} res {res}")

    if not args.check:
        write_values(args, nets, cap, res, signal_cap, signal_res)
    write_report(args, nets, cap, res, signal_cap, signal_res, estimate, extracted, est_length,
                 long_nets, total_length, total_est_length)
    print(open(args.report).read())


def write_values(args, nets, cap, res, signal_cap, signal_res):
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/rc_fit.py from the routed DEF and nominal extraction of\n")
        handle.write(f"# run {args.run} ({len(nets)} nets of {MIN_LENGTH_UM:.0f} um or more). Per um, kohm and pF,\n")
        handle.write("# at nominal; procs.tcl scales the capacitance to each corner.\n")
        handle.write("set layer_rc_nominal {\n")
        for layer, c, r in zip(LAYERS, cap, res):
            handle.write(f"  {layer} {{{r:.5e} {c:.5e}}}\n")
        handle.write("}\n")
        handle.write("set via_res_nominal {\n")
        for via, r in zip(VIAS, res[len(LAYERS):]):
            handle.write(f"  {via} {max(r, 1e-4):.5e}\n")
        handle.write("}\n")
        handle.write(f"set signal_rc_nominal {{{signal_res:.5e} {signal_cap:.5e}}}\n")


def write_report(args, nets, cap, res, signal_cap, signal_res, estimate, extracted, est_length,
                 long_nets, total_length, total_est_length):
    detour = total_length / total_est_length
    with open(args.report, "w") as handle:
        handle.write(f"run {args.run}: {len(nets)} nets, routed {total_length:.0f} um, "
                     f"placement estimate {total_est_length:.0f} um (routed/estimate {detour:.3f})\n")
        handle.write(f"{'layer':8} {'routed um':>12} {'kit C fF/um':>12} {'fit C fF/um':>12} {'fit R ohm/um':>13}\n")
        kit = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4, "Metal5": 8.57431e-5}
        for index, layer in enumerate(LAYERS):
            used = sum(route["length"][layer] for _, route, _ in nets)
            handle.write(f"{layer:8} {used:12.0f} {kit[layer] * 1e3:12.4f} {cap[index] * 1e3:12.4f} "
                         f"{res[index] * 1e3:13.4f}\n")
        for via, r in zip(VIAS, res[len(LAYERS):]):
            handle.write(f"{via:8} {'':12} {'':12} {'':12} {r * 1e3:13.4f} per cut\n")
        source = f"values of {args.check}" if args.check else "fit"
        handle.write(f"placement estimate by the {source}\n")
        handle.write(f"{len(long_nets)} nets of {LONG_NET_UM:.0f} um or more by the estimate\n")
        handle.write(f"signal, per um of the placement estimate: C {signal_cap * 1e3:.4f} fF "
                     f"(kit {PLATFORM_SIGNAL[1] * 1e3:.4f}), R {signal_res * 1e3:.4f} ohm "
                     f"(kit {PLATFORM_SIGNAL[0] * 1e3:.4f})\n")

        # Longest nets: the estimate before and after against the extraction
        handle.write("\nlongest nets, wire capacitance in fF at nominal\n")
        handle.write(f"{'net':40} {'routed um':>10} {'kit est':>9} {'fit est':>9} {'extracted':>10}\n")
        for name, route, length in sorted(nets, key=lambda net: -net[2])[:12]:
            handle.write(f"{name[:40]:40} {length:10.0f} {estimate[name] * 1e3:9.1f} "
                         f"{est_length[name] * signal_cap * 1e3:9.1f} {extracted[name][0] * 1e3:10.1f}\n")


def compare(args, routes, extracted):
    first, second = (read_estimate(path) for path in args.compare)
    rows = []
    for name, route in routes.items():
        if name in extracted and name in first and name in second:
            rows.append((sum(route["length"].values()), name, first[name], second[name], extracted[name][0]))
    if len(rows) < 1000:
        sys.exit(f"rc_fit: only {len(rows)} nets matched for the comparison")
    rows.sort(reverse=True)
    with open(args.report, "w") as handle:
        handle.write(f"run {args.run}: estimate over extraction, wire capacitance summed by routed length\n")
        handle.write(f"{'routed um':>14} {'nets':>6} {'first':>7} {'second':>7}\n")
        for low, high in ((200, 400), (400, 800), (800, 1600), (1600, 10000)):
            chosen = [row for row in rows if low <= row[0] < high]
            if not chosen:
                continue
            total = sum(row[4] for row in chosen)
            handle.write(f"{low:6d} to {high:5d} {len(chosen):6d} {sum(row[2] for row in chosen) / total:7.3f} "
                         f"{sum(row[3] for row in chosen) / total:7.3f}\n")
        handle.write(f"\n{'net':32} {'routed um':>10} {'first fF':>9} {'second fF':>9} {'extracted':>10}\n")
        for length, name, one, two, real in rows[:10]:
            handle.write(f"{name[:32]:32} {length:10.0f} {one * 1e3:9.1f} {two * 1e3:9.1f} {real * 1e3:10.1f}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
