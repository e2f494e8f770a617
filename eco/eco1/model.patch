diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,6 +5,7 @@
 import contextlib
 import dataclasses
 import importlib.util
+import math
 import pathlib
 import sys
 
@@ -14,8 +15,8 @@
 
 import mlse_model  # noqa: E402
 from channel import Channel  # noqa: E402
-from mlse_model import (HALF_TILES, LEVELS, TILES, WORD_SAMPLES, Clear, TileConfig, Word, decide_window,  # noqa: E402
-                        lead_of, run_stream, trace_window)
+from mlse_model import (HALF_TILES, LEVELS, TILES, WORD_SAMPLES, Clear, SlipCounter, TileConfig, Word,  # noqa: E402
+                        decide_window, lead_of, run_stream, trace_window)
 
 FORMAT_VERSION = 1
 CORE_PERIOD_NS = 1.205
@@ -28,6 +29,7 @@
 DRAIN, MEASURE, END = 0x30, 0x31, 0xFF
 
 NODE_ID, COMMIT, STATUS, LOADED, RATE = 0x00, 0x01, 0x02, 0x03, 0x04
+SLIP_COUNT = 0x05
 PENDING, CFG_LOADED, WRITE_ERROR, IN_RESET, HALF_RATE, READY = 0x01, 0x02, 0x04, 0x08, 0x10, 0x20
 
 # ring register map: address, name, width, reset value, access
@@ -49,6 +51,7 @@
     (0x08, "OFFSET", 4, 0x0, "RW"),
     *((0x10 + entry, f"NL{entry}", 8, 0x00, "RW") for entry in range(16)),
 )
+ECO1_TOP_MAP = TOP_MAP + ((SLIP_COUNT, "SLIP_COUNT", 16, 0x0000, "RO"),)
 UNLISTED = (0x03, 0x05, 0x09, 0x0F, 0x20, 0x80, 0xFF)
 TILE_MASKS = {addr: (1 << width) - 1 for addr, _, width, _, access in TILE_MAP if access == "RW"}
 TILE_RESET = TileConfig().registers()
@@ -65,6 +68,18 @@
 TOP_HOPS = 0
 LAST_TILE_HOPS = TILES
 
+# The shortest time that a waited ring operation takes: its data word returns nine ring cycles after its header.
+WAITED_RING_CYCLES = int(9 * CORE_PER_RING)
+
+
+def slip_settle(window):
+    """Core cycles from a slip's word at the pins until every read that starts then sees the slip.
+
+    The word reaches the gearbox within the latency limit of WINDOW+14 cycles, the Gray register takes the slip one
+    cycle later, and the read returns it from three ring cycles after that. Two cycles are margin.
+    """
+    return window + 14 + 1 + math.ceil(3 * CORE_PER_RING) + 2
+
 
 def tile_hops(tile):
     return tile + 1
@@ -121,14 +136,20 @@
 class Run:
     """Builds one run: the operation list, the sample words and the model timeline side by side."""
 
-    def __init__(self, name, seed, window, channel=None, sigma=0.0):
+    def __init__(self, name, seed, window, channel=None, sigma=0.0, eco=False):
         self.name = name
         self.seed = seed
         self.window = window
+        self.eco = eco
         self.rng = np.random.default_rng(seed)
         taps = channel or dict(h0=24, h1=10, h2=4, nl=[3, -2, 1, 0, -3, 2, 4, -1, 0, 1, -4, 2, 3, -1, 0, 2])
         self.channel = Channel(taps["h0"], taps["h1"], taps["h2"], taps["nl"], sigma=sigma,
                                seed=int(self.rng.integers(1 << 31)))
+
+        # Release 1.2's additions draw from generators of their own, so that release 1.1's draws stay as they were.
+        self.eco_rng = np.random.default_rng(seed + 1000)
+        self.eco_channel = Channel(taps["h0"], taps["h1"], taps["h2"], taps["nl"], sigma=sigma,
+                                   seed=int(self.eco_rng.integers(1 << 31)))
         self.taps = taps
         self.ops = []
         self.words = []
