#!/usr/bin/env python3
# Testbench case generator

import argparse
import contextlib
import dataclasses
import importlib.util
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import mlse_model  # noqa: E402
from channel import Channel  # noqa: E402
from mlse_model import (HALF_TILES, LEVELS, TILES, WORD_SAMPLES, Clear, SlipCounter, TileConfig, Word,  # noqa: E402
                        decide_window, lead_of, run_stream, trace_window)

FORMAT_VERSION = 1
CORE_PERIOD_NS = 1.205
RING_PERIOD_NS = 10.0
CORE_PER_RING = RING_PERIOD_NS / CORE_PERIOD_NS

ACCEPT, DROP, IDLE = 0x01, 0x02, 0x03
WRITE, READ, POLL, RAW, SENT = 0x10, 0x11, 0x12, 0x13, 0x14
CORE_RESET, RING_RESET = 0x20, 0x21
DRAIN, MEASURE, END = 0x30, 0x31, 0xFF

NODE_ID, COMMIT, STATUS, LOADED, RATE = 0x00, 0x01, 0x02, 0x03, 0x04
SLIP_COUNT = 0x05
PENDING, CFG_LOADED, WRITE_ERROR, IN_RESET, HALF_RATE, READY = 0x01, 0x02, 0x04, 0x08, 0x10, 0x20

# ring register map: address, name, width, reset value, access
TOP_MAP = (
    (0x00, "NODE_ID", 16, 0xA500, "RO"),
    (0x01, "COMMIT", 1, 0x0000, "W1"),
    (0x02, "STATUS", 6, 0x0000, "RO, W1C"),
    (0x03, "LOADED", 8, 0x0000, "RO"),
    (0x04, "RATE", 1, 0x0000, "RW"),
    (SLIP_COUNT, "SLIP_COUNT", 16, 0x0000, "RO"),
)
TILE_MAP = (
    (0x00, "NODE_ID", 16, 0xA501, "RO"),
    (0x01, "COMMIT", 1, 0x0000, "W1"),
    (0x02, "STATUS", 4, 0x0000, "RO, W1C"),
    (0x04, "H0", 8, 0x20, "RW"),
    (0x05, "H1", 8, 0x00, "RW"),
    (0x06, "H2", 8, 0x00, "RW"),
    (0x07, "NOISE_SCALE", 8, 0x10, "RW"),
    (0x08, "OFFSET", 4, 0x0, "RW"),
    *((0x10 + entry, f"NL{entry}", 8, 0x00, "RW") for entry in range(16)),
)
UNLISTED = (0x03, 0x05, 0x06, 0x09, 0x0F, 0x20, 0x80, 0xFF)
TILE_MASKS = {addr: (1 << width) - 1 for addr, _, width, _, access in TILE_MAP if access == "RW"}
TILE_RESET = TileConfig().registers()

# Every bit of noise_scale and offset is set in some tile. A zero noise scale makes every reliability equal to the
# offset, so that the weakest bit index is decided by its tie rule.
WIDE_NOISE_SCALES = (0, 16, 40, 100, 255, 7, 64, 130)
WIDE_OFFSETS = (4, 8, 13, 2, 7, 12, 0, 15)

# The steady full-load window opens when the first word's symbols leave, 36 cycles after it enters, and closes
# with the last word.
FULL_LOAD_WORDS = 1100

TOP_HOPS = 0
LAST_TILE_HOPS = TILES

# The shortest time that a waited ring operation takes: its data word returns nine ring cycles after its header.
WAITED_RING_CYCLES = int(9 * CORE_PER_RING)


def slip_settle(window):
    """Core cycles from a slip's word at the pins until every read that starts then sees the slip.

    The word reaches the gearbox within the latency limit of WINDOW+14 cycles, the Gray register takes the slip one
    cycle later, and the read returns it from three ring cycles after that. Two cycles are margin.
    """
    return window + 14 + 1 + math.ceil(3 * CORE_PER_RING) + 2


def tile_hops(tile):
    return tile + 1


def op_line(opcode, flags=0, hops=0, addr=0, data=0, value=0, mask=0, count=0):
    return ((opcode << 88) | (flags << 80) | ((hops & 0xFF) << 72) | ((addr & 0xFF) << 64) | ((data & 0xFFFF) << 48)
            | ((value & 0xFFFF) << 32) | ((mask & 0xFFFF) << 16) | (count & 0xFFFF))


class Node:
    """Ring node registers as the host sees them once every transfer has settled."""

    def __init__(self, is_top):
        self.is_top = is_top
        self.shadow = {RATE: 0} if is_top else dict(TILE_RESET)
        self.active = 0 if is_top else TileConfig()
        self.pending = False
        self.write_error = False
        self.loaded = False

    def ring_reset(self):
        self.shadow = {RATE: 0} if self.is_top else dict(TILE_RESET)
        self.pending = False
        self.write_error = False

    def core_reset(self):
        self.active = 0 if self.is_top else TileConfig()
        self.loaded = False
        self.pending = False

    def write(self, addr, data, in_reset):
        if addr == COMMIT:
            if data & 1:
                if self.pending or in_reset:
                    self.write_error = True
                else:
                    self.pending = True
        elif addr == STATUS:
            if data & WRITE_ERROR:
                self.write_error = False
        elif addr in self.shadow:
            if self.pending:
                self.write_error = True
            else:
                self.shadow[addr] = data & (0x01 if self.is_top else TILE_MASKS[addr])

    def copy(self):
        self.active = self.shadow[RATE] if self.is_top else TileConfig.from_registers(self.shadow)
        self.loaded = True
        self.pending = False


