import glob
import json
import os
import re
import sys

LEVELS = {"engine": "pitta_engine", "top": "pitta_idd"}
CORNERS = ("slow", "typ", "fast")
STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
BUS = re.compile(r"^\s*(?:input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+([^;]+);", re.M)
THROUGH = {"sg13g2_buf": "X", "sg13g2_clkbuf": "X", "sg13g2_dlygate": "X", "sg13g2_inv": "Y", "sg13g2_clkinv": "Y"}

build = ""


def show(name, value):
    print(f"{name} {value}")


def missing(name, looked):
    print(f"{name} MISSING ({looked})")


def path_of(*parts):
    return os.path.join(build, *parts)


def where(relative, detail):
    return f"{relative}, {detail}" if os.path.isfile(path_of(relative)) else f"no {relative}"


def read_json(relative):
    try:
        with open(path_of(relative)) as source:
            return json.load(source)
    except (OSError, ValueError):
        return None


def bits(net, widths):
    net = net.strip().lstrip("\\").strip()
    if re.match(r"\d+'", net) or not net:
        return [None]
    if net in widths:
        high, low = widths[net]
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]
    return [net]


def read_netlist(relative):
    with open(path_of(relative)) as source:
        text = source.read()
    widths = {}
    for high, low, names in BUS.findall(text):
        for name in names.split(","):
            widths[name.strip().lstrip("\\").strip()] = (int(high), int(low))
    cells = []
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) == "module":
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(match.group(3)):
            nets = []
            for part in expression.strip("{}").split(","):
                nets.extend(bits(part, widths))
            pins[pin] = nets
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells, widths


def pin_bit(pins, pin, bit):
    nets = pins.get(pin, [])
    return nets[len(nets) - 1 - bit] if bit < len(nets) else None


def trace(cells, loads, chain, blocks):
    net, count, end = f"scan_in[{chain}]", 0, f"scan_out[{chain}]"
    while count <= 100000:
        frontier, seen, hits, ended = [net], set(), [], False
        while frontier:
            here = frontier.pop()
            if here in seen:
                continue
            seen.add(here)
            ended |= here == end
            for position, pin, bit in loads.get(here, []):
                master, name, pins = cells[position]
                through = next((out for kind, out in THROUGH.items() if master.startswith(kind)), None)
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    hits.append((1, pin_bit(pins, "Q", 0)))
                elif pin == "A" and through:
                    frontier.append(pin_bit(pins, through, 0))
                elif pin == "scan_in" and master in blocks:
                    inner = blocks[master][bit] if bit < len(blocks[master]) else None
                    hits.append((inner, pin_bit(pins, "scan_out", bit)))
        if len(hits) != 1 or hits[0][0] is None:
            return count if ended and not hits else None
        count += hits[0][0]
        net = hits[0][1]
    return None


def liberty_pin(text, pin):
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        return ""
    depth, at = 1, start.end()
    while depth and at < len(text):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        at += 1
    return text[start.end():at]


def clock_insertion():
    for corner in CORNERS:
        relative = f"handoff/pitta_idd/pitta_idd_{corner}.lib"
        text = ""
        if os.path.isfile(path_of(relative)):
            with open(path_of(relative)) as source:
                text = source.read()
        for pin in ("clk", "reg_clk"):
            body = liberty_pin(text, pin)
            # read the rise arc: every register clocks on the rising edge, and reg_clk's fall arc is later
            for bound in ("min", "max"):
                name = f"top_lib_{pin}_{bound}_clock_tree_path_{corner}_ns"
                arc = re.search(r'timing_type\s*:\s*%s_clock_tree_path\s*;[^}]*?cell_rise\s*\(\s*\w+\s*\)\s*\{\s*'
                                r'values\s*\(\s*"([-0-9.eE+]+)"' % bound, body)
                if arc:
                    show(name, f"{float(arc.group(1)):.2f}")
                else:
                    missing(name, where(relative, f"cell_rise of {bound}_clock_tree_path on pin {pin}"))


