"""Power of each level by unit, macro accesses and the registers clocked in every cycle, for power_report.py."""

import re
from collections import Counter
from pathlib import Path

# unit of each named instance, first match
UNIT_RULES = {
    "hes_lane": [
        (r"u_header\.", "header"),
        (r"u_field_store\.", "field store"),
        (r"u_table\.", "table"),
        (r"u_slot_map\.", "slot map"),
        (r"u_crossbar\.", "crossbar"),
        (r"u_output\.", "output"),
        (r"u_counters\.", "counters"),
        (r"u_template\.", "template SRAM"),
        (r"(descriptor|desc_credit|req_|reset_n)", "descriptor and request"),
    ],
    "hes_policy": [
        (r"g_header_queue\[\d+\]\.", "header queues"),
        (r"g_list_queue\[\d+\]\.u_queue\.", "list queues"),
        (r"(u_header_arbiter|u_list_arbiter)\.|header_granted\[", "arbiters"),
        (r"g_header_bank\[\d+\]\.|decoded_", "header banks with ECC"),
        (r"g_list_pair\[\d+\]\.", "list pairs"),
        (r"g_list_queue\[\d+\]\.u_response\.", "response registers"),
        (r"u_table\.", "table unit"),
        (r"u_\w+_counter\.", "counters"),
        (r"(request_|reset_n)", "request capture"),
    ],
    "guayas_hes": [
        (r"u_intake\d\.", "intake stations"),
        (r"u_output\d\.", "output stations"),
        (r"u_south_station\d\.", "south stations"),
        (r"u_table_controller\.", "table controller"),
        (r"u_ahb_port\.", "AHB port"),
        (r"(u_core_reset_sync|u_fabric_reset_sync)\.|partition_rst_n|core_in_reset|max_length", "resets and settings"),
    ],
}
COMMON_RULES = [
    (r"spare_g", "spare cells"),
    (r"(FILLER|TAP_|PHY_EDGE)", "fill and taps"),
]
PARTITION_CLOCK = "clock to the partitions"
UNASSIGNED = "unassigned"

# the kit's output pins, and the macros' read port
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

PORT, PARTITION = "(port)", "(partition)"
BUSES = {"hes_lane": "buses into the lanes", "hes_policy": "buses into the policy", PORT: "buses to the ports"}


def level_of(config):
    return config.removesuffix("_g1100")


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def named_unit(level, instance):
    for pattern, unit in UNIT_RULES[level] + COMMON_RULES:
        if re.match(pattern, instance):
            return unit
    return None


def output_ports(path):
    ports = set()
    for high, name in re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(\w+);", path.read_text(), re.M):
        ports |= {f"{name}[{bit}]" for bit in range(int(high) + 1)} if high else {name}
    return ports


def normal(counts):
    total = sum(counts.values())
    return {key: value / total for key, value in counts.items()} if total else {}


