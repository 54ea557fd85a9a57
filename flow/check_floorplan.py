#!/usr/bin/env python3
"""Placed or routed level against its floorplan and scan targets.

usage: check_floorplan.py [--routed] LEVEL DEF LEF...
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent

# upper layer of signal routing and of supply wiring, by level
LAYER_LIMITS = {
    "hes_lane": ("M5", "M5"),
    "hes_policy": ("M6", "M6"),
    "guayas_hes": ("M7", "M9"),
}

# expected edge of each port, first match wins
PIN_SIDES = {
    "hes_lane": [
        (r"desc_", "west"),
        (r"rw_", "east"),
        (r"(req|resp|tbl|scan)_|clk$|rst_n$", "south"),
    ],
    "hes_policy": [
        (r"(req|resp)[01]_", "north"),
        (r"(req|resp)[23]_", "south"),
        (r"tbl_|clk$|rst_n$", "north"),
        (r"scan_", "south"),
    ],
    "guayas_hes": [
        (r"desc\d_", "west"),
        (r"rw\d_", "east"),
        (r"ahb_|scan_|clk$|hclk$|rst_n$|hresetn$", "north"),
    ],
}

UPRIGHT = {"N", "S", "FN", "FS"}
REPEATERS = r"(BUF|INV|HB|CKINV)"
UTILIZATION_WINDOW = 3.0
CHANNEL_LIMIT = 12.0
CHAIN_LIMIT = 1000
SLVT_LIMIT = 28
SPARE = re.compile(r"spare_g(\d+)_")
SPARE_SHARE = (1.5, 3.5)
TOP_SPARE_SHARE = (1.5, 8.0)
SPARE_REACH = 30.0

# cells without logic: taps, and fill and decap (both CORE SPACER in ASAP7)
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def inform(name, detail):
    print(f"INFO {name}: {detail}")


def read_settings(level):
    """Plain NAME = value lines of the flow's make files; later lines win."""
    settings = {}
    for path in (FLOW / "common.mk", FLOW / level / "config.mk"):
        for line in path.read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro, and the height of every site."""
    masters = {}
    sites = {}
    site = None
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif words[0] == "SIZE" and name is None and site and len(words) > 3:
                sites[site] = float(words[3])
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, sites


def read_def(path):
    """Components, pins, rows, blockages, nets and supply layers of a DEF."""
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [],
              "nets": {}, "special_layers": set(), "wire_layers": set(),
              "regions": {}, "groups": {}}
    section = None
    pending = ""
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", text)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                             max(numbers[0::2]), max(numbers[1::2]))
        elif text.startswith("ROW "):
            words = text.split()
            design["rows"].append((words[2], int(words[3]), int(words[4]),
                                   int(words[7]) * int(words[11])))
        elif re.match(r"(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS|REGIONS|GROUPS) \d+", text):
            section = text.split()[0]
        elif text.startswith("END "):
            section = None
        elif section:
            pending += " " + text
            if text.endswith(";"):
                read_statement(design, section, pending.strip())
                pending = ""
    return design


def read_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)(.*)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        source = re.search(r"\+ SOURCE (\S+)", match[3]) if match else None
        if match and place:
            design["components"][match[1]] = {
                "master": match[2], "x": int(place[2]), "y": int(place[3]),
                "orient": place[4], "source": source[1] if source else None,
                "status": place[1]}
    elif section == "PINS":
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        if match and "+ SPECIAL" not in text:
            design["pins"][match[1]] = {
                "placed": bool(place and layer), "layer": layer[1] if layer else None,
                "direction": direction[1] if direction else "INPUT"}
            if place and layer:
                x, y = int(place[2]), int(place[3])
                design["pins"][match[1]]["box"] = (
                    x + int(layer[2]), y + int(layer[3]), x + int(layer[4]), y + int(layer[5]))
    elif section == "BLOCKAGES":
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if text.startswith("- PLACEMENT") and rect:
            design["blockages"].append(
                (tuple(int(n) for n in rect.groups()), "+ SOFT" in text))
    elif section == "NETS":
        # Connections come before the first option. The points of a routed wire are
        # pairs in brackets too, so they must not be read as connections.
        match = re.match(r"- (\S+)(.*?)(?= \+ |;$)", text)
        if match:
            design["nets"][match[1]] = re.findall(r"\( (\S+) (\S+) \)", match[2])
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    elif section == "REGIONS":
        match = re.match(r"- (\S+)", text)
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match and boxes:
            design["regions"][match[1]] = [tuple(int(n) for n in box) for box in boxes]
    elif section == "GROUPS":
        match = re.match(r"- (\S+)(.*?)\+ REGION (\S+)", text)
        if match:
            design["groups"][match[3]] = match[2].split()
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))


def row_boxes(design, sites, dbu):
    return [(x, y, x + width, y + round(sites[site] * dbu))
            for site, x, y, width in design["rows"]]


def layer_number(layer):
    return int(layer[1:]) if layer and layer[1:].isdigit() else 0


def union_area(boxes):
    """Area covered by a set of boxes, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def plan_die(settings):
    value = {k: float(v) for k, v in settings.items() if re.fullmatch(r"[\d.]+", v)}
    return (value["WEST_CHANNEL"] + 2 * value["LANE_WIDTH"] + value["MIDDLE_CHANNEL"]
            + value["EAST_CHANNEL"],
            value["NORTH_CHANNEL"] + 2 * value["LANE_HEIGHT"] + 2 * value["POLICY_CHANNEL"]
            + value["POLICY_HEIGHT"])