def mean_arrival():
    relative = "signoff/pitta_idd/report.json"
    report = read_json(relative) or {}
    figures = report.get("figures", {})
    for corner in CORNERS:
        key = next((key for key in figures if key.startswith(f"clock_arrival_clk_func_{corner}_")), None)
        name = f"top_clk_mean_arrival_{corner}_ns"
        if key:
            show(name, f"{figures[key]:.2f}")
        else:
            detail = f"figures clock_arrival_clk_func_{corner}_*" if report else "not readable as JSON"
            missing(name, where(relative, detail))
    if figures:
        show("top_clk_mean_arrival_source", f"{relative} figures clock_arrival_clk_func_<corner>_ns")

    # flow record, slow and fast only
    log = "pitta_idd/logs/12_final.log"
    if os.path.isfile(path_of(log)):
        with open(path_of(log)) as source:
            for corner, mean in re.findall(r"^12_final: (\w+) band registers ([-0-9.]+) ns mean", source.read(), re.M):
                show(f"top_clk_band_mean_12_final_{corner}_ns", mean)
    else:
        missing("top_clk_band_mean_12_final", f"no {log}")

    # budget reference pins
    for mode in ("func", "shift"):
        relative = f"handoff/pitta_idd/pitta_idd_{mode}.sdc"
        pins = {}
        if os.path.isfile(path_of(relative)):
            with open(path_of(relative)) as source:
                pattern = r"get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]"
                for clock, pin in re.findall(pattern, source.read()):
                    pins.setdefault(clock, set()).add(pin)
        for clock in ("clk", "reg_clk"):
            name = f"top_{mode}_sdc_reference_pin_{clock}"
            if pins.get(clock):
                show(name, " ".join(sorted(pins[clock])))
            else:
                missing(name, where(relative, f"-reference_pin of clock {clock}"))


def scan_chains():
    lengths = {}
    for level, design in LEVELS.items():
        relative = f"{design}/final.v"
        if not os.path.isfile(path_of(relative)):
            missing(f"{level}_scan_chains", f"no {relative}")
            continue
        cells, widths = read_netlist(relative)
        if "scan_in" not in widths:
            missing(f"{level}_scan_chains", f"{relative}, no scan_in bus")
            continue
        # loads of every net bit
        loads = {}
        for position, (master, name, pins) in enumerate(cells):
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if net:
                        loads.setdefault(net, []).append((position, pin, bit))

        # chains, through the engines
        found = []
        for chain in range(abs(widths["scan_in"][0] - widths["scan_in"][1]) + 1):
            flops = trace(cells, loads, chain, {"pitta_engine": lengths.get("engine", [])})
            found.append(flops)
            if flops is None:
                unknown = ", engine chains unknown" if level == "top" and "engine" not in lengths else ""
                missing(f"{level}_scan_chain_{chain}",
                        f"{relative}, scan_in[{chain}] to scan_out[{chain}] through SCD and Q{unknown}")
            else:
                show(f"{level}_scan_chain_{chain}", flops)
        if None not in found:
            show(f"{level}_scan_flops", sum(found))
            lengths[level] = found


def supply_straps():
    relative = "handoff/pitta_idd/pitta_idd.lef"
    if not os.path.isfile(path_of(relative)):
        missing("top_tm2_straps", f"no {relative}")
        return
    with open(path_of(relative)) as source:
        text = source.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width = float(size.group(1)) if size else 0.0
    straps = {}
    for net in ("VDD", "VSS"):
        body = re.search(r"PIN %s\b(.*?)END %s\b" % (net, net), text, re.S)
        bands = set()
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body.group(1) if body else "", re.S):
            for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                left, bottom, right, top = map(float, box)
                if layer == "TopMetal2" and right - left >= width / 2:
                    bands.add((bottom, top))
        straps[net] = sorted(bands)
        if bands:
            show(f"top_tm2_{net}_straps", len(bands))
        else:
            missing(f"top_tm2_{net}_straps", f"{relative}, PIN {net} TopMetal2 RECTs over half the width")
    if not (straps["VDD"] and straps["VSS"]):
        return

    # width, gap and pitch
    every = straps["VDD"] + straps["VSS"]
    widths = sorted({round(top - bottom, 3) for bottom, top in every})
    gaps = sorted({round(min(max(other[0] - strap[1], strap[0] - other[1]) for other in straps["VSS"]), 3)
                   for strap in straps["VDD"]})
    pitches = sorted({round(following[0] - strap[0], 3) for bands in straps.values()
                      for strap, following in zip(bands, bands[1:])})
    for name, values in (("width", widths), ("spacing", gaps), ("pitch", pitches)):
        show(f"top_tm2_strap_{name}_um", " to ".join(f"{value:.2f}" for value in sorted({values[0], values[-1]})))