class Attribution:
    """Unit shares of every instance of one run, by name or by connectivity."""

    def __init__(self, run, partitions):
        self.run, self.level = run, level_of(run.config)
        self.partitions = set(partitions)
        self.ports = output_ports(run.folder / "layout" / "final.v")
        self.unit = {}
        for instance in run.cells:
            unit = named_unit(self.level, instance)
            if unit:
                self.unit[instance] = unit
        self.drivers = {}
        for instance, pins in run.pins.items():
            for pin, net in pins.items():
                if is_output(pin) and run.cells[instance] not in self.partitions:
                    self.drivers.setdefault(net, []).append(instance)
        self.forward_memo, self.backward_memo, self.clock_memo = {}, {}, {}

    def outputs(self, instance):
        return [net for pin, net in self.run.pins.get(instance, {}).items() if is_output(pin)]

    def inputs(self, instance):
        return [net for pin, net in self.run.pins.get(instance, {}).items() if not is_output(pin)]

    def forward(self, instance):
        """Shares of the first named cells that the output reaches, each branch on its own."""
        if instance in self.forward_memo:
            return self.forward_memo[instance]
        self.forward_memo[instance] = {}
        named, later = Counter(), []
        for net in self.outputs(instance):
            if net in self.ports:
                later.append({PORT: 1.0})
            for load, _ in self.run.loads.get(net, []):
                if load == instance:
                    continue
                if self.run.cells[load] in self.partitions:
                    later.append({f"{PARTITION} {self.run.cells[load]}": 1.0})
                elif load in self.unit:
                    named[self.unit[load]] += 1
                else:
                    later.append(None if load in self.run.clock_cells else load)
        if named:
            shares = normal(named)
        else:
            total = Counter()
            for item in later:
                for key, value in (self.forward(item) if isinstance(item, str) else item or {}).items():
                    total[key] += value
            shares = normal(total)
        self.forward_memo[instance] = shares
        return shares

    def backward(self, instance):
        """Shares of the first named cells that drive the input cone."""
        if instance in self.backward_memo:
            return self.backward_memo[instance]
        self.backward_memo[instance] = {}
        named, later = Counter(), []
        for net in self.inputs(instance):
            for driver in self.drivers.get(net, []):
                if driver in self.unit:
                    named[self.unit[driver]] += 1
                elif driver not in self.run.clock_cells:
                    later.append(driver)
        if named:
            shares = normal(named)
        else:
            total = Counter()
            for driver in later:
                for key, value in self.backward(driver).items():
                    total[key] += value
            shares = normal(total)
        self.backward_memo[instance] = shares
        return shares

    def clock_sinks(self, instance, through_gates=False):
        """Clock pins behind a clock cell by unit: registers, macros and named gates count one each."""
        if instance in self.clock_memo and not through_gates:
            return self.clock_memo[instance]
        counts = Counter()
        for net in self.outputs(instance):
            for load, _ in self.run.loads.get(net, []):
                if load == instance:
                    continue
                if self.run.cells[load] in self.partitions:
                    counts[PARTITION] += 1
                elif load in self.unit and not (through_gates and load in self.run.clock_cells):
                    counts[self.unit[load]] += 1
                elif load in self.run.clock_cells:
                    counts.update(self.clock_sinks(load, through_gates))
        if not through_gates:
            self.clock_memo[instance] = counts
        return counts

    def shares(self, instance):
        if instance in self.unit:
            return {self.unit[instance]: 1.0}
        if instance in self.run.clock_cells:
            shares = normal(self.clock_sinks(instance))
            return {(PARTITION_CLOCK if key == PARTITION else key): value for key, value in shares.items()} \
                or {UNASSIGNED: 1.0}
        shares = self.forward(instance)
        result = Counter()
        for key, value in shares.items():
            if not key.startswith("("):
                result[key] += value
            elif self.level == "guayas_hes":
                result[BUSES.get(key.split()[-1], key)] += value
            else:
                # A partition's port buffers take the unit that drives them.
                for source, part in (self.backward(instance) or {UNASSIGNED: 1.0}).items():
                    result[source] += value * part
        return dict(result) or {UNASSIGNED: 1.0}

    def check_gates(self):
        """Each named clock gate against the unit that its sinks give it: (agreed, gates, misses)."""
        agreed, gates, misses = 0, 0, []
        for instance, cell in self.run.cells.items():
            if not cell.startswith("ICG") or instance not in self.unit or self.unit[instance] == "spare cells":
                continue
            counts = self.clock_sinks(instance, through_gates=True)
            counts.pop(PARTITION, None)
            if not counts:
                continue
            gates += 1
            best = counts.most_common(1)[0][0]
            if best == self.unit[instance]:
                agreed += 1
            else:
                misses.append(f"{instance} ({self.unit[instance]}, sinks give {best})")
        return agreed, gates, misses


def units_of(run, config, partitions):
    """{unit: {group: mW}} of one run, and the attribution."""
    attribution = Attribution(run, partitions)
    table = {}
    for instance, group, dynamic, leakage, locked in run.parts:
        for unit, share in attribution.shares(instance).items():
            row = table.setdefault(unit, Counter())
            row[group] += dynamic * share
            row["leakage"] += leakage * share
            row["locked"] += locked * share
    return table, attribution


