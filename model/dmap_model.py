# Montargis-DMAP reference model

from dataclasses import dataclass, field

import numpy as np

LANES = 2
ENTRIES = 16
WORDS = 1024
BANKS = 4
WORD_TONES = 8
BEAT_LLRS = 24
MAX_NSD = 3920
BITS_VALUES = (1, 2, 4, 6, 8, 10, 12)

PILOT_MISSING = 1 << 8
PILOT_EXTRA = 1 << 9
TONE_ERR = 1 << 10
STREAM_ERR = 1 << 11

ADDR_NRU = 0x008
ADDR_RU = 0x100


# RU table entry

@dataclass(frozen=True)
class Entry:
    nsd: int
    dtm: int
    nseg: int
    two_stream: bool = False
    shared: bool = False
    bits: int = 2
    ncw: int = 0
    cwlen: int = 0
    shrt: int = 0
    punc: int = 0
    rep: int = 0

    @property
    def subblocks(self):
        return 1 << self.nseg

    @property
    def streams(self):
        return 2 if self.two_stream else 1

    @property
    def per_dimension(self):
        return max(1, self.bits // 2)

    def registers(self, index):
        cfg = (self.nsd | self.dtm << 12 | self.nseg << 17 | int(self.two_stream) << 19
               | int(self.shared) << 20 | self.bits << 21)
        base = ADDR_RU + 16 * index
        return [(base, cfg),
                (base + 4, self.ncw | self.cwlen << 16),
                (base + 8, self.shrt | self.punc << 16),
                (base + 12, self.rep)]

    @classmethod
    def from_registers(cls, cfg, cw, adj, rep):
        return cls(nsd=cfg & 0xFFF, dtm=cfg >> 12 & 0x1F, nseg=cfg >> 17 & 0x3,
                   two_stream=bool(cfg >> 19 & 1), shared=bool(cfg >> 20 & 1),
                   bits=cfg >> 21 & 0xF, ncw=cw & 0xFFFF, cwlen=cw >> 16 & 0xFFF,
                   shrt=adj & 0xFFFF, punc=adj >> 16 & 0xFFFF, rep=rep & 0xFFFF)

    def codeword_length(self, c):
        return self.cwlen - int(c < self.shrt) - int(c < self.punc) + int(c < self.rep)

    def llrs_per_symbol(self):
        return self.nsd * self.streams * self.bits


def table_registers(entries):
    writes = [(ADDR_NRU, len(entries))]
    for index, entry in enumerate(entries):
        writes += entry.registers(index)
    return writes


# active table

@dataclass
class ActiveEntry:
    index: int
    entry: Entry
    base: int
    range_two: bool
    position: int
    range_index: int

    @property
    def positions(self):
        if self.entry.two_stream:
            return (0, 1)
        return (self.position,)


@dataclass
class ToneRange:
    base: int
    nsd: int
    two: bool
    entries: list = field(default_factory=list)

    @property
    def positions(self):
        return (0, 1) if self.two else (0,)

    def words(self):
        return (2 if self.two else 1) * -(-self.nsd // WORD_TONES)


@dataclass
class Table:
    valid: bool
    entries: list
    ranges: list


def check_table(entries):
    nru = len(entries)
    if nru == 0 or nru > ENTRIES:
        return Table(False, [], [])
    for position, entry in enumerate(entries):
        if entry.bits not in BITS_VALUES:
            return Table(False, [], [])
        if entry.nsd == 0 or entry.nsd % 2 or entry.nsd > MAX_NSD:
            return Table(False, [], [])
        if entry.shared:
            if position == 0:
                return Table(False, [], [])
            before = entries[position - 1]
            if before.two_stream or before.shared:
                return Table(False, [], [])

    # assign ranges and word bases in table order
    ranges = []
    active = []
    base = 0
    for index, entry in enumerate(entries):
        if entry.shared:
            tone_range = ranges[-1]
            tone_range.two = True
            tone_range.entries.append(index)
            active.append(ActiveEntry(index, entry, 0, True, 1, len(ranges) - 1))
            continue
        tone_range = ToneRange(0, entry.nsd, entry.two_stream, [index])
        ranges.append(tone_range)
        active.append(ActiveEntry(index, entry, 0, entry.two_stream, 0, len(ranges) - 1))
    for tone_range in ranges:
        tone_range.base = base
        base += tone_range.words()
    if base > WORDS:
        return Table(False, [], [])
    for item in active:
        tone_range = ranges[item.range_index]
        item.base = tone_range.base
        item.range_two = tone_range.two
    return Table(True, active, ranges)


def check_well_formed(entries):
    """Raise on a valid table whose behaviour the specification leaves open."""
    for index, entry in enumerate(entries):
        subblocks = entry.subblocks
        if entry.nseg > 2 or entry.nsd % subblocks:
            raise ValueError(f"entry {index}: NSD {entry.nsd} not split into {subblocks} subblocks")
        nsub = entry.nsd // subblocks
        if entry.dtm == 0 or nsub % entry.dtm:
            raise ValueError(f"entry {index}: DTM {entry.dtm} does not divide {nsub}")
        if entry.shared and (entry.two_stream or entries[index - 1].nsd != entry.nsd):
            raise ValueError(f"entry {index}: shared entry must be one-stream with the same NSD")
        for c in range(entry.ncw):
            if entry.codeword_length(c) < BEAT_LLRS:
                raise ValueError(f"entry {index}: codeword {c} shorter than a beat")


def tone_word(base, range_two, position, tone):
    if range_two:
        return base + 2 * (tone >> 3) + position
    return base + (tone >> 3)


# codeword order

def tone_map(dtm, nsub):
    k = np.arange(nsub)
    columns = nsub // dtm
    return dtm * (k % columns) + k // columns


def read_order(item):
    """Tones of one entry in read order, as arrays (tone, position), one group of G after another."""
    entry = item.entry
    nsub = entry.nsd // entry.subblocks
    mapped = tone_map(entry.dtm, nsub)
    positions = np.array(item.positions)
    segments = np.arange(entry.subblocks)
    tone = segments[None, :, None] * nsub + mapped[:, None, None]
    tone = np.broadcast_to(tone, (nsub, entry.subblocks, len(positions)))
    position = np.broadcast_to(positions[None, None, :], tone.shape)
    return tone.reshape(-1).copy(), position.reshape(-1).copy()


def sample_order(item):
    """Dimension samples of one entry in codeword order, as arrays (tone, position, dimension)."""
    entry = item.entry
    nsub = entry.nsd // entry.subblocks
    mapped = tone_map(entry.dtm, nsub)
    positions = np.array(item.positions)
    dimensions = np.array([0] if entry.bits == 1 else [0, 1])
    shape = (nsub, len(dimensions), entry.subblocks, len(positions))
    tone = np.arange(entry.subblocks)[None, None, :, None] * nsub + mapped[:, None, None, None]
    tone = np.broadcast_to(tone, shape).reshape(-1)
    position = np.broadcast_to(positions[None, None, None, :], shape).reshape(-1)
    dimension = np.broadcast_to(dimensions[None, :, None, None], shape).reshape(-1)
    return tone.copy(), position.copy(), dimension.copy()


# read pairing

def bank_of(word):
    return word % BANKS


def pair_reads(item, bank=bank_of, look_ahead=True):
    """Return the read cycles of one entry as lists of words, and the split pair count."""
    entry = item.entry
    tone, position = read_order(item)
    words = [tone_word(item.base, item.range_two, int(p), int(t)) for t, p in zip(tone, position)]
    group = entry.subblocks * len(item.positions)

    def clash(a, b):
        return words[a] != words[b] and bank(words[a]) == bank(words[b])

    cycles = []
    splits = 0

    def issue(a, b):
        nonlocal splits
        if clash(a, b):
            splits += 1
            cycles.append([words[a]])
            cycles.append([words[b]])
        else:
            cycles.append([words[a], words[b]])

    if group >= 2:
        for first in range(0, len(words), 2):
            issue(first, first + 1)
        return cycles, splits

    for start in range(0, len(words), 4):
        window = list(range(start, min(start + 4, len(words))))
        if len(window) == 2:
            issue(window[0], window[1])
            continue
        choices = [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))]
        if not look_ahead:
            choices = choices[:1]
        chosen = choices[0]
        for pairs in choices:
            if not any(clash(window[a], window[b]) for a, b in pairs):
                chosen = pairs
                break
        for a, b in chosen:
            issue(window[a], window[b])
    return cycles, splits