class Run:
    """Builds one run: the operation list, the sample words and the model timeline side by side."""

    def __init__(self, name, seed, window, channel=None, sigma=0.0):
        self.name = name
        self.seed = seed
        self.window = window
        self.rng = np.random.default_rng(seed)
        taps = channel or dict(h0=24, h1=10, h2=4, nl=[3, -2, 1, 0, -3, 2, 4, -1, 0, 1, -4, 2, 3, -1, 0, 2])
        self.channel = Channel(taps["h0"], taps["h1"], taps["h2"], taps["nl"], sigma=sigma,
                               seed=int(self.rng.integers(1 << 31)))

        # separate draws for the slip counter checks
        self.slip_rng = np.random.default_rng(seed + 1000)
        self.slip_channel = Channel(taps["h0"], taps["h1"], taps["h2"], taps["nl"], sigma=sigma,
                                    seed=int(self.slip_rng.integers(1 << 31)))
        self.taps = taps
        self.ops = []
        self.words = []
        self.timeline = []
        self.nodes = [Node(True)] + [Node(False) for _ in range(TILES)]
        self.half_rate = False
        self.in_reset = False
        self.segment = 0
        self.flags = 0

        # core-cycle estimates, used only for the "don't care" interval of a commit in traffic
        self.cycle = 0
        self.ring_free = 0.0
        self.dont_care_until = -1
        self.switch_at = None

        # slip count, with the fewest core cycles that the bench can have taken so far
        self.slips = SlipCounter()
        self.side_line = (0, 0)
        self.slip_log = []
        self.floor = 0
        self.reset_floor = 0
        self.settle = slip_settle(window)

        # upstream boundary phase: bit position of a symbol boundary, counted in accepted bits
        self.origin = int(self.rng.integers(10))
        self.stream_bits = 0

    # configurations

    def config(self, noise_scale=None, offset=None, **changes):
        taps = dict(self.taps)
        taps.update(changes)
        return TileConfig(h0=taps["h0"], h1=taps["h1"], h2=taps["h2"], nl=tuple(taps["nl"]),
                          noise_scale=noise_scale if noise_scale is not None else 0x10,
                          offset=offset if offset is not None else 0)

    def tile_configs(self, wide=False, **changes):
        """Equal taps in every tile, with noise_scale and offset varied by tile.

        The usual settings keep the reliabilities below saturation, where they show small changes of the path
        metrics. The wide settings set every bit of both registers.
        """
        base = self.config(**changes)
        if wide:
            return [dataclasses.replace(base, noise_scale=WIDE_NOISE_SCALES[k], offset=WIDE_OFFSETS[k])
                    for k in range(TILES)]
        return [dataclasses.replace(base, noise_scale=2 + k, offset=(3 * k) % 7) for k in range(TILES)]

    def running_tiles(self):
        return range(HALF_TILES if self.half_rate else TILES)

    def active_configs(self):
        return [node.active for node in self.nodes[1:]]

    def ready(self):
        return (not self.in_reset and self.nodes[0].loaded
                and all(self.nodes[1 + k].loaded for k in self.running_tiles()))

    def status(self, hops):
        node = self.nodes[hops]
        value = (PENDING * node.pending) | (CFG_LOADED * node.loaded) | (WRITE_ERROR * node.write_error)
        value |= IN_RESET * self.in_reset
        if node.is_top:
            value |= (HALF_RATE * self.half_rate) | (READY * self.ready())
        return value

    def register(self, hops, addr):
        if hops > TILES:
            return None
        node = self.nodes[hops]
        if addr == NODE_ID:
            return 0xA500 if node.is_top else 0xA501
        if addr == STATUS:
            return self.status(hops)
        if node.is_top and addr == LOADED:
            return sum(self.nodes[1 + k].loaded << k for k in range(TILES))
        if node.is_top and addr == SLIP_COUNT:
            return self.slips.count
        return node.shadow.get(addr, 0)

    # operations

    def emit(self, opcode, **fields):
        self.ops.append(op_line(opcode, **fields))

    def ring_time(self, frames, wait):
        start = max(self.ring_free, self.cycle)
        self.ring_free = start + (2 * frames + 1) * CORE_PER_RING
        if wait:
            self.floor += WAITED_RING_CYCLES
            self.cycle = int(self.ring_free + 10 * CORE_PER_RING)
            self.ring_free = self.cycle
            self.idle_mark()

    def idle_mark(self):
        self.timeline.append(Word(False))
        self.idle_slips()

    def idle_slips(self):
        """Idle cycles reach the gearbox with the last accepted word's lock and phase, and are never a slip."""
        self.slips.cycle(False, *self.side_line)

    def write(self, hops, addr, data, bcast=False, wait=True):
        self.emit(WRITE, flags=int(bcast) | (0 if wait else 2), hops=hops, addr=addr, data=data)
        self.ring_time(1, wait)
        targets = [1 + k for k in range(TILES)] if bcast else ([hops] if hops <= TILES else [])
        for index in targets:
            self.nodes[index].write(addr, data, self.in_reset)

    def read(self, hops, addr, mask=0xFFFF, value=None, sent=0, bcast=False, wait=True):
        expected = value
        if expected is None:
            expected = sent if bcast else self.register(hops, addr)
            expected = sent if expected is None else expected
        self.emit(READ, flags=int(bcast) | (0 if wait else 2), hops=hops, addr=addr, data=sent,
                  value=expected & mask, mask=mask)
        self.ring_time(1, wait)

    def poll(self, hops, addr, mask, value, reads=64):
        self.emit(POLL, hops=hops, addr=addr, value=value, mask=mask, count=reads)
        self.ring_time(1, True)

    def sent(self):
        """Idle core cycles until every queued ring word has entered the top's node."""
        self.emit(SENT)
        self.cycle = int(max(self.cycle, self.ring_free)) + 1
        self.floor += 1
        self.idle_mark()

    def raw(self, data=0, sof=False, idle=False):
        self.emit(RAW, flags=(4 if sof else 0) | (8 if idle else 0), data=data)
        self.ring_free = max(self.ring_free, self.cycle) + CORE_PER_RING

    def header(self, op, hops, addr, bcast=False):
        return (op << 14) | (int(bcast) << 13) | ((hops & 0xF) << 9) | (addr & 0xFF)

    def write_config(self, configs, wait=False):
        """Shadow writes for per-tile configurations, broadcast where every tile agrees."""
        registers = [config.registers() for config in configs]
        for addr in sorted(registers[0]):
            values = [registers[k][addr] for k in range(TILES)]
            if len(set(values)) == 1:
                if values[0] != self.nodes[1].shadow[addr] or any(self.nodes[1 + k].shadow[addr] != values[0]
                                                                   for k in range(TILES)):
                    self.write(0, addr, values[0], bcast=True, wait=wait)
            else:
                for k in range(TILES):
                    if self.nodes[1 + k].shadow[addr] != values[k]:
                        self.write(tile_hops(k), addr, values[k], wait=wait)

    def settle_commits(self, hops_list):
        """Poll each committed node until its commit is done, then copy in the model."""
        for hops in hops_list:
            self.poll(hops, STATUS, PENDING, 0)
        for hops in hops_list:
            if self.nodes[hops].pending:
                self.nodes[hops].copy()
        self.check_rate()

    def commit_tiles(self):
        self.write(0, COMMIT, 1, bcast=True)
        last = 1 + max(self.running_tiles())
        self.poll(last, STATUS, PENDING, 0)
        for k in self.running_tiles():
            if self.nodes[1 + k].pending:
                self.nodes[1 + k].copy()

    def commit_top(self):
        self.write(TOP_HOPS, COMMIT, 1)
        self.poll(TOP_HOPS, STATUS, PENDING, 0)
        if self.nodes[0].pending:
            self.nodes[0].copy()
        self.check_rate()

    def check_rate(self):
        half = bool(self.nodes[0].active)
        if half != self.half_rate:
            self.half_rate = half
            self.clear(cause=2)
            if not half:
                for k in range(HALF_TILES, TILES):
                    node = self.nodes[1 + k]
                    if node.pending:
                        node.copy()

    def wait_ready(self):
        self.poll(TOP_HOPS, STATUS, READY | HALF_RATE, READY | (HALF_RATE * self.half_rate))
        assert self.ready(), f"{self.name}: the model is not ready where the run waits for ready"

    def load(self, configs, rate=0):
        self.write_config(configs)
        self.write(TOP_HOPS, RATE, rate)
        self.commit_tiles()
        self.commit_top()
        self.wait_ready()

    def clear(self, cause, prefix=False):
        self.timeline.append(Clear(cause=cause, prefix=prefix))
        self.segment += 1
        self.slips.cycle(False, clear=True, reset=cause == 1)
        if cause == 1:
            self.slip_log = []
            self.reset_floor = self.floor

    # eq traffic

    def word_samples(self):
        count = WORD_SAMPLES // 2 if self.half_rate else WORD_SAMPLES
        symbols, samples = self.channel.transmit(count)
        samples = list(samples)
        if self.half_rate:
            samples += list(self.rng.integers(-128, 128, size=WORD_SAMPLES // 2))
        return symbols, samples

    def phase(self):
        return (self.origin - self.stream_bits) % 10

    def accept(self, lock=True, phase=None, word=None):
        if self.switch_at is not None and self.cycle >= self.switch_at[0]:
            for index in self.switch_at[1]:
                if self.nodes[index].pending:
                    self.nodes[index].copy()
            self.switch_at = None
        assert self.ready(), f"{self.name}: a word is accepted while the model is not ready"
        phase = self.phase() if phase is None else phase
        symbols, samples = self.word_samples() if word is None else word
        self.words.append(samples)
        self.emit(ACCEPT, flags=int(bool(lock)), hops=phase)
        self.timeline.append(Word(True, samples=samples, lock=int(bool(lock)), phase=phase, half_rate=self.half_rate,
                                  configs=list(self.active_configs()), sent_levels=list(symbols),
                                  dont_care=self.cycle < self.dont_care_until))
        if self.slips.cycle(True, lock, phase, self.half_rate):
            self.slip_log.append((self.floor, self.slips.count))
        self.side_line = (lock, phase)
        self.stream_bits += 128 if self.half_rate else 256
        self.cycle += 1
        self.floor += 1

    def drop(self, lock=True, free=False):
        """A valid word that the design must drop, or with free set one that it may take or drop."""
        symbols, samples = self.word_samples()
        self.words.append(samples)
        self.emit(DROP, flags=int(bool(lock)) | (2 if free else 0), hops=int(self.rng.integers(10)))
        self.timeline.append(Word(False))
        self.idle_slips()
        self.cycle += 1
        self.floor += 1

    def idle(self, cycles, fill=None, lock=0, phase=0):
        fill = int(self.rng.integers(256)) if fill is None else fill
        self.emit(IDLE, flags=lock, hops=phase, addr=fill, count=cycles)
        self.timeline.append(Word(False))
        self.idle_slips()
        self.cycle += cycles
        self.floor += cycles

    def traffic(self, count, lock=True, gap=0):
        for index in range(count):
            self.accept(lock=lock)
            if gap and index < count - 1:
                self.idle(gap)

    def slip(self, shift):
        self.origin = (self.origin + shift) % 10

    # slip counter

    @contextlib.contextmanager
    def slip_checks(self):
        """Slip counter operations inside a run.

        They draw words and choices from generators of their own and leave the upstream phase as they found it, so
        the operations around them keep their words, phases and expected values whatever the checks hold. The first
        word after them is usually a slip, because the gearbox has followed the words inside.
        """
        saved = (self.rng, self.channel, self.origin, self.stream_bits)
        self.rng, self.channel = self.slip_rng, self.slip_channel
        try:
            yield
        finally:
            self.rng, self.channel, self.origin, self.stream_bits = saved

    def slip_words(self, count, gap=0):
        """Words that each move the upstream phase by one to nine bits."""
        for index in range(count):
            self.slip(int(self.rng.integers(1, 10)))
            self.accept()
            if gap and index < count - 1:
                self.idle(gap)

    def read_slip_count(self, wait=True):
        """Read SLIP_COUNT and return the mask it is checked under.

        A slip whose word is still on its way to the ring side leaves two or more legal counts. With wait set,
        idle cycles come first until every slip has settled. Otherwise the read is checked only in the bits that
        every legal count shares.
        """
        assert not self.in_reset or self.floor - self.reset_floor >= self.settle, \
            f"{self.name}: a read of SLIP_COUNT too close to a core reset for core_in_reset to show"
        late = [entry for entry in self.slip_log if self.floor - entry[0] < self.settle]
        if late and wait:
            self.idle(self.settle - (self.floor - late[-1][0]), fill=0)
            late = []
        count = self.slips.count
        mask = 0xFFFF
        if late:
            for step in range(1, len(late) + 1):
                mask &= ~(count ^ ((count - step) & 0xFFFF))
        self.read(TOP_HOPS, SLIP_COUNT, mask=mask, value=count)
        self.slip_log = late
        return mask

    def core_reset(self, assert_reset):
        self.emit(CORE_RESET, flags=int(assert_reset))
        if assert_reset:
            self.in_reset = True
            for node in self.nodes:
                node.core_reset()
            self.half_rate = False
            self.clear(cause=1, prefix=True)
        else:
            self.in_reset = False

    def ring_reset(self, assert_reset):
        self.emit(RING_RESET, flags=int(assert_reset))
        if assert_reset:
            for node in self.nodes:
                node.ring_reset()

    def ring_pulse(self):
        """A ring reset of one ring cycle, while the operations after it go on."""
        self.emit(RING_RESET, flags=3)
        for node in self.nodes:
            node.ring_reset()
        self.ring_free = max(self.ring_free, self.cycle) + 6 * CORE_PER_RING

    def commit_in_traffic(self, hops_list, bcast=False):
        """A commit that lands while words are accepted: words from here to a safe bound are "don't care"."""
        start = self.cycle
        queued = max(self.ring_free - self.cycle, 0)
        latest = queued + (2 + 1 + 9 + 8 + 3) * CORE_PER_RING + self.window + 16
        self.write(0 if bcast else hops_list[0], COMMIT, 1, bcast=bcast, wait=False)
        self.dont_care_until = int(start + 2 * latest) + 1
        self.switch_at = (self.dont_care_until, hops_list)

    def rate_change_in_traffic(self, locked=16, free=48):
        """A commit of RATE while the host goes on sending valid words until it has read the new rate.

        The locked words start a few cycles after the commit's data word enters the top's node, once ready has
        fallen, and end well inside the drain of TILE_LATENCY + 4 cycles, so every one of them must be dropped,
        and one that was taken would give symbols. The unlocked words after them may meet ready again, and the
        gearbox, which the change has cleared, then drops their bits. An idle poll separates them from the
        traffic at the new rate.
        """
        self.write(TOP_HOPS, COMMIT, 1, wait=False)
        self.sent()
        self.idle(3)
        for _ in range(locked):
            self.drop(lock=True)
        for _ in range(free):
            self.drop(lock=False, free=True)
        self.settle_commits([TOP_HOPS])
        self.wait_ready()

    def drain(self, timeout=2000):
        self.emit(DRAIN, data=self.segment, count=timeout)
        self.idle_mark()
        self.floor += 1

    def measure(self, begin):
        self.emit(MEASURE, flags=int(begin))

    # output

    def finish(self, path):
        self.emit(END, count=400)
        segments = run_stream(self.timeline, self.window)
        expect = []
        symbol_count = 0
        for segment in segments:
            symbols = segment["symbols"]
            expect.append((2 << 76) | (int(segment["prefix"]) << 72) | (segment["cause"] << 56)
                          | (int(segment["half_rate"]) << 40) | (segment["words"] << 16) | len(symbols))
            for symbol, dont_care in zip(symbols, segment["dont_care"]):
                expect.append((1 << 76) | (int(dont_care) << 72) | (symbol.first_word << 56)
                              | (symbol.last_word << 40) | (symbol.sent << 28) | (symbol.data << 16)
                              | (symbol.min_rel << 4) | symbol.weak_idx)
                symbol_count += 1
        expect.append(0xF << 76)
        accepted = sum(1 for entry in self.timeline if isinstance(entry, Word) and entry.accepted)
        decision_errors = sum(1 for segment in segments
                              for symbol, dont_care in zip(segment["symbols"], segment["dont_care"])
                              if not dont_care and symbol.data != symbol.sent)
        if self.flags & 1 and decision_errors:
            raise AssertionError(f"{self.name}: {decision_errors} symbols differ from the data sent")
        assert len(self.ops) + 1 <= 4096 and len(self.words) <= 2048 and len(expect) <= 32768

        info = [FORMAT_VERSION, self.window, len(self.ops), len(self.words), len(expect), self.flags, accepted,
                symbol_count]
        folder = path / self.name
        folder.mkdir(parents=True, exist_ok=True)
        banner = f"// generated by model/gen_cases.py, run {self.name}, seed {self.seed}, WINDOW {self.window}\n"

        def write_lines(name, values, digits):
            text = banner + "".join(f"{value:0{digits}x}\n" for value in values)
            (folder / name).write_text(text)

        write_lines("info.hex", info, 8)
        write_lines("ops.hex", self.ops, 24)
        word_values = [sum((int(sample) & 0xFF) << (8 * i) for i, sample in enumerate(samples))
                       for samples in self.words]
        write_lines("words.hex", word_values, 256)
        write_lines("expect.hex", expect, 20)
        return {"run": self.name, "ops": len(self.ops), "words": len(self.words), "accepted": accepted,
                "symbols": symbol_count, "segments": len(segments),
                "dont_care": sum(sum(segment["dont_care"]) for segment in segments),
                "decision_errors": decision_errors}


# faults injected into the model for the window_edges run

@dataclasses.dataclass(frozen=True)
class Fault:
    """One wrong value inside the tile model: a lead-in range test, the last slicer, a last-step branch, or one
    factor of a branch metric's square."""
    kind: str
    step: int = 0
    chain: int = 0
    candidate: int = 0
    state: int = 0
    source: int = 0
    option: int = 0
    value: int = 0


def window_faults(window):
    lead = lead_of(window)
    faults = [Fault("leadin", step=step, chain=chain, candidate=candidate)
              for step in range(lead) for chain in range(4) for candidate in range(4)]
    faults += [Fault("last_slicer", value=value) for value in (0, 1)]
    faults += [Fault("last_branch", state=state, source=source, option=option, value=value)
               for value in (1, 0) for state in (0, 1) for source in (0, 1) for option in (0, 1)]
    return faults


@contextlib.contextmanager
def injected(fault, window, pairs):
    """Run the model with one fault, found by the order in which it calls its slicer and branch metric."""
    lead = lead_of(window)
    slicer_step = mlse_model.slicer_step
    branch_metric = mlse_model.branch_metric
    calls = {"slicer": 0, "branch": 0}

    # The lead-in takes four slicer calls a step, chain by chain, then one call a step follows.
    def faulty_slicer(sample, previous, before, cfg):
        index = calls["slicer"]
        calls["slicer"] += 1
        z, level, error = slicer_step(sample, previous, before, cfg)
        if fault.kind == "leadin" and index == 4 * fault.step + fault.chain:
            if level == LEVELS[fault.candidate] and 0 <= z - cfg.h0 * level < 64:
                error = 63
        if fault.kind == "last_slicer" and index == 4 * lead + window - 1 - lead:
            negated = 3 - LEVELS.index(previous)
            wrong = negated | 1 if fault.value else negated & 2
            z += cfg.h1 * (LEVELS[wrong] - LEVELS[negated])
            level = -3 if z < -2 * cfg.h0 else -1 if z < 0 else 1 if z < 2 * cfg.h0 else 3
        return z, level, error

    # Step 0 takes two branch metric calls, every later step four (state, then predecessor).
    def faulty_branch(sample, table, h2, a, b, s):
        index = calls["branch"]
        calls["branch"] += 1
        metric = branch_metric(sample, table, h2, a, b, s)
        last = 2 + 4 * (window - 2) + 2 * fault.state + fault.source
        if fault.kind == "last_branch" and index == last and s - pairs[window - 3] == fault.option:
            metric = metric | 128 if fault.value else metric & 127
        chosen = 2 + 4 * (fault.step - 1) + 2 * fault.state + fault.source
        if fault.kind == "square_factor" and index == chosen and s - pairs[fault.step - 2] == fault.option:
            error = sample - table[a][b] - h2 * LEVELS[s]
            if abs(error) <= 31:
                metric = (((error & ~1) * error) >> 2) & 0xFF
        return metric

    mlse_model.slicer_step = faulty_slicer
    mlse_model.branch_metric = faulty_branch
    try:
        yield
    finally:
        mlse_model.slicer_step = slicer_step
        mlse_model.branch_metric = branch_metric


def sensitive(samples, cfg, fault, window, decisions=False):
    """Whether the fault changes any decided bit or reliability of the window, or with decisions set any bit."""
    good = trace_window(samples, cfg, window)

    # A fault in the last step can only matter where the two survivors before it still differ in a decided step.
    if fault.kind in ("last_slicer", "last_branch"):
        states = [0, 1]
        for step in range(window - 2, lead_of(window) + 15, -1):
            states = [good["decisions"][step][state] for state in states]
        if states[0] == states[1]:
            return False

    with injected(fault, window, good["pairs"]):
        bad = trace_window(samples, cfg, window)
    return bad["bits"] != good["bits"] or (not decisions and bad["rels"] != good["rels"])


# runs

def workload(window):
    run = Run("workload", 101, window, sigma=3.0)
    run.flags = 2
    run.drop()
    run.drop()
    run.load(run.tile_configs())
    run.measure(True)
    run.traffic(FULL_LOAD_WORDS)
    run.measure(False)
    run.drain()
    return run


def half_rate(window):
    run = Run("half_rate", 102, window, sigma=3.0)
    run.load(run.tile_configs(), rate=1)
    run.traffic(FULL_LOAD_WORDS)

    # the first alignment is no slip
    with run.slip_checks():
        run.read_slip_count()
    run.idle(3)
    run.traffic(40)
    run.idle(1)
    run.traffic(1)
    run.idle(2)
    run.slip(7)
    run.traffic(40)
    with run.slip_checks():
        run.read_slip_count()

        # idle cycles after locked words, with lock high and other phases at the pins, then phases 10 to 15
        run.traffic(2)
        run.idle(3, lock=1, phase=(run.phase() + 1) % 10)
        run.traffic(1)
        run.idle(2, lock=1, phase=(run.phase() + 6) % 10)
        for phase in range(10, 16):
            run.accept(lock=True, phase=phase)
        run.traffic(2)
        run.read_slip_count()

        # slips at half rate, back to back and with gaps
        run.slip_words(6)
        run.read_slip_count()
        run.slip_words(3, gap=1)
        run.traffic(2)
        run.read_slip_count()
    run.drain()
    return run


def idle_ring(window):
    run = Run("idle_ring", 103, window)
    run.load(run.tile_configs())
    for step in range(48):
        tile = int(run.rng.integers(TILES))
        addr = int(run.rng.choice([0x04, 0x05, 0x06, 0x07, 0x08] + [0x10 + i for i in range(16)]))
        run.write(tile_hops(tile), addr, int(run.rng.integers(1 << 16)), wait=False)
        run.read(tile_hops(tile), addr)
        if step % 8 == 7:
            run.read(TOP_HOPS, STATUS)
            run.read(TOP_HOPS, LOADED)
    run.drain()
    return run


def unlisted(register_map):
    listed = [addr for addr, _, _, _, _ in register_map]
    return [addr for addr in UNLISTED if addr not in listed]


def ring_access(window):
    run = Run("ring_access", 104, window)
    last = LAST_TILE_HOPS
    nodes = ((TOP_HOPS, TOP_MAP), (tile_hops(0), TILE_MAP), (last, TILE_MAP))

    # every register's reset value, and unlisted addresses
    for hops, register_map in nodes:
        for addr, _, _, reset, _ in register_map:
            assert run.register(hops, addr) == reset, f"ring_access: node {hops} address {addr:02x}"
            run.read(hops, addr, wait=False)
        for addr in unlisted(register_map):
            run.read(hops, addr, wait=False)

    # Every writable field at both extremes, then under two patterns written in opposite address orders, so
    # that a write landing on a second register shows in one of them
    for hops, register_map in nodes:
        writable = [addr for addr, _, _, _, access in register_map if access == "RW"]
        pattern = [(0x25 * (index + 1)) & 0xFF for index in range(len(writable))]
        passes = ((writable, [0xFFFF] * len(writable)),
                  (writable[::-1], pattern),
                  (writable, [value ^ 0xFF for value in pattern]),
                  (writable, [0x0000] * len(writable)))
        for order, values in passes:
            for addr, value in zip(order, values):
                run.write(hops, addr, value, wait=False)
            for addr in writable:
                run.read(hops, addr, wait=False)

    # read-only registers and unlisted addresses ignore writes of all ones
    for hops, register_map in nodes:
        for addr, _, _, _, access in register_map:
            if access == "W1":
                run.write(hops, addr, 0xFFFE, wait=False)
            elif access != "RW":
                run.write(hops, addr, 0xFFFF, wait=False)
        for addr in unlisted(register_map):
            run.write(hops, addr, 0xFFFF, wait=False)
        for addr, _, _, _, _ in register_map:
            run.read(hops, addr, wait=False)
        for addr in unlisted(register_map):
            run.read(hops, addr, wait=False)

    # data bits above a field's width
    run.write(tile_hops(0), 0x04, 0xAB37)
    run.read(tile_hops(0), 0x04)
    run.write(last, 0x08, 0xFFF9)
    run.read(last, 0x08)

    # broadcast write and read
    run.write(0, 0x05, 0x0035, bcast=True)
    for tile in (0, 3, 7):
        run.read(tile_hops(tile), 0x05)
    run.write(0, 0x04, 0x0021, bcast=True)
    run.read(TOP_HOPS, RATE)
    run.read(tile_hops(0), 0x04)
    run.read(tile_hops(4), 0x04)
    run.read(0, NODE_ID, sent=0x5A5A, bcast=True)

    # hop counts past the last node
    run.write(9, 0x06, 0x0011)
    run.write(15, 0x06, 0x0022)
    run.read(last, 0x06)
    run.read(tile_hops(0), 0x06)
    run.read(12, NODE_ID, sent=0x1234)
    run.read(9, NODE_ID, sent=0x4321)

    # commit of one tile
    run.write(tile_hops(0), COMMIT, 1)
    run.settle_commits([tile_hops(0)])
    run.read(tile_hops(0), STATUS)
    run.read(TOP_HOPS, LOADED)

    # shadow write while a commit is pending, then write 1 to clear
    run.write(last, COMMIT, 1, wait=False)
    run.write(last, 0x04, 0x0030)
    run.settle_commits([last])
    run.read(last, STATUS)
    run.read(last, 0x04)
    run.write(last, STATUS, 0x0004)
    run.read(last, STATUS)

    # commit while a commit is pending
    run.write(last, COMMIT, 1, wait=False)
    run.write(last, COMMIT, 1)
    run.settle_commits([last])
    run.read(last, STATUS)
    run.write(last, STATUS, 0xFFFF)
    run.read(last, STATUS)
    run.write(last, COMMIT, 0)
    run.read(last, STATUS)

    # top commit, then every tile
    run.write(TOP_HOPS, RATE, 0)
    run.commit_top()
    run.read(TOP_HOPS, STATUS)
    run.commit_tiles()
    run.read(TOP_HOPS, STATUS)
    run.read(TOP_HOPS, LOADED)

    # header with idle words before its data word
    run.raw(run.header(1, tile_hops(2), 0x06), sof=True)
    run.raw(idle=True)
    run.raw(idle=True)
    run.raw(0x0013)
    run.nodes[tile_hops(2)].write(0x06, 0x0013, False)
    run.read(tile_hops(2), 0x06)

    # header in place of a data word, then a data word without a header
    run.raw(run.header(1, tile_hops(2), 0x06), sof=True)
    run.write(tile_hops(2), 0x07, 0x0044)
    run.read(tile_hops(2), 0x06)
    run.read(tile_hops(2), 0x07)
    run.raw(0x0077)
    run.read(tile_hops(2), 0x06)
    run.drain()
    return run


def core_reset(window):
    run = Run("core_reset", 105, window, sigma=2.0)
    run.load(run.tile_configs())

    # nine slips, and a tenth where the run's own words take their phase back, so the reset clears Gray 1111
    with run.slip_checks():
        run.traffic(2)
        run.slip_words(9)
        run.read_slip_count()
    run.traffic(60)

    # core reset in traffic, with a commit that must be refused
    run.core_reset(True)
    for _ in range(6):
        run.drop()
    run.write(tile_hops(2), COMMIT, 1)
    run.read(tile_hops(2), STATUS)
    run.read(TOP_HOPS, STATUS)
    with run.slip_checks():
        run.read_slip_count()
    run.read(tile_hops(2), 0x04)
    for _ in range(4):
        run.drop()

    # release, then a ring access in the first cycle
    run.core_reset(False)
    run.read(TOP_HOPS, STATUS, mask=0xFFFF & ~IN_RESET)
    for _ in range(4):
        run.drop()
    run.read(TOP_HOPS, STATUS)
    run.read(TOP_HOPS, LOADED)
    with run.slip_checks():
        run.read_slip_count()

    # reload from the untouched shadows
    run.write(tile_hops(2), STATUS, WRITE_ERROR)
    run.commit_tiles()
    run.commit_top()
    run.wait_ready()
    run.traffic(60)
    with run.slip_checks():
        # the first alignment after the reset is no slip, and the count starts again from 0
        run.read_slip_count()
        run.slip_words(5)
        run.traffic(2)
        run.read_slip_count()

        # A second core reset in traffic, held 44 core cycles (53 ns). The read in the first ring cycle after
        # it ends meets core_in_reset and returns 0 whatever the count, so the count is read again once
        # core_in_reset has fallen, and then after new slips.
        run.traffic(20)
        run.core_reset(True)
        for _ in range(4):
            run.drop()
        run.idle(40)
        run.core_reset(False)
        run.read_slip_count(wait=False)
        run.poll(TOP_HOPS, STATUS, IN_RESET, 0)
        run.read_slip_count()
        run.commit_tiles()
        run.commit_top()
        run.wait_ready()
        run.traffic(4)
        run.slip_words(3)
        run.traffic(2)
        run.read_slip_count()
    run.drain()
    return run


def ring_reset(window):
    run = Run("ring_reset", 106, window, sigma=2.0)
    first = run.tile_configs()
    second = run.tile_configs(h1=8, h2=2)
    third = run.tile_configs(h0=26, h1=12, h2=3, nl=[2] * 16)

    # three commits
    run.load(first)
    run.traffic(16)
    for configs in (second, third):
        run.write_config(configs)
        run.commit_tiles()
        run.commit_top()
        run.traffic(16)
    run.traffic(24)

    # slips before the ring reset
    with run.slip_checks():
        run.slip_words(3)
        run.traffic(2)

    # ring reset in traffic, cutting a frame after its header
    run.raw(run.header(1, tile_hops(3), 0x04), sof=True)
    run.idle(30)
    run.ring_reset(True)
    run.raw(run.header(1, tile_hops(3), 0x04), sof=True)
    run.raw(0x0055)

    # slips during it, the last where the run's own words take their phase back
    with run.slip_checks():
        run.slip_words(3)
    run.traffic(50)
    run.ring_reset(False)
    run.read(tile_hops(3), 0x04)
    run.read(tile_hops(3), STATUS)
    run.read(TOP_HOPS, STATUS)
    run.read(TOP_HOPS, RATE)
    with run.slip_checks():
        run.read_slip_count()
    run.traffic(40)

    # the ring works again, and every tile's commit toggle is left set
    fourth = run.tile_configs(h0=26, h1=11, h2=3, nl=[2, -2] * 8)
    run.write_config(fourth)
    run.commit_tiles()
    run.traffic(24)

    # A ring reset of one ring cycle clears the toggle on the edge at which the reset ends, so each core side
    # sees both fall in one cycle. Traffic must go on in the committed settings, not in the cleared shadows.
    run.ring_pulse()
    run.traffic(60)
    run.read(tile_hops(0), 0x05)
    run.read(LAST_TILE_HOPS, STATUS)
    run.traffic(10)

    # A second ring reset in traffic, with slips before and during it. Its last slip settles before the reset
    # ends, so the read in the first ring cycle after it must return the whole count.
    with run.slip_checks():
        run.slip_words(2)
        run.traffic(6)
        run.ring_reset(True)
        run.traffic(4)
        run.slip_words(3)
        run.traffic(run.settle)
        run.ring_reset(False)
        assert run.read_slip_count(wait=False) == 0xFFFF
        run.traffic(4)
    run.drain()
    return run


def rate_change(window):
    run = Run("rate_change", 107, window, sigma=2.0)
    run.load(run.tile_configs())
    run.traffic(30)

    # slips at full rate before the change
    with run.slip_checks():
        run.slip_words(4)
        run.traffic(2)
        run.read_slip_count()

    # to half rate, with words sent through the change
    run.write(TOP_HOPS, RATE, 1)
    run.traffic(10)
    run.rate_change_in_traffic()
    run.traffic(30)

    # the count is kept through the change and the first alignment at half rate is no slip, then slips there
    with run.slip_checks():
        run.read_slip_count()
        run.slip_words(3)
        run.traffic(2)
        run.read_slip_count()

    # ring reset at half rate, then a commit to a stopped tile
    run.ring_reset(True)
    run.traffic(50)
    run.ring_reset(False)
    run.read(TOP_HOPS, RATE)
    run.read(TOP_HOPS, STATUS)
    stopped = run.tile_configs(h1=7, h2=3)[5]
    run.write_config([TileConfig.from_registers(run.nodes[1 + k].shadow) for k in range(5)] + [stopped]
                     + [TileConfig.from_registers(run.nodes[1 + k].shadow) for k in range(6, TILES)])
    run.write(tile_hops(5), COMMIT, 1)
    run.read(tile_hops(5), STATUS)
    run.traffic(20)

    # back to full rate, the same way
    run.write(TOP_HOPS, RATE, 0)
    run.traffic(10)
    run.rate_change_in_traffic()
    run.poll(tile_hops(5), STATUS, PENDING, 0)
    run.read(tile_hops(5), STATUS)
    run.traffic(40)

    # the first alignment back at full rate is no slip either
    with run.slip_checks():
        run.read_slip_count()
    run.drain()
    return run


def align(window):
    run = Run("align", 108, window, sigma=2.0)
    run.load(run.tile_configs())

    # lock rising late
    run.traffic(4, lock=False)
    run.accept(lock=True, phase=12)
    run.accept(lock=True, phase=15)
    run.traffic(10)

    # phase slip while locked
    run.slip(3)
    run.traffic(8)

    # lock low while aligned, with gaps
    run.traffic(3, lock=False)
    run.idle(2)
    run.traffic(2, lock=False)
    run.traffic(5)

    # phases 10 to 15 count as no lock
    for phase in range(10, 16):
        run.accept(lock=True, phase=phase)
    run.traffic(4)

    # gaps move nothing
    run.idle(3)
    run.traffic(4)
    run.idle(1)
    run.traffic(2)

    # a new phase in every word
    for _ in range(6):
        run.slip(int(run.rng.integers(1, 10)))
        run.accept()
    run.traffic(4)
    with run.slip_checks():
        # the slip while locked and the six new phases, but not the first alignment
        run.read_slip_count()

        # idle cycles after locked words, also with lock high and other phases at the pins
        run.traffic(2)
        run.idle(4)
        run.traffic(1)
        run.idle(3, lock=1, phase=(run.phase() + 5) % 10)
        run.traffic(2)
        run.read_slip_count()

        # unlocked words with other phases, and phases 10 to 15
        for shift in (3, 7):
            run.accept(lock=False, phase=(run.phase() + shift) % 10)
        for phase in range(10, 16):
            run.accept(lock=True, phase=phase)
        run.traffic(2)
        run.read_slip_count()

        # slips back to back, then with gaps
        run.slip_words(8)
        run.read_slip_count()
        run.slip_words(3, gap=2)
        run.read_slip_count()

        # a read that meets a slip, checked in the bits that both counts share
        run.slip_words(1)
        run.idle(24)
        run.read_slip_count(wait=False)
        run.traffic(3)
        run.read_slip_count()
    run.drain()
    return run


def noiseless(window, taps):
    run = Run("noiseless", 109, window, channel=taps, sigma=0.0)
    run.flags = 1
    run.load(run.tile_configs())
    run.accept(lock=False)
    run.traffic(150)
    run.drain()
    return run


def commit_traffic(window):
    run = Run("commit_traffic", 110, window, sigma=2.0)
    run.load(run.tile_configs())
    run.traffic(40)

    # new taps in the shadows, then a commit while words flow
    run.write_config(run.tile_configs(h0=26, h1=6, h2=1, nl=[-2, 1] * 8))
    run.read(LAST_TILE_HOPS, 0x04)
    run.traffic(10)
    run.commit_in_traffic([tile_hops(k) for k in range(TILES)], bcast=True)
    while run.cycle < run.dont_care_until:
        run.traffic(2)
        run.idle(int(run.rng.integers(4, 9)))
    run.traffic(60)
    run.poll(LAST_TILE_HOPS, STATUS, PENDING, 0)
    run.traffic(20)
    run.drain()
    return run


def burst_edges(window):
    run = Run("burst_edges", 111, window, sigma=2.0)
    run.drop()
    run.drop()
    run.load(run.tile_configs())

    # the first word after reset alone, then bursts of growing length
    run.accept()
    for length, gap in ((1, 1), (2, 2), (3, 1), (1, 5), (5, 1), (1, 1), (4, 3), (2, 1), (6, 2), (1, 1)):
        run.idle(gap)
        run.traffic(length)
    for _ in range(12):
        run.idle(int(run.rng.integers(1, 5)))
        run.traffic(int(run.rng.integers(1, 7)))
    run.idle(2)
    if window == TILE_BENCH_WINDOW:
        tile_faults(run, window)
    run.drain()
    return run


# The tile's own bench found windows for single faults inside a tile, mostly under register values outside the
# supported range, at places that random traffic never reaches. Its datapath run holds them, each segment with
# its settings, and its fault model tells which window meets which fault. Both are written for WINDOW 24. Its
# branch fault squares the error with bit 0 cleared, where the place it stands for clears the bit in one factor
# of the square alone. Those windows change no output of the top, so that fault is searched for here instead,
# with the factor cleared, in held-symbol windows like those of window_edges.
TILE_BENCH = pathlib.Path(__file__).resolve().parent.parent / "tests" / "tile_bench"
TILE_DATAPATH = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "tile" / "datapath"
TILE_FAULTS = (
    dict(kind="leadin_pair", step=3, chain=3),
    dict(kind="leadin_pair_low", step=0, chain=0),
    dict(kind="leadin_sign_bit", step=0, chain=3),
    dict(kind="leadin_product", step=2, chain=0),
    dict(kind="leadin_range", step=2, chain=1),
    dict(kind="compare_bit", step=3, state=1, variant=0),
    dict(kind="pair_bit", step=22),
)
SQUARE_FAULT = Fault("square_factor", step=21, state=1, source=0, option=0)
SQUARE_SETTINGS = TileConfig(h0=24, h1=-24, h2=4, noise_scale=40, offset=4)
FAULT_WINDOWS = 2
TILE_BENCH_WINDOW = 24


def tile_bench_segments(window):
    """Settings and windows of the tile bench's datapath run, with the faults that each window meets."""
    spec = importlib.util.spec_from_file_location("tile_bench_cases", TILE_BENCH / "gen_cases.py")
    tile_bench = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(tile_bench)
    faults = [tile_bench.Fault(**settings) for settings in TILE_FAULTS]

    def values(name):
        return [int(line, 16) for line in (TILE_DATAPATH / name).read_text().splitlines()[1:]]

    def signed_bytes(value, count):
        return [mlse_model.to_signed(value >> (8 * index)) for index in range(count)]

    windows = values("window.hex")
    segments = []
    for packed, plan in zip(values("config.hex"), values("plan.hex")):
        registers = signed_bytes(packed, 21)
        cfg = TileConfig(h0=registers[0], h1=registers[1], h2=registers[2], noise_scale=registers[3] & 0xFF,
                         offset=registers[4] & 0xF, nl=registers[5:])
        count = plan & 0xFFFF
        chosen = []
        for value in windows[:count]:
            samples = signed_bytes(value, window)
            expected = decide_window(samples, cfg, window)
            met = {index for index, fault in enumerate(faults)
                   if tile_bench.faulty_trace(samples, cfg, fault) != expected}
            if met:
                chosen.append((samples, met))
        windows = windows[count:]
        if chosen:
            segments.append((cfg, chosen[:FAULT_WINDOWS]))
    return segments


def square_windows(run, window):
    """Held-symbol windows in which one factor of a step's square with bit 0 cleared changes a decided bit."""
    channel = Channel(SQUARE_SETTINGS.h0, SQUARE_SETTINGS.h1, SQUARE_SETTINGS.h2, list(SQUARE_SETTINGS.nl),
                      sigma=1.0, seed=int(run.rng.integers(1 << 31)))
    chosen = []
    for _ in range(40000):
        samples = [int(value) for value in equal_runs(run.rng, channel, window)[1]]
        if sensitive(samples, SQUARE_SETTINGS, SQUARE_FAULT, window, decisions=True):
            chosen.append((samples, {len(TILE_FAULTS)}))
            if len(chosen) == FAULT_WINDOWS:
                return SQUARE_SETTINGS, chosen
    raise RuntimeError(f"burst_edges: no window found for {SQUARE_FAULT}")


def tile_faults(run, window):
    """The tile bench faults and the square fault, each in two windows, every tile with its own settings."""
    segments = tile_bench_segments(window)
    met = [0] * len(TILE_FAULTS)
    picked = []

    # take the segment that adds most toward two windows of every fault, until none adds any
    while True:
        def gain(segment):
            return sum(1 for index in range(len(TILE_FAULTS))
                       if met[index] < FAULT_WINDOWS and any(index in faults for _, faults in segment[1]))
        remaining = [segment for segment in segments if segment not in picked]
        best = max(remaining, key=gain, default=None)
        if best is None or gain(best) == 0:
            break
        picked.append(best)
        for index in range(len(TILE_FAULTS)):
            met[index] += sum(1 for _, faults in best[1] if index in faults)
    assert all(met), f"burst_edges: faults {[index for index, count in enumerate(met) if not count]} have no window"
    picked.append(square_windows(run, window))

    # Neighbouring windows share samples, so the words take turns: odd tiles, then tiles 2, 4 and 6, then tile 0,
    # whose lead-in lies in the word before.
    lead = lead_of(window)
    turns = ((1, 3, 5, 7), (2, 4, 6), (0,))
    for first in range(0, len(picked), TILES):
        group = picked[first:first + TILES]
        configs = [cfg for cfg, _ in group] + [group[0][0]] * (TILES - len(group))
        run.write_config(configs)
        run.commit_tiles()
        words = 3 * FAULT_WINDOWS
        samples = [int(value) for value in run.rng.integers(-128, 128, size=WORD_SAMPLES * words)]
        symbols = [int(value) for value in run.rng.integers(4, size=WORD_SAMPLES * words)]
        for word in range(words):
            for tile in turns[word % 3]:
                chosen = group[tile][1] if tile < len(group) else []
                if word // 3 < len(chosen):
                    start = WORD_SAMPLES * word + 16 * tile - lead
                    samples[start:start + window] = chosen[word // 3][0]
        for word in range(words):
            part = slice(WORD_SAMPLES * word, WORD_SAMPLES * (word + 1))
            run.accept(word=(symbols[part], samples[part]))
        run.idle(2)


def equal_runs(generator, channel, window):
    """One symbol held for all but the last six steps, which take random samples."""
    held = int(generator.integers(4))
    symbols = [held] * (window - 6) + [int(value) for value in generator.integers(4, size=6)]
    samples = list(channel.samples(symbols))
    samples[window - 6:] = [int(value) for value in generator.integers(-80, 81, size=6)]
    return symbols, samples


def window_edges(window):
    run = Run("window_edges", 112, window)
    lead = lead_of(window)
    faults = window_faults(window)
    leadin = [fault for fault in faults if fault.kind == "leadin"]
    last = [fault for fault in faults if fault.kind != "leadin"]

    # Random symbols through taps with a strong third tap decide the lead-in chains late. A run of one symbol
    # through a channel that takes the previous symbol away keeps both survivors apart, and six random samples
    # at the end of the window then decide between them.
    def channel_window(generator, channel):
        return channel.transmit(window)

    def held_window(generator, channel):
        return equal_runs(generator, channel, window)

    blocks = ((dict(h0=16, h1=8, h2=16, nl=[0] * 16), 6.0, leadin, channel_window),
              (dict(h0=24, h1=-24, h2=4, nl=[0] * 16), 1.0, last, held_window))
    found = 0
    wanted = 0
    for taps, sigma, block_faults, draw in blocks:
        configs = run.tile_configs(wide=True, **taps)
        if found == 0:
            run.load(configs)
        else:
            run.write_config(configs)
            run.commit_tiles()
            run.wait_ready()

        # Each word writes its chosen windows over a random stream. Neighbouring windows share samples, so the
        # words take turns: odd tiles, then tiles 2, 4 and 6, then tile 0, whose lead-in lies in the word before.
        channel = Channel(taps["h0"], taps["h1"], taps["h2"], taps["nl"], sigma=sigma,
                          seed=int(run.rng.integers(1 << 31)))
        words = 3 * len(block_faults)
        symbols, samples = channel.transmit(WORD_SAMPLES * words)
        symbols = list(symbols)
        samples = [int(value) for value in samples]
        turns = ((1, 3, 5, 7), (2, 4, 6), (0,))
        for word in range(words):
            for tile in turns[word % 3]:
                fault = block_faults[(word // 3 + tile) % len(block_faults)]
                start = WORD_SAMPLES * word + 16 * tile - lead
                wanted += 1
                for _ in range(4000):
                    window_symbols, window_samples = draw(run.rng, channel)
                    window_samples = [int(value) for value in window_samples]
                    if sensitive(window_samples, configs[tile], fault, window):
                        symbols[start:start + window] = [int(value) for value in window_symbols]
                        samples[start:start + window] = window_samples
                        found += 1
                        break
        for word in range(words):
            part = slice(WORD_SAMPLES * word, WORD_SAMPLES * (word + 1))
            run.accept(word=(symbols[part], samples[part]))
    run.drain()
    assert found == wanted, f"window_edges: {wanted - found} of {wanted} windows found no sensitive samples"
    return run


# largest taps of the recommended range (model/README.rst): 3*(22+13+6) + 2 = 125
NOISELESS_TAPS = dict(h0=22, h1=13, h2=6, nl=[2, -2, 2, -2, -2, 2, -2, 2, 2, 2, -2, -2, -2, -2, 2, 2])

RUNS = {
    "workload": workload,
    "half_rate": half_rate,
    "idle_ring": idle_ring,
    "ring_access": ring_access,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "rate_change": rate_change,
    "align": align,
    "noiseless": lambda window: noiseless(window, NOISELESS_TAPS),
    "commit_traffic": commit_traffic,
    "burst_edges": burst_edges,
    "window_edges": window_edges,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench runs into tests/cases/")
    parser.add_argument("--window", type=int, default=24)
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    lead_of(arguments.window)

    print(f"{'run':16} {'ops':>5} {'words':>6} {'accepted':>9} {'symbols':>8} {'segments':>9} {'dont care':>10} "
          f"{'errors':>7}")
    for name in arguments.runs or list(RUNS):
        run = RUNS[name](arguments.window)
        summary = run.finish(arguments.out)
        print(f"{name:16} {summary['ops']:5} {summary['words']:6} {summary['accepted']:9} {summary['symbols']:8} "
              f"{summary['segments']:9} {summary['dont_care']:10} {summary['decision_errors']:7}", flush=True)


if __name__ == "__main__":
    main()
