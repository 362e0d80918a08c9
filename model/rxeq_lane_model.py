from dataclasses import dataclass, field

SYMBOLS = 32
TAPPED = range(0, SYMBOLS, 4)

FEEDBACK_LEVEL = ((-3, -1, 1, 3), (-3, -3, 3, 3))

STATE_IDLE = 0
STATE_STARTUP = 1
STATE_TRACKING = 2
STATE_FROZEN = 3

ID = 0x00
CONTROL = 0x01
STATUS = 0x02
STARTUP_LEN = 0x03
STEP_FFE = 0x04
STEP_DFE = 0x05
STEP_LEVEL = 0x06
STEP_DC = 0x07
RCA_TARGET = 0x08
PRESET_BASE = (0x10, 0x18)
C_PRE = 0x20
C_POST = 0x21
H1 = 0x22
LEVEL = 0x23
DC = 0x24
THRESHOLD_HIGH = 0x25
TR_KP = 0x30
TR_KI = 0x31
TR_POST_TARGET = 0x32
TR_PHASE = 0x33
TR_INTEGRATOR = 0x34
MARGIN_CONTROL = 0x40
MARGIN_PHASE_RANGE = 0x41
MARGIN_OFFSET_RANGE = 0x42
MARGIN_SETTLE = 0x43
MARGIN_DWELL = 0x44
MARGIN_STEP = 0x45
MARGIN_POINT = 0x46
MARGIN_LAST_ERRORS = 0x47

# stored configuration registers: reset value and writable bits
CONFIG_REGISTERS = {
    CONTROL: (0x0005, 0x0007),
    STARTUP_LEN: (256, 0xFFFF),
    STEP_FFE: (16, 0x00FF),
    STEP_DFE: (16, 0x00FF),
    STEP_LEVEL: (16, 0x00FF),
    STEP_DC: (16, 0x00FF),
    RCA_TARGET: (80, 0x03FF),
    0x10: (0, 0x001F),
    0x11: (0, 0x001F),
    0x12: (0, 0x007F),
    0x13: (32, 0x00FF),
    0x14: (0, 0x007F),
    0x15: (0, 0x007F),
    0x18: (0, 0x001F),
    0x19: (0, 0x001F),
    0x1A: (0, 0x007F),
    0x1B: (32, 0x00FF),
    0x1C: (0, 0x007F),
    0x1D: (0, 0x007F),
    TR_KP: (8, 0x003F),
    TR_KI: (1, 0x000F),
    TR_POST_TARGET: (8, 0x007F),
    MARGIN_PHASE_RANGE: (0x3F00, 0x3F3F),
    MARGIN_OFFSET_RANGE: (0x1F00, 0x1F1F),
    MARGIN_SETTLE: (12, 0x00FF),
    MARGIN_DWELL: (1024, 0xFFFF),
    MARGIN_STEP: (8, 0x00FF),
}

# live values: address, width, signed
LIVE_VALUES = {
    "c_pre": (C_PRE, 5, True),
    "h1": (H1, 7, True),
    "level": (LEVEL, 8, False),
    "dc": (DC, 7, True),
}

# preset offsets from a mode's base. offset 1 (c_post) is stored and read back but loads nothing.
PRESET_OFFSETS = {"c_pre": 0, "h1": 2, "level": 3, "dc": 4}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return 1 if value >= 0 else -1


def symbol_sign(index):
    return 1 if index >= 2 else -1


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def accumulator_limits(name):
    _, bits, signed = LIVE_VALUES[name]
    if signed:
        return -(1 << (bits - 1)) << 8, ((1 << (bits - 1)) << 8) - 1
    return 0, (1 << (bits + 8)) - 1


def ffe_sum(x, pp_pre, dc):
    return (16 * x + pp_pre + 4 * dc) >> 2


def slicer_thresholds(h1, level, mode):
    feedback = FEEDBACK_LEVEL[mode]
    return [[t + h1 * feedback[i] for i in range(4)] for t in (-2 * level, 0, 2 * level)]


def candidate(y, thresholds, mode, previous):
    if mode:
        return 2 if y >= thresholds[1][previous] else 0
    return (y >= thresholds[0][previous]) + (y >= thresholds[1][previous]) + (y >= thresholds[2][previous])


def compose(outer, inner):
    return tuple(outer[inner[i]] for i in range(4))


def prefix_maps(tables):
    maps = []
    current = (0, 1, 2, 3)
    for table in tables:
        current = compose(table, current)
        maps.append(current)
    return maps


