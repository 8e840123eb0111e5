#!/usr/bin/env python3
"""Parasitic correlation figures from the files that parasitic_correlation.tcl writes."""

import csv
import re
import statistics
import sys
from pathlib import Path

MODELS = ["placement", "placement_m5", "placement_flow", "global_route"]
LENGTH_BINS = [(5, 20), (20, 50), (50, 100), (100, 1e9)]


def fail(message):
    print(f"correlation: FAIL, {message}")
    sys.exit(1)


def read_spef(path, wanted=None):
    """Total capacitance (fF) and summed resistance (kohm) of each net.

    Estimated SPEFs tie every pin to its Steiner node with a fixed via
    resistance, which is counted apart as pin_r.
    """
    if not path.exists():
        fail(f"no {path}")
    names = {}
    nets = {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                section = None
                _, name, total = line.split()[:3]
                name = names.get(name, name).replace("\\", "")
                if wanted is not None and name not in wanted:
                    net = None
                    continue
                net = {"name": name, "c": float(total) * c_scale, "r": 0.0, "pin_r": 0.0}
                nets[name] = net
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) < 4:
                    continue
                value = float(fields[3]) * r_scale
                if value <= 1e-5:
                    continue
                net["r"] += value
                # inner nodes are named after the net, pin nodes after their instance
                prefixes = [names.get(node.rsplit(":", 1)[0], node.rsplit(":", 1)[0]).replace("\\", "")
                            for node in fields[1:3]]
                if any(prefix != net["name"] for prefix in prefixes):
                    net["pin_r"] += value
    if c_scale is None or r_scale is None:
        fail(f"{path} has no units")
    if not nets:
        fail(f"{path} has no nets")
    return nets


def spread(values):
    if len(values) < 2:
        return 0.0
    return statistics.pstdev(values)


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def platform_capacitance(path):
    """Per-um capacitance of the kit's signal and clock wire models."""
    if not path.exists():
        fail(f"no {path}")
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(values) != {"signal", "clock"}:
        fail(f"{path} has no signal and clock wire model")
    return values["signal"], values["clock"]


def read_paths(path):
    if not path.exists():
        fail(f"no {path}")
    with open(path) as channel:
        rows = {row["index"]: row for row in csv.DictReader(channel)}
    if not rows:
        fail(f"{path} holds no path")
    return rows


def read_layers(path, tool):
    """Total and per-layer length of each net from report_wire_length -verbose."""
    if not path.exists():
        fail(f"no {path}")
    header = None
    nets = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "tool":
            header = [field[:-3] for field in fields[5:]]
            continue
        if fields[0] != f"{tool}:":
            continue
        if header is None or len(fields) != len(header) + 5:
            fail(f"unparsed line in {path}: {line.strip()}")
        nets[fields[1].replace("\\", "")] = (float(fields[2]), dict(zip(header, map(float, fields[5:]))))
    if header is None or not nets:
        fail(f"{path} has no {tool} lengths")
    return nets


def read_routed(path):
    """Total and per-layer routed length of each net from routed_layers.py."""
    if not path.exists():
        fail(f"no {path}")
    with open(path) as channel:
        reader = csv.DictReader(channel)
        layers = [field for field in reader.fieldnames if field not in ("net", "routed_um")]
        nets = {row["net"].replace("\\", ""): (float(row["routed_um"]), {layer: float(row[layer]) for layer in layers})
                for row in reader}
    if not nets:
        fail(f"{path} holds no net")
    return nets


def layer_shares(nets, names):
    """Share of each layer in the summed length of the named nets."""
    totals = {}
    for name in names:
        for layer, length in nets[name][1].items():
            totals[layer] = totals.get(layer, 0.0) + length
    total = sum(totals.values())
    if total == 0:
        return "none"
    return ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in totals.items() if length > 0)