def table_splits(table, bank=bank_of, look_ahead=True):
    return sum(pair_reads(item, bank, look_ahead)[1] for item in table.entries)


# derotation

def sine_table():
    i = np.arange(257)
    return np.floor(4096 * np.sin(2 * np.pi * i / 1024) + 0.5).astype(np.int64)


SINE = sine_table()


def round_half_even(value, shift):
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & (quotient & 1 == 1))
    return quotient + up


def round_half_away(value, shift):
    value = np.asarray(value, dtype=np.int64)
    magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
    return np.where(value < 0, -magnitude, magnitude)


def table_phase(phase, slope, subcarrier):
    phi = (np.int64(phase) * 4096 + np.int64(slope) * np.asarray(subcarrier, dtype=np.int64)) % (1 << 24)
    return ((phi + 8192) >> 14) % 1024


def cos_sin(index):
    index = np.asarray(index, dtype=np.int64)
    quadrant = index >> 8
    r = index & 255
    near = SINE[r]
    far = SINE[256 - r]
    c = np.choose(quadrant, [far, -near, -far, near])
    s = np.choose(quadrant, [near, far, -near, -far])
    return c, s


def derotate(i, q, phase, slope, subcarrier):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    c, s = cos_sin(table_phase(phase, slope, subcarrier))
    out_i = np.clip(round_half_even(i * c + q * s, 12), -2048, 2047)
    out_q = np.clip(round_half_even(q * c - i * s, 12), -2048, 2047)
    return out_i, out_q


