from rxeq_lane_model import CONFIG_REGISTERS, LIVE_VALUES, MARGIN_CONTROL, TR_PHASE, LaneModel

LANES = 8
MAP_WORDS = 256

OPCODE_LANE_WRITE = 1
OPCODE_LANE_READ = 2
OPCODE_MAP_READ = 3
OPCODE_MAP_CLEAR = 4

KIND_READ = 0
KIND_WRITE = 1
KIND_ERROR = 2
KIND_REPORT = 3

WRITABLE = set(CONFIG_REGISTERS) | {address for address, _, _ in LIVE_VALUES.values()} | {MARGIN_CONTROL, TR_PHASE}


# configuration link flits
def request_flits(write, address, data):
    return [(write << 15) | (address & 0xFF), data & 0xFFFF if write else 0]


def response_flits(kind, address, data):
    return [(kind << 14) | (address & 0xFF), data & 0xFFFF]


def report_flits(report):
    return [(KIND_REPORT << 14) | (report.phase << 8) | report.offset, report.errors, report.dwell]


def lane_access(lane, flits):
    """Execute one request at the lane's register file and return its response flits."""
    write = flits[0] >> 15 & 1
    address = flits[0] & 0xFF
    data = flits[1]
    if not lane.is_mapped(address):
        return response_flits(KIND_ERROR, address, 0)
    if write:
        # a write to a read-only register completes and changes nothing
        if address in WRITABLE:
            lane.write(address, data)
            lane.apply_writes()
        return response_flits(KIND_WRITE, address, 0)
    return response_flits(KIND_READ, address, lane.read(address))


class EyeMapEngine:
    def __init__(self):
        self.words = [0] * MAP_WORDS

    def report(self, phase, offset, errors):
        address = (phase << 2) | (offset >> 3)
        shift = 16 * (offset & 7)
        entry = (self.words[address] >> shift) & 0xFFFF
        entry = min(entry + errors, 0xFFFF)
        self.words[address] = (self.words[address] & ~(0xFFFF << shift)) | (entry << shift)

    def entry(self, phase, offset):
        return (self.words[(phase << 2) | (offset >> 3)] >> (16 * (offset & 7))) & 0xFFFF

    def read(self, address):
        return [(self.words[address] >> (32 * w)) & 0xFFFFFFFF for w in range(4)]

    def clear(self):
        self.words = [0] * MAP_WORDS


class TopModel:
    def __init__(self, lanes=None):
        self.lanes = lanes if lanes is not None else [LaneModel() for _ in range(LANES)]
        self.engines = [EyeMapEngine() for _ in range(LANES)]
        self.lane_in_reset = [False] * LANES

    @staticmethod
    def header(opcode, error, number, address, data=0):
        return (opcode << 28) | (error << 27) | (number << 24) | (address << 16) | (data & 0xFFFF)

    def request(self, word):
        """Decode one management request word and return its response words."""
        opcode = word >> 28 & 0xF
        number = word >> 24 & 0x7
        address = word >> 16 & 0xFF
        data = word & 0xFFFF
        if opcode in (OPCODE_LANE_WRITE, OPCODE_LANE_READ):
            write = opcode == OPCODE_LANE_WRITE
            if self.lane_in_reset[number]:
                flits = response_flits(KIND_ERROR, address, 0)
            else:
                flits = lane_access(self.lanes[number], request_flits(write, address, data))
            kind = flits[0] >> 14
            if kind == KIND_ERROR:
                return [self.header(opcode, 1, number, address)]
            return [self.header(opcode, 0, number, address, flits[1] if not write else 0)]
        if opcode == OPCODE_MAP_READ:
            return [self.header(opcode, 0, number, address)] + self.engines[number].read(address)
        if opcode == OPCODE_MAP_CLEAR:
            self.engines[number].clear()
            return [self.header(opcode, 0, number, address)]
        return [self.header(opcode, 1, number, address)]

    def dwell_report(self, number, report):
        flits = report_flits(report)
        self.engines[number].report(flits[0] >> 8 & 0x3F, flits[0] & 0x1F, flits[1])