def outlines():
    for level, design in LEVELS.items():
        relative = f"{design}/final.def"
        die, rows, scale = None, [], 1000.0
        if os.path.isfile(path_of(relative)):
            with open(path_of(relative)) as source:
                for line in source:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        scale = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                        die = ((max(x for x, y in points) - min(x for x, y in points)) / scale,
                               (max(y for x, y in points) - min(y for x, y in points)) / scale)
                    elif line.startswith("ROW "):
                        fields = line.split()
                        rows.append((int(fields[3]), int(fields[4]), int(fields[7]) * int(fields[11])))
                    elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                        break
        # die from the abstract
        lef = f"handoff/{design}/{design}.lef"
        if die is None and os.path.isfile(path_of(lef)):
            with open(path_of(lef)) as source:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read())
            if size:
                die = (float(size.group(1)), float(size.group(2)))
        if die:
            show(f"{level}_die_width_um", f"{die[0]:.2f}")
            show(f"{level}_die_height_um", f"{die[1]:.2f}")
            show(f"{level}_die_area_um2", f"{die[0] * die[1]:.0f}")
        else:
            missing(f"{level}_die", f"DIEAREA of {relative}, SIZE of {lef}")

        # rows are cut round the macros, so the core is their bounding box with the top row's height added
        heights = sorted({y for x, y, span in rows})
        if len(heights) > 1:
            step = min(upper - lower for lower, upper in zip(heights, heights[1:]))
            width = max(x + span for x, y, span in rows) - min(x for x, y, span in rows)
            show(f"{level}_core_width_um", f"{width / scale:.2f}")
            show(f"{level}_core_height_um", f"{(heights[-1] + step - heights[0]) / scale:.2f}")
        else:
            missing(f"{level}_core", f"ROW statements of {relative}")


def verdict_line(report):
    def named(*states):
        return [name for name, check in report["checks"].items() if check["status"] in states]

    parts = [f"{len(named('pass'))} passed"]
    for words, names in (("failed", named("fail", "error")), ("open", named("open")),
                         ("not applicable", named("n/a")), ("not run", report.get("not_run", []))):
        if names:
            parts.append(f"{words}: {', '.join(names)}")
    held = "" if report["verdict"] == "PASS" else " (not signed off)"
    return f"SIGNOFF {report['verdict']} {report['name']}{held}: {'; '.join(parts)}"


def worst(check, kind, corner):
    found = []
    for item in check.get("items", []):
        parts = item["name"].split("/")
        if len(parts) == 3 and parts[0] == kind and parts[2].startswith(corner):
            slack = re.match(r"([-\d.eE+]+) ns", item["text"])
            if slack:
                found.append((float(slack.group(1)), parts[1], item["text"].split("), ", 1)[-1]))
    return min(found) if found else None


