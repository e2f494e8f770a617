# Anapaest-MLSE reference model

from dataclasses import dataclass, field

LEVELS = (-3, -1, 1, 3)
GRAY = ((0, 0), (0, 1), (1, 1), (1, 0))
DECIDED = 16
TILES = 8
WORD_SAMPLES = 128
HALF_TILES = 4
SYMBOL_BITS = 10
SLIP_COUNT_MODULUS = 1 << 16


def lead_of(window):
    if window % 2 or not 22 <= window <= 28:
        raise ValueError(f"WINDOW must be even and from 22 to 28, not {window}")
    return (window - DECIDED) // 2


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(value, bits=8):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class TileConfig:
    h0: int = 0x20
    h1: int = 0
    h2: int = 0
    nl: tuple = (0,) * 16
    noise_scale: int = 0x10
    offset: int = 0

    def __post_init__(self):
        object.__setattr__(self, "nl", tuple(int(v) for v in self.nl))
        for name in ("h0", "h1", "h2"):
            if not fits(getattr(self, name), 8):
                raise ValueError(f"{name} = {getattr(self, name)} is not an 8-bit signed value")
        if len(self.nl) != 16 or not all(fits(v, 8) for v in self.nl):
            raise ValueError("nl needs 16 entries, each 8-bit signed")
        if not 0 <= self.noise_scale <= 255:
            raise ValueError("noise_scale is 8-bit unsigned")
        if not 0 <= self.offset <= 15:
            raise ValueError("offset is 4-bit unsigned")

    def table(self):
        """T[a][b] = h0*L(a) + h1*L(b) + nl[4a+b]."""
        return [[self.h0 * LEVELS[a] + self.h1 * LEVELS[b] + self.nl[4 * a + b] for b in range(4)]
                for a in range(4)]

    def registers(self):
        """Register values by tile address, as written over the ring."""
        values = {0x04: self.h0 & 0xFF, 0x05: self.h1 & 0xFF, 0x06: self.h2 & 0xFF,
                  0x07: self.noise_scale, 0x08: self.offset}
        for index, entry in enumerate(self.nl):
            values[0x10 + index] = entry & 0xFF
        return values

    @classmethod
    def from_registers(cls, values):
        return cls(h0=to_signed(values[0x04]), h1=to_signed(values[0x05]), h2=to_signed(values[0x06]),
                   nl=tuple(to_signed(values[0x10 + index]) for index in range(16)),
                   noise_scale=values[0x07] & 0xFF, offset=values[0x08] & 0xF)


def slicer_step(sample, previous, before, cfg):
    z = sample - cfg.h1 * previous - cfg.h2 * before
    if z < -2 * cfg.h0:
        level = -3
    elif z < 0:
        level = -1
    elif z < 2 * cfg.h0:
        level = 1
    else:
        level = 3
    error = min(abs(z - cfg.h0 * level), 63)
    return z, level, error


def pair_index(z, h0):
    if z < -h0:
        return 0
    if z < h0:
        return 1
    return 2


def branch_metric(sample, table, h2, a, b, s):
    d = sample - table[a][b]
    e = d - (h2 * LEVELS[s] if s is not None else 0)
    m = min(abs(e), 31)
    return (m * m) >> 2


