"""Reference model of Guayas-HES: header ECC, lookup, carrier packing and rewrite beats."""

from dataclasses import dataclass, field

LIST_DEPTH = 16
LANES = 4
POLICIES = 1024
LISTS = 1024
TEMPLATES = 256

USID_BITS = 16
HEADER_DATA_BITS = 57
HEADER_DATA_MASK = (1 << HEADER_DATA_BITS) - 1
CARRIER_SLOTS = 6
MAX_CARRIERS = 3

STATUS_OK = 0
STATUS_INVALID = 1
STATUS_UNCORRECTABLE = 2
STATUS_BAD_LENGTH = 3
STATUS_OVERFLOW = 4

ECC_CLEAN = "clean"
ECC_CORRECTED = "corrected"
ECC_UNCORRECTABLE = "uncorrectable"

SRH_ROUTING_TYPE = 4
NEXT_HEADER_ROUTING = 43

# command register
OP_WRITE = 1
OP_READ = 2
OP_CLEAR = 3
OP_SNAPSHOT = 4
OP_CONFIG = 5
TABLE_HEADER = 0
TABLE_LIST = 1
TABLE_TEMPLATE = 2

RESULT_DONE = 0
RESULT_ABORTED = 1
RESULT_UNCORRECTABLE = 2
RESULT_REFUSED = 3

# column of each data bit: the integers 1 to 63 that are not powers of two
COLUMNS = [n for n in range(1, 64) if n & (n - 1)]


def parity(value):
    return bin(value).count("1") & 1


def _column_masks():
    masks = []
    for j in range(6):
        masks.append(sum(1 << k for k, column in enumerate(COLUMNS) if (column >> j) & 1))
    return masks


COLUMN_MASKS = _column_masks()


def check_bits(data):
    """Check bits c0 to c6 of 57 data bits, c0 in bit 0."""
    check = 0
    for j, mask in enumerate(COLUMN_MASKS):
        check |= parity(data & mask) << j
    check |= (parity(data) ^ parity(check)) << 6
    return check


def encode_header(data, mask=0):
    """64-bit code word with the check-bit mask XORed into c0 to c6 as stored."""
    assert 0 <= data <= HEADER_DATA_MASK
    return data | ((check_bits(data) ^ mask) << HEADER_DATA_BITS)


def decode_header(word):
    """Returns (outcome, data) with the data corrected where possible."""
    data = word & HEADER_DATA_MASK
    stored = word >> HEADER_DATA_BITS
    syndrome = (stored ^ check_bits(data)) & 0x3F
    if parity(word) == 1:
        if syndrome in COLUMNS:
            data ^= 1 << COLUMNS.index(syndrome)
        return ECC_CORRECTED, data
    if syndrome == 0:
        return ECC_CLEAN, data
    return ECC_UNCORRECTABLE, data


@dataclass
class Header:
    valid: int = 1
    list_address: int = 0
    length: int = 1
    change_map: int = 0
    template: int = 0

    def data(self):
        return (
            (self.valid & 1)
            | (self.list_address & 0x3FF) << 1
            | (self.length & 0x1F) << 11
            | (self.change_map & 0x7FFF) << 16
            | (self.template & 0xFF) << 31
        )

    @classmethod
    def from_data(cls, data):
        return cls(
            valid=data & 1,
            list_address=(data >> 1) & 0x3FF,
            length=(data >> 11) & 0x1F,
            change_map=(data >> 16) & 0x7FFF,
            template=(data >> 31) & 0xFF,
        )


@dataclass
class Descriptor:
    policy: int = 0
    traffic_class: int = 0
    next_header: int = 0
    payload_length: int = 0
    flow_label: int = 0
    hop_limit: int = 0

    def word(self):
        return (
            (self.policy & 0x3FF)
            | (self.traffic_class & 0x3) << 10
            | (self.next_header & 0xFF) << 12
            | (self.payload_length & 0xFFFF) << 20
            | (self.flow_label & 0xFFFFF) << 36
            | (self.hop_limit & 0xFF) << 56
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            policy=word & 0x3FF,
            traffic_class=(word >> 10) & 0x3,
            next_header=(word >> 12) & 0xFF,
            payload_length=(word >> 20) & 0xFFFF,
            flow_label=(word >> 36) & 0xFFFFF,
            hop_limit=(word >> 56) & 0xFF,
        )