def pack_decisions(decisions):
    word = 0
    for k, d in enumerate(decisions):
        word |= d << (2 * k)
    return word


def unpack_samples(word):
    return [to_signed(word >> (6 * k), 6) for k in range(SYMBOLS)]


def pack_samples(samples):
    word = 0
    for k, x in enumerate(samples):
        word |= (x & 0x3F) << (6 * k)
    return word


@dataclass
class Stage:
    valid: bool = False
    margin: int = 0
    x: list = field(default_factory=lambda: [0] * SYMBOLS)
    pp_pre: list = field(default_factory=lambda: [0] * SYMBOLS)
    y: list = field(default_factory=lambda: [0] * SYMBOLS)
    tables: list = field(default_factory=list)
    decisions: list = field(default_factory=lambda: [0] * SYMBOLS)


@dataclass
class Report:
    phase: int
    offset: int
    errors: int
    dwell: int


@dataclass
class Output:
    dec_data: int
    dec_valid: bool
    interp_code: int
    margin_phase: int
    margin_offset: int
    reports: list


class LaneModel:
    def __init__(self, mode=0):
        self.config = {address: reset for address, (reset, _) in CONFIG_REGISTERS.items()}
        self.pending_writes = []
        self.scan = None
        self.margin_phase = 0
        self.margin_offset = 0
        self.last_errors = 0
        self.scan_done = False
        self.scan_aborted = False
        self.restart(mode)

    # restart from the presets of a mode
    def restart(self, mode=None):
        if mode is not None:
            self.mode = mode
        base = PRESET_BASE[self.mode]
        self.accumulator = {}
        for name, offset in PRESET_OFFSETS.items():
            _, bits, signed = LIVE_VALUES[name]
            raw = self.config[base + offset]
            self.accumulator[name] = (to_signed(raw, bits) if signed else raw) << 8
        self.phase = (self.config[base + 5] & 0x7F) << 9
        self.integrator = 0
        self.pd = 0
        self.tracking = False
        self.startup_count = 0
        self.r1 = Stage()
        self.r2 = Stage()
        self.r3 = Stage()
        self.r4 = Stage()
        self.r5 = Stage()
        self.r6 = Stage()
        self.r7 = Stage()
        self.r8 = Stage()
        self.select = 0
        self.previous_tail = (0, False)
        self.thresholds = slicer_thresholds(self.value("h1"), self.value("level"), self.mode)
        self.errors = None
        self.gradients = None
        if self.scan is not None:
            self.end_scan(aborted=True)

    def value(self, name):
        return self.accumulator[name] >> 8

    def adaptation_state(self):
        control = self.config[CONTROL]
        if not control & 1:
            return STATE_IDLE
        if control & 2:
            return STATE_FROZEN
        return STATE_TRACKING if self.tracking else STATE_STARTUP

    def interp_code(self):
        return self.phase >> 9

    # register access, executed at the next edge
    def write(self, address, data):
        self.pending_writes.append((address, data & 0xFFFF))

    def read(self, address):
        if address in CONFIG_REGISTERS:
            return self.config[address]
        if address == ID:
            return 0x0201
        if address == STATUS:
            return (self.adaptation_state() | self.mode << 2 | (self.scan is not None) << 4
                    | self.scan_done << 5 | self.scan_aborted << 6 | self.r8.valid << 7)
        for name, (live_address, bits, _) in LIVE_VALUES.items():
            if address == live_address:
                return self.value(name) & ((1 << bits) - 1)
        if address == C_POST:
            return 0
        if address == THRESHOLD_HIGH:
            return (2 * self.value("level")) & 0x3FF
        if address == TR_PHASE:
            return self.interp_code()
        if address == TR_INTEGRATOR:
            return self.integrator & 0x3FFF
        if address == MARGIN_CONTROL:
            return 0
        if address == MARGIN_POINT:
            return self.margin_phase | self.margin_offset << 8
        if address == MARGIN_LAST_ERRORS:
            return self.last_errors
        return None

    def is_mapped(self, address):
        return self.read(address) is not None

    # one rising edge of the rx clock, capturing one word into R1
    def clock(self, samples, margin=0, valid=True):
        mode = self.mode
        c_pre = self.value("c_pre")
        h1 = self.value("h1")
        level = self.value("level")
        dc = self.value("dc")

        # R8 word select
        r7 = self.r7
        r8 = Stage(valid=r7.valid, margin=r7.margin, y=r7.y)
        if r7.valid:
            r8.decisions = [prefix[self.select] for prefix in r7.tables]
            select = r7.tables[31][self.select]
        else:
            select = 0
        previous_tail = (self.r8.decisions[31], self.r8.valid)

        # R5 to R7 speculative slicers and resolution
        r4 = self.r4
        r5 = Stage(valid=r4.valid, margin=r4.margin, y=r4.y)
        thresholds = self.thresholds
        r5.tables = [tuple(candidate(y, thresholds, mode, i) for i in range(4)) for y in r4.y]
        r6 = self.r6
        r7_next = Stage(valid=r6.valid, margin=r6.margin, y=r6.y, tables=prefix_maps(r6.tables))
        thresholds_next = slicer_thresholds(h1, level, mode)

        # R3 and R4 feed-forward equalizer
        r3 = self.r3
        r4_next = Stage(valid=r3.valid, margin=r3.margin)
        r4_next.y = [ffe_sum(r3.x[k], r3.pp_pre[k], dc) for k in range(SYMBOLS)]
        r2 = self.r2
        r3_next = Stage(valid=r2.valid, margin=r2.margin, x=r2.x)
        right = r2.x[1:] + [self.r1.x[0]]
        r3_next.pp_pre = [c_pre * v for v in right]

        # R1 and R2 capture
        r2_next = Stage(valid=self.r1.valid, margin=self.r1.margin, x=self.r1.x)
        if isinstance(samples, int):
            samples = unpack_samples(samples)
        r1_next = Stage(valid=valid, margin=margin & 0xFFFFFFFF, x=list(samples))

        # adaptation and timing recovery from R8
        # a gated adaptation clock leaves nothing behind: each stage needs an active state at its own edge
        active = self.adaptation_state() in (STATE_STARTUP, STATE_TRACKING)
        errors_next = self.word_errors(h1, level) if active else {"valid": False}
        gradients_next = self.word_gradients() if active else {"valid": False}
        update = self.gradients if active else None
        pd_next = self.phase_detector(level)
        mismatch_next = self.word_mismatch(level)

        # commit registers
        self.r1, self.r2, self.r3, self.r4 = r1_next, r2_next, r3_next, r4_next
        self.r5, self.r6, self.r7, self.r8 = r5, self.r5, r7_next, r8
        self.select = select
        self.previous_tail = previous_tail
        self.thresholds = thresholds_next
        self.errors = errors_next
        self.gradients = gradients_next
        if update is not None and update["valid"]:
            self.apply_update(update)
        if self.config[CONTROL] & 4:
            pd = self.pd
            self.phase = (self.phase + self.config[TR_KP] * pd + (self.integrator >> 4)) & 0xFFFF
            self.integrator = saturate(self.integrator + self.config[TR_KI] * pd, -8192, 8191)
            self.pd = pd_next
        reports = self.margin_edge(mismatch_next)
        self.apply_writes()

        return Output(pack_decisions(self.r8.decisions) if self.r8.valid else 0, self.r8.valid,
                      self.interp_code(), self.margin_phase, self.margin_offset, reports)

    def neighbours(self):
        d31, valid = self.previous_tail
        if not valid:
            d31 = 0
        return [d31] + self.r8.decisions

    def word_errors(self, h1, level):
        r8 = self.r8
        if not r8.valid:
            return {"valid": False}
        feedback = FEEDBACK_LEVEL[self.mode]
        d = self.neighbours()
        startup = not self.tracking
        rca = self.config[RCA_TARGET]
        errors = []
        for k in TAPPED:
            dk = d[k + 1]
            target = rca * symbol_sign(dk) if startup else level * feedback[dk]
            errors.append(sign(r8.y[k] - h1 * feedback[d[k]] - target))
        return {
            "valid": True,
            "startup": startup,
            "e": errors,
            "next": [symbol_sign(d[k + 2]) for k in TAPPED],
            "current": [symbol_sign(d[k + 1]) for k in TAPPED],
            "previous": [symbol_sign(d[k]) for k in TAPPED],
        }

    def word_gradients(self):
        errors = self.errors
        if errors is None or not errors["valid"]:
            return {"valid": False}
        e = errors["e"]
        return {
            "valid": True,
            "startup": errors["startup"],
            "c_pre": sum(a * b for a, b in zip(e, errors["next"])),
            "h1": sum(a * b for a, b in zip(e, errors["previous"])),
            "level": sum(a * b for a, b in zip(e, errors["current"])),
            "dc": sum(e),
        }

    def apply_update(self, gradients):
        steps = {
            "c_pre": -self.config[STEP_FFE],
            "h1": self.config[STEP_DFE],
            "level": self.config[STEP_LEVEL],
            "dc": -self.config[STEP_DC],
        }
        for name, step in steps.items():
            if name == "level" and gradients["startup"]:
                continue
            g = gradients[name]
            if g:
                low, high = accumulator_limits(name)
                self.accumulator[name] = saturate(self.accumulator[name] + step * sign(g), low, high)
        if not self.tracking:
            self.startup_count += 1
            if self.startup_count >= self.config[STARTUP_LEN]:
                self.tracking = True

    def phase_detector(self, level):
        r8 = self.r8
        if not r8.valid:
            return 0
        feedback = FEEDBACK_LEVEL[self.mode]
        target = to_signed(self.config[TR_POST_TARGET], 7)
        d = self.neighbours()
        pd = 0
        for k in TAPPED:
            before, first, second = d[k], d[k + 1], d[k + 2]
            e0 = sign(r8.y[k] - level * feedback[first] - target * feedback[before])
            e1 = sign(r8.y[k + 1] - level * feedback[second] - target * feedback[first])
            pd += (symbol_sign(first) * e1 - symbol_sign(second) * e0) // 2
        return pd

    # margining
    def word_mismatch(self, level):
        r8 = self.r8
        if not r8.valid:
            return None
        feedback = FEEDBACK_LEVEL[self.mode]
        bound = (self.margin_offset - 16) * self.config[MARGIN_STEP]
        errors = 0
        for k in range(SYMBOLS):
            expected = level * feedback[r8.decisions[k]] >= bound
            errors += expected != bool(r8.margin >> k & 1)
        return errors

    def scan_points(self):
        phase_range = self.config[MARGIN_PHASE_RANGE]
        offset_range = self.config[MARGIN_OFFSET_RANGE]
        phase_first, phase_last = phase_range & 0x3F, phase_range >> 8 & 0x3F
        offset_first, offset_last = offset_range & 0x1F, offset_range >> 8 & 0x1F
        phases = range(phase_first, max(phase_first, phase_last) + 1)
        offsets = range(offset_first, max(offset_first, offset_last) + 1)
        return [(p, v) for p in phases for v in offsets]

    def margin_edge(self, mismatch_next):
        scan = self.scan
        if scan is None:
            return []
        reports = []
        scan["count"] += 1
        count = scan["count"]
        if count == 0:
            self.margin_phase, self.margin_offset = scan["points"][scan["index"]]
            return reports
        settle = self.config[MARGIN_SETTLE]
        dwell = max(self.config[MARGIN_DWELL], 1)
        if settle < count <= settle + dwell:
            if mismatch_next is None:
                self.end_scan(aborted=True)
                return reports
            scan["errors"] += mismatch_next
        if count == settle + dwell:
            errors = min(scan["errors"], 0xFFFF)
            self.last_errors = errors
            reports.append(Report(self.margin_phase, self.margin_offset, errors, dwell))
            scan["index"] += 1
            scan["errors"] = 0
            scan["count"] = -1
            if scan["index"] == len(scan["points"]):
                self.end_scan(aborted=False)
        return reports

    def end_scan(self, aborted):
        self.scan = None
        self.scan_done = not aborted
        self.scan_aborted = aborted

    def apply_writes(self):
        for address, data in self.pending_writes:
            if address in CONFIG_REGISTERS:
                self.config[address] = data & CONFIG_REGISTERS[address][1]
                if address == CONTROL and data & 8:
                    self.restart()
            elif address == MARGIN_CONTROL:
                if data & 2 and self.scan is not None:
                    self.end_scan(aborted=True)
                elif data & 1 and self.scan is None:
                    # the first point's codes appear at the second edge after this one
                    self.scan = {"points": self.scan_points(), "index": 0, "count": -2, "errors": 0}
                    self.scan_done = False
                    self.scan_aborted = False
            elif address == TR_PHASE:
                self.phase = (data & 0x7F) << 9
            else:
                for name, (live_address, bits, signed) in LIVE_VALUES.items():
                    if address == live_address:
                        raw = data & ((1 << bits) - 1)
                        self.accumulator[name] = (to_signed(raw, bits) if signed else raw) << 8
        self.pending_writes = []


def run_words(lane, words, margins=None, tail_words=7):
    """Clock the words from word 0 and return (dec_data, interp_code, reports) for each word."""
    results = []
    count = len(words)
    for edge in range(count + tail_words):
        if edge < count:
            output = lane.clock(words[edge], margins[edge] if margins else 0)
        else:
            output = lane.clock([0] * SYMBOLS, 0)
        if edge >= 7:
            results.append((output.dec_data, output.interp_code, output.reports))
    return results[:count]