@@ -145,6 +166,14 @@
         self.dont_care_until = -1
         self.switch_at = None
 
+        # slip count, with the fewest core cycles that the bench can have taken so far
+        self.slips = SlipCounter()
+        self.side_line = (0, 0)
+        self.slip_log = []
+        self.floor = 0
+        self.reset_floor = 0
+        self.settle = slip_settle(window)
+
         # upstream boundary phase: bit position of a symbol boundary, counted in accepted bits
         self.origin = int(self.rng.integers(10))
         self.stream_bits = 0
@@ -209,12 +238,18 @@
         start = max(self.ring_free, self.cycle)
         self.ring_free = start + (2 * frames + 1) * CORE_PER_RING
         if wait:
+            self.floor += WAITED_RING_CYCLES
             self.cycle = int(self.ring_free + 10 * CORE_PER_RING)
             self.ring_free = self.cycle
             self.idle_mark()
 
     def idle_mark(self):
         self.timeline.append(Word(False))
+        self.idle_slips()
+
+    def idle_slips(self):
+        """Idle cycles reach the gearbox with the last accepted word's lock and phase, and are never a slip."""
+        self.slips.cycle(False, *self.side_line)
 
     def write(self, hops, addr, data, bcast=False, wait=True):
         self.emit(WRITE, flags=int(bcast) | (0 if wait else 2), hops=hops, addr=addr, data=data)
@@ -240,6 +275,7 @@
         """Idle core cycles until every queued ring word has entered the top's node."""
         self.emit(SENT)
         self.cycle = int(max(self.cycle, self.ring_free)) + 1
+        self.floor += 1
         self.idle_mark()
 
     def raw(self, data=0, sof=False, idle=False):
@@ -312,6 +348,10 @@
     def clear(self, cause, prefix=False):
         self.timeline.append(Clear(cause=cause, prefix=prefix))
         self.segment += 1
+        self.slips.cycle(False, clear=True, reset=cause == 1)
+        if cause == 1:
+            self.slip_log = []
+            self.reset_floor = self.floor
 
     # eq traffic
 
@@ -340,8 +380,12 @@
         self.timeline.append(Word(True, samples=samples, lock=int(bool(lock)), phase=phase, half_rate=self.half_rate,
                                   configs=list(self.active_configs()), sent_levels=list(symbols),
                                   dont_care=self.cycle < self.dont_care_until))
+        if self.slips.cycle(True, lock, phase, self.half_rate):
+            self.slip_log.append((self.floor, self.slips.count))
+        self.side_line = (lock, phase)
         self.stream_bits += 128 if self.half_rate else 256
         self.cycle += 1
+        self.floor += 1
 
     def drop(self, lock=True, free=False):
         """A valid word that the design must drop, or with free set one that it may take or drop."""
@@ -349,13 +393,17 @@
         self.words.append(samples)
         self.emit(DROP, flags=int(bool(lock)) | (2 if free else 0), hops=int(self.rng.integers(10)))
         self.timeline.append(Word(False))
+        self.idle_slips()
         self.cycle += 1
+        self.floor += 1
 
     def idle(self, cycles, fill=None, lock=0, phase=0):
         fill = int(self.rng.integers(256)) if fill is None else fill
         self.emit(IDLE, flags=lock, hops=phase, addr=fill, count=cycles)
         self.timeline.append(Word(False))
+        self.idle_slips()
         self.cycle += cycles
+        self.floor += cycles
 
     def traffic(self, count, lock=True, gap=0):
         for index in range(count):
@@ -366,6 +414,54 @@
     def slip(self, shift):
         self.origin = (self.origin + shift) % 10
 
