from dataclasses import dataclass

# FORMATS AND SIZES
ZERO = 0
SAME = 1
BDI = 2
LZ = 3
UNCOMPRESSED = 4
FORMAT_NAMES = ("ZERO", "SAME", "BDI", "LZ", "UNCOMPRESSED")

PAGE_BYTES = 4096
LINE_BYTES = 64
LINES = PAGE_BYTES // LINE_BYTES
CLASS_BYTES = (512, 1024, 2048, 3072)
CLASSES = len(CLASS_BYTES)
REGION_SLOTS = 8192

PAGE_BEAT = 0
CONFIG_READ = 1
CONFIG_WRITE = 2
RESERVED = 3

ID_VALUE = 0x50435301

# LINE ENCODINGS
ZERO_LINE = 0
REPEAT_LINE = 1
RAW_LINE = 8

# code, base bytes, delta bytes, line size
DELTA_ENCODINGS = (
    (2, 8, 1, 16),
    (3, 4, 1, 20),
    (4, 8, 2, 24),
    (5, 2, 1, 34),
    (6, 4, 2, 36),
    (7, 8, 4, 40),
)
LINE_SIZES = {ZERO_LINE: 0, REPEAT_LINE: 8, RAW_LINE: 64}
LINE_SIZES.update({code: size for code, _, _, size in DELTA_ENCODINGS})
BDI_HEADER_BYTES = 32


def elements(data, width):
    return [int.from_bytes(data[i:i + width], "little") for i in range(0, len(data), width)]


def fits_delta(line, base, delta):
    values = elements(line, base)
    modulus = 1 << (8 * base)
    limit = 1 << (8 * delta - 1)
    for value in values:
        difference = (value - values[0]) % modulus
        if difference >= modulus // 2:
            difference -= modulus
        if not -limit <= difference < limit:
            return False
    return True


def line_code(line):
    words = elements(line, 8)
    if not any(words):
        return ZERO_LINE
    if all(word == words[0] for word in words):
        return REPEAT_LINE
    for code, base, delta, _ in DELTA_ENCODINGS:
        if fits_delta(line, base, delta):
            return code
    return RAW_LINE


def line_size(line):
    return LINE_SIZES[line_code(line)]


def bdi_cost(page):
    lines = (page[i:i + LINE_BYTES] for i in range(0, PAGE_BYTES, LINE_BYTES))
    return BDI_HEADER_BYTES + sum(line_size(line) for line in lines)


# LZ PROBE
HASH_ENTRIES = 64


def lz_hash(string):
    return (
        (string & 0x3F)
        ^ ((string >> 6) & 0x3F)
        ^ ((string >> 12) & 0x3F)
        ^ ((string >> 18) & 0x3F)
        ^ ((string >> 24) & 0x3F)
        ^ ((string >> 30) & 0x3)
    )


def lz_hits(segment):
    # The table starts empty for every segment, so nothing from an earlier
    # page or lane can be taken as a hit.
    table = [None] * HASH_ENTRIES
    hits = [False] * len(segment)
    for position in range(len(segment) - 3):
        string = int.from_bytes(segment[position:position + 4], "little")
        entry = lz_hash(string)
        hits[position] = table[entry] == string
        table[entry] = string
    return hits


def lz_match_bytes(segment):
    count = 0
    matches = []
    for hit in lz_hits(segment):
        count = 4 if hit else max(count - 1, 0)
        matches.append(count > 0)
    return matches


def lz_segment_cost(segment):
    literals = 0
    runs = 0
    previous = False
    for match in lz_match_bytes(segment):
        if not match:
            literals += 1
        elif not previous:
            runs += 1
        previous = match
    return literals + 3 * runs


def segments(page, lanes):
    length = PAGE_BYTES // lanes
    return [page[i:i + length] for i in range(0, PAGE_BYTES, length)]


def lz_cost(page, lanes):
    return sum(lz_segment_cost(segment) for segment in segments(page, lanes))


# CHOICE
@dataclass
class Estimate:
    format: int
    cost: int
    size_class: int = 0  # requested class, BDI and LZ only
    same_value: int = 0


def size_class(cost):
    for number, size in enumerate(CLASS_BYTES):
        if cost <= size:
            return number
    return None


def choose(bdi, lz):
    if bdi <= lz:
        chosen = Estimate(BDI, bdi)
    else:
        chosen = Estimate(LZ, lz)
    requested = size_class(chosen.cost)
    if requested is None:
        return Estimate(UNCOMPRESSED, chosen.cost)
    chosen.size_class = requested
    return chosen


def estimate(page, lanes):
    if len(page) != PAGE_BYTES:
        raise ValueError("a page is 4096 bytes")
    words = elements(page, 8)
    if not any(words):
        return Estimate(ZERO, 0)
    if all(word == words[0] for word in words):
        return Estimate(SAME, 8, same_value=words[0])
    return choose(bdi_cost(page), lz_cost(page, lanes))


# ALLOCATOR
def region_slots(size_field):
    if size_field == 0 or size_field > REGION_SLOTS:
        return REGION_SLOTS
    return size_field


class Region:
    def __init__(self, number=0, size_field=0):
        self.number = number
        self.size_field = size_field
        self.slots = region_slots(size_field)
        self.free = bytearray(b"\x01" * self.slots)
        self.free_count = self.slots

    def take_lowest(self):
        slot = self.free.find(1)
        if slot < 0:
            return None
        self.free[slot] = 0
        self.free_count -= 1
        return slot


