"""Writes the testbench inputs and expected rewrites of every run into tests/cases/RUN/."""

import argparse
import random
from pathlib import Path

import hes_model as m

LANES = m.LANES
UNLIMITED = 0xFFFFFFFF

# operation kinds of ops.hex
OP_END = 0
OP_COMMAND = 1
OP_RELEASE = 2
OP_DRAIN = 3
OP_WAIT = 4
OP_HOOK = 5
OP_STOP = 6
OP_WINDOW = 7

# flags of ops.hex
FLAG_BUMP = 1
FLAG_CHECK = 2
FLAG_TIME_BASE = 4
FLAG_TIME_CHECK = 8
FLAG_BALANCE = 16

# hooks, written out in the testbench
HOOK_BEAT_RESET = 1
HOOK_CORE_RESET_COMMAND = 2
HOOK_FABRIC_RESET_COMMAND = 3
HOOK_FABRIC_RESET_CLEAR = 4
HOOK_BOTH_RESETS = 5
HOOK_AHB_CORNERS = 6
HOOK_ORDER = 7

# rows of params.hex
PARAM_DESC_COUNT = 0
PARAM_ROW_COUNT = 4
PARAM_OP_COUNT = 8
PARAM_WATCHDOG = 9
PARAM_RATE_WINDOW = 10
PARAM_RATE_SKIP = 11
PARAM_GAP_LANES = 12
PARAM_GAP_BOUND = 13
PARAMS = 16

# A request waits at most 127 cycles plus four grants at one bank (Guayas-HES
# interface, "Latency and rate"), and one more cycle if it was granted just
# before. A header WRITE also waits for the list reads of older lookups, a few
# cycles with no list conflict. The busy poll and the two synchronizers add
# about two hclk cycles of jitter to the measured time.
TABLE_WAIT_BOUND = 127 + 4 + 1 + 4 + 6

# Between two rewrites of a lane whose next request is already queued
GAP_BOUND = 127 + 4 + 4

# descriptors a lane needs to take its 16-bit counters past saturation
SATURATING_COUNT = 65600

# The workload's power window in clk cycles, from its first descriptor taken to its last
# rewrite beat, as its run prints it (FIGURE traffic_window_cycles): 1,200 descriptors a
# lane at one every two cycles, and 17 cycles to the last beat. The windows of half_load
# and idle have this length, so that the power report can compare the three loads.
WINDOW_CYCLES = 2415