+    # release 1.2
+
+    @contextlib.contextmanager
+    def addition(self):
+        """Release 1.2's operations inside a release 1.1 run.
+
+        They draw words and choices from their own generators and leave the upstream phase as they found it, so
+        every operation of the release 1.1 run keeps its words, phase and expected values. The first word after
+        them is usually a slip, because the gearbox has followed the added words.
+        """
+        assert self.eco
+        saved = (self.rng, self.channel, self.origin, self.stream_bits)
+        self.rng, self.channel = self.eco_rng, self.eco_channel
+        try:
+            yield
+        finally:
+            self.rng, self.channel, self.origin, self.stream_bits = saved
+
+    def slip_words(self, count, gap=0):
+        """Words that each move the upstream phase by one to nine bits."""
+        for index in range(count):
+            self.slip(int(self.rng.integers(1, 10)))
+            self.accept()
+            if gap and index < count - 1:
+                self.idle(gap)
+
+    def read_slip_count(self, wait=True):
+        """Read SLIP_COUNT and return the mask it is checked under.
+
+        A slip whose word is still on its way to the ring side leaves two or more legal counts. With wait set,
+        idle cycles come first until every slip has settled. Otherwise the read is checked only in the bits that
+        every legal count shares.
+        """
+        assert not self.in_reset or self.floor - self.reset_floor >= self.settle, \
+            f"{self.name}: a read of SLIP_COUNT too close to a core reset for core_in_reset to show"
+        late = [entry for entry in self.slip_log if self.floor - entry[0] < self.settle]
+        if late and wait:
+            self.idle(self.settle - (self.floor - late[-1][0]), fill=0)
+            late = []
+        count = self.slips.count
+        mask = 0xFFFF
+        if late:
+            for step in range(1, len(late) + 1):
+                mask &= ~(count ^ ((count - step) & 0xFFFF))
+        self.read(TOP_HOPS, SLIP_COUNT, mask=mask, value=count)
+        self.slip_log = late
+        return mask
+
     def core_reset(self, assert_reset):
         self.emit(CORE_RESET, flags=int(assert_reset))
         if assert_reset:
@@ -421,6 +517,7 @@
     def drain(self, timeout=2000):
         self.emit(DRAIN, data=self.segment, count=timeout)
         self.idle_mark()
+        self.floor += 1
 
     def measure(self, begin):
         self.emit(MEASURE, flags=int(begin))
@@ -455,6 +552,9 @@
         folder = path / self.name
         folder.mkdir(parents=True, exist_ok=True)
         banner = f"// generated by model/gen_cases.py, run {self.name}, seed {self.seed}, WINDOW {self.window}\n"
+        if self.eco:
+            banner = (f"// generated by model/gen_cases.py --eco1, run eco1/{self.name}, seed {self.seed}, "
+                      f"WINDOW {self.window}\n")
 
         def write_lines(name, values, digits):
             text = banner + "".join(f"{value:0{digits}x}\n" for value in values)
@@ -577,10 +677,14 @@
     return run
 
 
-def half_rate(window):
-    run = Run("half_rate", 102, window, sigma=3.0)
+def half_rate(window, eco=False):
+    run = Run("half_rate", 102, window, sigma=3.0, eco=eco)
     run.load(run.tile_configs(), rate=1)
     run.traffic(FULL_LOAD_WORDS)
+    if eco:
+        # the first alignment is no slip
+        with run.addition():
+            run.read_slip_count()
     run.idle(3)
     run.traffic(40)
     run.idle(1)
@@ -588,6 +692,26 @@
     run.idle(2)
     run.slip(7)
     run.traffic(40)
+    if eco:
+        with run.addition():
+            run.read_slip_count()
+
+            # idle cycles after locked words, with lock high and other phases at the pins, then phases 10 to 15
+            run.traffic(2)
+            run.idle(3, lock=1, phase=(run.phase() + 1) % 10)
+            run.traffic(1)
+            run.idle(2, lock=1, phase=(run.phase() + 6) % 10)
+            for phase in range(10, 16):
+                run.accept(lock=True, phase=phase)
+            run.traffic(2)
+            run.read_slip_count()
+
+            # slips at half rate, back to back and with gaps
+            run.slip_words(6)
+            run.read_slip_count()
+            run.slip_words(3, gap=1)
+            run.traffic(2)
+            run.read_slip_count()
     run.drain()
     return run
 
