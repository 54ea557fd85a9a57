#!/usr/bin/env python3
"""The top's static drop against the partitions' view model: crossing points, derived
sign-off configurations and the table of the runs."""

import argparse
import csv
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

import check_lef

SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}")
    return 1


# LEF views of the partitions

def read_lef(path):
    """The one macro of a partition's view: its name, size and the shapes of each pin."""
    errors = []
    macros = check_lef.read_lef(path, errors)
    if errors:
        raise ValueError(errors[0])
    if len(macros) != 1 or macros[0].size is None:
        raise ValueError(f"{path}: not one macro with a size")
    macro = macros[0]
    pins = {}
    for shape in macro.shapes:
        if not shape["owner"].startswith("PIN "):
            continue
        if not shape["text"].startswith("RECT"):
            raise ValueError(f"{path}:{shape['line']}: pin shape of a kind not read here: {shape['text']}")
        pins.setdefault(shape["owner"][4:], []).append((shape["layer"], tuple(float(value) for value in shape["box"])))
    return {"name": macro.name, "size": tuple(float(value) for value in macro.size), "pins": pins}


def straps(view, net):
    """The strap rectangles of a supply pin, without the boxes that lie on them."""
    shapes = view["pins"].get(net, [])
    result = []
    for layer, rect in shapes:
        inside = any(other != rect and other_layer == layer and contains(other, rect)
                     for other_layer, other in shapes)
        if not inside:
            result.append((layer, rect))
    return result


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and outer[2] >= inner[2] and outer[3] >= inner[3])


def overlap(first, second):
    rect = (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))
    if rect[0] < rect[2] and rect[1] < rect[3]:
        return rect
    return None


# Placement of an instance: partition coordinates to the top's and back. An instance
# placed FS is mirrored about the x axis, so its own y runs downward in the top.

def to_top(point, placement, size):
    x, y = point
    ox, oy, orient = placement
    width, height = size
    if orient == "N":
        return ox + x, oy + y
    if orient == "FS":
        return ox + x, oy + height - y
    if orient == "S":
        return ox + width - x, oy + height - y
    if orient == "FN":
        return ox + width - x, oy + y
    raise ValueError(f"orientation {orient} is not handled")


def to_partition(point, placement, size):
    x, y = point
    ox, oy, orient = placement
    width, height = size
    if orient == "N":
        return x - ox, y - oy
    if orient == "FS":
        return x - ox, height - (y - oy)
    if orient == "S":
        return width - (x - ox), height - (y - oy)
    if orient == "FN":
        return width - (x - ox), y - oy
    raise ValueError(f"orientation {orient} is not handled")


def rect_to_top(rect, placement, size):
    x1, y1 = to_top((rect[0], rect[1]), placement, size)
    x2, y2 = to_top((rect[2], rect[3]), placement, size)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# The top's routed DEF

def def_sections(path, names):
    sections = {name: [] for name in names}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in sections:
                current = words[0]
                continue
            if current is not None and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current is not None:
                sections[current].append(line)
    return sections