def unit_order(level, units):
    order = [unit for _, unit in UNIT_RULES[level]]
    order = list(dict.fromkeys(order)) + [*BUSES.values(), PARTITION_CLOCK, "spare cells", "fill and taps", UNASSIGNED]
    return [unit for unit in order if unit in units] + sorted(set(units) - set(order))


def macro_accesses(run, macro_cells):
    """{macro: (ce_in duty, gated clock edges per clk edge)} over the window."""
    reference = run.activity.get("clk", (0.0, 0.0))[0]
    result = {}
    for instance, cell in sorted(run.cells.items()):
        if cell not in macro_cells:
            continue
        enable = run.activity.get(f"{instance}.ce_in")
        clock = run.activity.get(f"{instance}.clk")
        if enable is None or clock is None or not reference:
            result[instance] = None
            continue
        result[instance] = (enable[1], clock[0] / reference)
    return result


def rtl_name(instance):
    """The RTL register of a flop: hierarchy kept, generate indices as [*], the bit index dropped."""
    base = instance.split("$")[0]
    base = re.sub(r"\[\d+\]$", "", base)
    parts = base.split(".")
    return ".".join([re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]] + [re.sub(r"\[\d+\]", "", parts[-1])])


def ungated_registers(run, attribution):
    """{rtl name: [flops, mW, kind]} of the flops whose clock passes no gate, kind 'enable' or 'load'."""
    gated = set()
    for gate, net in run.gates().items():
        nets, seen = [net], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in run.loads.get(net, []):
                if load in run.registers:
                    gated.add(load)
                elif load in run.clock_cells and not run.cells[load].startswith("ICG"):
                    nets += attribution.outputs(load)
    power = {instance: dynamic + leakage for instance, group, dynamic, leakage, locked in run.parts}
    result = {}
    for instance in run.registers:
        if instance in gated or instance.startswith("spare_g") or instance not in power:
            continue
        kind = "enable" if re.search(r"\$_S?DFFE", instance) else "load"
        row = result.setdefault(rtl_name(instance), [0, 0.0, kind])
        row[0] += 1
        row[1] += power[instance]
    return result


BEFORE_FIELDS = ("config", "load", "unit", "locked", "macro", "clock", "register", "combinational", "leakage",
                 "total")


def write_before(path, runs, title):
    lines = [f"# {title}",
             f"# Generated by flow/power_report.py --write-units from {len(runs)} power runs; do not edit.",
             "\t".join(BEFORE_FIELDS)]
    for (config, load), run in sorted(runs.items()):
        for unit in unit_order(level_of(config), run.units):
            row = run.units[unit]
            values = [row[group] for group in BEFORE_FIELDS[3:-1]]
            lines.append("\t".join([config, load, unit, *(f"{value:.6f}" for value in values),
                                    f"{sum(values):.6f}"]))
    Path(path).write_text("\n".join(lines) + "\n")


def read_before(path, failures):
    """{(config, load): {unit: {group: mW}}} of a committed unit table; every line must parse."""
    table = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"unit table {path}: {error}")
        return None
    header = [line for line in lines if line and not line.startswith("#")][:1]
    if header != ["\t".join(BEFORE_FIELDS)]:
        failures.append(f"unit table {path}: no header line {' '.join(BEFORE_FIELDS)}")
        return None
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#") or line == header[0]:
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(BEFORE_FIELDS):
                raise ValueError(f"{len(fields)} fields")
            values = dict(zip(BEFORE_FIELDS[3:], map(float, fields[3:])))
            if abs(sum(values[group] for group in BEFORE_FIELDS[3:-1]) - values["total"]) > 1e-5:
                raise ValueError("the groups do not add up to the total")
        except ValueError as error:
            failures.append(f"unit table {path}: line {number} can't be read ({error}): {line[:60]}")
            continue
        table.setdefault((fields[0], fields[1]), {})[fields[2]] = values
    return table