@@ -730,9 +854,15 @@
     return run
 
 
-def core_reset(window):
-    run = Run("core_reset", 105, window, sigma=2.0)
+def core_reset(window, eco=False):
+    run = Run("core_reset", 105, window, sigma=2.0, eco=eco)
     run.load(run.tile_configs())
+    if eco:
+        # nine slips, and a tenth where the run's own words take their phase back, so the reset clears Gray 1111
+        with run.addition():
+            run.traffic(2)
+            run.slip_words(9)
+            run.read_slip_count()
     run.traffic(60)
 
     # core reset in traffic, with a commit that must be refused
@@ -742,6 +872,9 @@
     run.write(tile_hops(2), COMMIT, 1)
     run.read(tile_hops(2), STATUS)
     run.read(TOP_HOPS, STATUS)
+    if eco:
+        with run.addition():
+            run.read_slip_count()
     run.read(tile_hops(2), 0x04)
     for _ in range(4):
         run.drop()
@@ -753,6 +886,9 @@
         run.drop()
     run.read(TOP_HOPS, STATUS)
     run.read(TOP_HOPS, LOADED)
+    if eco:
+        with run.addition():
+            run.read_slip_count()
 
     # reload from the untouched shadows
     run.write(tile_hops(2), STATUS, WRITE_ERROR)
@@ -760,12 +896,39 @@
     run.commit_top()
     run.wait_ready()
     run.traffic(60)
+    if eco:
+        with run.addition():
+            # the first alignment after the reset is no slip, and the count starts again from 0
+            run.read_slip_count()
+            run.slip_words(5)
+            run.traffic(2)
+            run.read_slip_count()
+
+            # A second core reset in traffic, held 44 core cycles (53 ns). The read in the first ring cycle after
+            # it ends meets core_in_reset and returns 0 whatever the count, so the count is read again once
+            # core_in_reset has fallen, and then after new slips.
+            run.traffic(20)
+            run.core_reset(True)
+            for _ in range(4):
+                run.drop()
+            run.idle(40)
+            run.core_reset(False)
+            run.read_slip_count(wait=False)
+            run.poll(TOP_HOPS, STATUS, IN_RESET, 0)
+            run.read_slip_count()
+            run.commit_tiles()
+            run.commit_top()
+            run.wait_ready()
+            run.traffic(4)
+            run.slip_words(3)
+            run.traffic(2)
+            run.read_slip_count()
     run.drain()
     return run
 
 
-def ring_reset(window):
-    run = Run("ring_reset", 106, window, sigma=2.0)
+def ring_reset(window, eco=False):
+    run = Run("ring_reset", 106, window, sigma=2.0, eco=eco)
     first = run.tile_configs()
     second = run.tile_configs(h1=8, h2=2)
     third = run.tile_configs(h0=26, h1=12, h2=3, nl=[2] * 16)
@@ -779,6 +942,11 @@
         run.commit_top()
         run.traffic(16)
     run.traffic(24)
+    if eco:
+        # slips before the ring reset
+        with run.addition():
+            run.slip_words(3)
+            run.traffic(2)
 
     # ring reset in traffic, cutting a frame after its header
     run.raw(run.header(1, tile_hops(3), 0x04), sof=True)
@@ -786,12 +954,19 @@
     run.ring_reset(True)
     run.raw(run.header(1, tile_hops(3), 0x04), sof=True)
     run.raw(0x0055)
+    if eco:
+        # slips during it, the last where the run's own words take their phase back
+        with run.addition():
+            run.slip_words(3)
     run.traffic(50)
     run.ring_reset(False)
     run.read(tile_hops(3), 0x04)
     run.read(tile_hops(3), STATUS)
     run.read(TOP_HOPS, STATUS)
     run.read(TOP_HOPS, RATE)