# LLRs

GRID_LOW = -1024
GRID_HIGH = 1023


def pam_levels(s):
    count = 1 << s
    d = 1 << (10 - s)
    j = np.arange(count)
    return (2 * j - count + 1) * d, j ^ (j >> 1)


def clamp_to_grid(y):
    return np.clip(np.asarray(y, dtype=np.int64), GRID_LOW, GRID_HIGH)


def max_log_metric(y, s):
    """Exact integer metric lambda_k of each clamped sample, shape (N, s), bit 0 first."""
    y = clamp_to_grid(y)
    count = 1 << s
    d = 1 << (10 - s)
    levels, labels = pam_levels(s)
    distance = (y[:, None] - levels[None, :]) ** 2
    far = np.int64(1) << 40
    metric = np.empty((len(y), s), dtype=np.int64)
    for k in range(s):
        bit = (labels >> (s - 1 - k)) & 1
        j0 = np.argmin(np.where(bit[None, :] == 0, distance, far), axis=1)
        j1 = np.argmin(np.where(bit[None, :] == 1, distance, far), axis=1)
        metric[:, k] = (j0 - j1) * (y - d * (j0 + j1 - count + 1))
    return metric


def llr_values(y, weight, s):
    metric = max_log_metric(y, s)
    scaled = round_half_away(metric * np.asarray(weight, dtype=np.int64)[:, None], 13 - s)
    return np.clip(scaled, -31, 31)


# output beats

@dataclass
class Beat:
    llrs: list
    ru: int
    cw_end: bool = False
    cw_pos: int = 0
    first: bool = False
    ru_last: bool = False
    sym_last: bool = False
    stale: bool = False

    def pack(self):
        word = 0
        for n, value in enumerate(self.llrs):
            word |= (int(value) & 0x3F) << (6 * n)
        word |= len(self.llrs) << 144
        word |= self.ru << 149
        word |= int(self.cw_end) << 153
        word |= self.cw_pos << 154
        word |= int(self.first) << 159
        word |= int(self.ru_last) << 160
        word |= int(self.sym_last) << 161
        word |= int(self.stale) << 162
        return word


@dataclass
class CodewordState:
    index: int = 0
    left: int = 0