def check_outline(level, design, settings, dbu):
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    if level == "hes_lane":
        expected = (float(settings["LANE_WIDTH"]), float(settings["LANE_HEIGHT"]))
    elif level == "hes_policy":
        expected = (float(settings["POLICY_WIDTH"]), float(settings["POLICY_HEIGHT"]))
    else:
        expected = plan_die(settings)
    passed = abs(width - expected[0]) < 0.001 and abs(height - expected[1]) < 0.001
    detail = f"die {width:.3f} x {height:.3f} um, planned {expected[0]:.3f} x {expected[1]:.3f}"
    if level == "guayas_hes":
        passed = passed and abs(height / width - 2.0) < 0.01
        detail += f", aspect {height / width:.3f}"
    report("outline", passed, detail)


def logic_cells(design, masters):
    """Standard cells of the netlist, that is all but taps, fill and decap."""
    return [c for c in design["components"].values()
            if masters[c["master"]]["class"].startswith("CORE")
            and masters[c["master"]]["class"] not in PHYSICAL_CLASSES]


def check_utilization(level, design, masters, settings, macros, rows, dbu, routed):
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    halo = round(float(settings["SRAM_HALO"]) * dbu)
    kept = []
    for box in macros.values():
        grown = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                 min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        kept.append(grown)
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept)
    free_area = free / dbu / dbu
    logic_ids = {id(c) for c in logic_cells(design, masters)}

    # The start figure counts the synthesized cells alone. Cells that the flow added
    # carry a SOURCE, and taps and fill are left out by their class.
    cells = 0
    added = 0
    spares = 0
    for name, component in design["components"].items():
        if id(component) not in logic_ids:
            continue
        width, height = masters[component["master"]]["size"]
        if SPARE.match(name):
            spares += width * height
        elif component["source"]:
            added += width * height
        else:
            cells += width * height
    # The start target counts the design's cells alone, and the spares stand apart.
    utilization = 100 * cells / free_area
    with_spares = 100 * (cells + spares) / free_area

    if routed:
        blocks = "partitions" if level == "guayas_hes" else "SRAMs"
        inform("utilization",
               f"final {100 * (cells + spares + added) / free_area:.1f}%, from "
               f"{cells + spares + added:.0f} um2 of "
               f"standard cells (fill, tap and decap left out) over {free_area:.0f} um2 of core "
               f"less {blocks} and halos; of these, {cells:.0f} um2 come from synthesis, "
               f"{spares:.0f} um2 are spare cells ({with_spares:.1f}% together) and "
               f"{added:.0f} um2 ({100 * added / free_area:.1f}%) were added by "
               f"the flow's repair, clock tree and hold fixing")
        return
    target = float(settings["LANE_UTILIZATION" if level == "hes_lane" else "POLICY_UTILIZATION"])
    report("utilization", abs(utilization - target) <= UTILIZATION_WINDOW,
           f"{cells:.0f} um2 of netlist cells over {free_area:.0f} um2 of core less SRAMs "
           f"and halos is {utilization:.1f}%, target {target:.0f}% within "
           f"{UTILIZATION_WINDOW:.0f} points; the {spares:.0f} um2 of spare cells come on top "
           f"({with_spares:.1f}% with them)")


