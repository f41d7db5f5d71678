# ============================================================================
# rc_fit.py : per-layer R and C fitted to extraction
# ============================================================================
"""Reads the files that rc_correlate.tcl writes into one folder and prints,
as JSON, the layer values that make the global-route estimate agree with
extraction, the physical values of the routed wires, and the agreement of
each estimate with extraction by net and by endpoint.

    python3 scripts/rc_fit.py FOLDER
"""
import heapq
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path):
    """Each net's total capacitance (fF) and the resistance (kohm) from its driver to each load."""
    nets = {}
    names = {}
    cap_unit = res_unit = 1.0
    in_map = False
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("*D_NET"):
                in_map = False
                name, record = read_net(line, lines, names, cap_unit, res_unit)
                nets[name] = record
            elif line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*") and not re.match(r"\*\d", line):
                in_map = False
    return nets


def node_name(token, names):
    if token.startswith("*"):
        head, _, tail = token.partition(":")
        return names.get(head, head) + (":" + tail if tail else "")
    return token.replace("\\", "")


def read_net(header, lines, names, cap_unit, res_unit):
    name = node_name(header.split()[1], names)
    driver, loads = None, []
    edges = defaultdict(list)
    total = 0.0
    section = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*END":
            break
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif section == "*CONN" and fields[0] in ("*I", "*P"):
            pin = node_name(fields[1], names)
            # a port that is an input drives the net from outside
            drives = fields[2] == ("O" if fields[0] == "*I" else "I")
            if drives and driver is None:
                driver = pin
            else:
                loads.append(pin)
        elif section == "*RES" and len(fields) >= 4:
            a, b = node_name(fields[1], names), node_name(fields[2], names)
            ohms = float(fields[3]) * res_unit
            edges[a].append((b, ohms))
            edges[b].append((a, ohms))
            total += ohms
    paths = {}
    if driver in edges:
        distance = {driver: 0.0}
        queue = [(0.0, driver)]
        while queue:
            d, node = heapq.heappop(queue)
            if d > distance[node]:
                continue
            for other, ohms in edges[node]:
                if d + ohms < distance.get(other, float("inf")):
                    distance[other] = d + ohms
                    heapq.heappush(queue, (d + ohms, other))
        paths = {pin: distance[pin] for pin in loads if pin in distance}
    return name, {"cap": float(header.split()[2]) * cap_unit, "driver": driver, "paths": paths, "res": total}


def read_lengths(path):
    table = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 5 + len(LAYERS) or fields[0] == "tool":
            continue
        table[fields[1].replace("\\", "")] = {"total": float(fields[2]), "pins": int(fields[3]), "vias": int(fields[4]),
                            **{layer: float(fields[5 + i]) for i, layer in enumerate(LAYERS)}}
    return table


def read_endpoints(path):
    slack = {}
    for line in open(path):
        match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line) or \
            re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if match and match[1] not in slack:
            slack[match[1]] = float(match[4])
    return slack


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------

def fit(matrix, target):
    """Least squares, with columns that come out negative or carry no length left out."""
    scale = matrix.sum(axis=0)
    used = [i for i in range(matrix.shape[1]) if scale[i] > 1e-3 * scale.max()]
    while True:
        solution = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)[0]
        negative = [used[i] for i, value in enumerate(solution) if value <= 0]
        if not negative:
            break
        used = [i for i in used if i not in negative]
    values = numpy.zeros(matrix.shape[1])
    values[used] = solution
    return values


def agreement(estimate, reference):
    ratio = estimate / numpy.maximum(reference, 1e-9)
    return {"sum_ratio": round(float(estimate.sum() / reference.sum()), 3),
            "median_ratio": round(float(numpy.median(ratio)), 3),
            "p10_ratio": round(float(numpy.percentile(ratio, 10)), 3),
            "p90_ratio": round(float(numpy.percentile(ratio, 90)), 3)}


def platform_values(path):
    values = {"r": {}, "c": {}}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line.strip())
        if match:
            values["r"][match[1]] = float(match[2])
            values["c"][match[1]] = float(match[3])
    return values