def trace_window(samples, cfg, window=24):
    """Run one window through the tile and keep every intermediate value."""
    lead = lead_of(window)
    y = [int(v) for v in samples]
    if len(y) != window:
        raise ValueError(f"a window holds {window} samples, got {len(y)}")
    if not all(fits(v, 8) for v in y):
        raise ValueError("samples are 8-bit signed")
    table = cfg.table()

    # lead-in, four slicer chains
    history = [(LEVELS[p], 0) for p in range(4)]
    chain_errors = [0] * 4
    chain_trace = []
    selected = []
    z_values = []
    tentative = []
    for j in range(lead):
        outcomes = []
        for p in range(4):
            previous, before = history[p]
            z, level, error = slicer_step(y[j], previous, before, cfg)
            chain_errors[p] = min(chain_errors[p] + error, 255)
            history[p] = (level, previous)
            outcomes.append((z, level))
        best = min(range(4), key=lambda p: (chain_errors[p], p))
        chain_trace.append(tuple(chain_errors))
        selected.append(best)
        z_values.append(outcomes[best][0])
        tentative.append(outcomes[best][1])

    # one chain from the selected history on
    previous, before = history[selected[-1]]
    for j in range(lead, window):
        z, level, _ = slicer_step(y[j], previous, before, cfg)
        z_values.append(z)
        tentative.append(level)
        previous, before = level, previous
    assert all(fits(z, 11) for z in z_values)
    pairs = [pair_index(z, cfg.h0) for z in z_values]

    # step 0 from the selected chain's starting level
    start = selected[0]
    metrics = [branch_metric(y[0], table, cfg.h2, pairs[0] + k, start, None) for k in (0, 1)]
    survivors = [[start, pairs[0] + k] for k in (0, 1)]
    metric_trace = [tuple(metrics)]
    decision_trace = [(0, 0)]

    # add-compare-select, third tap per survivor
    for j in range(1, window):
        new_metrics = []
        new_survivors = []
        decisions = []
        for k in (0, 1):
            a = pairs[j] + k
            best_total = None
            best_branch = 0
            for kb in (0, 1):
                b = pairs[j - 1] + kb
                s = survivors[kb][-2]
                total = metrics[kb] + branch_metric(y[j], table, cfg.h2, a, b, s)
                if best_total is None or total < best_total:
                    best_total = total
                    best_branch = kb
            new_metrics.append(best_total)
            new_survivors.append(survivors[best_branch] + [a])
            decisions.append(best_branch)
        metrics = new_metrics
        survivors = new_survivors
        assert max(metrics) < 1 << 13
        metric_trace.append(tuple(metrics))
        decision_trace.append(tuple(decisions))

    # temporary reliabilities at the decided steps
    leaders = []
    temporary = []
    for j in range(lead, lead + DECIDED):
        pm0, pm1 = metric_trace[j]
        leaders.append(1 if pm1 < pm0 else 0)
        temporary.append(min(15, (min(abs(pm1 - pm0), 511) * cfg.noise_scale) >> 7))

    # trace-back by the final state, offset toward the decision
    final = 1 if metrics[1] < metrics[0] else 0
    decided = survivors[final][1 + lead:1 + lead + DECIDED]
    bits = []
    rels = []
    for i, q in enumerate(decided):
        j = lead + i
        candidate = q - pairs[j]
        r = temporary[i]
        if candidate == leaders[i]:
            pair_rel = min(15, r + cfg.offset)
        else:
            pair_rel = max(0, cfg.offset - r)
        first, second = GRAY[q]
        bits += [first, second]
        if pairs[j] == 1:
            rels += [pair_rel, 15]
        else:
            rels += [15, pair_rel]

    return {
        "lead": lead, "chain_errors": chain_trace, "selected": selected, "z": z_values,
        "tentative": tentative, "pairs": pairs, "metrics": metric_trace, "decisions": decision_trace,
        "leaders": leaders, "temporary": temporary, "final": final, "levels": decided,
        "bits": bits, "rels": rels,
    }


def decide_window(samples, cfg, window=24):
    """Decisions of one tile window: 32 Gray bits (dec_bit order) and their 32 reliabilities."""
    trace = trace_window(samples, cfg, window)
    return trace["bits"], trace["rels"]


def cut_windows(previous, current, following, half_rate, window=24):
    """Tile windows of one accepted word. A neighbour that was not valid is passed as None."""
    lead = lead_of(window)
    length = WORD_SAMPLES // 2 if half_rate else WORD_SAMPLES
    tiles = HALF_TILES if half_rate else TILES

    def sample(index):
        if index < 0:
            return previous[index + length] if previous is not None else 0
        if index >= length:
            return following[index - length] if following is not None else 0
        return current[index]

    return [[sample(16 * k - lead + j) for j in range(window)] for k in range(tiles)]


def decide_word(previous, current, following, half_rate, configs, window=24):
    """Decided bit stream and reliabilities of one word, in stream order."""
    bits = []
    rels = []
    for k, samples in enumerate(cut_windows(previous, current, following, half_rate, window)):
        tile_bits, tile_rels = decide_window(samples, configs[k], window)
        bits += tile_bits
        rels += tile_rels
    return bits, rels


def levels_to_bits(levels):
    bits = []
    for q in levels:
        bits += GRAY[q]
    return bits


@dataclass(frozen=True)
class Symbol:
    data: int
    min_rel: int
    weak_idx: int
    first_word: int
    last_word: int
    sent: int = 0


def make_symbol(chunk):
    data = 0
    sent = 0
    for i, entry in enumerate(chunk):
        data |= entry[0] << i
        sent |= entry[3] << i
    rels = [entry[1] for entry in chunk]
    least = min(rels)
    return Symbol(data, least, rels.index(least), chunk[0][2], chunk[-1][2], sent)