def hexrow(value, bits):
    return f"{value:0{bits // 4}x}"


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(f"{name}:{seed}")
        self.tables = m.Tables()
        self.ops = []
        self.descriptors = [[] for _ in range(LANES)]
        self.params = [0] * PARAMS
        self.params[PARAM_WATCHDOG] = 60000
        self.version = 0
        self.version_states = []
        # per lane: (indices, first version, last version or None)
        self.periods = [[] for _ in range(LANES)]
        self.regions = [(0, 0)] * LANES
        self.released = [[] for _ in range(LANES)]
        self.traffic_open = [False] * LANES
        self.counters_known = True

    # descriptors

    def add_descriptors(self, lane, policies, count, gaps=(0,), traffic_class=None):
        """Appends count descriptors; the next release plays them unless told otherwise."""
        first = len(self.descriptors[lane])
        self.regions[lane] = (first, count)
        for _ in range(count):
            descriptor = m.Descriptor(
                policy=self.rng.choice(policies),
                traffic_class=self.rng.randrange(4) if traffic_class is None else traffic_class,
                next_header=self.rng.choice([4, 6, 17, 41, 58, self.rng.randrange(256)]),
                payload_length=self.rng.choice([0, 40, 1480, 0xFFFF, self.rng.randrange(65536)]),
                flow_label=self.rng.randrange(1 << 20),
                hop_limit=self.rng.randrange(256),
            )
            self.descriptors[lane].append((self.rng.choice(gaps), descriptor))
        return first, count

    # operations

    def op(self, kind, flags=0, words=0, arg=0, arg2=0, arg3=0, data=None, expect=None):
        data = data or []
        expect = expect or []
        value = kind | flags << 8 | words << 16 | arg << 32 | arg2 << 64 | arg3 << 96
        value |= m.join32(data) << 128
        value |= m.join32(expect) << 384
        self.ops.append(value)

    def any_traffic(self):
        return any(self.traffic_open) or any(self.released)

    def command(self, cmd, data=(), result=0, check=False, bump=False, flags=0, arg3=0):
        """A table command. One that changes an entry starts a new table version, unless
        traffic is running and it changes no lookup of the run."""
        changes = (cmd & 7) in (m.OP_WRITE, m.OP_CLEAR) and result != m.RESULT_REFUSED
        before = None
        if changes and not bump:
            if self.any_traffic():
                before = self.tables.copy()
            else:
                bump = True
        if bump:
            self.bump()
        got, rdata = self.tables.command(cmd, list(data) + [0] * (8 - len(data)))
        assert got == result, f"{self.name}: command {cmd:#x} gives {got}, not {result}"
        if before is not None:
            self.assert_unchanged(before, cmd)
        flags |= (FLAG_CHECK if check else 0) | (FLAG_BUMP if bump else 0)
        if check:
            assert rdata is not None
        self.op(OP_COMMAND, flags, len(data), cmd, result, arg3, list(data), rdata)
        return rdata

    def bump(self):
        """Closes the current table version; the tables change after this."""
        self.version_states.append(self.tables.copy())
        self.version += 1

    def assert_unchanged(self, before, cmd):
        for lane in range(LANES):
            for _, descriptor in self.descriptors[lane]:
                try:
                    old = before.lookup(lane, descriptor)
                except ValueError:
                    continue
                new = self.tables.lookup(lane, descriptor)
                assert (old.beat0, old.beat1) == (new.beat0, new.beat1), (
                    f"{self.name}: command {cmd:#x} during traffic changes policy "
                    f"{descriptor.policy} on lane {lane} but does not bump the version"
                )

    def write_header(self, policy, header, mask=0, **kwargs):
        cmd = m.command_word(m.OP_WRITE, m.TABLE_HEADER, index=policy, mask=mask)
        return self.command(cmd, m.words32(header.data(), 2), **kwargs)

    def write_list(self, address, usids, **kwargs):
        cmd = m.command_word(m.OP_WRITE, m.TABLE_LIST, index=address)
        return self.command(cmd, m.words32(m.list_word(usids), 8), **kwargs)

    def write_template(self, lane, index, word, **kwargs):
        cmd = m.command_word(m.OP_WRITE, m.TABLE_TEMPLATE, lane=lane, index=index)
        return self.command(cmd, m.words32(word, 4), **kwargs)

    def read(self, table, index, lane=0, result=0):
        cmd = m.command_word(m.OP_READ, table, lane=lane, index=index)
        return self.command(cmd, result=result, check=True)

    def clear(self, table, lane=0, bump=False):
        self.command(m.command_word(m.OP_CLEAR, table, lane=lane), bump=bump)

    def snapshot(self, table, lane=0):
        check = self.counters_known
        return self.command(m.command_word(m.OP_SNAPSHOT, table, lane=lane), check=check)

    def snapshot_balance(self, lane):
        """A lane SNAPSHOT under traffic whose lookups all end with status 3 or 4: rewrites
        less bad length less overflow stays at the value the model holds now."""
        assert self.counters_known
        counters = self.tables.counters
        balance = (counters.rewrites[lane] - counters.bad_length[lane] - counters.overflow[lane]) & 0xFFFF
        cmd = m.command_word(m.OP_SNAPSHOT, m.TABLE_TEMPLATE, lane=lane)
        self.op(OP_COMMAND, FLAG_BALANCE, 0, cmd, 0, 0, [], [balance])

    def config(self, weights=(0, 2, 4, 6), port_weight=1, shift=2):
        value = sum(w << (3 * c) for c, w in enumerate(weights)) | port_weight << 12 | shift << 16
        self.command(m.command_word(m.OP_CONFIG), [value])

    def release(self, lanes, count=UNLIMITED, region=None):
        """Offer count descriptors of region (first, length) in turn, from its start."""
        for lane in lanes:
            first, length = region if region is not None else self.regions[lane]
            self.op(OP_RELEASE, arg=1 << lane, arg2=count, arg3=first | length << 16)
            if count == UNLIMITED:
                indices = list(range(first, first + length))
                self.traffic_open[lane] = True
                self.counters_known = False
            else:
                indices = [first + k % length for k in range(count)]
                self.released[lane].extend(indices)
            self.periods[lane].append([set(indices), self.version, None])

    def stop(self):
        self.op(OP_STOP)

    def window(self, cycles=0, at_edge=False):
        """The power window: from the next descriptor taken, or with at_edge from the edge at
        which one could first be taken, for cycles cycles, or with none to the last rewrite
        beat before the next drain ends."""
        self.op(OP_WINDOW, arg=cycles, arg2=int(at_edge))

    def drain(self, limit=20000):
        self.op(OP_DRAIN, arg=limit)
        for lane in range(LANES):
            for period in self.periods[lane]:
                if period[2] is None:
                    period[2] = self.version
            if self.counters_known:
                lookups = {}
                for index in self.released[lane]:
                    if index not in lookups:
                        descriptor = self.descriptors[lane][index][1]
                        seen = {
                            (r.status, r.ecc)
                            for r in (
                                self.version_table(v).lookup(lane, descriptor)
                                for v in self.versions_of(lane, index)
                            )
                        }
                        if len(seen) != 1:
                            self.counters_known = False
                            break
                        lookups[index] = self.tables.lookup(lane, descriptor)
                    self.tables.counters.count(lane, lookups[index])
            self.released[lane] = []
            self.traffic_open[lane] = False

    def wait(self, cycles):
        self.op(OP_WAIT, arg=cycles)

    def hook(self, number, arg=0, arg2=0, arg3=0, data=None, expect=None, bump=False, words=0):
        flags = FLAG_BUMP if bump else 0
        if bump:
            self.bump()
        self.op(OP_HOOK, flags, words, number, arg, arg2 | arg3 << 16, data, expect)

    def close_traffic(self):
        """Both resets end all traffic, and the tables are unknown after them."""
        for lane in range(LANES):
            for period in self.periods[lane]:
                if period[2] is None:
                    period[2] = self.version
        self.traffic_open = [False] * LANES
        self.released = [[] for _ in range(LANES)]
        self.counters_known = False

    def core_reset(self):
        """The core reset clears the counters and loses lookups in flight."""
        self.tables.counters = m.Counters()
        self.counters_known = False

    # expected rewrites

    def version_table(self, version):
        if version < len(self.version_states):
            return self.version_states[version]
        return self.tables

    def versions_of(self, lane, index):
        versions = set()
        for indices, first, last in self.periods[lane]:
            if index in indices:
                last = self.version if last is None else last
                versions.update(range(first, last + 1))
        return sorted(versions)

    def expectation_rows(self, lane):
        rows = []
        for index, (_, descriptor) in enumerate(self.descriptors[lane]):
            previous = None
            for version in self.versions_of(lane, index):
                try:
                    result = self.version_table(version).lookup(lane, descriptor)
                except ValueError as error:
                    raise ValueError(f"{self.name}: lane {lane} descriptor {index}: {error}")
                beats = (result.beat0, result.beat1)
                if beats != previous:
                    rows.append(index << 528 | version << 512 | result.beat1 << 256 | result.beat0)
                    previous = beats
        return rows

    def write(self, root, command_line):
        self.op(OP_END)
        folder = Path(root) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        banner = f"// Generated by {command_line}; do not edit\n"

        def put(name, rows, bits):
            text = banner + "".join(hexrow(row, bits) + "\n" for row in rows)
            (folder / name).write_text(text)

        for lane in range(LANES):
            rows = self.expectation_rows(lane)
            put(f"expect{lane}.hex", rows, 544)
            put(f"desc{lane}.hex", [gap << 64 | d.word() for gap, d in self.descriptors[lane]], 72)
            self.params[PARAM_DESC_COUNT + lane] = len(self.descriptors[lane])
            self.params[PARAM_ROW_COUNT + lane] = len(rows)
        self.params[PARAM_OP_COUNT] = len(self.ops)
        put("ops.hex", self.ops, 640)
        put("params.hex", self.params, 32)


# table contents

def random_template(rng):
    blocks = tuple(0x20010000 | rng.randrange(1 << 16) for _ in range(3))
    word = m.Template(blocks=blocks, flags=rng.randrange(256), tag=rng.randrange(1 << 16)).word()
    return word | rng.randrange(256) << 120


def random_usids(rng):
    return [rng.randrange(1 << 16) for _ in range(m.LIST_DEPTH)]


def random_change_map(rng, length, carriers):
    """A change map that packs length uSIDs into the given number of carriers or fewer."""
    for _ in range(100):
        changes = rng.randrange(0, 3)
        positions = rng.sample(range(1, max(length, 2)), min(changes, max(length - 1, 0)))
        change_map = sum(1 << (i - 1) for i in positions if i < length)
        change_map |= rng.randrange(1 << 15) & ~((1 << max(length - 1, 0)) - 1) & 0x7FFF
        status, packed = m.pack([0] * 16, length, change_map, (0, 0, 0))
        if status == m.STATUS_OK and len(packed) <= carriers:
            return change_map
    return 0