def statements(lines):
    text = " ".join(line.strip() for line in lines)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_components(lines, masters):
    placements = {}
    for words in statements(lines):
        name, master = words[0], words[1]
        if master not in masters:
            continue
        for index, word in enumerate(words):
            if word in ("FIXED", "PLACED"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError(f"unread placement of {name}: {' '.join(words)}")
                placements[name] = (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        else:
            raise ValueError(f"{name} of {master} is not placed")
    return placements


def read_via_layers(lines):
    layers = {}
    for words in statements(lines):
        name = words[0]
        found = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                found.update((words[index + 1], words[index + 3]))
            if word == "RECT" and words[index + 1].startswith("M"):
                found.add(words[index + 1])
        if not found:
            raise ValueError(f"via {name}: no metal layers read")
        layers[name] = found
    return layers


def read_routes(words):
    """Wires (layer, width, start, end), vias (name, x, y) and vertices (layer, x, y) of
    one net's routing. A regular net's wires have no width (None)."""
    wires, vias, vertices = [], [], []
    layer = width = last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words) \
                and re.fullmatch(r"M\d+", words[index + 1]):
            layer = words[index + 1]
            index += 2
            width = None
            if re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            last = None
        elif word == "+":
            if layer is not None and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                layer = None
                index += 1
        elif layer is None:
            index += 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "RECT":
            index += 7
        elif word in ("(", "VIRTUAL"):
            if word == "VIRTUAL":
                index += 1
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"unread point: {' '.join(words[index:end + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and word == "(":
                wires.append((layer, width, last, (x, y)))
            vertices.append((layer, x, y))
            last = (x, y)
            index = end + 1
        elif last is not None and re.fullmatch(r"[A-Za-z_][\w\[\]./]*", word):
            vias.append((word, last[0], last[1]))
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise ValueError(f"unread routing word {word!r} after {' '.join(words[max(0, index - 6):index])}")
    return wires, vias, vertices


def read_special_nets(lines, nets):
    result = {}
    for words in statements(lines):
        if words[0] in nets:
            result[words[0]] = read_routes(words)
    return result


def read_signal_nets(lines, instances):
    """The pins of the given instances on each routed net, with the net's vertices."""
    result = []
    for words in statements(lines):
        pins = []
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            if words[index + 1] in instances:
                pins.append((words[index + 1], words[index + 2]))
            index += 4
        if pins:
            _, vias, vertices = read_routes(words[index:])
            result.append((words[0], pins, vertices, vias))
    return result


def wire_rect(wire):
    layer, width, start, end = wire
    half = width // 2
    return (min(start[0], end[0]) - (half if start[0] == end[0] else 0),
            min(start[1], end[1]) - (half if start[1] == end[1] else 0),
            max(start[0], end[0]) + (half if start[0] == end[0] else 0),
            max(start[1], end[1]) + (half if start[1] == end[1] else 0))


def next_layer(layer):
    return f"M{int(layer[1:]) + 1}"


def crossings(args):
    views = {}
    for item in args.lef:
        name, path = item.split("=", 1)
        views[name] = read_lef(path)
        if views[name]["name"] != name:
            return fail(f"{path} holds {views[name]['name']}, not {name}")
    sections = def_sections(args.def_file, ("COMPONENTS", "VIAS", "SPECIALNETS", "NETS"))
    dbu = 1000
    with open(args.def_file) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
                break
    placements = read_components(sections["COMPONENTS"], set(views))
    for master in views:
        if master not in {placed[0] for placed in placements.values()}:
            return fail(f"{args.def_file}: no instance of {master}")
    via_layers = read_via_layers(sections["VIAS"])
    special = read_special_nets(sections["SPECIALNETS"], SUPPLIES)
    if set(special) != set(SUPPLIES):
        return fail(f"{args.def_file}: special nets {sorted(special)}, not {SUPPLIES}")
    signals = read_signal_nets(sections["NETS"], set(placements))
    failures = 0

    # Every pin of an instance that the top routes to must meet a wire of its net there,
    # with the instance's orientation. A wrong orientation moves the pins off the wires.
    pin_checks = {name: [0, 0] for name in placements}
    tolerance = 10
    for net, pins, vertices, vias in signals:
        points = [(layer, x, y) for layer, x, y in vertices] + [(None, x, y) for _, x, y in vias]
        for instance, pin in pins:
            master, ox, oy, orient = placements[instance]
            view = views[master]
            shapes = view["pins"].get(pin)
            if not shapes:
                failures += fail(f"{instance}/{pin}: no such pin in the view of {master}")
                continue
            placement = (ox, oy, orient)
            size = (round(view["size"][0] * dbu), round(view["size"][1] * dbu))
            hit = False
            for layer, rect in shapes:
                box = rect_to_top(tuple(round(value * dbu) for value in rect), placement, size)
                for point_layer, x, y in points:
                    if point_layer not in (None, layer):
                        continue
                    if box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance:
                        hit = True
                        break
                if hit:
                    break
            pin_checks[instance][0] += 1
            pin_checks[instance][1] += hit
    for instance, (routed, met) in sorted(pin_checks.items()):
        master, _, _, orient = placements[instance]
        share = met / routed if routed else 0.0
        status = "ok" if routed and share >= args.pin_share else "FAIL"
        print(f"{status} {instance} ({master}, {orient}): {met} of {routed} routed pins meet a wire of their net")
        if status == "FAIL":
            failures += 1

    # Crossings of the top's straps, one layer up, with each supply strap of every instance
    points = {}
    for instance, (master, ox, oy, orient) in sorted(placements.items()):
        view = views[master]
        placement = (ox, oy, orient)
        size = (round(view["size"][0] * dbu), round(view["size"][1] * dbu))
        outline = (ox, oy, ox + size[0], oy + size[1])
        for net in SUPPLIES:
            pin_straps = straps(view, net)
            if not pin_straps:
                failures += fail(f"{master}: no {net} straps in its view")
                continue
            strap_layer = pin_straps[0][0]
            upper = next_layer(strap_layer)
            strap_rects = [rect_to_top(tuple(round(value * dbu) for value in rect), placement, size)
                           for _, rect in pin_straps]
            wires, vias, _ = special[net]
            tops = [wire_rect(wire) for wire in wires if wire[0] == upper and wire[1]]
            joins = [(x, y) for name, x, y in vias
                     if name in via_layers and {strap_layer, upper} <= via_layers[name]
                     and outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]]
            unknown = {name for name, _, _ in vias if name not in via_layers}
            if unknown:
                failures += fail(f"{net}: vias not in the DEF's VIAS section: {sorted(unknown)}")
            found = []
            for strap in strap_rects:
                for top in tops:
                    rect = overlap(strap, top)
                    if rect:
                        found.append(rect)
            joined = [rect for rect in found
                      if any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in joins)]
            stray = [(x, y) for x, y in joins
                     if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in found)]
            print(f"{instance} {net}: {len(strap_rects)} {strap_layer} straps, {len(found)} crossings "
                  f"with {upper}, {len(joined)} with a via, {len(stray)} {strap_layer}-{upper} vias off every crossing")
            if not joined:
                failures += fail(f"{instance} {net}: no crossing with a via")
            if stray:
                failures += fail(f"{instance} {net}: vias off the crossings, first at "
                                 f"({stray[0][0] / dbu}, {stray[0][1] / dbu})")
            for rect in joined:
                centre = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                x, y = to_partition(centre, placement, size)
                points.setdefault(master, {}).setdefault(orient, set()).add((net, x, y))

    if failures:
        print(f"crossings: {failures} failures, no points written")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for master, by_orient in sorted(points.items()):
        every = set().union(*by_orient.values())
        files = {f"{master}.points": every}
        files.update({f"{master}.{orient}.points": chosen for orient, chosen in by_orient.items()})
        for file_name, chosen in files.items():
            lines = [f"# crossings of the top's straps with the supply straps of {master}, "
                     f"in its own coordinates (um), from {args.def_file}; written by flow/ir_study.py"]
            lines += [f"{net} {x / dbu:.3f} {y / dbu:.3f}" for net, x, y in sorted(every if file_name == f'{master}.points' else chosen)]
            (out / file_name).write_text("\n".join(lines) + "\n")
        counts = ", ".join(f"{len(chosen)} placed {orient}" for orient, chosen in sorted(by_orient.items()))
        print(f"{master}: {len(every)} points ({counts}) in {out / (master + '.points')}")
    return 0