+    if eco:
+        with run.addition():
+            run.read_slip_count()
     run.traffic(40)
 
     # the ring works again, and every tile's commit toggle is left set
@@ -807,20 +982,46 @@
     run.read(tile_hops(0), 0x05)
     run.read(LAST_TILE_HOPS, STATUS)
     run.traffic(10)
+    if eco:
+        # A second ring reset in traffic, with slips before and during it. Its last slip settles before the reset
+        # ends, so the read in the first ring cycle after it must return the whole count.
+        with run.addition():
+            run.slip_words(2)
+            run.traffic(6)
+            run.ring_reset(True)
+            run.traffic(4)
+            run.slip_words(3)
+            run.traffic(run.settle)
+            run.ring_reset(False)
+            assert run.read_slip_count(wait=False) == 0xFFFF
+            run.traffic(4)
     run.drain()
     return run
 
 
-def rate_change(window):
-    run = Run("rate_change", 107, window, sigma=2.0)
+def rate_change(window, eco=False):
+    run = Run("rate_change", 107, window, sigma=2.0, eco=eco)
     run.load(run.tile_configs())
     run.traffic(30)
+    if eco:
+        # slips at full rate before the change
+        with run.addition():
+            run.slip_words(4)
+            run.traffic(2)
+            run.read_slip_count()
 
     # to half rate, with words sent through the change
     run.write(TOP_HOPS, RATE, 1)
     run.traffic(10)
     run.rate_change_in_traffic()
     run.traffic(30)
+    if eco:
+        # the count is kept through the change and the first alignment at half rate is no slip, then slips there
+        with run.addition():
+            run.read_slip_count()
+            run.slip_words(3)
+            run.traffic(2)
+            run.read_slip_count()
 
     # ring reset at half rate, then a commit to a stopped tile
     run.ring_reset(True)
@@ -842,12 +1043,16 @@
     run.poll(tile_hops(5), STATUS, PENDING, 0)
     run.read(tile_hops(5), STATUS)
     run.traffic(40)
+    if eco:
+        # the first alignment back at full rate is no slip either
+        with run.addition():
+            run.read_slip_count()
     run.drain()
     return run
 
 
-def align(window):
-    run = Run("align", 108, window, sigma=2.0)
+def align(window, eco=False):
+    run = Run("align", 108, window, sigma=2.0, eco=eco)
     run.load(run.tile_configs())
 
     # lock rising late
@@ -882,6 +1087,39 @@
         run.slip(int(run.rng.integers(1, 10)))
         run.accept()
     run.traffic(4)
+    if eco:
+        with run.addition():
+            # the slip while locked and the six new phases, but not the first alignment
+            run.read_slip_count()
+
+            # idle cycles after locked words, also with lock high and other phases at the pins
+            run.traffic(2)
+            run.idle(4)
+            run.traffic(1)
+            run.idle(3, lock=1, phase=(run.phase() + 5) % 10)
+            run.traffic(2)
+            run.read_slip_count()
+
+            # unlocked words with other phases, and phases 10 to 15
+            for shift in (3, 7):
+                run.accept(lock=False, phase=(run.phase() + shift) % 10)
+            for phase in range(10, 16):
+                run.accept(lock=True, phase=phase)
+            run.traffic(2)
+            run.read_slip_count()
+
+            # slips back to back, then with gaps
+            run.slip_words(8)
+            run.read_slip_count()
+            run.slip_words(3, gap=2)
+            run.read_slip_count()
+
+            # a read that meets a slip, checked in the bits that both counts share
+            run.slip_words(1)
+            run.idle(24)
+            run.read_slip_count(wait=False)
+            run.traffic(3)
+            run.read_slip_count()
     run.drain()
     return run
 
@@ -1139,20 +1377,26 @@
     "window_edges": window_edges,
 }
 