def random_header(rng, list_address, template, length=None):
    if length is None:
        length = rng.randrange(1, m.LIST_DEPTH + 1)
    return m.Header(
        valid=1,
        list_address=list_address,
        length=length,
        change_map=random_change_map(rng, length, 3),
        template=template,
    )


def error_header(rng, list_address, template, kind):
    if kind == m.STATUS_INVALID:
        return m.Header(valid=0, list_address=list_address, length=5, template=template)
    if kind == m.STATUS_BAD_LENGTH:
        return m.Header(valid=1, list_address=list_address, length=rng.choice([0, 17, 31]),
                        template=template)
    return m.Header(valid=1, list_address=list_address, length=16, change_map=0b100,
                    template=template)


def pick(rng, count, choices, taken):
    chosen = []
    while len(chosen) < count:
        value = rng.choice(choices)
        if value not in taken:
            taken.add(value)
            chosen.append(value)
    return chosen


class Pool:
    """Policies with their lists and templates, kept apart by bank where asked."""

    def __init__(self, case):
        self.case = case
        self.rng = case.rng
        self.policies = set()
        self.lists = set()
        self.templates = [set() for _ in range(LANES)]
        self.template_of = {}

    def policy(self, bank=None):
        choices = [p for p in range(m.POLICIES) if bank is None or p % 4 == bank]
        return pick(self.rng, 1, choices, self.policies)[0]

    def list_address(self, pair=None):
        choices = [a for a in range(m.LISTS) if pair is None or a % 4 == pair]
        return pick(self.rng, 1, choices, self.lists)[0]

    def templates_everywhere(self, count):
        """Template indices written on every lane, so any lane may use any policy."""
        indices = pick(self.rng, count, range(m.TEMPLATES), set())
        for lane in range(LANES):
            for index in indices:
                self.case.write_template(lane, index, random_template(self.rng))
                self.templates[lane].add(index)
        return indices

    def add(self, bank=None, pair=None, templates=None, header=None, mask=0, error=None,
            policy=None, address=None):
        policy = self.policy(bank) if policy is None else policy
        address = self.list_address(pair) if address is None else address
        self.policies.add(policy)
        self.lists.add(address)
        template = self.rng.choice(templates)
        self.case.write_list(address, random_usids(self.rng))
        if header is None:
            if error is None:
                header = random_header(self.rng, address, template)
            else:
                header = error_header(self.rng, address, template, error)
        self.case.write_header(policy, header, mask=mask)
        return policy


class OrderProbe:
    """Descriptors that meet at one header bank ("header") or one list pair ("list") and
    nowhere else, or at both stages ("lookup"), with the order in which they must come
    out."""

    def __init__(self, case, pool, templates):
        self.case = case
        self.pool = pool
        self.templates = templates
        self.policies = {}

    def policy(self, stage, place, lane):
        key = (stage, place, lane)
        if key not in self.policies:
            bank, pair = (place, lane) if stage == "header" else (lane, place)
            self.policies[key] = self.pool.add(bank=bank, pair=pair, templates=self.templates)
        return self.policies[key]

    def lookup_policy(self, bank, pair, lane):
        key = ("lookup", bank, pair, lane)
        if key not in self.policies:
            self.policies[key] = self.pool.add(bank=bank, pair=pair, templates=self.templates)
        return self.policies[key]

    def offer(self, policies, plan):
        """Descriptors of each lane's policy as plan gives them, (lane, take, class) each."""
        case = self.case
        requests = []
        for lane, (start, classes) in plan.items():
            first = len(case.descriptors[lane])
            take = start
            for k, traffic_class in enumerate(classes):
                gap = start if k == 0 else case.rng.choice((1, 1, 2))
                take += gap + 1 if k else 0
                case.add_descriptors(lane, [policies[lane]], 1, gaps=(gap,),
                                     traffic_class=traffic_class)
                requests.append((lane, take, traffic_class))
            case.regions[lane] = (first, len(classes))
        return requests

    def check(self, order, plan):
        case = self.case
        base = min(take for _, take, _ in order)
        lanes = sum(request[0] << (2 * k) for k, request in enumerate(order))
        takes = sum((request[1] - base) << (8 * k) for k, request in enumerate(order))
        for lane, (_, classes) in plan.items():
            case.release((lane,), len(classes))
        case.hook(HOOK_ORDER, arg=len(order), data=m.words32(lanes, 8),
                  expect=m.words32(takes, 8))
        case.drain()

    def run(self, stage, plan, weights, shift):
        """plan maps a lane to (idle cycles before its first descriptor, its classes)."""
        place = self.case.rng.randrange(4)
        policies = {lane: self.policy(stage, place, lane) for lane in plan}
        requests = self.offer(policies, plan)
        self.check(m.grant_order(requests, weights, shift), plan)

    def run_lookups(self, pair, banks, plan, weights, shift):
        """All lanes read one list pair, each from its own header bank in banks."""
        policies = {lane: self.lookup_policy(banks[lane], pair, lane) for lane in plan}
        requests = self.offer(policies, plan)
        lookups = [(lane, take, traffic_class, banks[lane], pair)
                   for lane, take, traffic_class in requests]
        order = m.lookup_order(lookups, weights, shift)
        self.check([(lane, take, traffic_class) for lane, take, traffic_class, _, _ in order], plan)


# runs

def conflict_free_tables(case, gap):
    """Each lane on a header bank and a list pair of its own, with 256 descriptors a lane."""
    pool = Pool(case)
    templates = pool.templates_everywhere(4)
    for lane in range(LANES):
        policies = [pool.add(bank=lane, pair=lane, templates=templates) for _ in range(14)]
        policies.append(pool.add(bank=lane, pair=lane, templates=templates, error=m.STATUS_INVALID))
        policies.append(pool.add(bank=lane, pair=lane, templates=templates,
                                 error=m.STATUS_OVERFLOW))
        case.add_descriptors(lane, policies, 256, gaps=(gap,))


def conflict_free_traffic(case, gap, count, window):
    """count descriptors a lane over the tables above, inside a power window of window cycles
    (0: to the last rewrite beat)."""
    conflict_free_tables(case, gap)
    case.window(window)
    case.release(range(LANES), count)
    case.drain()
    case.snapshot(m.TABLE_HEADER)
    for lane in range(LANES):
        case.snapshot(m.TABLE_TEMPLATE, lane)