class Allocator:
    def __init__(self):
        self.regions = [Region() for _ in range(CLASSES)]

    def refill(self, size_class, number, size_field):
        self.regions[size_class] = Region(number, size_field)

    def allocate(self, requested):
        for size_class in range(requested, CLASSES):
            region = self.regions[size_class]
            slot = region.take_lowest()
            if slot is not None:
                return size_class, slot, region.number
        return None

    def free(self, size_class, number, slot):
        region = self.regions[size_class]
        if number != region.number:
            return "stale"
        if slot >= region.slots or region.free[slot]:
            return "invalid"
        region.free[slot] = 1
        region.free_count += 1
        return "freed"


# DESCRIPTOR PORT
def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def encode_descriptor(tag, page_format, size_class=0, slot=0, region=0, cost=0, same_value=0):
    return (
        same_value
        | tag << 64
        | page_format << 80
        | size_class << 83
        | slot << 85
        | region << 98
        | cost << 114
    )


def encode_reply(tag, address, write, error, data):
    return data | tag << 64 | address << 80 | int(write) << 88 | int(error) << 89 | 1 << 127


def decode(word):
    if word >> 127:
        return {
            "reply": True,
            "data": field(word, 63, 0),
            "tag": field(word, 79, 64),
            "address": field(word, 87, 80),
            "write": field(word, 88, 88),
            "error": field(word, 89, 89),
            "zeros": field(word, 126, 90),
        }
    return {
        "reply": False,
        "same_value": field(word, 63, 0),
        "tag": field(word, 79, 64),
        "format": field(word, 82, 80),
        "class": field(word, 84, 83),
        "slot": field(word, 97, 85),
        "region": field(word, 113, 98),
        "cost": field(word, 126, 114),
    }


# REGISTERS
ID = 0
PAGES = 1
ERRORS = 2
REGION0, REGION1, REGION2, REGION3 = 4, 5, 6, 7
FREE0, FREE1, FREE2, FREE3 = 8, 9, 10, 11
REGION_MASK = (1 << 30) - 1
COUNTER_MAX = 0xFFFF


def config_data(address, value=0):
    return address | value << 64


def free_data(size_class, region, slot):
    return slot | size_class << 13 | region << 16


# SELECTOR
class Selector:
    def __init__(self, lanes=8):
        if lanes not in (4, 8):
            raise ValueError("lanes must be 4 or 8")
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.allocator = Allocator()
        self.region_registers = [0] * CLASSES
        self.pages = 0
        self.stale_frees = 0
        self.invalid_frees = 0
        self.reserved_beats = 0
        self.lines = []
        self.page_tag = 0

    # ingress
    def ingress(self, kind, tag, data):
        if kind == PAGE_BEAT:
            return self.page_beat(tag, data)
        if kind == CONFIG_READ:
            return [self.read(tag, field(data, 7, 0))]
        if kind == CONFIG_WRITE:
            return [self.write(tag, field(data, 7, 0), field(data, 127, 64))]
        if kind == RESERVED:
            self.reserved_beats = min(self.reserved_beats + 1, COUNTER_MAX)
            return []
        raise ValueError("ingress type is 0 to 3")

    def page_beat(self, tag, data):
        if not self.lines:
            self.page_tag = tag
        self.lines.append(data.to_bytes(LINE_BYTES, "little"))
        if len(self.lines) < LINES:
            return []
        page = b"".join(self.lines)
        self.lines = []
        return [self.complete_page(self.page_tag, page)]

    def complete_page(self, tag, page):
        chosen = estimate(page, self.lanes)
        self.pages = (self.pages + 1) & 0xFFFFFFFF
        if chosen.format in (BDI, LZ):
            placement = self.allocator.allocate(chosen.size_class)
            if placement is not None:
                size_class, slot, region = placement
                return encode_descriptor(tag, chosen.format, size_class, slot, region, chosen.cost)
            # No class from the requested one up has a slot left.
            return encode_descriptor(tag, UNCOMPRESSED, cost=chosen.cost)
        return encode_descriptor(tag, chosen.format, cost=chosen.cost, same_value=chosen.same_value)

    def page(self, tag, page):
        outputs = []
        for line in range(LINES):
            beat = int.from_bytes(page[line * LINE_BYTES:(line + 1) * LINE_BYTES], "little")
            outputs += self.ingress(PAGE_BEAT, tag, beat)
        return outputs

    # free port
    def free(self, data):
        result = self.allocator.free(field(data, 14, 13), field(data, 31, 16), field(data, 12, 0))
        if result == "stale":
            self.stale_frees = min(self.stale_frees + 1, COUNTER_MAX)
        elif result == "invalid":
            self.invalid_frees = min(self.invalid_frees + 1, COUNTER_MAX)
        return result

    # configuration
    def register(self, address):
        if address == ID:
            return ID_VALUE | self.lanes << 32
        if address == PAGES:
            return self.pages
        if address == ERRORS:
            return self.stale_frees | self.invalid_frees << 16 | self.reserved_beats << 32
        if REGION0 <= address < REGION0 + CLASSES:
            return self.region_registers[address - REGION0]
        if FREE0 <= address < FREE0 + CLASSES:
            return self.allocator.regions[address - FREE0].free_count
        return None

    def read(self, tag, address):
        value = self.register(address)
        if value is None:
            return encode_reply(tag, address, False, True, 0)
        return encode_reply(tag, address, False, False, value)

    def write(self, tag, address, value):
        if not REGION0 <= address < REGION0 + CLASSES:
            return encode_reply(tag, address, True, True, 0)
        size_class = address - REGION0
        value &= REGION_MASK
        self.region_registers[size_class] = value
        self.allocator.refill(size_class, field(value, 15, 0), field(value, 29, 16))
        return encode_reply(tag, address, True, False, value)