def count_cells(level, design, masters):
    """Standard cells of this level, as the specification counts them (placed)."""
    names = {id(c): n for n, c in design["components"].items()}
    cells = logic_cells(design, masters)
    spares = sum(1 for c in cells if SPARE.match(names[id(c)]))
    added = sum(1 for c in cells if c["source"] and not SPARE.match(names[id(c)]))
    inform("cells", f"{len(cells)} standard cells of this level (taps, fill and decap left "
           f"out): {len(cells) - added - spares} from synthesis with scan, {spares} spare "
           f"cells with their tie cells, {added} added by the flow")


def check_spares(level, design, masters, rows, dbu):
    """Spare groups: count, share, mix, fixing, tie-offs and reach."""
    components = design["components"]
    groups = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(match[1], []).append(name)
    if not groups:
        report("spares", False, "no spare cell")
        return
    problems = []
    kinds = {}
    area = 0.0
    ties = 0
    for members in groups.values():
        for name in members:
            component = components[name]
            width, height = masters[component["master"]]["size"]
            area += width * height
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status']}")
            if component["master"].startswith(("TIEHI", "TIELO")):
                ties += 1
                continue
            if component["master"].startswith("SDF"):
                problems.append(f"{name} is a scan flop")
            kind = name.split("_")[2]
            kinds[kind] = kinds.get(kind, 0) + 1
    spares = sum(kinds.values())

    # tie-offs and loads, from the nets
    used = set()
    for net, connections in design["nets"].items():
        spare_pins = [(c, p) for c, p in connections if SPARE.match(c)]
        if not spare_pins:
            continue
        tied = re.fullmatch(r"spare_g\d+_(lo|hi)", net)
        for component, pin in spare_pins:
            direction = masters[components[component]["master"]]["pins"].get(pin)
            if not tied and not component.endswith(("tielo", "tiehi")):
                used.add(component)
            elif tied and direction == "OUTPUT" and not component.endswith(("tielo", "tiehi")):
                problems.append(f"{component}/{pin} drives {net}")

    # Reach: from every placed standard cell to the centre of its nearest group. Global
    # placement leaves some cells over a partition, where there is no row, so such a cell
    # is measured from the nearest point of a row, where legalization will put it.
    lines = {}
    for box in rows:
        lines.setdefault((box[1], box[3]), []).append(box)
    line_keys = sorted(lines)
    off_rows = 0
    centres = []
    for members in groups.values():
        boxes = [component_box(components[n], masters, dbu) for n in members]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / dbu,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / dbu))
    spare_names = {n for members in groups.values() for n in members}
    farthest = (0.0, None, "")
    beyond = 0
    for name, component in components.items():
        if name in spare_names:
            continue
        klass = masters[component["master"]]["class"]
        if not klass.startswith("CORE") or klass in PHYSICAL_CLASSES:
            continue
        box = component_box(component, masters, dbu)
        place = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        x, y = place
        line = bisect.bisect_right(line_keys, (y, float("inf"))) - 1
        on_row = line >= 0 and y <= line_keys[line][1] and any(
            b[0] <= x <= b[2] for b in lines[line_keys[line]])
        if not on_row:
            off_rows += 1
            x, y = min(((min(max(x, b[0]), b[2]), min(max(y, b[1]), b[3])) for b in rows),
                       key=lambda point: (point[0] - place[0]) ** 2 + (point[1] - place[1]) ** 2)
        x, y = x / dbu, y / dbu
        distance = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
        if distance > farthest[0]:
            where = f"({place[0] / dbu:.2f}, {place[1] / dbu:.2f})"
            if not on_row:
                where += f", off the rows, measured from ({x:.2f}, {y:.2f})"
            farthest = (distance, name, where)
        if distance > SPARE_REACH:
            beyond += 1
    distance, far_name, where = farthest
    far_cell = f"{far_name} at {where}"
    if beyond:
        problems.append(f"{beyond} standard cells beyond {SPARE_REACH:.0f} um of a group, "
                        f"the farthest {far_cell}, {distance:.1f} um from the nearest group")

    # The top's cells are spread thin over the columns and channels, so there the reach
    # sets the number of groups and the share comes out above the partitions' window.
    logic = len([n for n, c in components.items()
                 if masters[c["master"]]["class"].startswith("CORE")
                 and masters[c["master"]]["class"] not in PHYSICAL_CLASSES
                 and not c["source"] and n not in spare_names])
    share = 100 * spares / logic if logic else 0.0
    low, high = TOP_SPARE_SHARE if level == "guayas_hes" else SPARE_SHARE
    if not low <= share <= high:
        problems.append(f"{share:.2f}% of the netlist cells, window {low} to {high}%")
    report("spares", not problems,
           f"{spares} spare cells and {ties} tie cells in {len(groups)} groups, "
           f"{area:.1f} um2, {share:.2f}% of {logic} netlist cells (window {low} to {high}%); "
           f"{len(used)} in use; farthest standard cell {far_cell}, {distance:.1f} um "
           f"from a group (limit {SPARE_REACH:.0f})"
           if not problems else "; ".join(problems[:4]))
    inform("spare mix", " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if off_rows:
        inform("spare reach", f"{off_rows} standard cells off the rows, measured from the "
               f"nearest row")


def check_vt_share(level, design, masters):
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    unknown = set()
    for component in logic_cells(design, masters):
        master = component["master"]
        flavour = next((f for suffix, f in FLAVOURS.items() if master.endswith(suffix)), None)
        if flavour:
            counts[flavour] += 1
        else:
            unknown.add(master)
    total = sum(counts.values())
    if unknown or not total:
        report("vt share", False, f"cannot be judged: {len(unknown)} masters of no known "
               f"flavour ({' '.join(sorted(unknown)[:4])}), {total} cells of a known one")
        return

    # A partition is a block here and is counted in its own run. Every level within the
    # limit keeps the whole design within it.
    slvt = counts["SLVT"]
    owner = "this level's " if level == "guayas_hes" else ""
    report("vt share", slvt * 100 <= SLVT_LIMIT * total,
           f"{slvt} SLVT of {total} {owner}standard cells is {100 * slvt / total:.2f}%, "
           f"limit {SLVT_LIMIT}% or {SLVT_LIMIT * total // 100} cells (LVT {counts['LVT']}, "
           f"RVT {counts['RVT']}; fill, tap and decap cells are not counted)")


def check_channels(design, masters, macros, dbu):
    """Every gap between a partition and its neighbour or the die edge, along x and y.

    A gap that holds a register region is a column of the top's own logic and is reported
    with its contents; every other gap is a plain channel and keeps to the limit."""
    die = design["die"]
    regions = {name: boxes[0] for name, boxes in design["regions"].items()}
    plain = 0
    columns = {}
    for name, box in macros.items():
        others = [b for n, b in macros.items() if n != name]
        for axis in (0, 1):
            low, high = axis, axis + 2
            across = 1 - axis
            facing = [b for b in others
                      if b[across] < box[across + 2] and box[across] < b[across + 2]]
            below = max((b[high] for b in facing if b[high] <= box[low]), default=die[low])
            above = min((b[low] for b in facing if b[low] >= box[high]), default=die[high])
            for start, end in ((below, box[low]), (box[high], above)):
                if end <= start:
                    continue
                gap = [0, 0, 0, 0]
                gap[low], gap[high] = start, end
                gap[across], gap[across + 2] = box[across], box[across + 2]
                held = sorted(r for r, b in regions.items() if overlap(b, gap))
                if held:
                    columns[tuple(gap)] = held
                else:
                    plain = max(plain, end - start)
    report("channels", plain <= CHANNEL_LIMIT * dbu,
           f"widest plain channel {plain / dbu:.2f} um, limit {CHANNEL_LIMIT:.0f} um; "
           f"{len(columns)} wider gaps hold register regions")
    check_regions(design, masters, regions, columns, dbu)


def check_regions(design, masters, regions, columns, dbu):
    """Contents and utilization of every register region and of the column around it."""
    members = {name: set(design["groups"].get(name, [])) for name in regions}
    cells = {id(c) for c in logic_cells(design, masters)}
    for gap, held in sorted(columns.items(), key=lambda item: (item[0][1], item[0][0])):
        inside = [(n, c) for n, c in design["components"].items()
                  if id(c) in cells and overlap(component_box(c, masters, dbu), gap)]
        area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                   for _, c in inside)
        gap_area = (gap[2] - gap[0]) * (gap[3] - gap[1]) / dbu / dbu
        inform("column", f"{(gap[2] - gap[0]) / dbu:.2f} x {(gap[3] - gap[1]) / dbu:.2f} um at "
               f"({gap[0] / dbu:.2f}, {gap[1] / dbu:.2f}) holding {' '.join(held)}: "
               f"{len(inside)} cells, {area:.0f} um2, {100 * area / gap_area:.1f}% of its area")
    empty = []
    for name, box in sorted(regions.items()):
        inside = [(n, c) for n, c in design["components"].items()
                  if id(c) in cells and overlap(component_box(c, masters, dbu), box)]
        # Repair buffers on a member's nets join its group, so members without a module
        # name are counted apart.
        owners = {}
        joined = 0
        for n, _ in inside:
            if n in members[name] and "." in n:
                owner = n.split(".")[0].lstrip("\\")
                owners[owner] = owners.get(owner, 0) + 1
            elif n in members[name]:
                joined += 1
        area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                   for _, c in inside)
        box_area = (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu
        listed = ", ".join(f"{owner} {count}" for owner, count in sorted(owners.items()))
        inform("region", f"{name}, {(box[2] - box[0]) / dbu:.2f} x {(box[3] - box[1]) / dbu:.2f} um: "
               f"registers of {listed or 'no instance'}, {joined} repair buffers of the group, "
               f"{len(inside)} cells in all, {area:.0f} um2, utilization "
               f"{100 * area / box_area:.1f}%")
        if not owners:
            empty.append(name)
    report("regions", bool(regions) and not empty,
           f"{len(regions)} register regions, each with its registers" if regions and not empty
           else f"regions without registers: {' '.join(empty) or 'no region at all'}")


def check_macros(design, macros, settings, rows, dbu):
    die = design["die"]
    wrong = [n for n in macros if design["components"][n]["orient"] not in UPRIGHT]
    report("macro orientation", not wrong,
           f"{len(macros)} macros upright" if not wrong else f"turned: {' '.join(wrong)}")

    outside = [n for n, b in macros.items()
               if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    crossing = [f"{a}/{b}" for a in macros for b in macros
                if a < b and overlap(macros[a], macros[b])]
    problems = [f"outside the die: {' '.join(outside)}"] if outside else []
    problems += [f"overlapping: {' '.join(crossing)}"] if crossing else []
    report("macro placement", not problems,
           "inside the die, no overlaps" if not problems else "; ".join(problems))

    halo = round(float(settings["SRAM_HALO"]) * dbu) - 1
    crowded = set()
    for name, box in macros.items():
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if any(overlap(grown, row) for row in rows):
            crowded.add(name)
    report("keep-out", not crowded,
           f"no row within {settings['SRAM_HALO']} um of a macro" if not crowded
           else f"rows inside the halo of {' '.join(sorted(crowded))}")


def check_hold_bands(design, masters, macros, settings, dbu, routed):
    band = round(float(settings["HOLD_BAND"]) * dbu)
    soft = [box for box, is_soft in design["blockages"] if is_soft]
    missing = []
    used = set()
    for name, box in macros.items():
        component = design["components"][name]
        if not component["master"].startswith("fakeram"):
            continue
        pins_east = component["orient"] in ("FN", "S")
        edge = box[2] if pins_east else box[0]
        found = [b for b in soft if b[1] <= box[1] and b[3] >= box[3] and b[2] - b[0] >= band - 1
                 and (b[0] >= edge if pins_east else b[2] <= edge)]
        if not found:
            missing.append(name)
        used.update(found)
    detail = ("a soft band in front of every SRAM's pins" if not missing
              else f"no band at {' '.join(missing)}")

    # bands in the routed layout, with the cells that went into them
    if routed and used:
        inside = [c for c in logic_cells(design, masters)
                  if any(overlap(component_box(c, masters, dbu), b) for b in used)]
        added = sum(1 for c in inside if c["source"])
        detail += f", holding {len(inside)} standard cells, {added} of them added by the flow"
    report("hold buffer bands", not missing, detail)


def edge_of(pin, die):
    box = pin["box"]
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def check_pins(level, design):
    die = design["die"]
    vertical = {"north", "south"}
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        side = next((s for pattern, s in PIN_SIDES[level] if re.match(pattern, name)), None)
        found = edge_of(pin, die) if pin["placed"] else "unplaced"
        right_layer = layer_number(pin["layer"]) % 2 == (1 if found in vertical else 0)
        if found != side or not right_layer:
            wrong.append(f"{name} ({found}, {pin['layer']}, expected {side})")
    report("pin sides", not wrong,
           f"{len(design['pins'])} pins on their edges" if not wrong
           else f"{len(wrong)} misplaced, such as {'; '.join(wrong[:4])}")


def check_layers(level, design, settings, routed):
    signal_limit, supply_limit = LAYER_LIMITS[level]
    problems = []
    if routed and not design["wire_layers"]:
        problems.append("cannot be judged: no routed signal wire in the DEF")
    if settings.get("MAX_ROUTING_LAYER") != signal_limit:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    high_pins = [n for n, p in design["pins"].items()
                 if layer_number(p["layer"]) > layer_number(signal_limit)]
    if high_pins:
        problems.append(f"pins above {signal_limit}: {' '.join(high_pins[:4])}")
    high_wires = [l for l in design["wire_layers"] if layer_number(l) > layer_number(signal_limit)]
    if high_wires:
        problems.append(f"signal wires on {' '.join(sorted(high_wires))}")
    high_supply = [l for l in design["special_layers"]
                   if layer_number(l) > layer_number(supply_limit)]
    if high_supply:
        problems.append(f"supply wires on {' '.join(sorted(high_supply))}")
    report("routing layers", not problems,
           f"signals up to {signal_limit}, supplies up to {supply_limit}" if not problems
           else "; ".join(problems))


def connectivity(design, masters):
    """Net of every component pin and port, and the loads and driver of every net."""
    net_of = {}
    loads = {}
    driver = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            net_of[(component, pin)] = net
            if component == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "INPUT")
            else:
                master = design["components"][component]["master"]
                direction = masters[master]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT" and component != "PIN" or direction == "INPUT" and component == "PIN":
                driver[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    return net_of, loads, driver


def single_output(component, design, masters):
    pins = masters[design["components"][component]["master"]]["pins"]
    outputs = [p for p, d in pins.items() if d == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def clock_of(flop, design, masters, net_of, driver):
    net = net_of.get((flop, "CLK"))
    for _ in range(50):
        if net is None or net not in driver:
            return None
        component, pin = driver[net]
        if component == "PIN":
            return pin
        master = design["components"][component]["master"]
        if master.startswith("ICG"):
            net = net_of.get((component, "CLK"))
            continue
        inputs = [p for p, d in masters[master]["pins"].items()
                  if d == "INPUT" and (component, p) in net_of]
        if len(inputs) != 1:
            return None
        net = net_of[(component, inputs[0])]
    return None


def next_link(net, loads, net_of, design, masters, partitions):
    """The next link of a chain from a net: a scan input, a scan output port or a
    partition's scan input, found through repeaters that repair may have put in."""
    frontier = [net]
    seen = set()
    for _ in range(100):
        following = []
        for current in frontier:
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        return component, pin
                elif pin == "SI" or component in partitions and pin.startswith("scan_in"):
                    return component, pin
                elif re.match(REPEATERS, design["components"][component]["master"]):
                    output = net_of.get((component, single_output(component, design, masters)))
                    if output and output not in seen:
                        following.append(output)
        frontier = following
    return None


def check_scan(level, design, masters):
    net_of, loads, driver = connectivity(design, masters)
    scan_flops = [n for n, c in design["components"].items() if c["master"].startswith("SDF")]
    stitched = [n for n in scan_flops if (n, "SI") in net_of]
    if not scan_flops or len(stitched) < len(scan_flops):
        report("scan chains", False,
               f"cannot be judged: {len(stitched)} of {len(scan_flops)} scan flops have SI joined")
        return

    partitions = {n for n, c in design["components"].items()
                  if masters[c["master"]]["class"].startswith("BLOCK")
                  and not c["master"].startswith("fakeram")}
    problems = []
    lengths = []
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        index = re.sub(r"\D", "", port)
        net = net_of.get(("PIN", port))
        flops = []
        clocks = set()
        through = []
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            step = next_link(net, loads, net_of, design, masters, partitions)
            if step is None:
                problems.append(f"chain {index} stops at net {net}")
                break
            component, pin = step
            if component == "PIN":
                if re.sub(r"\D", "", pin) != index:
                    problems.append(f"chain {index} ends at {pin}")
                break
            if component in partitions:
                through.append(f"{component}/{pin}")
                net = net_of.get((component, pin.replace("scan_in", "scan_out")))
                if net is None:
                    problems.append(f"{component} has no {pin.replace('scan_in', 'scan_out')}")
            else:
                flops.append(component)
                clocks.add(clock_of(component, design, masters, net_of, driver))
                net = net_of.get((component, "QN"))
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"chain {index} holds {len(flops)} flops")
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks {' '.join(sorted(map(str, clocks)))}")
        if None in clocks:
            problems.append(f"chain {index} has a flop whose clock was not found")
        if flops and "first_stage" in flops[-1]:
            problems.append(f"chain {index} ends on {flops[-1]}")
        lengths.append(len(flops))
    counted = sum(lengths)
    if counted != len(scan_flops):
        problems.append(f"{len(scan_flops) - counted} scan flops on no chain")
    report("scan chains", not problems,
           f"{len(lengths)} chains, longest {max(lengths)} flops of this level, one clock each"
           if not problems else "; ".join(problems[:4]))


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1].strip())
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed: final utilization, not held to the start target")
    parser.add_argument("level", metavar="LEVEL", choices=sorted(LAYER_LIMITS))
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("lef_paths", metavar="LEF", nargs="+")
    arguments = parser.parse_args()
    level, routed = arguments.level, arguments.routed
    settings = read_settings(level)
    masters, sites = read_lefs(arguments.lef_paths)
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    rows = row_boxes(design, sites, dbu)

    unknown = {c["master"] for c in design["components"].values()} - set(masters)
    if unknown:
        report("libraries", False, f"no LEF for {' '.join(sorted(unknown))}")
        sys.exit(1)
    macros = {n: component_box(c, masters, dbu) for n, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}

    check_outline(level, design, settings, dbu)
    if level == "guayas_hes":
        check_channels(design, masters, macros, dbu)
        if routed:
            check_utilization(level, design, masters, settings, macros, rows, dbu, routed)
    else:
        check_utilization(level, design, masters, settings, macros, rows, dbu, routed)
        check_hold_bands(design, masters, macros, settings, dbu, routed)
    count_cells(level, design, masters)
    check_spares(level, design, masters, rows, dbu)
    check_vt_share(level, design, masters)
    check_macros(design, macros, settings, rows, dbu)
    check_pins(level, design)
    check_layers(level, design, settings, routed)
    check_scan(level, design, masters)

    print(f"{level}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