def workload(seed):
    """Conflict-free traffic at full rate, the figures and the activity for power."""
    case = Case("workload", seed)
    case.params[PARAM_RATE_WINDOW] = 2000
    case.params[PARAM_RATE_SKIP] = 100
    conflict_free_traffic(case, 0, 1200, 0)
    return case


def half_load(seed):
    """The workload at half its descriptor rate, in a window as long as the workload's, for power."""
    case = Case("half_load", seed)
    # Drawn from the workload's seed, so that the tables and descriptors are the workload's.
    case.rng = random.Random(f"workload:{seed}")
    # A port takes a descriptor at most every other cycle, so three idle cycles before
    # each one halve the workload's rate. 600 descriptors a lane end 2 cycles before
    # the window does, and the bench fails if any falls outside it.
    conflict_free_traffic(case, 3, 600, WINDOW_CYCLES)
    return case


def idle(seed):
    """The workload's table set-up, then a window as long as the workload's with no descriptor, for power."""
    case = Case("idle", seed)
    case.rng = random.Random(f"workload:{seed}")
    conflict_free_tables(case, 0)
    # The descriptors are drawn only so that the tables come out as the workload's.
    case.descriptors = [[] for _ in range(LANES)]
    case.window(WINDOW_CYCLES, at_edge=True)
    case.drain()
    return case


def conflicts(seed):
    """Bank and list-pair conflicts with table writes in the middle (design review R1, R2)."""
    case = Case("conflicts", seed)
    pool = Pool(case)
    rng = case.rng
    templates = pool.templates_everywhere(3)
    hot = pool.add(policy=0x2C5, address=0x1A6, templates=templates)
    bank1 = [pool.add(bank=1, pair=pair, templates=templates) for pair in (0, 1, 3)]
    bank3 = pool.add(bank=3, pair=1, templates=templates)
    pair3 = [pool.add(bank=bank, pair=3, templates=templates) for bank in (0, 2)]
    pair0 = [pool.add(bank=bank, pair=0, templates=templates) for bank in (0, 1, 2)]
    bank2 = pool.add(bank=2, pair=2, templates=templates)
    spread = [pool.add(bank=b % 4, pair=(b * 3) % 4, templates=templates) for b in range(8)]
    spread.append(pool.add(templates=templates, error=m.STATUS_INVALID))
    spread.append(pool.add(templates=templates, error=m.STATUS_BAD_LENGTH))

    def busy_table_port(bank):
        case.write_header(pool.policy(bank), random_header(rng, 0, rng.choice(templates)))
        case.write_list(pool.list_address(), random_usids(rng))

    phases = [
        [[hot]] * 4,
        [[bank1[0]], [bank1[1]], [bank1[2]], [bank3]],
        [[pair3[0]], [pair3[1]], [bank2], [bank3]],
        [[pair0[0]], [pair0[1]], [pair0[2]], [bank3]],
    ]
    for number, phase in enumerate(phases):
        for lane in range(LANES):
            case.add_descriptors(lane, phase[lane], 24)
        case.release(range(LANES), 24)
        busy_table_port(number % 4 if number else 1)
        case.drain()

    # lane 1 alternates a conflicting and a free bank, so a late response meets an early one
    case.add_descriptors(0, [bank1[0]], 40)
    start = len(case.descriptors[1])
    for _ in range(20):
        case.add_descriptors(1, [bank1[1]], 1)
        case.add_descriptors(1, [bank2], 1)
    case.regions[1] = (start, 40)
    case.add_descriptors(2, [bank1[2], hot], 40)
    case.add_descriptors(3, [hot, bank3], 40)
    case.release(range(LANES), 40)
    busy_table_port(1)
    case.drain()

    for lane in range(LANES):
        case.add_descriptors(lane, spread + [hot] + bank1 + pair0 + pair3, 160, gaps=(0, 0, 0, 1, 3))
    case.release(range(LANES), 160)
    for bank in range(4):
        busy_table_port(bank)
    case.write_template(2, pick(rng, 1, range(256), set(templates))[0], random_template(rng))
    case.read(m.TABLE_HEADER, hot)
    case.read(m.TABLE_LIST, 0x1A6)
    case.read(m.TABLE_TEMPLATE, templates[0], lane=3)
    case.drain()
    case.snapshot(m.TABLE_LIST)
    for lane in range(LANES):
        case.snapshot(m.TABLE_TEMPLATE, lane)
    return case