def signoff():
    for level, design in LEVELS.items():
        for folder in ("signoff", "release_signoff"):
            relative = f"{folder}/{design}/report.json"
            prefix = f"{level}_{folder}"
            report = read_json(relative)
            if not report:
                missing(f"{prefix}_verdict", where(relative, "not readable as JSON"))
                continue
            checks = report["checks"]
            show(f"{prefix}_verdict", verdict_line(report))
            show(f"{prefix}_checks_passed", sum(check["status"] == "pass" for check in checks.values()))
            if folder == "release_signoff":
                continue

            # worst slack
            for kind, corner in (("setup", "slow"), ("hold", "fast")):
                found = worst(checks.get("slack", {}), kind, corner)
                if found:
                    show(f"{prefix}_{kind}_slack_{corner}_ns", f"{found[0]:+.3f}")
                    show(f"{prefix}_{kind}_path_{corner}", f"{found[2]} ({found[1]})")
                else:
                    missing(f"{prefix}_{kind}_slack_{corner}", f"{relative}, checks slack items {kind}/*/{corner}*")

            # slew, power, markers
            figures = report.get("figures", {})
            for name, key, form in (("clock_slew_ps", "clock_slew_ps", ".1f"), ("power_typ_mw", "power_mw", ".4g"),
                                    ("router_violations", "router_violations", ".0f"),
                                    ("drc_violations", "drc_violations", ".0f")):
                if key in figures:
                    show(f"{prefix}_{name}", format(figures[key], form))
                else:
                    missing(f"{prefix}_{name}", f"{relative}, figures {key}")

            # static ir drop
            drops = {item["name"][5:]: item["text"] for item in checks.get("ir", {}).get("items", [])
                     if item["name"].startswith("drop/")}
            for rail in ("VDD", "VSS"):
                drop = re.match(r"([\d.]+) %.*?, ([\d.]+) mV", drops.get(rail, ""))
                if drop:
                    show(f"{prefix}_ir_drop_{rail}_pct", f"{float(drop.group(1)):.2f}")
                    show(f"{prefix}_ir_drop_{rail}_mv", f"{float(drop.group(2)):.2f}")
                else:
                    missing(f"{prefix}_ir_drop_{rail}", f"{relative}, checks ir item drop/{rail}")

            # drc and lvs items
            for name in ("drc", "lvs"):
                items = checks.get(name, {}).get("items", [])
                if items:
                    show(f"{prefix}_{name}_items", f"{sum(item['status'] == 'pass' for item in items)} of {len(items)}")
                else:
                    missing(f"{prefix}_{name}_items", f"{relative}, checks {name}")

        # global-route overflow, from the last congestion report
        logs = sorted(glob.glob(path_of(design, "*global_route.log")) +
                      glob.glob(path_of(design, "logs", "*global_route.log")))
        totals = []
        for log in logs:
            with open(log) as source:
                totals += re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", source.read(), re.M)
        if totals:
            show(f"{level}_global_route_overflow", totals[-1])
        else:
            missing(f"{level}_global_route_overflow",
                    f"congestion report in {design}/*global_route.log and {design}/logs/*global_route.log")


def edge_fed_ir():
    relative = "checks/ir_edge_fed/run/report.json"
    report = read_json(relative)
    drops = {item["name"][5:]: item["text"] for item in (report or {}).get("checks", {}).get("ir", {}).get("items", [])
             if item["name"].startswith("drop/")}
    for rail in ("VDD", "VSS"):
        drop = re.match(r"([\d.]+) %.*?, ([\d.]+) mV", drops.get(rail, ""))
        if drop:
            show(f"top_ir_edge_fed_{rail}_pct", f"{float(drop.group(1)):.2f}")
            show(f"top_ir_edge_fed_{rail}_mv", f"{float(drop.group(2)):.2f}")
        else:
            missing(f"top_ir_edge_fed_{rail}", where(relative, f"checks ir item drop/{rail}"))


def cell_counts():
    # macros and the engine instances are aside in both counts; final.v holds no fill, decap or tap cells
    for level, design in LEVELS.items():
        for stage, name in (("1_synth", "synth_cells"), ("final", "final_cells")):
            relative = f"{design}/{stage}.v"
            if not os.path.isfile(path_of(relative)):
                missing(f"{level}_{name}", f"no {relative}")
                continue
            masters = [master for master, cell, pins in read_netlist(relative)[0] if master.startswith("sg13g2_")]
            if stage == "1_synth":
                masters = [master for master in masters if not master.startswith(("sg13g2_buf_", "sg13g2_tie"))]
            show(f"{level}_{name}", len(masters))


def main():
    global build
    if len(sys.argv) != 2 or not os.path.isdir(sys.argv[1]):
        sys.exit("usage: release_figures.py BUILD_DIR")
    build = sys.argv[1]
    for group in (clock_insertion, mean_arrival, scan_chains, supply_straps, outlines, signoff, edge_fed_ir,
                  cell_counts):
        group()


if __name__ == "__main__":
    main()
