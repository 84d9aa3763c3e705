--- a/model/nprach_model.py
+++ b/model/nprach_model.py
@@ -415,6 +415,16 @@
 FAST_EDGE = 1.75
 # samples that the channelizer, the link FIFO and the receiver can hold behind the link
 HELD_SAMPLES = 64
+# clock edges of the testbench in ps: clk_core rises at CORE_FIRST_PS + k x CORE_PERIOD_PS, link
+# cycle 0 at LINK_ZERO_PS
+CORE_FIRST_PS = 4340
+LINK_ZERO_PS = 727399
+# a stretch beyond the fast edge is followed edge by edge after two frames at this ratio or more
+STEADY_RATIO = 1.85
+# at least one channelizer frame (120 core cycles) from a reset that ends a full link FIFO to the
+# first mark after it
+FRAME_GUARD = 128
+OVERRUN_WORD = (53 << 23)
 
 
 def link_ratio(period_ps):
@@ -440,6 +450,142 @@
     pass
 
 
+def gray(value):
+    value &= 15
+    return value ^ (value >> 1)
+
+
+def binary(code):
+    value = code & 8
+    for bit in (4, 2, 1):
+        value |= (code & bit) ^ ((value >> 1) & bit)
+    return value
+
+
+class LinkFifo:
+    # the link FIFO, the settings unit's pop and the channelizer's sample handshake, clock edge by
+    # clock edge as the RTL has them; it starts at the link cycle of a frame's last sample, with
+    # the FIFO empty and the channelizer idle, as they are at a steady link period in the range
+    def __init__(self, bank, first):
+        self.bank = bank
+        self.first = first
+        self.refused = []
+        self.most = 0
+        self.end = None
+
+        # link side
+        self.word = None
+        self.write = 0
+        self.write_gray = 0
+        self.read_seen = [0, 0]
+        self.storage = {}
+
+        # core side
+        self.write_seen = [0, 0]
+        self.read = 0
+        self.head = None
+        self.aligned = True
+        self.index = 15
+        self.staged = False
+        self.staged_closes = False
+        self.busy = False
+        self.pending = False
+        self.pair = 0
+        self.tap = 0
+        self.steady = 0
+
+    def link_edge(self, cycle, read_gray):
+        full = self.write_gray == (self.read_seen[1] ^ 12)
+        if self.word is not None:
+            if full:
+                self.refused.append((cycle - 1, self.word))
+            else:
+                self.storage[self.write] = self.word
+                self.write += 1
+                self.write_gray = gray(self.write)
+        self.read_seen = [read_gray, self.read_seen[0]]
+        self.word = self.bank.link_word(cycle)
+
+    def core_edge(self, write_gray):
+        empty = gray(self.read) == self.write_seen[1]
+        self.most = max(self.most, (binary(self.write_seen[1]) - self.read) & 15)
+        packet = self.head == "packet"
+        mark = self.head == "mark"
+        ready = not (self.pending and self.index == 15)
+        pop = self.head is not None and (packet or not (self.aligned or mark) or ready)
+        out = self.head is not None and not packet and (self.aligned or mark)
+        take = out and ready
+        align = out and not self.aligned
+        load = not empty and (self.head is None or pop)
+
+        written = self.staged
+        closed = self.staged and self.staged_closes
+        issue = self.busy and not written
+        free = not self.busy or (issue and self.pair == 15 and self.tap == 5)
+        if closed:
+            self.steady = self.steady + 1 if free and not self.pending else 0
+
+        if load:
+            self.head = self.storage.pop(self.read)
+            self.read += 1
+        elif pop:
+            self.head = None
+        if take:
+            self.aligned = True
+            accepted = 0 if align else self.index
+            self.index = (accepted + 1) & 15
+            self.staged_closes = accepted == 15
+        self.staged = take
+        if issue:
+            if self.tap == 5:
+                self.tap = 0
+                self.pair = (self.pair + 1) & 15
+            else:
+                self.tap += 1
+        if free:
+            self.busy = self.pending or closed
+            self.pending = self.pending and closed
+        elif closed:
+            self.pending = True
+        self.write_seen = [write_gray, self.write_seen[0]]
+
+    def drained(self):
+        return self.steady >= 2 and self.read == self.write and self.head is None and self.word is None
+
+    def run(self, stop, limit):
+        # to the link cycle at which the FIFO and the channelizer are steady again after the last
+        # cycle beyond the fast edge, or to the edge of a reset's cycle (limit)
+        bank = self.bank
+        cycle = self.first
+        link_time = bank.edge_ps(cycle)
+        core_time = CORE_FIRST_PS + ((bank.edge_ps(cycle - 1) - CORE_FIRST_PS) // CORE_PERIOD_PS + 1) * CORE_PERIOD_PS
+        while True:
+            write_gray = self.write_gray
+            read_gray = gray(self.read)
+            if core_time < link_time:
+                self.core_edge(write_gray)
+                core_time += CORE_PERIOD_PS
+                continue
+
+            # edges at the same time both take the values from before them
+            met = core_time == link_time
+            if met:
+                self.core_edge(write_gray)
+                core_time += CORE_PERIOD_PS
+            self.link_edge(cycle, read_gray)
+            if met and (gray(self.read) != read_gray or self.write_gray != write_gray):
+                raise CaseError("clock edges meet at link cycle %d while a link FIFO pointer moves" % cycle)
+            link_time += bank.period_ps(cycle)
+            cycle += 1
+            if limit is not None and cycle > limit:
+                return
+            if cycle > stop and self.drained():
+                self.end = cycle
+                return
+            if cycle > stop + 65536:
+                raise CaseError("link FIFO not drained after the link phase that ends at %d" % stop)
+
+
 def carrier_registers():
     return {"channel": 0, "nco": 0, "offset": 0, "count": 0, "log2_reps": 0, "format": 0,
             "threshold": 0, "period": 0, "start": 0, "cell": 0, "enable": 0}
@@ -583,7 +729,14 @@
         self.core_per_link = min(CORE_PER_LINK, slowest)
         self.engine_bound = int(np.ceil(ENGINE_BOUND * self.stretch))
         self.margin = int(np.ceil(2000 * self.stretch))
-        self.slips = self.lost_samples()
+        self.rates = sorted((cycle, duration) for cycle, kind, duration in case["events"] if kind == 7)
+        self.packet_words = dict(case["packets"])
+        self.misplaced = set(cycle for cycle, kind, duration in case["events"] if kind == 6)
+        self.stretches = self.beyond_stretches()
+        self.slips = []
+        self.windows = []
+        self.fifos = []
+        self.realign_guard = None
         self.shadow = [carrier_registers() for c in range(8)]
         self.active = [carrier_registers() for c in range(8)]
         self.coefficients = Coefficients(fastest, self.stretch)
@@ -593,23 +746,125 @@
         self.reports = []
         self.holds = [(cycle, cycle + duration) for cycle, kind, duration in case["events"] if kind == 4]
 
-    def lost_samples(self):
-        # stretches beyond the fast edge, each long enough to lose samples once the bank is
-        # aligned, with the quiet time after it in which the held samples drain
-        slips = []
+    def beyond_stretches(self):
+        # stretches beyond the fast edge, with the quiet time after each in which the held
+        # samples drain
+        stretches = []
         for index, (start, stop, ratio) in enumerate(self.phases):
             if ratio >= FAST_EDGE:
                 continue
-            growth = 0.25 - ratio / 7.0
-            if (stop - start) * growth < 2 * HELD_SAMPLES:
-                raise CaseError("link phase at %d is beyond the fast edge but may lose no sample" % start)
             if index + 1 == len(self.phases):
                 raise CaseError("the case ends beyond the fast edge")
             drain = self.phases[index + 1][2] / 7.0 - 0.25
             if drain < 0.01:
                 raise CaseError("held samples do not drain after the link phase at %d" % start)
-            slips.append((start, stop + 2 * int(np.ceil(HELD_SAMPLES / drain))))
-        return slips
+            stretches.append((start, stop, 0.25 - ratio / 7.0, stop + 2 * int(np.ceil(HELD_SAMPLES / drain))))
+        return stretches
+
+    # link clock edges as the testbench times them
+
+    def period_ps(self, cycle):
+        period = LINK_PERIOD_PS
+        for change, new in self.rates:
+            if cycle >= change:
+                period = new
+        return period
+
+    def edge_ps(self, cycle):
+        total = LINK_ZERO_PS
+        start = 0
+        period = LINK_PERIOD_PS
+        for change, new in self.rates:
+            if change >= cycle:
+                break
+            total += (change - start) * period
+            start = change
+            period = new
+        return total + (cycle - start) * period
+
+    def link_word(self, cycle):
+        offset = cycle - self.s0
+        if offset >= 0 and offset % 4 == 0 and offset // 4 < self.samples:
+            u = offset // 4
+            return "mark" if u % SAMPLES_PER_MARK == 0 or cycle in self.misplaced else "sample"
+        return "packet" if cycle in self.packet_words else None
+
+    # link overrun
+
+    def overrun_at(self, cycle, latest):
+        # one word for the first word refused after a reset
+        if not self.overrun:
+            self.overrun = True
+            self.reports.append((cycle, latest + self.margin, "status", [status_word(0, 53, 0, 0)]))
+
+    def steady_start(self, start):
+        # a frame's last sample two frames or more before the stretch, after a steady link period
+        # and no packet in the cycles before it, or None
+        u_align = self.epoch.u_align
+        last = (start - 128 - self.s0) // 4
+        u = last - (last - u_align - 15) % 16
+        first = self.cycle_of_sample(u)
+        if u < u_align + 32 or any(first - 8 <= cycle < first for cycle in self.packet_words):
+            return None
+        for phase_start, phase_stop, ratio in self.phases:
+            if phase_start < start and phase_stop > first - 128 and ratio < STEADY_RATIO:
+                return None
+        return first
+
+    def beyond(self, stretch, resets):
+        start, stop, growth, quiet = stretch
+        if self.epoch is None:
+            raise CaseError("link phase at %d is beyond the fast edge while the bank is not aligned" % start)
+        if any(slip[0] >= self.cycle_of_sample(self.epoch.u_align) for slip in self.slips):
+            raise CaseError("link phase at %d is beyond the fast edge after lost samples" % start)
+        first = self.steady_start(start)
+        if first is None:
+            # every word refused from the stretch's start until it surely loses samples
+            if (stop - start) * growth < 2 * HELD_SAMPLES:
+                raise CaseError("link phase at %d is beyond the fast edge but may lose no sample" % start)
+            sure = start + int(np.ceil(2 * HELD_SAMPLES / growth))
+            self.windows.append({"first": start, "end": quiet, "stop": stop, "decided": sure, "exact": False})
+            self.slips.append([start, quiet])
+            self.overrun_at(start, sure)
+            return
+
+        # edge by edge to the end of the drain or to the next reset
+        limit = min([reset for reset, end, domain in resets if reset >= first], default=None)
+        if limit is not None and limit < stop:
+            raise CaseError("reset at %d while the link is beyond the fast edge" % limit)
+        fifo = LinkFifo(self, first)
+        fifo.run(stop, limit)
+        end = fifo.end if fifo.end is not None else limit
+        for cycle, word in self.packet_words.items():
+            if first - 8 <= cycle <= end and (word >> 24) < 0x84:
+                raise CaseError("packet at %d may meet a full link FIFO" % cycle)
+        for u in range((first - self.s0) // 4, (end - self.s0) // 4 + 1):
+            if u % SAMPLES_PER_MARK == 0 or self.cycle_of_sample(u) in self.misplaced:
+                raise CaseError("frame mark at %d while the link FIFO may be full" % self.cycle_of_sample(u))
+        self.fifos.append(fifo)
+        decided = fifo.refused[0][0] if fifo.refused else None
+        self.windows.append({"first": first, "end": end, "stop": stop, "decided": decided, "exact": True})
+        lost = [cycle for cycle, kind in fifo.refused if kind != "packet"]
+        if lost:
+            self.slips.append([lost[0], end])
+        if decided is not None:
+            self.overrun_at(decided, decided)
+
+    def reset_in_window(self, cycle):
+        # a reset may end a full link FIFO once the link is back in the range and the first
+        # refused word is decided; the first mark after it then finds the channelizer free
+        for window in self.windows:
+            if not window["first"] <= cycle <= window["end"]:
+                continue
+            if cycle < window["stop"]:
+                raise CaseError("reset at %d while the link is beyond the fast edge" % cycle)
+            if window["decided"] is not None and cycle < window["decided"] + FLIGHT:
+                raise CaseError("reset at %d while the first refused word may or may not reach the core" % cycle)
+            window["end"] = cycle
+            for slip in self.slips:
+                if slip[0] <= cycle <= slip[1]:
+                    slip[1] = cycle
+            self.realign_guard = cycle + FRAME_GUARD
 
     def period_at(self, cycle):
         for start, stop, ratio in self.phases:
@@ -650,6 +905,7 @@
         self.coefficients.reset()
         self.epoch = None
         self.busy = [None] * 8
+        self.overrun = False
 
     def cycle_of_sample(self, u):
         return self.s0 + 4 * u
@@ -801,6 +1057,7 @@
         self.epoch = None
         self.frame_valid = False
         self.frame_pending = None
+        self.overrun = False
 
     def latest(self, start, stop):
         # link cycle by which words made from start to stop have surely left
@@ -837,7 +1094,7 @@
 
     # timeline
 
-    def run(self):
+    def run(self, signal=True):
         resets = []
         # a reset ends at the first link edge after its release
         for cycle, kind, duration in self.case["events"]:
@@ -855,11 +1112,23 @@
                 items.append((cycle, 1, "misplaced", cycle))
         for start, stop, domain in resets:
             items.append((start, 0, domain, stop))
+        for stretch in self.stretches:
+            items.append((stretch[0], -1, "stretch", stretch))
         items.sort(key=lambda item: (item[0], item[1]))
         for cycle, order, kind, value in items:
-            for start, quiet in self.slips:
-                if start <= cycle <= quiet:
-                    raise CaseError("%s at %d while the link is beyond the fast edge or drains" % (kind, cycle))
+            if kind == "stretch":
+                self.beyond(value, resets)
+                continue
+            for window in self.windows:
+                if not window["first"] <= cycle <= window["end"] or kind in ("link", "core"):
+                    continue
+                if kind == "packet" and window["exact"] and (value >> 24) >= 0x84:
+                    continue
+                raise CaseError("%s at %d while the link is beyond the fast edge or drains" % (kind, cycle))
+            if kind in ("link", "core"):
+                self.reset_in_window(cycle)
+            if kind == "mark" and self.epoch is None and self.realign_guard is not None and cycle < self.realign_guard:
+                raise CaseError("mark at %d too soon after a reset that ends a full link FIFO" % cycle)
             if kind == "packet" and self.epoch is not None and self.slip_in(self.epoch, cycle) is not None:
                 raise CaseError("packet at %d after lost samples" % cycle)
             if kind in ("packet", "mark", "misplaced"):
@@ -897,6 +1166,8 @@
             occasion = self.busy[c]
             if occasion is not None and occasion.end_cycle > self.total:
                 raise CaseError("case ends before the occasion of carrier %d" % c)
+        if not signal:
+            return None
         self.compute()
         return self.assemble()
 
@@ -1022,6 +1293,9 @@
             for other in entries:
                 if other[2] == "search" and other[0] - 64 <= entry[0] <= other[1] + self.margin:
                     raise CaseError("status word at %d during a search" % entry[0])
+                if other is not entry and other[2] == "status" and OVERRUN_WORD in entry[3] and \
+                        other[0] <= entry[1] and entry[0] <= other[1]:
+                    raise CaseError("link overrun word at %d meets the status word at %d" % (entry[0], other[0]))
         words = []
         for entry in entries:
             words.extend(entry[3])
@@ -1032,3 +1306,10 @@
     bank = Bank(case)
     words, entries = bank.run()
     return words, entries, bank
+
+
+def run_link(case):
+    # the timeline alone, without the signal processing, for placing words around the link FIFO
+    bank = Bank(case)
+    bank.run(signal=False)
+    return bank
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -171,14 +171,17 @@
     return sum(1 for cycle, word in description["packets"] if cycle in firsts)
 
 
-def write_case(description, words, latency):
+def write_case(description, words, latency, bank):
     lines = ["// generated by model/gen_cases.py"]
     packets = description["packets"]
     events = description["events"]
     preambles = description["preambles"]
+
+    # a case whose words depend on the link FIFO edge by edge gives the clock edges it assumed
+    zero, core = (model.LINK_ZERO_PS, model.CORE_PERIOD_PS) if bank.fifos else (0, 0)
     header = [MAGIC, description["total_cycles"], description["s0"], description["seed"],
               description["noise_bits"], len(preambles), len(packets), len(events), len(words),
-              latency, description["flags"], first_after_reset(description), 0, 0, 0, 0]
+              latency, description["flags"], first_after_reset(description), zero, core, 0, 0]
     body = list(header)
     for p in preambles:
         body += [p["freq"], p["offset"], p["count"], p["candidate"], p["cell"], p["format"],
@@ -226,6 +229,8 @@
 FAST_EDGE_PS = 15190
 SLOW_EDGE_PS = 17360
 BEYOND_PS = 13020
+JUST_BEYOND_PS = 15100
+IGNORED = global_word(0xFF)
 
 
 def at_ms(ms):
@@ -297,6 +302,49 @@
                                               % (carrier, c, value, limit))
 
 
+# release 1.3 phases after the words of release 1.2.1
+
+def full_fifo(case, start, kind, duration):
+    # beyond the fast edge until the link FIFO has long been full, then a reset alone with the
+    # link back at the nominal period, and a packet in the first cycle after the reset
+    case.link_period(start, BEYOND_PS)
+    reset = start + 8192
+    reset += (S0 + 1 - reset) % 4
+    case.link_period(reset, model.LINK_PERIOD_PS)
+    case.schedule.event(reset, kind, duration)
+    first = first_cycle(case, reset, duration)
+    case.schedule.put(first, global_word(0x83, 0x40))
+    return first + 2000
+
+
+def lost_packet(case, start):
+    # just beyond the fast edge, with a packet to an ignored address in every free cycle of the
+    # last 1,024 cycles before the first refused word; the link goes back to the nominal period two
+    # cycles after that word, so the FIFO never holds eight words in the core's view
+    description = case.description(start + 65536)
+    packets = list(description["packets"])
+    events = description["events"] + [(start, 7, JUST_BEYOND_PS), (start + 40000, 7, model.LINK_PERIOD_PS)]
+
+    def trial(burst, stop):
+        trial = dict(description, events=sorted(events[:-1] + [(stop, 7, model.LINK_PERIOD_PS)]),
+                     packets=sorted(packets + [(cycle, IGNORED) for cycle in range(burst, stop)
+                                               if case.schedule.free(cycle)]))
+        return model.run_link(trial).fifos[-1]
+
+    first = trial(start, start + 40000).refused[0][0]
+    burst = first - 1024
+    first = trial(burst, start + 40000).refused[0][0]
+    fifo = trial(burst, first + 2)
+    if [kind for cycle, kind in fifo.refused] != ["packet"] or fifo.most >= 8:
+        raise model.CaseError("lost_packet: refused %s, %d words in the core's view" % (fifo.refused, fifo.most))
+    case.link_period(start, JUST_BEYOND_PS)
+    case.link_period(first + 2, model.LINK_PERIOD_PS)
+    for cycle in range(burst, first + 2):
+        if case.schedule.free(cycle):
+            case.schedule.put(cycle, IGNORED)
+    return fifo.end + 2000
+
+
 def smoke():
     # the carrier's settings come first, in back-to-back link cycles with ENABLE fourth, so that a
     # link FIFO whose pointers start apart after power-up loses a word that matters
@@ -426,6 +474,11 @@
     end = S0 + 4 * 64 * (240 * 8 + 3 + 4 * 336)
     case.schedule.event(end - 2000, 4, MS)
     case.extra = MS
+
+    # a full link FIFO ended by a core reset alone, once every search is surely over with the
+    # bounds of the fastest link
+    bound = int(np.ceil((model.ENGINE_BOUND + 2000) * model.CORE_PER_LINK / model.link_ratio(BEYOND_PS)))
+    case.until = full_fifo(case, end + bound + 1000, 2, 300)
     return finish(case)
 
 
@@ -563,7 +616,16 @@
     case.schedule.event(reset, 1, 200)
     case.span = 32
     case.until = S0 + 4 * mark_u(3) + 4000
-    return tune(case, {0: [4], 1: [5], 2: [6]})
+    tune(case, {0: [4], 1: [5], 2: [6]})
+
+    # after the link reset a packet lost just beyond the fast edge gives the word again and the
+    # bank stays aligned; a misplaced mark then keeps that word apart from any later one, a full
+    # link FIFO gives no word, and a link reset alone ends it
+    cycle = lost_packet(case, case.until + 1000)
+    misplaced = cycle + (S0 - cycle) % 4
+    case.schedule.event(misplaced, 6)
+    case.until = full_fifo(case, misplaced + 4000, 1, 200)
+    return finish(case)
 
 
 def levels():
@@ -596,7 +658,7 @@
     for name in names or list(BUILDERS):
         started = time.time()
         description, words, entries, bank, latency = BUILDERS[name]()
-        path = write_case(description, words, latency)
+        path = write_case(description, words, latency, bank)
         print("%-14s %9d link cycles (%.2f ms), %3d words, %d packets, model %.1f s" % (
             name, description["total_cycles"], description["total_cycles"] / MS, len(words),
             len(description["packets"]), time.time() - started))
--- a/model/checks.py
+++ b/model/checks.py
@@ -258,8 +258,9 @@
     case.link_period(mark - 20000, period)
     case.link_period(mark - 20000 + 8192, model.LINK_PERIOD_PS)
     words, entries, bank = model.run_case(case.description(mark + 4000))
-    if words != [model.status_word(0, 52, 0, 0)]:
-        failures.append("beyond the fast edge: words %s, one misplaced mark expected" % [hex(w) for w in words])
+    if words != [model.OVERRUN_WORD, model.status_word(0, 52, 0, 0)]:
+        failures.append("beyond the fast edge: words %s, a link overrun and a misplaced mark expected"
+                        % [hex(w) for w in words])
 
     # a word three cycles ahead of a link reset is applied; one two cycles ahead may or may not be
     for before, refused in ((3, False), (2, True)):
@@ -283,8 +284,62 @@
     return failures
 
 
+def check_overrun(inject):
+    failures = []
+    mark = cases.S0 + 4 * model.SAMPLES_PER_MARK
+
+    # a packet lost just beyond the fast edge while the core never counts eight words
+    case = cases.Case("lost", s0=cases.S0)
+    cases.setup(case, {})
+    end = cases.lost_packet(case, cases.S0 + 40000)
+    words, entries, bank = model.run_case(case.description(end))
+    fifo = bank.fifos[-1]
+    print("    just beyond the fast edge: refused %s, at most %d words in the core's view"
+          % (fifo.refused, fifo.most))
+    if words != [model.OVERRUN_WORD]:
+        failures.append("just beyond the fast edge: words %s" % [hex(w) for w in words])
+
+    # a link reset alone or a core reset alone ends a full FIFO, the mark after it aligns the bank
+    # again, and the next full FIFO gives the word again; the injected fault keeps the flag at a
+    # link reset
+    link_reset = model.Bank.link_reset
+    if inject == "overrun":
+        def keep_flag(bank, cycle):
+            flag = bank.overrun
+            link_reset(bank, cycle)
+            bank.overrun = flag
+        model.Bank.link_reset = keep_flag
+    try:
+        for kind, duration, name in ((1, 200, "link reset"), (2, 300, "core reset")):
+            case = cases.Case("again", s0=cases.S0)
+            cases.setup(case, {})
+            cases.full_fifo(case, mark - 20000, kind, duration)
+            end = cases.full_fifo(case, mark + 20000, kind, duration)
+            words, entries, bank = model.run_case(case.description(end))
+            print("    full FIFO, %s, full FIFO: %d words" % (name, len(words)))
+            if words != [model.OVERRUN_WORD] * 2:
+                failures.append("full FIFO, %s, full FIFO: words %s" % (name, [hex(w) for w in words]))
+    finally:
+        model.Bank.link_reset = link_reset
+
+    # a 3 ns link reset that ends a full FIFO less than a frame before the next mark is undecided
+    case = cases.Case("soon", s0=cases.S0)
+    cases.setup(case, {})
+    end = cases.full_fifo(case, mark - 100 - 8192, 5, 0)
+    reset = max(cycle for cycle, kind, duration in case.schedule.events if kind == 5)
+    try:
+        model.run_case(case.description(end))
+        outcome = "decided"
+    except model.CaseError as error:
+        outcome = "refused (%s)" % error
+    print("    mark %d link cycles after a link reset pulse: %s" % (mark - reset, outcome))
+    if not outcome.startswith("refused"):
+        failures.append("mark right after a link reset that ends a full FIFO: %s" % outcome)
+    return failures
+
+
 CHECKS = {"prototype": check_prototype, "hop": check_hop, "gap": check_gap, "wrap": check_wrap, "tones": check_tones,
-          "levels": check_levels, "timing": check_timing, "link": check_link}
+          "levels": check_levels, "timing": check_timing, "link": check_link, "overrun": check_overrun}
 
 
 def main():