def main():
    if len(sys.argv) != 4:
        fail("usage: parasitic_correlation.py OUT EXTRACTED_SPEF SETRC_TCL")
    out = Path(sys.argv[1])
    extracted_spef = Path(sys.argv[2])
    signal_c, clock_c = platform_capacitance(Path(sys.argv[3]))
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Paths
    routed = read_paths(out / "paths.csv")
    global_route = read_paths(out / "paths_global.csv")
    if set(routed) != set(global_route):
        fail("the global phase timed other paths than the routed phase")
    rows = []
    for index, row in routed.items():
        if global_route[index]["endpoint"] != row["endpoint"]:
            fail(f"path {index} ends at {row['endpoint']} and {global_route[index]['endpoint']}")
        rows.append({**row, **global_route[index]})
    for model in ["extraction"] + MODELS:
        for key in ("slack", "arrival", "launch", "capture"):
            if f"{model}_{key}" not in rows[0]:
                fail(f"no {model}_{key} column")
    say("[paths]")
    say(f"paths {len(rows)}, extraction slack {min(float(r['extraction_slack']) for r in rows):.1f} "
        f"to {max(float(r['extraction_slack']) for r in rows):.1f} ps")
    say("model             worst_ps  mean_diff  spread  min_diff  max_diff  data_diff  clock_diff  optimistic")
    for model in MODELS:
        slack_diff, data_diff, clock_diff = [], [], []
        for row in rows:
            base = {key: float(row[f"extraction_{key}"]) for key in ("slack", "arrival", "launch")}
            this = {key: float(row[f"{model}_{key}"]) for key in ("slack", "arrival", "launch")}
            difference = this["slack"] - base["slack"]
            data = (this["arrival"] - this["launch"]) - (base["arrival"] - base["launch"])
            slack_diff.append(difference)
            data_diff.append(data)
            clock_diff.append(difference + data)
        worst = min(float(row[f"{model}_slack"]) for row in rows)
        optimistic = sum(difference > 0 for difference in slack_diff)
        say(f"{model:16s} {worst:9.1f} {statistics.mean(slack_diff):10.1f} {spread(slack_diff):7.1f} "
            f"{min(slack_diff):9.1f} {max(slack_diff):9.1f} {-statistics.mean(data_diff):10.1f} "
            f"{statistics.mean(clock_diff):11.1f} {optimistic:11d}")
    say("(diff = model slack - extracted slack in ps; data_diff is the part from the data path,"
        " clock_diff from the launch and capture clocks; optimistic counts paths the model reads better)")

    # Nets
    nets_file = out / "nets.csv"
    if not nets_file.exists():
        fail(f"no {nets_file}")
    with open(nets_file) as channel:
        net_rows = {row["net"].replace("\\", ""): row for row in csv.DictReader(channel)}
    if not net_rows:
        fail("nets.csv holds no net")
    wanted = set(net_rows)
    routed_lengths = read_routed(out / "routed_layers.csv")
    global_lengths = read_layers(out / "global_layers.txt", "grt")
    spefs = {
        "extraction": read_spef(extracted_spef, wanted),
        "placement": read_spef(out / "placement_SS.spef", wanted),
        "placement_flow": read_spef(out / "placement_flow_SS.spef", wanted),
        "global_route": read_spef(out / "global_route_SS.spef", wanted),
    }
    say()
    say("[nets]")
    for kind, unit_c in (("signal", signal_c), ("clock", clock_c)):
        groups = {"all": [], "paths": []}
        for name, row in net_rows.items():
            if row["kind"] != kind or name not in spefs["extraction"] or name not in spefs["placement"]:
                continue
            estimate = spefs["placement"][name]
            length = estimate["c"] / unit_c
            if length < 5:
                continue
            record = {
                "length": length,
                "routed": routed_lengths.get(name, (0.0, {}))[0],
                "c_ext": spefs["extraction"][name]["c"],
                "r_ext": spefs["extraction"][name]["r"],
                "c_est": estimate["c"],
                "r_est": estimate["r"] - estimate["pin_r"],
                "pin_r": estimate["pin_r"],
                "c_grt": spefs["global_route"].get(name, {}).get("c", float("nan")),
                "r_grt": spefs["global_route"].get(name, {}).get("r", float("nan")),
                "c_flow": spefs["placement_flow"].get(name, {}).get("c", float("nan")),
                "r_flow": spefs["placement_flow"].get(name, {}).get("r", float("nan"))
                - spefs["placement_flow"].get(name, {}).get("pin_r", 0.0),
            }
            groups["all"].append(record)
            if int(row["paths"]) > 0:
                groups["paths"].append(record)
        for group, records in groups.items():
            if not records:
                if kind == "signal":
                    fail(f"no {kind} nets of 5 um or more on {group}")
                say(f"{kind} {group}: no nets of 5 um or more")
                continue
            total_length = sum(r["length"] for r in records)
            total_routed = sum(r["routed"] for r in records)
            if total_routed == 0:
                fail(f"the {kind} nets have no routed wire")
            c_unit = sum(r["c_ext"] for r in records) / total_length
            r_unit = sum(r["r_ext"] for r in records) / total_length
            c_ratio = [r["c_ext"] / r["length"] for r in records]
            r_ratio = [r["r_ext"] / r["length"] for r in records]
            c_under = sum(r["c_est"] < r["c_ext"] for r in records) / len(records)
            flow_under = sum(r["c_flow"] < r["c_ext"] for r in records) / len(records)
            say(f"{kind} {group}: {len(records)} nets of 5 um or more, Steiner {total_length:.0f} um, "
                f"routed {total_routed:.0f} um (x{total_routed / total_length:.2f})")
            say(f"  extracted per Steiner um: C {c_unit:.4f} fF (median {statistics.median(c_ratio):.4f}, "
                f"p90 {percentile(c_ratio, 0.9):.4f}), R {1000 * r_unit:.1f} ohm "
                f"(median {1000 * statistics.median(r_ratio):.1f}, p90 {1000 * percentile(r_ratio, 0.9):.1f})")
            say(f"  extracted R beyond the estimate's pin vias: "
                f"{1000 * (sum(r['r_ext'] for r in records) - sum(r['pin_r'] for r in records)) / total_length:.1f} ohm "
                f"per Steiner um")
            say(f"  extracted per routed um: C {sum(r['c_ext'] for r in records) / total_routed:.4f} fF, "
                f"R {1000 * sum(r['r_ext'] for r in records) / total_routed:.1f} ohm")
            say(f"  placement estimate reads C under extraction on {100 * c_under:.0f}% of nets "
                f"(sum {sum(r['c_est'] for r in records) / sum(r['c_ext'] for r in records):.3f} of extracted), "
                f"R sum {sum(r['r_est'] for r in records) / sum(r['r_ext'] for r in records):.3f}")
            say(f"  flow model reads C under extraction on {100 * flow_under:.0f}% of nets "
                f"(sum {sum(r['c_flow'] for r in records) / sum(r['c_ext'] for r in records):.3f}), "
                f"R sum {sum(r['r_flow'] for r in records) / sum(r['r_ext'] for r in records):.3f}")
            graded = [r for r in records if r["c_grt"] == r["c_grt"]]
            if graded:
                say(f"  global-route estimate C sum {sum(r['c_grt'] for r in graded) / sum(r['c_ext'] for r in graded):.3f}, "
                    f"R sum {sum(r['r_grt'] for r in graded) / sum(r['r_ext'] for r in graded):.3f} of extracted")
            for low, high in LENGTH_BINS:
                inside = [r for r in records if low <= r["length"] < high]
                if not inside:
                    continue
                length = sum(r["length"] for r in inside)
                say(f"  {low:>3.0f} to {min(high, 9999):>4.0f} um: {len(inside):6d} nets, "
                    f"C {sum(r['c_ext'] for r in inside) / length:.4f} fF/um, "
                    f"R {1000 * sum(r['r_ext'] for r in inside) / length:.1f} ohm/um, "
                    f"routed x{sum(r['routed'] for r in inside) / length:.2f}")

    # Layers
    say()
    say("[layers]")
    path_names = [name for name, row in net_rows.items() if int(row["paths"]) > 0]
    missing = [name for name in path_names if name not in routed_lengths or name not in global_lengths]
    if missing:
        fail(f"{len(missing)} path nets have no routed or global length, {missing[0]} first")
    for low, high in ((0, 50), (50, 1e9)):
        names = [name for name in path_names if low <= routed_lengths[name][0] < high]
        label = f"{low:.0f} to {high:.0f} um" if high < 1e9 else f"{low:.0f} um or more"
        say(f"path nets routed {label}: {len(names)}")
        if names:
            say(f"  routed: {layer_shares(routed_lengths, names)}")
            say(f"  global: {layer_shares(global_lengths, names)}")

    (out / "correlation.txt").write_text("\n".join(lines) + "\n")
    print(f"correlation: figures in {out / 'correlation.txt'}")


if __name__ == "__main__":
    main()