# The partitions' own sign-off runs, taken into the study

def snapshot(args):
    """Copy a partition's report, which the top's run reads only where it names the
    partition's GDS among its inputs: else the partition counts no power at all."""
    report = json.loads(Path(args.report).read_text())
    if "ir" not in report.get("checks", {}):
        return fail(f"{args.report}: no ir check")
    digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest()
    if digest not in report["inputs"].values():
        return fail(f"{args.report} was not run on {args.gds}")
    target = Path(args.out) / "report.json"
    target.parent.mkdir(parents=True, exist_ok=True)
    if not target.exists() or target.read_bytes() != Path(args.report).read_bytes():
        shutil.copyfile(args.report, target)
        print(f"took {args.report} into {target}")
    return 0


# Derived sign-off configurations

def configuration(args):
    text = Path(args.base).read_text()
    if args.sources:
        if "sources." in text or text.count("\n[power]\n") != 1:
            return fail(f"{args.base}: no [power] table to add sources to, or sources already there")
        feeds = {net: [] for net in SUPPLIES}
        for line in Path(args.sources).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            net, x, y = line.split()
            feeds[net].append(f'["{args.source_layer}", {float(x):g}, {float(y):g}]')
        if not all(feeds.values()):
            return fail(f"{args.sources}: no points of {[net for net in SUPPLIES if not feeds[net]]}")
        lines = [f"# fed at the points of {args.sources}"]
        lines += [f"sources.{net} = [{', '.join(points)}]" for net, points in feeds.items()]
        text = text.replace("\n[power]\n", "\n[power]\n" + "\n".join(lines) + "\n")
    for key, items in (("lef", args.lef), ("report", args.report), ("gds", args.gds)):
        for item in items or []:
            name, path = item.split("=", 1)
            pattern = re.compile(r'(\[\[macro\]\]\nname = "' + re.escape(name) + r'"\n(?:\w+ = .*\n)*?'
                                 + key + r' = )"[^"]*"')
            text, count = pattern.subn(lambda match: f'{match.group(1)}"{path}"', text)
            if count != 1:
                return fail(f"{args.base}: {count} [[macro]] entries of {name} with a {key} line")
    header = (f"# {Path(args.out).name}: {args.base} with the partition views or feeds of "
              f"{Path(args.out).parent}, written by flow/ir_study.py\n")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + text)
    print(f"wrote {args.out}")
    return 0