--- a/tb/nprach_bank_tb.sv
+++ b/tb/nprach_bank_tb.sv
@@ -62,6 +62,8 @@
     bit backpressure_case;
     bit random_ready;
     int first_words_expected;
+    longint case_zero_ps;
+    int case_core_ps;
     int preamble_base;
     int packet_base;
     int event_base;
@@ -325,13 +327,17 @@
 
     task automatic load_case();
         string path;
+        string folder;
         int handle;
 
         if (!$value$plusargs("case=%s", case_name)) begin
             fail("no +case=NAME given");
             return;
         end
-        path = {"tests/cases/", case_name, ".hex"};
+        // the release 1.3 cases lie in the patched copy of the sources
+        if (!$value$plusargs("cases=%s", folder))
+            folder = "tests/cases";
+        path = {folder, "/", case_name, ".hex"};
         handle = $fopen(path, "r");
         if (handle == 0) begin
             fail($sformatf("case file %s not found", path));
@@ -358,6 +364,8 @@
         backpressure_case = case_mem[10][0];
         random_ready = case_mem[10][1];
         first_words_expected = case_mem[11];
+        case_zero_ps = longint'(case_mem[12]);
+        case_core_ps = case_mem[13];
         preamble_base = 16;
         packet_base = preamble_base + 10 * preamble_count;
         event_base = packet_base + 2 * packet_count;
@@ -707,6 +715,12 @@
         repeat (16) @(posedge clk_link);
         link_zero_ps = now_ps() + LINK_PERIOD_PS;
         zero_edge = link_edges + 1;
+
+        // a case that follows the link FIFO edge by edge states the clock edges it assumed
+        if (case_zero_ps != 0 && (case_zero_ps != link_zero_ps || case_core_ps != $rtoi(period_ns * 1000.0 + 0.5)))
+            fail($sformatf("clock edges differ from the case's: link cycle 0 at %0d ps, clk_core period %0d ps",
+                           link_zero_ps, $rtoi(period_ns * 1000.0 + 0.5)));
+
         latency_start = real'(link_zero_ps + cycle_ps(longint'(latency_cycle))) / 1000.0;
         #1;
         drive_link(0);
@@ -990,7 +1004,7 @@
                 latency_end = $realtime;
                 latency_seen = 1'b1;
             end
-        end else if (code > 52) begin
+        end else if (code > 53) begin
             fail($sformatf("word %08h has an unused code", word));
         end else if (code >= 51 && word[31:29] != 3'd0) begin
             fail($sformatf("global status word %08h does not carry carrier 0", word));