def pack_entry(item, llrs, stale, state, packet_first):
    """Cut one entry's LLRs of one symbol into beats and set the codeword flags."""
    entry = item.entry
    beats = []
    for start in range(0, len(llrs), BEAT_LLRS):
        chunk = llrs[start:start + BEAT_LLRS]
        beat = Beat([int(v) for v in chunk], item.index)
        beat.stale = bool(np.any(stale[start:start + BEAT_LLRS]))
        for offset in range(len(chunk)):
            if state.index >= entry.ncw:
                break
            state.left -= 1
            if state.left == 0:
                if beat.cw_end:
                    raise ValueError(f"entry {item.index}: two codeword ends in one beat")
                beat.cw_end = True
                beat.cw_pos = offset
                state.index += 1
                if state.index < entry.ncw:
                    state.left = entry.codeword_length(state.index)
        beats.append(beat)
    beats[0].first = packet_first
    beats[-1].ru_last = True
    return beats


# input unit and tone buffer

@dataclass
class Pilot:
    phase: int
    slope: int
    first: bool = False

    def pack(self):
        return (self.phase & 0xFFF) | (self.slope & 0xFFFF) << 12 | int(self.first) << 28


@dataclass
class DetBeat:
    i: tuple
    q: tuple
    weight: tuple
    tone: tuple
    stream: tuple
    sop: bool = False
    eos: bool = False

    def pack(self):
        word = (self.i[0] & 0xFFF) | (self.i[1] & 0xFFF) << 12
        word |= (self.q[0] & 0xFFF) << 24 | (self.q[1] & 0xFFF) << 36
        word |= (self.weight[0] & 0xFF) << 48 | (self.weight[1] & 0xFF) << 56
        word |= (self.tone[0] & 0xFFF) << 64 | (self.tone[1] & 0xFFF) << 76
        word |= (self.stream[0] & 1) << 88 | (self.stream[1] & 1) << 89
        word |= int(self.sop) << 90 | int(self.eos) << 91
        return word


def symbol_sequence(table):
    """Expected (entry range, tone, position) of every tone of a symbol, in detector order."""
    order = []
    for range_index, tone_range in enumerate(table.ranges):
        for t in range(tone_range.nsd):
            for p in tone_range.positions:
                order.append((range_index, t, p))
    return order


@dataclass
class Result:
    beats: list
    status: int
    splits: int
    symbols: int
    symbol_beats: list
    symbol_pilots: list
    pilots_left: int