+# Release 1.2's runs, each extending the release 1.1 run of its name, whose place it takes in the ECO's bench list
+ECO1_RUNS = {name: (lambda window, build=RUNS[name]: build(window, eco=True))
+             for name in ("align", "core_reset", "half_rate", "rate_change", "ring_reset")}
+
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench runs into tests/cases/")
     parser.add_argument("--window", type=int, default=24)
     parser.add_argument("--out", type=pathlib.Path,
                         default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
-    parser.add_argument("runs", nargs="*", default=list(RUNS))
+    parser.add_argument("--eco1", action="store_true", help="release 1.2's runs, for tests/cases/eco1/")
+    parser.add_argument("runs", nargs="*")
     arguments = parser.parse_args()
     lead_of(arguments.window)
+    runs = ECO1_RUNS if arguments.eco1 else RUNS
 
     print(f"{'run':16} {'ops':>5} {'words':>6} {'accepted':>9} {'symbols':>8} {'segments':>9} {'dont care':>10} "
           f"{'errors':>7}")
-    for name in arguments.runs:
-        run = RUNS[name](arguments.window)
+    for name in arguments.runs or list(runs):
+        run = runs[name](arguments.window)
         summary = run.finish(arguments.out)
         print(f"{name:16} {summary['ops']:5} {summary['words']:6} {summary['accepted']:9} {summary['symbols']:8} "
               f"{summary['segments']:9} {summary['dont_care']:10} {summary['decision_errors']:7}", flush=True)
diff -ruN a/model/mlse_model.py b/model/mlse_model.py
--- a/model/mlse_model.py
+++ b/model/mlse_model.py
@@ -9,6 +9,7 @@
 WORD_SAMPLES = 128
 HALF_TILES = 4
 SYMBOL_BITS = 10
+SLIP_COUNT_MODULUS = 1 << 16
 
 
 def lead_of(window):
@@ -278,12 +279,16 @@
     def predicted_phase(self):
         return (SYMBOL_BITS - len(self.residue)) % SYMBOL_BITS
 
+    def realigns(self, lock, phase):
+        """Whether a word with this lock and phase realigns the gearbox. Phases 10 to 15 count as no lock."""
+        locked = bool(lock) and 0 <= phase <= 9
+        return locked and (not self.aligned or phase != self.predicted_phase())
+
     def push(self, bits, rels, lock, phase, serial=0, sent=None):
         """Take one accepted word and return the RS symbols that leave with it."""
         sent = sent if sent is not None else [0] * len(bits)
         entries = list(zip(bits, rels, [serial] * len(bits), sent))
-        locked = bool(lock) and 0 <= phase <= 9
-        if locked and (not self.aligned or phase != self.predicted_phase()):
+        if self.realigns(lock, phase):
             self.aligned = True
             available = entries[phase:]
         elif self.aligned:
@@ -297,6 +302,34 @@
 
 
 @dataclass
+class SlipCounter:
+    """SLIP_COUNT of release 1.2, one core cycle at a time as the gearbox meets it.
+
+    A slip is an accepted word that realigns an aligned gearbox. In the idle cycles after a word the side line still
+    holds that word's lock and phase, which are passed here as they are and never count. A word that meets a core
+    reset or a rate change is lost with the residue, and only the core reset clears the count.
+    """
+    gearbox: Gearbox = field(default_factory=Gearbox)
+    count: int = 0
+
+    def cycle(self, valid, lock=0, phase=0, half_rate=False, clear=False, reset=False):
+        """Take one core cycle and return whether it was a slip."""
+        if reset:
+            self.count = 0
+        if reset or clear:
+            self.gearbox.clear()
+            return False
+        if not valid:
+            return False
+        slip = self.gearbox.aligned and self.gearbox.realigns(lock, phase)
+        if slip:
+            self.count = (self.count + 1) % SLIP_COUNT_MODULUS
+        length = (WORD_SAMPLES // 2 if half_rate else WORD_SAMPLES) * 2
+        self.gearbox.push([0] * length, [0] * length, lock, phase)
+        return slip
+
+
+@dataclass
 class Word:
     """One core cycle at the eq ports, as the top samples it."""
     accepted: bool