# Table of the study's runs

ITEM = re.compile(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def ir_items(report_path):
    report = json.loads(Path(report_path).read_text())
    check = report["checks"].get("ir")
    if check is None:
        raise ValueError(f"{report_path}: no ir check")
    items = {}
    for item in check["items"]:
        net = item["name"].split("/")[-1]
        match = ITEM.match(item["text"])
        if not match:
            raise ValueError(f"{report_path}: unread ir item: {item['text']}")
        items[net] = {"pct": float(match.group(1)), "mv": float(match.group(2)),
                      "at": match.group(3), "x": float(match.group(4)), "y": float(match.group(5)),
                      "status": item["status"]}
    if set(items) != set(SUPPLIES):
        raise ValueError(f"{report_path}: ir items {sorted(items)}")
    return items


def pin_drops(run, instances):
    """The top's drop (mV) at each partition instance's supply pins, one node each. A
    partition drawn at no power fails, since its pins would show no drop."""
    script = (Path(run) / "ir" / "VDD.tcl").read_text()
    for instance in instances:
        watts = re.search(r'"' + re.escape(instance) + r'" "([-\d.e+]+)"', script)
        if not watts or float(watts.group(1)) <= 0:
            raise ValueError(f"{instance} draws no power in this run")
    drops = {}
    log = (Path(run) / "ir" / "VDD.log").read_text()
    supply = float(re.search(r"Supply voltage\s*:\s*([-\d.e+]+) V", log).group(1))
    for net in SUPPLIES:
        found = {}
        with open(Path(run) / "ir" / f"{net}.voltage.csv") as stream:
            for row in csv.DictReader(stream):
                if row["Instance"] in instances:
                    found[row["Instance"]] = float(row["Voltage"])
        missing = set(instances) - set(found)
        if missing:
            raise ValueError(f"{run}: no {net} voltage of {sorted(missing)}")
        for instance, volts in found.items():
            drops.setdefault(instance, {})[net] = 1000 * (supply - volts if net == "VDD" else volts)
    return drops, supply


def report(args):
    rows = []
    sums = []
    feed_rows = []
    failures = 0
    placed = dict(item.split("=", 1) for item in args.instances)
    partitions = {instance: name.split(".")[0] for instance, name in placed.items()}
    masters = sorted(set(partitions.values()))
    for grade_item in args.grades:
        suffix, label = grade_item.split("=", 1)
        own = {}
        for master in masters:
            path = Path(args.partition_runs or args.runs) / f"{master}{suffix}" / "report.json"
            try:
                own[master] = ir_items(path)
            except (OSError, ValueError, KeyError) as error:
                failures += fail(f"{path}: {error}")
        fed = {}
        for feed in args.feeds or []:
            run = Path(args.runs) / f"ir.feed_{feed.replace('.', '_')}{suffix}"
            try:
                fed[feed] = ir_items(run / "report.json")
                feed_rows.append((feed, label, fed[feed], run.name))
            except (OSError, ValueError, KeyError) as error:
                failures += fail(f"{run}: {error}")
        for variant in args.variants:
            run = Path(args.runs) / f"ir.{variant}{suffix}"
            try:
                items = ir_items(run / "report.json")
                drops, supply = pin_drops(run, partitions)
            except (OSError, ValueError, KeyError, AttributeError) as error:
                failures += fail(f"{run}: {error}")
                continue
            rows.append((variant, label, items, run.name))
            for master in masters:
                if master not in own:
                    continue
                for net in SUPPLIES:
                    top = {instance: 100 * drops[instance][net] / 1000 / supply
                           for instance, name in partitions.items() if name == master}
                    worst = max(top, key=top.get)
                    total = top[worst] + own[master][net]["pct"]
                    bound = items[net]["pct"] + own[master][net]["pct"]
                    feeding = ""
                    if variant == args.feed_variant and all(placed[instance] in fed for instance in top):
                        feeding = max(top[instance] + fed[placed[instance]][net]["pct"] for instance in top)
                    sums.append((variant, label, master, net, worst, top[worst],
                                 own[master][net]["pct"], total, bound, feeding, own[master][net]["at"]))

    out = []
    out.append("Top's worst static drop (% of the supply) by partition view")
    out.append(f"{'variant':10} {'grade':7} {'VDD %':>6} {'VSS %':>6}  where (VDD; VSS)  run")
    for variant, label, items, run in rows:
        where = "; ".join(f"{items[net]['at']} ({items[net]['x']:g}, {items[net]['y']:g})" for net in SUPPLIES)
        over = "" if all(items[net]["status"] == "pass" for net in SUPPLIES) else "  over the top's limit"
        out.append(f"{variant:10} {label:7} {items['VDD']['pct']:6.3f} {items['VSS']['pct']:6.3f}  {where}  {run}{over}")
    if feed_rows:
        out.append("")
        out.append("Partitions' own drop (%), fed at the top's crossings alone")
        out.append(f"{'feed':14} {'grade':7} {'VDD %':>6} {'VSS %':>6}  where (VDD; VSS)  run")
        for feed, label, items, run in feed_rows:
            where = "; ".join(f"{items[net]['at']} ({items[net]['x']:g}, {items[net]['y']:g})" for net in SUPPLIES)
            out.append(f"{feed:14} {label:7} {items['VDD']['pct']:6.3f} {items['VSS']['pct']:6.3f}  {where}  {run}")
    out.append("")
    out.append("Bumps to the worst cell of each partition (%), against 3%: top is the top's drop at the")
    out.append("pins of the partition's worst instance, own the partition's own run, bound the top's")
    out.append("worst drop anywhere plus own, fed the top's drop at each instance's pins plus its own")
    out.append("drop fed at its crossings alone")
    out.append(f"{'variant':10} {'grade':7} {'partition':10} {'rail':4} {'instance':8} {'top':>5} {'own':>5} "
               f"{'sum':>5} {'bound':>5} {'fed':>5}  own worst at")
    for variant, label, master, net, instance, top, own_pct, total, bound, feeding, at in sums:
        worst = max(total, bound, feeding or 0.0)
        verdict = "within 3%" if worst <= 3.0 else "OVER 3%"
        feeding = f"{feeding:5.3f}" if feeding != "" else "    -"
        out.append(f"{variant:10} {label:7} {master:10} {net:4} {instance:8} {top:5.3f} {own_pct:5.3f} "
                   f"{total:5.3f} {bound:5.3f} {feeding}  {at}  {verdict}")
    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    if failures:
        print(f"report: {failures} runs or partition reports missing or unread")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    points = commands.add_parser("crossings", help="crossing points of the top's straps per partition")
    points.add_argument("def_file", metavar="DEF")
    points.add_argument("--lef", action="append", required=True, metavar="MASTER=LEF")
    points.add_argument("--out", required=True)
    points.add_argument("--pin-share", type=float, default=0.95,
                        help="share of routed pins of an instance that must meet a wire")
    points.set_defaults(run=crossings)

    config = commands.add_parser("config", help="a sign-off configuration with other partition views")
    config.add_argument("base")
    config.add_argument("--lef", action="append", metavar="MASTER=LEF")
    config.add_argument("--report", action="append", metavar="MASTER=REPORT",
                        help="the partition's own sign-off report to take its power from")
    config.add_argument("--gds", action="append", metavar="MASTER=GDS")
    config.add_argument("--sources", metavar="POINTS", help="feed the supplies at these points instead")
    config.add_argument("--source-layer", default="M5")
    config.add_argument("--out", required=True)
    config.set_defaults(run=configuration)

    taken = commands.add_parser("snapshot", help="take a partition's sign-off report into the study")
    taken.add_argument("--report", required=True)
    taken.add_argument("--gds", required=True, help="the partition's GDS, as the top's run reads it")
    taken.add_argument("--out", required=True)
    taken.set_defaults(run=snapshot)

    table = commands.add_parser("report", help="the table of the study's runs")
    table.add_argument("--runs", default="build/signoff")
    table.add_argument("--partition-runs", help="the partitions' own runs, if not beside the others")
    table.add_argument("--variants", nargs="+", required=True)
    table.add_argument("--grades", nargs="+", required=True, metavar="SUFFIX=LABEL")
    table.add_argument("--instances", nargs="+", required=True, metavar="INSTANCE=MASTER.ORIENT")
    table.add_argument("--feeds", nargs="*", metavar="MASTER.ORIENT",
                       help="partition runs fed at the crossings of the instances so placed")
    table.add_argument("--feed-variant", default="crossings")
    table.add_argument("--out")
    table.set_defaults(run=report)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