def updates(seed):
    """Clears, rewrites and read-back of every table, and policy changes at full traffic
    (design review R3, R4)."""
    case = Case("updates", seed)
    rng = case.rng
    pool = Pool(case)

    # every table cleared, then written twice and read back
    case.clear(m.TABLE_HEADER)
    case.clear(m.TABLE_LIST)
    for lane in range(LANES):
        case.clear(m.TABLE_TEMPLATE, lane)
    for index in (0, 0x2C5, 1023):
        case.read(m.TABLE_HEADER, index)
        case.read(m.TABLE_LIST, index)
    for lane in range(LANES):
        case.read(m.TABLE_TEMPLATE, rng.randrange(256), lane=lane)

    # entry 0 and one entry for each address bit, all different, in every table
    walk = [0] + [1 << bit for bit in range(10)]
    for index in walk:
        case.write_header(index, random_header(rng, index, rng.randrange(256)))
        case.write_list(index, random_usids(rng))
    for lane in range(LANES):
        for index in walk[:9]:
            case.write_template(lane, index, random_template(rng))
    for index in walk:
        case.read(m.TABLE_HEADER, index)
        case.read(m.TABLE_LIST, index)
    for lane in range(LANES):
        for index in walk[:9]:
            case.read(m.TABLE_TEMPLATE, index, lane=lane)
    pool.policies.update(walk)
    pool.lists.update(walk)

    for lane in range(LANES):
        case.add_descriptors(lane, [0x2C5, 0x025, rng.randrange(1024)], 6)
    case.release(range(LANES), 6)
    case.drain()

    first = m.Header(valid=1, list_address=0x1FF, length=16, change_map=0x7FFF, template=0xFF)
    second = m.Header(valid=1, list_address=0x059, length=3, template=0x10)
    case.write_header(0x2C5, first)
    case.read(m.TABLE_HEADER, 0x2C5)
    case.write_header(0x2C5, second)
    case.read(m.TABLE_HEADER, 0x2C5)
    case.write_list(0x1A6, [0xFFFF] * 16)
    case.write_list(0x1A6, [0x1234 + i for i in range(16)])
    case.read(m.TABLE_LIST, 0x1A6)
    for lane in range(LANES):
        case.write_template(lane, 0x10, (1 << 128) - 1)
        case.write_template(lane, 0x10, random_template(rng))
        case.read(m.TABLE_TEMPLATE, 0x10, lane=lane)
    pool.policies.add(0x2C5)
    pool.lists.update({0x1A6, 0x059, 0x1FF})

    # traffic policies
    templates = pool.templates_everywhere(3)
    policies = [pool.add(templates=templates) for _ in range(10)]
    policies.append(pool.add(policy=0x025, address=0x1B6, templates=templates))
    for lane in range(LANES):
        case.add_descriptors(lane, policies, 128)
    case.release(range(LANES))
    case.wait(40)

    # new list at an unused address, then the header
    for policy in rng.sample(policies[:-1], 4):
        address = pool.list_address()
        case.write_list(address, random_usids(rng))
        case.write_header(policy, random_header(rng, address, rng.choice(templates)), bump=True)
        case.wait(rng.randrange(20))

    # header emptied first, then its list reused in place, then the header again
    victim = 0x025
    case.write_header(victim, m.Header(valid=0, list_address=0, length=0), bump=True)
    case.write_list(0x1B6, random_usids(rng))
    case.write_header(victim, random_header(rng, 0x1B6, templates[1], length=12), bump=True)

    # a template in use, then read-back under traffic
    case.write_template(1, templates[0], random_template(rng), bump=True)
    case.read(m.TABLE_HEADER, victim)
    case.read(m.TABLE_LIST, 0x1B6)
    case.read(m.TABLE_TEMPLATE, templates[0], lane=1)
    case.wait(60)

    # whole tables cleared under traffic, headers before lists
    case.clear(m.TABLE_HEADER, bump=True)
    case.wait(30)
    case.clear(m.TABLE_LIST)
    case.wait(30)
    case.stop()
    case.drain()

    # A template CLEAR writes the lane's staging register into every entry, so it
    # must zero that register first. The clears at the start of this run meet it
    # still zero from reset, so here each one follows a command that loads it: a
    # WRITE, a READ of a written entry and a SNAPSHOT of the lane's counters.
    for lane in range(LANES):
        first, second = rng.sample(range(1, 255), 2)
        case.write_template(lane, first, random_template(rng))
        case.write_template(lane, second, random_template(rng))
        case.clear(m.TABLE_TEMPLATE, lane)
        for index in (0, second, 255):
            case.read(m.TABLE_TEMPLATE, index, lane=lane)

        case.write_template(lane, first, random_template(rng))
        case.write_template(lane, second, random_template(rng))
        case.read(m.TABLE_TEMPLATE, first, lane=lane)
        case.clear(m.TABLE_TEMPLATE, lane)
        case.read(m.TABLE_TEMPLATE, second, lane=lane)

        case.snapshot(m.TABLE_TEMPLATE, lane)
        case.clear(m.TABLE_TEMPLATE, lane)
        case.read(m.TABLE_TEMPLATE, first, lane=lane)
    return case


def ecc(seed):
    """Check-bit errors through the CMD mask, READ results and counters (design review R9)."""
    case = Case("ecc", seed)
    rng = case.rng
    pool = Pool(case)
    templates = pool.templates_everywhere(2)
    clean = [pool.add(templates=templates) for _ in range(2)]
    single = [pool.add(templates=templates, mask=1 << bit) for bit in range(7)]
    double_masks = [0b0000011, 0b1000001, 0b0100100]
    double = [pool.add(templates=templates, mask=mask) for mask in double_masks]
    invalid = pool.add(templates=templates, error=m.STATUS_INVALID)
    everything = clean + single + double + [invalid]
    for lane in range(LANES):
        case.add_descriptors(lane, everything, 30, gaps=(0, 1, 2))
    case.release(range(LANES), 30)
    case.drain()
    case.snapshot(m.TABLE_HEADER)

    for policy in single:
        case.read(m.TABLE_HEADER, policy)
    for policy in double:
        case.read(m.TABLE_HEADER, policy, result=m.RESULT_UNCORRECTABLE)

    # the READ must not have mended anything
    for lane in range(LANES):
        case.add_descriptors(lane, double, 6)
    case.release(range(LANES), 6)
    case.drain()

    # a whole-word write without the mask cleans the entry
    for policy in double + single[:2]:
        entry = case.tables.headers[policy]
        header = m.Header.from_data(m.decode_header(entry)[1])
        case.write_header(policy, header, bump=True)
    for policy in double:
        case.read(m.TABLE_HEADER, policy)
    for lane in range(LANES):
        case.add_descriptors(lane, double + single[:2], 12)
    case.release(range(LANES), 12)
    case.drain()
    for lane in range(LANES):
        case.snapshot(m.TABLE_TEMPLATE, lane)

    # READs of good headers while lookups of double errors keep every bank busy
    busy = [pool.add(bank=bank, templates=templates, mask=0b1100000 >> bank) for bank in range(4)]
    good = [pool.add(bank=bank, templates=templates, mask=bank and 1 << bank) for bank in range(4)]
    for lane in range(LANES):
        case.add_descriptors(lane, busy, 300)
    case.release(range(LANES), 300)
    for _ in range(3):
        for policy in good:
            case.read(m.TABLE_HEADER, policy)
    case.drain()

    # In each bank, masks whose syndrome is a column with odd parity make the
    # decoder invert that data bit, and each check bit with c6 is a double error
    for bank in range(4):
        policy = pool.policy(bank)
        header = random_header(rng, pool.list_address(), templates[0])
        for column in m.COLUMNS:
            case.write_header(policy, header, mask=column | (1 - m.parity(column)) << 6)
            case.read(m.TABLE_HEADER, policy)
        for bit in range(6):
            case.write_header(policy, header, mask=1 << bit | 1 << 6)
            case.read(m.TABLE_HEADER, policy, result=m.RESULT_UNCORRECTABLE)
    return case


