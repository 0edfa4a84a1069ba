#!/usr/bin/env python3
"""Clock-net estimates against extraction, from tables written by clock_nets.tcl."""

import argparse
import csv
import sys

import numpy

SLEW_LIMIT_PS = 750.0
CLOCK_SLEW_LIMIT_PS = 150.0
CLOCK_UNIT_CAP_FF = 0.214962
SIGNAL_UNIT_CAP_FF = 0.172375


def read_table(path):
    with open(path) as table:
        rows = {row["net"]: row for row in csv.DictReader(table)}
    if not rows:
        sys.exit(f"{path}: no clock nets")
    return rows


def spef_totals(path, names):
    """Total capacitance (fF) and summed resistance (ohm) of the named nets."""
    # The SPEF escapes dots as well as brackets, so names are matched without their backslashes.
    wanted = {name.replace("\\", ""): name for name in names}
    index = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*"):
                    plain = fields[1].strip().replace("\\", "")
                    if plain in wanted:
                        index[fields[0]] = wanted[plain]
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = index.get(fields[1])
                section = None
                if net:
                    totals[net] = [float(fields[2]) * 1e3, 0.0]
            elif net and line.startswith("*RES"):
                section = "res"
            elif net and line.startswith("*END"):
                net = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    missing = set(names) - set(totals)
    if missing:
        sys.exit(f"{path}: {len(missing)} clock nets not found, for example {sorted(missing)[0]}")
    return totals


def value(row, key):
    return float(row[key])


def fit(estimated, extracted):
    slope, offset = numpy.polyfit(estimated, extracted, 1)
    correlation = numpy.corrcoef(estimated, extracted)[0, 1]
    return slope, offset, correlation ** 2


def compare(name, estimate, extracted):
    nets = sorted(set(estimate) & set(extracted))
    if len(nets) < 10:
        sys.exit(f"{name}: only {len(nets)} clock nets in common with the extracted table")
    if not any(value(estimate[net], "wire_ff") for net in nets):
        sys.exit(f"{name}: every clock net has zero wire capacitance, so the estimate holds no wire")
    lines = []
    for key, unit in (("wire_ff", "fF"), ("sink_slew_ps", "ps"), ("latency_ns", "ns")):
        est = numpy.array([value(estimate[net], key) for net in nets])
        ext = numpy.array([value(extracted[net], key) for net in nets])
        if key == "latency_ns":
            # Latency is compared relative to each table's mean, as the port budgets use it.
            est = est - est.mean()
            ext = ext - ext.mean()
        error = est - ext
        slope, offset, r_squared = fit(est, ext)
        worst = int(numpy.argmax(numpy.abs(error)))
        lines.append(f"  {key:13s} slope {slope:5.2f}  r2 {r_squared:4.2f}  mean error {error.mean():+8.2f} {unit}"
                     f"  max error {error[worst]:+8.2f} {unit} ({nets[worst]})")
    est = numpy.array([value(estimate[net], "sink_slew_ps") for net in nets])
    ext = numpy.array([value(extracted[net], "sink_slew_ps") for net in nets])
    for limit in (SLEW_LIMIT_PS, CLOCK_SLEW_LIMIT_PS):
        missed = int(numpy.sum((ext > limit) & (est <= limit)))
        false = int(numpy.sum((est > limit) & (ext <= limit)))
        lines.append(f"  bar {limit:4.0f} ps: extracted over {int(numpy.sum(ext > limit)):4d}, estimated over "
                     f"{int(numpy.sum(est > limit)):4d}, missed {missed:4d}, false {false:4d}")
    print(f"{name}: {len(nets)} clock nets")
    print("\n".join(lines))


def calibrate(estimate, extracted, spef):
    """Wire R and C per estimated micron that would reproduce the extracted totals, by net class."""
    nets = sorted(set(estimate) & set(extracted))
    totals = spef_totals(spef, nets)
    for leaf, label, unit_cap in ((0, "trunk (-clock)", CLOCK_UNIT_CAP_FF), (1, "leaf (-signal)", SIGNAL_UNIT_CAP_FF)):
        chosen = [net for net in nets if int(extracted[net]["leaf"]) == leaf and value(estimate[net], "wire_ff") > 0]
        steiner = sum(value(estimate[net], "wire_ff") / unit_cap for net in chosen)
        routed = sum(value(extracted[net], "routed_um") for net in chosen)
        lower = sum(value(extracted[net], "met1_um") + value(extracted[net], "met2_um") for net in chosen)
        capacitance = sum(value(extracted[net], "wire_ff") for net in chosen)
        resistance = sum(totals[net][1] for net in chosen)
        print(f"  {label}: {len(chosen)} nets, routed/estimated length {routed / steiner:.3f}, "
              f"met1+met2 share {lower / routed:.3f}, per estimated um {resistance / steiner:.4f} ohm "
              f"and {capacitance / steiner:.4f} fF")
    lengths = numpy.array([[value(extracted[net], f"met{layer}_um") for layer in (1, 2, 3, 4)] for net in nets])
    vias = numpy.array([value(extracted[net], "vias") for net in nets])
    capacitance = numpy.array([totals[net][0] for net in nets])
    resistance = numpy.array([totals[net][1] for net in nets])
    per_layer_cap = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    per_layer_res = numpy.linalg.lstsq(numpy.column_stack([lengths, vias]), resistance, rcond=None)[0]
    print("  fitted per routed um, met1 to met4: " +
          ", ".join(f"{c:.4f} fF {r:.3f} ohm" for c, r in zip(per_layer_cap, per_layer_res[:4])) +
          f"; per via {per_layer_res[4]:.2f} ohm")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("extracted", help="table on the routed database with its SPEF")
    parser.add_argument("estimates", nargs="+", help="LABEL=TABLE")
    parser.add_argument("--spef", help="the SPEF, for the calibration")
    parser.add_argument("--worst", type=int, default=0, help="list this many nets by extracted sink slew")
    arguments = parser.parse_args()

    extracted = read_table(arguments.extracted)
    estimates = []
    for item in arguments.estimates:
        label, path = item.split("=", 1)
        estimates.append((label, read_table(path)))
        compare(label, estimates[-1][1], extracted)
    if arguments.spef:
        print(f"calibration against {estimates[0][0]}:")
        calibrate(estimates[0][1], extracted, arguments.spef)
    if arguments.worst:
        print(f"{'net':58s} {'leaf':>4s} {'hpwl':>6s} {'routed':>6s} {'m1+m2':>6s} {'block':>5s}  sink slew, ps: " +
              " ".join(f"{label:>8s}" for label, table in estimates) + "  extracted")
        for net in sorted(extracted, key=lambda net: -value(extracted[net], "sink_slew_ps"))[:arguments.worst]:
            row = extracted[net]
            slews = " ".join(f"{value(table[net], 'sink_slew_ps'):8.0f}" if net in table else f"{'-':>8s}"
                             for label, table in estimates)
            print(f"{net[:58]:58s} {row['leaf']:>4s} {value(row, 'hpwl_um'):6.0f} {value(row, 'routed_um'):6.0f} "
                  f"{value(row, 'met1_um') + value(row, 'met2_um'):6.0f} {row['blocked_sinks']:>5s}  "
                  f"{' ' * 14}{slews}  {value(row, 'sink_slew_ps'):9.0f}")


if __name__ == "__main__":
    main()