@dataclass
class Template:
    blocks: tuple = (0, 0, 0)
    flags: int = 0
    tag: int = 0

    def word(self):
        return (
            self.blocks[0]
            | self.blocks[1] << 32
            | self.blocks[2] << 64
            | (self.flags & 0xFF) << 96
            | (self.tag & 0xFFFF) << 104
        )

    @classmethod
    def from_word(cls, word):
        blocks = tuple((word >> (32 * b)) & 0xFFFFFFFF for b in range(3))
        return cls(blocks=blocks, flags=(word >> 96) & 0xFF, tag=(word >> 104) & 0xFFFF)


def list_word(usids):
    """256-bit list entry, uSID i in bits [16 i + 15 : 16 i]."""
    assert len(usids) == LIST_DEPTH
    word = 0
    for i, usid in enumerate(usids):
        word |= (usid & 0xFFFF) << (USID_BITS * i)
    return word


def list_usids(word):
    return [(word >> (USID_BITS * i)) & 0xFFFF for i in range(LIST_DEPTH)]


def carrier_word(block, usids):
    word = block << 96
    for slot, usid in enumerate(usids):
        word |= usid << (80 - USID_BITS * slot)
    return word


def pack(usids, length, change_map, blocks):
    """Pack the first length uSIDs into carriers: (status, [128-bit carrier])."""
    block = 0
    carriers = [(0, [usids[0]])]
    for i in range(1, length):
        change = (change_map >> (i - 1)) & 1
        if change:
            block += 1
        if change or len(carriers[-1][1]) == CARRIER_SLOTS:
            carriers.append((block, []))
        carriers[-1][1].append(usids[i])
    if len(carriers) > MAX_CARRIERS or block >= MAX_CARRIERS:
        return STATUS_OVERFLOW, []
    return STATUS_OK, [carrier_word(blocks[b], group) for b, group in carriers]


@dataclass
class Lookup:
    status: int
    ecc: str
    carriers: list
    beat0: int
    beat1: int


def srh_fixed_part(next_header, carriers, template):
    count = len(carriers)
    return (
        next_header << 56
        | (2 * (count - 1)) << 48
        | SRH_ROUTING_TYPE << 40
        | (count - 1) << 32
        | (count - 2) << 24
        | template.flags << 16
        | template.tag
    )


def rewrite(descriptor, header_word, list_entry, template_word, sequence=0):
    """Both beats of the rewrite of one descriptor."""
    ecc, data = decode_header(header_word)
    header = Header.from_data(data)
    if ecc == ECC_UNCORRECTABLE:
        status, carriers = STATUS_UNCORRECTABLE, []
    elif not header.valid:
        status, carriers = STATUS_INVALID, []
    elif header.length == 0 or header.length > LIST_DEPTH:
        status, carriers = STATUS_BAD_LENGTH, []
    else:
        template = Template.from_word(template_word)
        status, carriers = pack(
            list_usids(list_entry), header.length, header.change_map, template.blocks
        )

    if status != STATUS_OK:
        beat0 = status << 7 | (sequence & 0x7F)
        return Lookup(status, ecc, [], beat0, 0)

    count = len(carriers)
    if count == 1:
        next_header = descriptor.next_header
        payload_length = descriptor.payload_length
        srh = 0
    else:
        next_header = NEXT_HEADER_ROUTING
        payload_length = (descriptor.payload_length + 8 + 16 * (count - 1)) & 0xFFFF
        srh = srh_fixed_part(descriptor.next_header, carriers, template)
    beat0 = (
        carriers[0] << 128
        | srh << 64
        | descriptor.hop_limit << 56
        | descriptor.flow_label << 36
        | payload_length << 20
        | next_header << 12
        | count << 10
        | status << 7
        | (sequence & 0x7F)
    )
    beat1 = 0
    if count == 2:
        beat1 = carriers[1] << 128
    elif count == 3:
        beat1 = carriers[2] << 128 | carriers[1]
    return Lookup(status, ecc, carriers, beat0, beat1)