def packing(seed):
    """Every packing rule and status code on every lane."""
    case = Case("packing", seed)
    rng = case.rng
    pool = Pool(case)
    templates = pool.templates_everywhere(4)

    def bits(*usids):
        return sum(1 << (i - 1) for i in usids)

    shapes = [
        (8, bits(3)),
        (1, 0),
        (6, 0),
        (7, 0),
        (12, 0),
        (13, 0),
        (16, 0),
        (16, bits(6, 12)),
        (13, bits(9)),
        (8, bits(6)),
        (3, bits(1, 2)),
        (4, bits(2, 3)),
        (3, bits(3, 7, 15)),
        (16, bits(3)),
        (4, bits(1, 2, 3)),
        (14, bits(1, 8)),
        (0, 0),
        (17, 0),
        (31, bits(1, 2, 3)),
    ]
    policies = []
    for length, change_map in shapes:
        address = pool.list_address()
        header = m.Header(valid=1, list_address=address, length=length, change_map=change_map,
                          template=rng.choice(templates))
        policies.append(pool.add(templates=templates, header=header, address=address))
    policies.append(pool.add(templates=templates, error=m.STATUS_INVALID))
    invalid_bad_length = m.Header(valid=0, list_address=0, length=0, template=templates[0])
    policies.append(pool.add(templates=templates, header=invalid_bad_length, address=0))
    invalid_double = m.Header(valid=0, list_address=1, length=3, template=templates[1])
    policies.append(pool.add(templates=templates, header=invalid_double, address=1,
                             mask=0b0011000))
    policies += [pool.add(templates=templates) for _ in range(12)]

    # three carriers, with carriers 1 and 2 starting at every place they can
    for first in range(1, m.CARRIER_SLOTS + 1):
        for second in range(first + 1, first + m.CARRIER_SLOTS + 1):
            address = pool.list_address()
            length = rng.randrange(second + 1, min(m.LIST_DEPTH, second + m.CARRIER_SLOTS) + 1)
            header = m.Header(valid=1, list_address=address, length=length,
                              change_map=bits(first, second), template=rng.choice(templates))
            policies.append(pool.add(templates=templates, header=header, address=address))
    for lane in range(LANES):
        case.add_descriptors(lane, policies, 240, gaps=(0, 0, 1, 5))
    case.release(range(LANES), 240)
    case.drain()
    case.snapshot(m.TABLE_HEADER)
    for lane in range(LANES):
        case.snapshot(m.TABLE_TEMPLATE, lane)

    # Every counter but uncorrectable runs into saturation: lane 0 sees only overflows,
    # lane 1 only bad lengths, lane 2 only corrected headers and lane 3 only empty
    # entries, each on its own bank and pair. Lane 0's counters are read in the middle
    # of its traffic, where a SNAPSHOT must show each rewrite in both of its counters
    # or in neither. Its idle cycles move the rewrites against the snapshots.
    kinds = [dict(error=m.STATUS_OVERFLOW), dict(error=m.STATUS_BAD_LENGTH),
             dict(mask=1 << rng.randrange(7)), dict(error=m.STATUS_INVALID)]
    for lane in range(LANES):
        flood = [pool.add(bank=lane, pair=lane, templates=templates, **kinds[lane]) for _ in range(4)]
        case.add_descriptors(lane, flood, 16, gaps=(0, 0, 1) if lane == 0 else (0,))
    case.release(range(LANES), SATURATING_COUNT)
    case.wait(300)
    for _ in range(16):
        case.snapshot_balance(0)
        case.wait(rng.randrange(3, 40))
    case.drain(2 * SATURATING_COUNT + 10000)
    case.params[PARAM_WATCHDOG] += 2 * SATURATING_COUNT
    case.snapshot(m.TABLE_HEADER)
    for lane in range(LANES):
        case.snapshot(m.TABLE_TEMPLATE, lane)
    return case


def reset_traffic(case, per_lane, count):
    """Conflict-free policies for the reset runs: the latency stays fixed."""
    pool = Pool(case)
    templates = pool.templates_everywhere(2)
    for lane in range(LANES):
        policies = [pool.add(bank=lane, pair=lane, templates=templates) for _ in range(per_lane)]
        case.add_descriptors(lane, policies, count)
    return pool, templates


def command_hook(case, pool, number, kind, offset, templates, delay=0, pattern=0):
    """A command cut by a reset: its entry is unused by traffic and known before. After a
    fabric reset, the testbench's access pattern starts delay cycles after the rise."""
    rng = case.rng
    if kind == "list":
        address = pool.list_address()
        old = random_usids(rng)
        case.write_list(address, old)
        new = m.words32(m.list_word(random_usids(rng)), 8)
        cmd = m.command_word(m.OP_WRITE, m.TABLE_LIST, index=address)
        expect = m.words32(m.list_word(old), 8)
        case.tables.lists[address] = None
    elif kind == "header":
        policy = pool.policy()
        old = random_header(rng, pool.list_address(), templates[0])
        case.write_header(policy, old)
        new = m.words32(random_header(rng, 0x155, 0x2A).data(), 2)
        cmd = m.command_word(m.OP_WRITE, m.TABLE_HEADER, index=policy)
        expect = m.words32(old.data(), 2)
        case.tables.headers[policy] = None
    elif kind == "template":
        lane = rng.randrange(LANES)
        index = pick(rng, 1, range(256), set(templates))[0]
        old = random_template(rng)
        case.write_template(lane, index, old)
        new = m.words32(random_template(rng), 4)
        cmd = m.command_word(m.OP_WRITE, m.TABLE_TEMPLATE, lane=lane, index=index)
        expect = m.words32(old, 4)
        case.tables.templates[lane][index] = None
    else:
        address = rng.choice([a for a in sorted(pool.lists) if case.tables.lists[a] is not None])
        new = []
        cmd = m.command_word(m.OP_READ, m.TABLE_LIST, index=address)
        expect = m.words32(case.tables.lists[address], 8)
    case.hook(number, arg=cmd, arg2=offset, arg3=delay | pattern << 8, data=new, expect=expect,
              words=len(new))


def reset_core(seed):
    """Core reset alone: beat pairs, commands and the first cycle after it
    (design review R6, R7, R8)."""
    case = Case("reset_core", seed)
    pool, templates = reset_traffic(case, 6, 96)

    # the last part has gaps, so the beat pairs of the lanes are out of step
    for lane in range(LANES):
        case.descriptors[lane] += [(case.rng.choice((0, 1, 2, 4)), d)
                                   for _, d in case.descriptors[lane][:48]]
        case.regions[lane] = (0, len(case.descriptors[lane]))
    case.release(range(LANES))
    case.wait(60)
    for lane in range(2):
        case.hook(HOOK_BEAT_RESET, arg=0, arg2=lane)
        case.core_reset()
    for kind in ("list", "header", "read", "template"):
        for offset in range(0, 16, 1 if kind != "template" else 3):
            command_hook(case, pool, HOOK_CORE_RESET_COMMAND, kind, offset, templates)
            case.core_reset()

    # beat 1 on the port, then an idle cycle or either beat with the gaps above
    for offset in (1, 2, 3, 1):
        case.hook(HOOK_BEAT_RESET, arg=offset, arg2=case.rng.randrange(LANES))
        case.core_reset()
    case.stop()
    case.drain()
    return case