class Model:
    def __init__(self, entries):
        self.table = check_table(entries)
        if not self.table.valid:
            raise ValueError("invalid RU table")
        check_well_formed(entries)
        self.sequence = symbol_sequence(self.table)
        self.splits_per_symbol = table_splits(self.table)
        self.orders = [sample_order(item) for item in self.table.entries]

        # buffer contents: packed tone and the symbol that wrote it, -1 never
        self.memory = np.zeros((2, WORDS, WORD_TONES), dtype=np.int64)
        self.written = np.full((2, WORDS, WORD_TONES), -1, dtype=np.int64)

    def run(self, det_beats, pilots):
        status = 0
        head = 0
        previous_pilot = None
        symbol = -1
        buffer = 0
        finished = 0
        packet_first = False
        states = [CodewordState() for _ in self.table.entries]
        beats = []
        symbol_beats = []
        symbol_pilots = []
        open_symbol = None
        total = len(self.sequence)

        for number, det in enumerate(det_beats):
            # A packet start cuts the open symbol off. The symbol is drained if all its
            # tones came, else dropped unread, and the next symbol writes buffer A.
            if open_symbol is not None and det.sop:
                status |= TONE_ERR
                if open_symbol["count"] >= total:
                    produced = self.finish_symbol(open_symbol, pilot, symbol, buffer, states, packet_first)
                    beats += produced
                    symbol_beats.append(len(produced))
                    symbol_pilots.append(pilot)
                    finished += 1
                buffer = 0
                open_symbol = None

            if open_symbol is None:
                # take a pilot entry at the symbol's first beat
                if det.sop:
                    while head < len(pilots) and not pilots[head].first:
                        head += 1
                        status |= PILOT_EXTRA
                    if head >= len(pilots):
                        raise ValueError(f"beat {number}: no first pilot for the packet")
                    pilot = pilots[head]
                    head += 1
                    packet_first = True
                    for item, state in zip(self.table.entries, states):
                        state.index = 0
                        state.left = item.entry.codeword_length(0) if item.entry.ncw else 0
                else:
                    if previous_pilot is None:
                        raise ValueError(f"beat {number}: first symbol without det_sop")
                    if head >= len(pilots):
                        raise ValueError(f"beat {number}: no pilot left for the symbol")
                    if pilots[head].first:
                        pilot = previous_pilot
                        status |= PILOT_MISSING
                    else:
                        pilot = pilots[head]
                        head += 1
                    packet_first = False
                previous_pilot = pilot
                symbol += 1
                open_symbol = {"count": 0, "last": {}, "slots": [], "i": [], "q": [],
                               "weight": [], "tone": []}

            # drop a beat past the symbol's last tone
            if open_symbol["count"] >= total:
                status |= TONE_ERR
            else:
                for lane in range(LANES):
                    range_index, t, p = self.sequence[open_symbol["count"]]
                    open_symbol["count"] += 1
                    if det.stream[lane] != p:
                        status |= STREAM_ERR
                    key = (range_index, p)
                    subcarrier = to_signed(det.tone[lane], 12)
                    if key in open_symbol["last"] and subcarrier <= open_symbol["last"][key]:
                        status |= TONE_ERR
                    open_symbol["last"][key] = subcarrier
                    open_symbol["slots"].append((range_index, t, p))
                    open_symbol["i"].append(to_signed(det.i[lane], 12))
                    open_symbol["q"].append(to_signed(det.q[lane], 12))
                    open_symbol["weight"].append(det.weight[lane] & 0xFF)
                    open_symbol["tone"].append(subcarrier)

            if not det.eos:
                continue
            if open_symbol["count"] < total:
                status |= TONE_ERR
            produced = self.finish_symbol(open_symbol, pilot, symbol, buffer, states, packet_first)
            beats += produced
            symbol_beats.append(len(produced))
            symbol_pilots.append(pilot)
            finished += 1
            buffer ^= 1
            open_symbol = None

        if open_symbol is not None:
            raise ValueError("detector beats end inside a symbol")
        return Result(beats, status, self.splits_per_symbol * finished, finished, symbol_beats,
                      symbol_pilots, len(pilots) - head)

    def finish_symbol(self, open_symbol, pilot, symbol, buffer, states, packet_first):
        # derotate and write the tones that arrived
        if open_symbol["slots"]:
            i, q = derotate(open_symbol["i"], open_symbol["q"], pilot.phase,
                            to_signed(pilot.slope, 16), open_symbol["tone"])
            weight = np.array(open_symbol["weight"], dtype=np.int64)
            packed = (i & 0xFFF) | (q & 0xFFF) << 12 | weight << 24
            for (range_index, t, p), value in zip(open_symbol["slots"], packed):
                tone_range = self.table.ranges[range_index]
                word = tone_word(tone_range.base, tone_range.two, p, t)
                self.memory[buffer, word, t & 7] = value
                self.written[buffer, word, t & 7] = symbol

        # drain every entry in table order
        beats = []
        for item, state, (tone, position, dimension) in zip(self.table.entries, states, self.orders):
            entry = item.entry
            word = item.base + np.where(item.range_two, 2 * (tone >> 3) + position, tone >> 3)
            place = tone & 7
            value = self.memory[buffer, word, place]
            stale = self.written[buffer, word, place] != symbol
            sample = np.where(dimension == 0, value & 0xFFF, value >> 12 & 0xFFF)
            sample = np.where(sample >= 2048, sample - 4096, sample)
            weight = value >> 24 & 0xFF
            s = entry.per_dimension
            llrs = llr_values(sample, weight, s).reshape(-1)
            stale_llrs = np.repeat(stale, s)
            beats += pack_entry(item, llrs, stale_llrs, state, packet_first)
        beats[-1].sym_last = True
        return beats


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value