@dataclass
class Counters:
    corrected: int = 0
    uncorrectable: int = 0
    invalid: int = 0
    rewrites: list = field(default_factory=lambda: [0] * LANES)
    bad_length: list = field(default_factory=lambda: [0] * LANES)
    overflow: list = field(default_factory=lambda: [0] * LANES)

    def count(self, lane, lookup):
        def bump(value):
            return min(value + 1, 0xFFFF)

        if lookup.ecc == ECC_CORRECTED:
            self.corrected = bump(self.corrected)
        if lookup.status == STATUS_UNCORRECTABLE:
            self.uncorrectable = bump(self.uncorrectable)
        if lookup.status == STATUS_INVALID:
            self.invalid = bump(self.invalid)
        if lookup.status == STATUS_BAD_LENGTH:
            self.bad_length[lane] = bump(self.bad_length[lane])
        if lookup.status == STATUS_OVERFLOW:
            self.overflow[lane] = bump(self.overflow[lane])
        self.rewrites[lane] = bump(self.rewrites[lane])


AGE_LIMIT = 127


def stage_grants(requests, weights, shift):
    """Grant cycle of each request at one stage, the header banks or the list pairs.

    requests holds (lane, arrival cycle, class, target) in each lane's own order,
    where the target is the bank or pair. A head starts its age at its arrival or
    in the cycle after its predecessor's grant, a lane granted at any target in
    one cycle sits out the next one at every target, and at each target the rank
    is the class weight plus the age shifted right, an age of 127 first, then the
    lowest lane.
    """
    waiting = {lane: [k for k, r in enumerate(requests) if r[0] == lane] for lane in range(LANES)}
    free_from = [0] * LANES
    grants = [None] * len(requests)
    cycle = min(r[1] for r in requests)
    masked = set()
    while any(waiting.values()):
        best = {}
        for lane in range(LANES):
            if not waiting[lane] or lane in masked:
                continue
            _, arrival, class_id, target = requests[waiting[lane][0]]
            if arrival > cycle:
                continue
            age = min(cycle - max(arrival, free_from[lane]), AGE_LIMIT)
            key = (age == AGE_LIMIT, weights[class_id] + (age >> shift), -lane)
            if target not in best or key > best[target][0]:
                best[target] = (key, lane)
        masked = set()
        for _, lane in best.values():
            grants[waiting[lane].pop(0)] = cycle
            free_from[lane] = cycle + 1
            masked.add(lane)
        cycle += 1
    return grants


def grant_order(requests, weights, shift):
    """Order in which one bank or list pair grants requests (lane, arrival cycle,
    class) that meet nothing else."""
    cycles = stage_grants([(lane, arrival, class_id, 0) for lane, arrival, class_id in requests],
                          weights, shift)
    return [request for _, _, request in sorted(zip(cycles, range(len(requests)), requests))]


# A lookup granted its header bank reaches its list arbiter four cycles later
# (header grant at edge 4, list arbitration after edge 7).
HEADER_TO_LIST = 4


def lookup_order(requests, weights, shift):
    """Order of the list grants of lookups (lane, arrival cycle, class, bank, pair).

    Each lookup competes at its header bank and then at its list pair with the
    class of its descriptor. List grants leave for the lane on a path of fixed
    length, so this is also the order of the rewrites.
    """
    header = stage_grants([(lane, arrival, class_id, bank)
                           for lane, arrival, class_id, bank, _ in requests], weights, shift)
    listed = stage_grants([(lane, grant + HEADER_TO_LIST, class_id, pair)
                           for (lane, _, class_id, _, pair), grant in zip(requests, header)],
                          weights, shift)
    return [request for _, _, request in sorted(zip(listed, range(len(requests)), requests))]