def main(folder, platform_file):
    platform = platform_values(platform_file)
    extracted = read_spef(folder / "extracted.spef")
    estimated = read_spef(folder / "estimate_setRC.spef")
    units = {layer: read_spef(folder / f"unit_{layer}.spef") for layer in LAYERS}
    vias = read_spef(folder / "unit_vias.spef")
    global_length = read_lengths(folder / "global.wl")
    routed_length = read_lengths(folder / "routed.wl")
    clocks = set((folder / "clock.nets").read_text().replace("\\", "").split())

    names = sorted(n for n in extracted if n in estimated and extracted[n]["paths"]
                   and n in global_length and n in routed_length)
    signal = [n for n in names if n not in clocks]
    clock = [n for n in names if n in clocks]
    report = {"nets": {"extracted": len(extracted), "estimated": len(estimated),
                       "signal": len(signal), "clock": len(clock)}}

    # capacitance: the estimate is linear in the layer values
    split = numpy.array([[units[layer][n]["cap"] for layer in LAYERS] for n in signal])
    cap_extracted = numpy.array([extracted[n]["cap"] for n in signal])
    cap_platform = numpy.array([estimated[n]["cap"] for n in signal])
    platform_c = numpy.array([platform["c"][layer] for layer in LAYERS])
    report["check_cap_split"] = round(float(numpy.abs(split @ platform_c - cap_platform).max()), 5)
    cap_fit = fit(split, cap_extracted)

    # resistance from the driver to each load
    rows, via_part, res_extracted, res_platform = [], [], [], []
    for n in signal:
        for pin, kohm in extracted[n]["paths"].items():
            if pin in estimated[n]["paths"] and all(pin in units[layer][n]["paths"] for layer in LAYERS):
                rows.append([units[layer][n]["paths"][pin] for layer in LAYERS])
                via_part.append(vias[n]["paths"].get(pin, 0.0))
                res_extracted.append(kohm)
                res_platform.append(estimated[n]["paths"][pin])
    rows, via_part = numpy.array(rows), numpy.array(via_part)
    res_extracted, res_platform = numpy.array(res_extracted), numpy.array(res_platform)
    platform_r = numpy.array([platform["r"][layer] for layer in LAYERS])
    report["check_res_split"] = round(float(numpy.abs(rows @ platform_r + via_part - res_platform).max()), 5)
    res_fit = fit(rows, res_extracted - via_part)
    with_via_scale = fit(numpy.column_stack([rows, via_part]), res_extracted)
    report["load_pins"] = len(res_extracted)

    # physical values on the routed wires
    routed = numpy.array([[routed_length[n][layer] for layer in LAYERS] for n in signal])
    routed_vias = numpy.array([routed_length[n]["vias"] for n in signal], dtype=float)
    physical_c = fit(numpy.column_stack([routed, [routed_length[n]["pins"] for n in signal]]), cap_extracted)
    physical_r = fit(numpy.column_stack([routed, routed_vias]), numpy.array([extracted[n]["res"] for n in signal]))

    report["layers"] = {
        layer: {"platform_c": platform["c"][layer], "fit_c": round(float(cap_fit[i]), 5),
                "routed_c": round(float(physical_c[i]), 5),
                "platform_r": platform["r"][layer], "fit_r": round(float(res_fit[i]), 5),
                "routed_r": round(float(physical_r[i]), 5),
                "fit_r_with_via_scale": round(float(with_via_scale[i]), 5),
                "global_um": round(float(sum(global_length[n][layer] for n in signal)), 1),
                "estimate_um": round(float(split[:, i].sum()), 1),
                "routed_um": round(float(routed[:, i].sum()), 1)}
        for i, layer in enumerate(LAYERS)}
    report["routed_c_per_pin"] = round(float(physical_c[-1]), 5)
    report["routed_r_per_via"] = round(float(physical_r[-1]), 5)
    report["via_scale"] = round(float(with_via_scale[-1]), 3)
    report["vias"] = {"global": sum(global_length[n]["vias"] for n in signal), "routed": int(routed_vias.sum())}
    total_global = numpy.array([global_length[n]["total"] for n in signal])
    total_routed = routed[:, 1:].sum(axis=1)
    long_nets = total_global > 20
    report["detour_over_20um"] = {
        "nets": int(long_nets.sum()),
        "routed_over_global": round(float(total_routed[long_nets].sum() / total_global[long_nets].sum()), 3)}

    report["cap_platform"] = agreement(cap_platform, cap_extracted)
    report["cap_fit"] = agreement(split @ cap_fit, cap_extracted)
    report["cap_platform_over_20um"] = agreement(cap_platform[long_nets], cap_extracted[long_nets])
    report["cap_fit_over_20um"] = agreement((split @ cap_fit)[long_nets], cap_extracted[long_nets])
    report["res_platform"] = agreement(res_platform, res_extracted)
    report["res_fit"] = agreement(rows @ res_fit + via_part, res_extracted)
    if clock:
        clock_split = numpy.array([[units[layer][n]["cap"] for layer in LAYERS] for n in clock])
        clock_extracted = numpy.array([extracted[n]["cap"] for n in clock])
        report["clock_cap_platform"] = agreement(numpy.array([estimated[n]["cap"] for n in clock]),
                                                 clock_extracted)
        report["clock_cap_fit"] = agreement(clock_split @ cap_fit, clock_extracted)

    # nets of the worst paths and the widest nets, one by one
    def fitted_res(n, pin):
        return sum(res_fit[i] * units[layer][n]["paths"].get(pin, 0.0) for i, layer in enumerate(LAYERS)) + \
            vias[n]["paths"].get(pin, 0.0)

    def net_row(n):
        pins = [pin for pin in extracted[n]["paths"] if pin in estimated[n]["paths"]]
        return {"net": n, "loads": len(extracted[n]["paths"]),
                "cap_extracted": round(extracted[n]["cap"], 2), "cap_platform": round(estimated[n]["cap"], 2),
                "cap_fit": round(float(sum(cap_fit[i] * units[layer][n]["cap"] for i, layer in enumerate(LAYERS))), 2),
                "res_extracted": round(max(extracted[n]["paths"][p] for p in pins), 3),
                "res_platform": round(max(estimated[n]["paths"][p] for p in pins), 3),
                "res_fit": round(max(fitted_res(n, p) for p in pins), 3)}

    if (folder / "extracted.paths").exists():
        on_paths = []
        for line in open(folder / "extracted.paths"):
            match = re.match(r"^\s+(\S+) \(net\)", line)
            if match and match[1] in signal and match[1] not in on_paths:
                on_paths.append(match[1])
        report["nets_of_worst_paths"] = [net_row(n) for n in on_paths]
    widest = sorted(signal, key=lambda n: -len(extracted[n]["paths"]))[:10]
    report["widest_nets"] = [net_row(n) for n in widest]

    # endpoints: the extraction's worst ten against each estimate
    if (folder / "extracted.endpoints").exists():
        reference = read_endpoints(folder / "extracted.endpoints")
        estimates = {path.stem: read_endpoints(path) for path in sorted(folder.glob("estimate_*.endpoints"))}
        worst = sorted(reference, key=reference.get)[:10]
        report["worst_endpoints"] = [{"endpoint": pin, "extracted": reference[pin],
                                      **{name: table.get(pin) for name, table in estimates.items()}}
                                     for pin in worst]
        for name, table in estimates.items():
            common = [pin for pin in sorted(reference, key=reference.get)[:100] if pin in table]
            report[f"{name}_minus_extracted_worst_100"] = {
                "mean": round(float(numpy.mean([table[p] - reference[p] for p in common])), 2),
                "max_abs": round(float(numpy.max([abs(table[p] - reference[p]) for p in common])), 2)}
    return report


if __name__ == "__main__":
    folder = Path(sys.argv[1])
    platform_file = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/setRC.tcl"
    json.dump(main(folder, platform_file), sys.stdout, indent=1)
    print()