@dataclass
class Gearbox:
    aligned: bool = False
    residue: list = field(default_factory=list)

    def clear(self):
        self.aligned = False
        self.residue = []

    def predicted_phase(self):
        return (SYMBOL_BITS - len(self.residue)) % SYMBOL_BITS

    def realigns(self, lock, phase):
        """Whether a word with this lock and phase realigns the gearbox. Phases 10 to 15 count as no lock."""
        locked = bool(lock) and 0 <= phase <= 9
        return locked and (not self.aligned or phase != self.predicted_phase())

    def push(self, bits, rels, lock, phase, serial=0, sent=None):
        """Take one accepted word and return the RS symbols that leave with it."""
        sent = sent if sent is not None else [0] * len(bits)
        entries = list(zip(bits, rels, [serial] * len(bits), sent))
        if self.realigns(lock, phase):
            self.aligned = True
            available = entries[phase:]
        elif self.aligned:
            available = self.residue + entries
        else:
            available = []
        whole = len(available) // SYMBOL_BITS * SYMBOL_BITS
        symbols = [make_symbol(available[start:start + SYMBOL_BITS]) for start in range(0, whole, SYMBOL_BITS)]
        self.residue = available[whole:]
        return symbols


@dataclass
class SlipCounter:
    """The top's SLIP_COUNT, one core cycle at a time as the gearbox meets it.

    A slip is an accepted word that realigns an aligned gearbox. In the idle cycles after a word the side line still
    holds that word's lock and phase, which are passed here as they are and never count. A word that meets a core
    reset or a rate change is lost with the residue, and only the core reset clears the count.
    """
    gearbox: Gearbox = field(default_factory=Gearbox)
    count: int = 0

    def cycle(self, valid, lock=0, phase=0, half_rate=False, clear=False, reset=False):
        """Take one core cycle and return whether it was a slip."""
        if reset:
            self.count = 0
        if reset or clear:
            self.gearbox.clear()
            return False
        if not valid:
            return False
        slip = self.gearbox.aligned and self.gearbox.realigns(lock, phase)
        if slip:
            self.count = (self.count + 1) % SLIP_COUNT_MODULUS
        length = (WORD_SAMPLES // 2 if half_rate else WORD_SAMPLES) * 2
        self.gearbox.push([0] * length, [0] * length, lock, phase)
        return slip


@dataclass
class Word:
    """One core cycle at the eq ports, as the top samples it."""
    accepted: bool
    samples: list = None
    lock: int = 0
    phase: int = 0
    half_rate: bool = False
    configs: list = None
    sent_levels: list = None
    dont_care: bool = False


@dataclass
class Clear:
    """The gearbox is cleared here (core reset or rate change)."""
    cause: int
    prefix: bool = False


def run_stream(timeline, window=24):
    """Segments of RS symbols for a timeline of Word and Clear entries.

    Each segment is a dict with its cause, rate, prefix flag, accepted word count and symbols, and every symbol's
    first_word and last_word count accepted words over the whole timeline.
    """
    gearbox = Gearbox()
    segments = [{"cause": 0, "prefix": False, "half_rate": False, "words": 0, "symbols": []}]
    dont_care_words = set()
    serial = 0
    for index, entry in enumerate(timeline):
        if isinstance(entry, Clear):
            gearbox.clear()
            segments[-1]["prefix"] = entry.prefix
            segments.append({"cause": entry.cause, "prefix": False, "half_rate": False, "words": 0,
                             "symbols": []})
            continue
        if not entry.accepted:
            continue

        def neighbour(position):
            if 0 <= position < len(timeline):
                other = timeline[position]
                if isinstance(other, Word) and other.accepted:
                    return other.samples
            return None

        bits, rels = decide_word(neighbour(index - 1), entry.samples, neighbour(index + 1), entry.half_rate,
                                 entry.configs, window)
        sent = levels_to_bits(entry.sent_levels) if entry.sent_levels is not None else None
        symbols = gearbox.push(bits, rels, entry.lock, entry.phase, serial, sent)
        segment = segments[-1]
        segment["half_rate"] = entry.half_rate
        segment["words"] += 1
        segment["symbols"] += symbols
        if entry.dont_care:
            dont_care_words.add(serial)
        serial += 1
    for segment in segments:
        segment["dont_care"] = [symbol.first_word in dont_care_words or symbol.last_word in dont_care_words
                                for symbol in segment["symbols"]]
    return segments