def command_word(op, table=0, lane=0, index=0, mask=0):
    return (op & 7) | (table & 7) << 3 | (lane & 3) << 6 | (index & 0x3FF) << 8 | (mask & 0x7F) << 24


def words32(value, count):
    return [(value >> (32 * k)) & 0xFFFFFFFF for k in range(count)]


def join32(words):
    value = 0
    for k, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * k)
    return value


class Tables:
    """Table contents as software sees them; None is an entry never written."""

    def __init__(self):
        self.headers = [None] * POLICIES
        self.lists = [None] * LISTS
        self.templates = [[None] * TEMPLATES for _ in range(LANES)]
        self.counters = Counters()

    def copy(self):
        other = Tables()
        other.headers = list(self.headers)
        other.lists = list(self.lists)
        other.templates = [list(t) for t in self.templates]
        return other

    def command(self, cmd, data_words):
        """Apply one command: returns (result, eight RDATA words or None)."""
        op = cmd & 7
        table = (cmd >> 3) & 7
        lane = (cmd >> 6) & 3
        index = (cmd >> 8) & 0x3FF
        mask = (cmd >> 24) & 0x7F
        data = join32(data_words)
        if op not in (OP_WRITE, OP_READ, OP_CLEAR, OP_SNAPSHOT, OP_CONFIG) or table > TABLE_TEMPLATE:
            return RESULT_REFUSED, None
        if op in (OP_WRITE, OP_READ) and table == TABLE_TEMPLATE and index >= TEMPLATES:
            return RESULT_REFUSED, None

        if op == OP_WRITE:
            if table == TABLE_HEADER:
                self.headers[index] = encode_header(data & HEADER_DATA_MASK, mask)
            elif table == TABLE_LIST:
                self.lists[index] = data & ((1 << 256) - 1)
            else:
                self.templates[lane][index] = data & ((1 << 128) - 1)
            return RESULT_DONE, None

        if op == OP_READ:
            if table == TABLE_HEADER:
                word = self.headers[index]
                ecc, corrected = decode_header(word)
                if ecc == ECC_UNCORRECTABLE:
                    corrected = word & HEADER_DATA_MASK
                value = corrected | (word >> HEADER_DATA_BITS) << HEADER_DATA_BITS
                result = RESULT_UNCORRECTABLE if ecc == ECC_UNCORRECTABLE else RESULT_DONE
                return result, words32(value, 2) + [0] * 6
            if table == TABLE_LIST:
                return RESULT_DONE, words32(self.lists[index], 8)
            return RESULT_DONE, words32(self.templates[lane][index], 4) + [0] * 4

        if op == OP_CLEAR:
            if table == TABLE_HEADER:
                self.headers = [0] * POLICIES
            elif table == TABLE_LIST:
                self.lists = [0] * LISTS
            else:
                self.templates[lane] = [0] * TEMPLATES
            return RESULT_DONE, None

        if op == OP_SNAPSHOT:
            c = self.counters
            if table == TABLE_TEMPLATE:
                rdata = [c.rewrites[lane] | c.bad_length[lane] << 16, c.overflow[lane]]
            else:
                rdata = [c.corrected | c.uncorrectable << 16, c.invalid]
            return RESULT_DONE, rdata + [0] * 6

        return RESULT_DONE, None

    def lookup(self, lane, descriptor, sequence=0):
        """Rewrite of a descriptor on a lane, without counting it."""
        word = self.headers[descriptor.policy]
        if word is None:
            raise ValueError(f"policy {descriptor.policy} read before it was written")
        ecc, data = decode_header(word)
        header = Header.from_data(data)
        entry = self.lists[header.list_address]
        template = self.templates[lane][header.template]
        if entry is None or template is None:
            raise ValueError(
                f"policy {descriptor.policy} on lane {lane} refers to an entry never written"
            )
        return rewrite(descriptor, word, entry, template, sequence)