def reset_fabric(seed):
    """Fabric reset alone, cutting commands, and during a long CLEAR (design review R6)."""
    case = Case("reset_fabric", seed)
    rng = case.rng
    pool, templates = reset_traffic(case, 6, 96)
    case.release(range(LANES))
    case.wait(40)
    # Accesses from the first to the fourth edge after the rise, each with every
    # pattern: the first two edges are the reset window.
    for kind in ("list", "header", "read", "template"):
        for offset in range(0, 16, 1 if kind != "template" else 3):
            command_hook(case, pool, HOOK_FABRIC_RESET_COMMAND, kind, offset, templates,
                         delay=offset % 4, pattern=offset // 4)
    case.stop()
    case.drain()

    # a long CLEAR cut by the fabric reset, then at once a header WRITE
    case.hook(HOOK_FABRIC_RESET_CLEAR, arg=m.command_word(m.OP_CLEAR, m.TABLE_LIST), arg2=24,
              arg3=2, bump=True)
    case.tables.lists = [0] * m.LISTS
    policy = pool.policy(0)
    header = random_header(rng, 0x0F0, templates[1], length=9)
    case.write_header(policy, header, bump=True)
    case.read(m.TABLE_HEADER, policy)
    for lane in range(LANES):
        case.add_descriptors(lane, [policy], 8)
    case.release(range(LANES), 8)
    case.drain()

    # A DATA write (delay 2) or a CMD write (delay 1) in the first hclk cycle after the
    # fabric reset ends, with and without a command
    for kind in ("list", "read"):
        for offset, delay in ((0, 2), (5, 1)):
            command_hook(case, pool, HOOK_FABRIC_RESET_COMMAND, kind, offset, templates,
                         delay=delay)
    return case


def reset_both(seed):
    """Both resets together at their minimum lengths, in traffic and in a command."""
    case = Case("reset_both", seed)
    rng = case.rng
    for round_number in range(3):
        pool = Pool(case)
        templates = pool.templates_everywhere(2)
        if round_number == 0:
            for lane in range(LANES):
                policies = [pool.add(bank=lane, pair=lane, templates=templates) for _ in range(4)]
                case.add_descriptors(lane, policies, 64)
            saved = case.tables.copy()
            used = sorted({d.policy for lane in range(LANES) for _, d in case.descriptors[lane]})
        else:
            for policy in used:
                header = m.Header.from_data(m.decode_header(saved.headers[policy])[1])
                header.template = rng.choice(templates)
                pool.policies.add(policy)
                pool.lists.add(header.list_address)
                case.write_list(header.list_address,
                                m.list_usids(saved.lists[header.list_address]))
                case.write_header(policy, header)
        case.release(range(LANES))
        case.wait(80)

        # round 0: each reset at its own minimum; 1: released together; 2: in a command.
        # RDATA is loaded first, as it must survive the resets.
        case.read(m.TABLE_LIST, rng.choice(sorted(pool.lists)))
        address = pool.list_address()
        data = m.words32(m.list_word(random_usids(rng)), 8)
        cmd = m.command_word(m.OP_WRITE, m.TABLE_LIST, index=address)
        case.close_traffic()
        case.hook(HOOK_BOTH_RESETS, arg=cmd, arg2=round_number, data=data, words=8, bump=True)
        case.tables = m.Tables()
        case.drain()
    return case


def ahb(seed):
    """AHB-Lite protocol corners of the table port."""
    case = Case("ahb", seed)
    case.hook(HOOK_AHB_CORNERS)
    return case


def arbitration(seed):
    """Class weights and waiting age at one header bank, starvation of the low class and of
    the table port, grant order at one bank or pair and of lookups that meet at both, and a
    header change behind a busy pair (design review R4)."""
    case = Case("arbitration", seed)
    rng = case.rng
    pool = Pool(case)
    templates = pool.templates_everywhere(2)
    case.config(weights=(0, 3, 5, 7), port_weight=0, shift=3)
    lane_policies = [
        [pool.add(bank=0, pair=0, templates=templates) for _ in range(4)],
        [pool.add(bank=0, pair=1, templates=templates) for _ in range(4)],
        [pool.add(bank=0, pair=2, templates=templates) for _ in range(4)],
        [pool.add(bank=3, pair=3, templates=templates) for _ in range(4)],
    ]
    classes = (3, 3, 0, 1)
    for lane in range(LANES):
        case.add_descriptors(lane, lane_policies[lane], 128, traffic_class=classes[lane])
    case.write_header(pool.policy(0), random_header(rng, 0, templates[0]), flags=FLAG_TIME_BASE)
    case.params[PARAM_GAP_LANES] = 0b0100
    case.params[PARAM_GAP_BOUND] = GAP_BOUND
    case.release((0, 1, 3), 900)
    case.release((2,), 16)
    case.wait(300)
    case.write_header(pool.policy(0), random_header(rng, 0, templates[0]),
                      flags=FLAG_TIME_CHECK, arg3=TABLE_WAIT_BOUND)
    case.drain(6000)

    # Grant order where requests meet at one header bank or one list pair and
    # nowhere else. A list WRITE whose uSID 0 reads as reversed class weights
    # comes first, since only CONFIG may change the settings.
    probe = OrderProbe(case, pool, templates)
    weights = (1, 3, 5, 7)
    case.config(weights=weights, port_weight=1, shift=2)
    reversed_weights = sum(w << (3 * c) for c, w in enumerate(reversed(weights)))
    case.write_list(pool.list_address(), [reversed_weights] + random_usids(rng)[1:])
    for (lane_a, class_a), (lane_b, class_b) in [((0, 0), (1, 3)), ((3, 3), (2, 1)),
                                                 ((2, 2), (1, 2)), ((0, 1), (3, 1)),
                                                 ((1, 0), (2, 2))]:
        probe.run("header", {lane_a: (0, [class_a]), lane_b: (0, [class_b])}, weights, 2)

    # Each lane against a partner, with weights 7 and 6 or 7 and 7 where the lane
    # must win, and 0 and 0 or 0 and 1 where it must lose, so that any bit of its
    # class weight stuck at 0 or 1 changes the order.
    for stage in ("header", "list"):
        for class_id in range(4):
            other = (class_id + 1) % 4
            for value, must_win in ((7, True), (0, False)):
                for lane in range(LANES):
                    partner = 1 if lane == 0 else 0
                    step = (1 if must_win else 0) if lane else (0 if must_win else -1)
                    weights = [3] * 4
                    weights[class_id] = value
                    weights[other] = value - step
                    case.config(weights=tuple(weights), port_weight=1, shift=2)
                    probe.run(stage, {lane: (0, [class_id]), partner: (0, [other])}, weights, 2)

    # With shift 0 a head that lost its first cycle has age 1 and outranks a
    # request of its own weight that arrives then.
    weights = (2, 3, 2, 3)
    case.config(weights=weights, port_weight=1, shift=0)
    for stage in ("header", "list"):
        probe.run(stage, {0: (0, [0]), 3: (0, [2]), 1: (1, [0])}, weights, 0)
        probe.run(stage, {0: (0, [0]), 2: (0, [2]), 1: (1, [2])}, weights, 0)
        probe.run(stage, {0: (0, [0]), 1: (0, [2]), 2: (1, [1])}, weights, 0)
        probe.run(stage, {1: (0, [1]), 0: (0, [0]), 2: (1, [3])}, weights, 0)

    # all lanes at once, so that queues fill
    for stage in ("header", "list"):
        for _ in range(8):
            weights = tuple(rng.randrange(8) for _ in range(4))
            shift = rng.choice((0, 0, 1, 3))
            case.config(weights=weights, port_weight=rng.randrange(8), shift=shift)
            plan = {lane: (rng.randrange(2), [rng.randrange(4) for _ in range(4)])
                    for lane in range(LANES)}
            probe.run(stage, plan, weights, shift)

    # random weights, shifts, classes and queue depths
    for _ in range(16):
        weights = tuple(rng.randrange(8) for _ in range(4))
        shift = rng.randrange(4)
        case.config(weights=weights, port_weight=rng.randrange(8), shift=shift)
        lanes = rng.sample(range(LANES), rng.randrange(2, LANES + 1))
        plan = {lane: (rng.randrange(3), [rng.randrange(4) for _ in range(rng.randrange(1, 5))])
                for lane in lanes}
        probe.run(rng.choice(("header", "list")), plan, weights, shift)

    # The other lanes keep one list pair busy at a higher class, so the lookups
    # of one policy on the slow lane queue there for a long time. That policy
    # then moves to a new list and its old list is rewritten at once: the header
    # WRITE may end only after every queued lookup has read the old list.
    case.config(weights=(0, 3, 5, 7), port_weight=7, shift=3)
    for slow in (2, 0, 1, 3):
        pair = (slow + 2) % 4
        for lane in range(LANES):
            if lane != slow:
                hogs = [pool.add(bank=lane, pair=pair, templates=templates) for _ in range(2)]
                case.add_descriptors(lane, hogs, 64, traffic_class=3)
        old_address = pool.list_address(pair=pair)
        moved = pool.add(bank=slow, address=old_address, templates=templates)
        case.add_descriptors(slow, [moved], 64, traffic_class=0)
        case.release(range(LANES))
        case.wait(200)
        new_address = pool.list_address(pair=(pair + 1) % 4)
        case.write_list(new_address, random_usids(rng))
        case.write_header(moved, random_header(rng, new_address, templates[0]), bump=True)
        case.write_list(old_address, random_usids(rng), bump=True)
        case.wait(300)
        case.stop()
        case.drain(6000)

    # A lookup that lost its header bank waited in a slot of its lane's request
    # queue, and must reach its list pair with the class of its own descriptor.
    # There it meets a lookup of a third lane, granted at another bank a cycle
    # later, whose weight lies between those of the two classes that differ in
    # class bit 1. Six in a row on each lane use each of the six slots once.
    weights = (1, 3, 5, 7)
    case.config(weights=weights, port_weight=1, shift=2)
    between = {0: 1, 1: 2, 2: 1}
    pair = rng.randrange(4)
    for lane in range(LANES):
        for k in range(6):
            traffic_class = k % 3
            blocker, rival = rng.sample([other for other in range(LANES) if other != lane], 2)
            bank, rival_bank = rng.sample(range(4), 2)
            banks = {lane: bank, blocker: bank, rival: rival_bank}
            plan = {lane: (0, [traffic_class]), blocker: (0, [3]),
                    rival: (1, [between[traffic_class]])}
            probe.run_lookups(pair, banks, plan, weights, 2)

    # all lanes on that list pair, from two header banks
    for _ in range(8):
        weights = tuple(rng.randrange(8) for _ in range(4))
        shift = rng.randrange(4)
        case.config(weights=weights, port_weight=rng.randrange(8), shift=shift)
        two_banks = rng.sample(range(4), 2)
        banks = {lane: rng.choice(two_banks) for lane in range(LANES)}
        plan = {lane: (rng.randrange(3), [rng.randrange(4) for _ in range(rng.randrange(1, 5))])
                for lane in range(LANES)}
        probe.run_lookups(pair, banks, plan, weights, shift)
    return case


def mixed(seed):
    """Random traffic over every bank and pair, with policy changes, settings and reads in the
    middle of it (design review R1, R2, R4)."""
    case = Case("mixed", seed)
    rng = case.rng
    pool = Pool(case)
    templates = pool.templates_everywhere(6)
    policies = [pool.add(templates=templates) for _ in range(28)]
    policies += [pool.add(templates=templates, mask=1 << rng.randrange(7)) for _ in range(3)]
    policies += [pool.add(templates=templates, error=kind)
                 for kind in (m.STATUS_INVALID, m.STATUS_BAD_LENGTH, m.STATUS_OVERFLOW)]
    policies.append(pool.add(templates=templates, mask=0b0101000))
    for lane in range(LANES):
        case.add_descriptors(lane, policies, 512, gaps=(0, 0, 0, 0, 1, 2, 7))
    case.release(range(LANES))
    for step in range(24):
        action = step % 4
        if action == 0:
            case.config(weights=tuple(rng.randrange(8) for _ in range(4)),
                        port_weight=rng.randrange(8), shift=rng.randrange(4))
        elif action == 1:
            policy = rng.choice(policies[:28])
            address = pool.list_address()
            case.write_list(address, random_usids(rng))
            case.write_header(policy, random_header(rng, address, rng.choice(templates)),
                              bump=True)
        elif action == 2:
            case.write_template(rng.randrange(LANES), rng.choice(templates), random_template(rng),
                                bump=True)
        else:
            case.read(m.TABLE_HEADER, rng.choice(policies))
            case.read(m.TABLE_LIST, rng.choice(sorted(pool.lists)))
        case.wait(rng.randrange(10, 200))
    case.stop()
    case.drain()
    return case


RUNS = [workload, conflicts, updates, ecc, packing, reset_core, reset_fabric, reset_both, ahb,
        arbitration, mixed, half_load, idle]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", help="run names, all if none")
    args = parser.parse_args()
    command_line = f"python3 model/make_cases.py --seed {args.seed}"
    for run in RUNS:
        if args.runs and run.__name__ not in args.runs:
            continue
        case = run(args.seed)
        case.write(args.out, command_line)
        rows = sum(case.params[PARAM_ROW_COUNT:PARAM_ROW_COUNT + LANES])
        print(f"{case.name}: {len(case.ops)} operations, {rows} expected rows")


if __name__ == "__main__":
    main()
