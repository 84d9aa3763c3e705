import os
import sys
import time

import numpy as np

import nprach_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MAGIC = 0x4E505243
MS = 61440
COEF_SPACING = 16


# default prototype

def prototype():
    # kaiser-windowed sinc, cut at 480 khz, scaled to unity channel gain
    taps = np.arange(192) - 95.5
    ideal = np.sinc(2 * 480e3 / 15.36e6 * taps) * np.kaiser(192, 7.0)
    quantized = np.round(ideal / ideal.sum() * 262144).astype(np.int64)
    error = 262144 - int(quantized.sum())
    quantized[95] += error // 2
    quantized[96] += error // 2
    return quantized


def prototype_response(coef, freq_hz):
    taps = np.arange(192)
    response = np.abs(np.sum(coef[None, :] * np.exp(-2j * np.pi * np.asarray(freq_hz)[:, None] / 15.36e6 * taps), axis=1))
    return 20 * np.log10(np.maximum(response / 262144, 1e-12))


# link schedule

class Schedule:
    def __init__(self, s0):
        self.s0 = s0
        self.packets = []
        self.events = []
        self.used = set()

    def free(self, cycle):
        if cycle >= self.s0 and (cycle - self.s0) % 4 == 0:
            return False
        return cycle not in self.used

    def put(self, cycle, word):
        while not self.free(cycle):
            cycle += 1
        self.used.add(cycle)
        self.packets.append((cycle, word))
        return cycle

    def burst(self, cycle, words, spacing=1):
        for word in words:
            cycle = self.put(cycle, word) + spacing
        return cycle

    def event(self, cycle, kind, duration=0):
        self.events.append((cycle, kind, duration))


def carrier_word(carrier, register, value):
    return ((carrier << 4 | register) << 24) | (value & 0xFFFFFF)


def global_word(address, value=0):
    return (address << 24) | (value & 0xFFFFFF)


def coefficient_words(coef):
    return [global_word(0x82, (tap << 16) | (int(coef[tap]) & 0xFFFF)) for tap in range(192)]


def carrier_words(carrier, channel, nco, offset, count, log2_reps, fmt, threshold,
                  period=0, start=0, cell=0, enable=1):
    count_code = count // 12 - 1
    return [
        carrier_word(carrier, 0, channel),
        carrier_word(carrier, 1, nco),
        carrier_word(carrier, 2, offset | (count_code << 8)),
        carrier_word(carrier, 3, log2_reps | (fmt << 4)),
        carrier_word(carrier, 4, threshold),
        carrier_word(carrier, 5, period | (start << 4)),
        carrier_word(carrier, 6, cell),
        carrier_word(carrier, 7, enable),
    ]


def preamble(channel, nco, offset, count, candidate, cell, fmt, log2_reps, u0, tau, amplitude):
    return {"freq": model.carrier_freq(channel, nco), "offset": offset, "count": count,
            "candidate": candidate, "cell": cell, "format": fmt, "log2_reps": log2_reps,
            "u0": u0, "tau": tau, "amplitude": amplitude}


def nominal_start(u_mark, start_ms):
    return u_mark + 64 * 240 * start_ms


# case building

class Case:
    def __init__(self, name, s0, seed=0, noise_bits=0, flags=0):
        self.name = name
        self.schedule = Schedule(s0)
        self.s0 = s0
        self.seed = seed
        self.noise_bits = noise_bits
        self.flags = flags
        self.preambles = []
        self.latency = False
        self.carriers = {}
        self.extra = 0
        self.span = 30
        self.until = 0

    def load(self, cycle, coef, spacing=COEF_SPACING):
        cycle = self.schedule.burst(cycle, coefficient_words(coef), spacing)
        return self.schedule.put(cycle + 16, global_word(0x81)) + 1

    def link_period(self, cycle, period_ps):
        self.schedule.event(cycle, 7, period_ps)

    def carrier(self, cycle, carrier, **settings):
        self.carriers[carrier] = settings
        return self.schedule.burst(cycle, carrier_words(carrier, **settings), 2)

    def description(self, total):
        return {"name": self.name, "total_cycles": total, "s0": self.s0, "seed": self.seed,
                "noise_bits": self.noise_bits, "preambles": self.preambles,
                "packets": sorted(self.schedule.packets), "events": sorted(self.schedule.events),
                "flags": self.flags}


def finish(case, total=None):
    # first pass with a long run to find the searches, then trim to the last one
    long_total = total or (case.s0 + case.span * MS)
    words, entries, bank = model.run_case(case.description(long_total))
    searches = [entry for entry in entries if entry[2] == "search"]
    if total is None:
        end = max([entry[0] + min(bank.engine_bound, 2 * entry[4]) for entry in searches] +
                  [entry[0] + 4000 for entry in entries])
        total = max(end + 2000 + case.extra, case.until)
        words, entries, bank = model.run_case(case.description(total))
    latency = max(entry[0] for entry in entries if entry[2] == "search") if case.latency else 0
    peak = sum(p["amplitude"] for p in case.preambles) + (1 << case.noise_bits >> 1)
    if peak >= 16384:
        raise model.CaseError("preamble amplitudes add up to %d, over the channelizer headroom" % peak)
    return case.description(total), words, entries, bank, latency


def energies(entries):
    result = {}
    for entry in entries:
        if entry[2] != "search":
            continue
        for occasion in entry[5]:
            result[(occasion.carrier, occasion.mark)] = [candidate[1] for candidate in occasion.result]
    return result


def first_after_reset(description):
    # packet words in the first link cycle after a reset ends
    firsts = set()
    for cycle, kind, duration in description["events"]:
        if kind in (1, 2):
            firsts.add(cycle + duration + 1)
        elif kind in (3, 5):
            firsts.add(cycle + 1)
    return sum(1 for cycle, word in description["packets"] if cycle in firsts)


def write_case(description, words, latency, bank):
    lines = ["// generated by model/gen_cases.py"]
    packets = description["packets"]
    events = description["events"]
    preambles = description["preambles"]

    # a case whose words depend on the link FIFO edge by edge gives the clock edges it assumed
    zero, core = (model.LINK_ZERO_PS, model.CORE_PERIOD_PS) if bank.fifos else (0, 0)
    header = [MAGIC, description["total_cycles"], description["s0"], description["seed"],
              description["noise_bits"], len(preambles), len(packets), len(events), len(words),
              latency, description["flags"], first_after_reset(description), zero, core, 0, 0]
    body = list(header)
    for p in preambles:
        body += [p["freq"], p["offset"], p["count"], p["candidate"], p["cell"], p["format"],
                 p["log2_reps"], p["u0"], p["tau"], p["amplitude"]]
    for cycle, word in packets:
        body += [cycle, word]
    for cycle, kind, duration in events:
        body += [cycle, kind, duration]
    body += words
    lines += ["%08x" % (value & 0xFFFFFFFF) for value in body]
    path = os.path.join(CASES, description["name"] + ".hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# values below this count as quantization residue when a case has no noise
RESIDUE = 256


def power_floor(field):
    # smallest E x 4^e whose power field reaches the threshold field
    if field < 1024:
        return field
    return (field & 1023) << (field >> 10)


def threshold_between(detected, others, margin=4.0):
    # power field at the geometric middle between the two groups of E x 4^e
    low = max(max(others) if others else 0, RESIDUE)
    high = min(detected)
    field = model.float15(int(np.sqrt(float(low) * float(high))))
    limit = power_floor(field)
    if high < margin * limit or limit < margin * low:
        raise model.CaseError("detections too close to the rest: %d against %d" % (high, low))
    return field


# cases

S0 = 4096

# link periods at the edges of the range and beyond the fast one, in ps at the nominal core clock
TIMING_OFFSET_DEFAULT = model.TIMING_OFFSET_RESET
FAST_EDGE_PS = 15190
SLOW_EDGE_PS = 17360
BEYOND_PS = 13020
JUST_BEYOND_PS = 15100
IGNORED = global_word(0xFF)


def at_ms(ms):
    return S0 + int(ms * MS)


def mark_u(a):
    return a * model.SAMPLES_PER_MARK


def free_after(case, cycle):
    # first cycle at or after this one that is not a sample cycle
    while not case.schedule.free(cycle):
        cycle += 1
    return cycle


def setup(case, carriers, frame=0, coef=None):
    cycle = case.load(0, prototype() if coef is None else coef)
    cycle = case.schedule.put(cycle + 8, global_word(0x80, frame)) + 4
    for carrier, settings in sorted(carriers.items()):
        cycle = case.carrier(cycle, carrier, **settings)
    if cycle >= S0:
        raise model.CaseError("set-up runs past the first frame mark")
    return cycle


def basic(channel, nco, fmt=0, count=12, offset=0, log2_reps=0, threshold=1, cell=0, start=0, period=0):
    return dict(channel=channel, nco=nco, offset=offset, count=count, log2_reps=log2_reps, fmt=fmt,
                threshold=threshold, period=period, start=start, cell=cell)


def tune(case, wanted):
    # set each carrier's threshold between its preambles and the rest, then rebuild
    description, words, entries, bank, latency = finish(case)
    found = energies(entries)
    thresholds = {}
    for (carrier, mark), values in sorted(found.items()):
        chosen = wanted.get((carrier, mark), wanted.get(carrier, []))
        detected = [values[c] for c in chosen]
        others = [values[c] for c in range(len(values)) if c not in chosen]
        if detected and carrier not in thresholds:
            thresholds[carrier] = threshold_between(detected, others)
    for index, (cycle, word) in enumerate(case.schedule.packets):
        address = word >> 24
        if address < 0x80 and address & 15 == 4 and (address >> 4) in thresholds:
            case.schedule.packets[index] = (cycle, carrier_word(address >> 4, 4, thresholds[address >> 4]))
    result = finish(case)
    check_detections(result[2], wanted)
    return result


def check_detections(entries, wanted):
    # every wanted candidate and nothing else, with a margin of 4 in E x 4^e both ways
    for (carrier, mark), values in sorted(energies(entries).items()):
        chosen = wanted.get((carrier, mark), wanted.get(carrier, []))
        for entry in entries:
            if entry[2] != "search":
                continue
            for occasion in entry[5]:
                if (occasion.carrier, occasion.mark) != (carrier, mark):
                    continue
                limit = power_floor(occasion.settings["threshold"])
                for c, (peak, value, power, detected) in enumerate(occasion.result):
                    if detected != (c in chosen):
                        raise model.CaseError("carrier %d candidate %d: detected %s" % (carrier, c, detected))
                    if limit and (value * 4 > limit if not detected else value < 4 * limit):
                        raise model.CaseError("carrier %d candidate %d: value %d near threshold %d"
                                              % (carrier, c, value, limit))


# release 1.3 phases after the words of release 1.2.1

def full_fifo(case, start, kind, duration):
    # beyond the fast edge until the link FIFO has long been full, then a reset alone with the
    # link back at the nominal period, and a packet in the first cycle after the reset
    case.link_period(start, BEYOND_PS)
    reset = start + 8192
    reset += (S0 + 1 - reset) % 4
    case.link_period(reset, model.LINK_PERIOD_PS)
    case.schedule.event(reset, kind, duration)
    first = first_cycle(case, reset, duration)
    case.schedule.put(first, global_word(0x83, 0x40))
    return first + 2000


def lost_packet(case, start):
    # just beyond the fast edge, with a packet to an ignored address in every free cycle of the
    # last 1,024 cycles before the first refused word; the link goes back to the nominal period two
    # cycles after that word, so the FIFO never holds eight words in the core's view
    description = case.description(start + 65536)
    packets = list(description["packets"])
    events = description["events"] + [(start, 7, JUST_BEYOND_PS), (start + 40000, 7, model.LINK_PERIOD_PS)]

    def trial(burst, stop):
        trial = dict(description, events=sorted(events[:-1] + [(stop, 7, model.LINK_PERIOD_PS)]),
                     packets=sorted(packets + [(cycle, IGNORED) for cycle in range(burst, stop)
                                               if case.schedule.free(cycle)]))
        return model.run_link(trial).fifos[-1]

    first = trial(start, start + 40000).refused[0][0]
    burst = first - 1024
    first = trial(burst, start + 40000).refused[0][0]
    fifo = trial(burst, first + 2)
    if [kind for cycle, kind in fifo.refused] != ["packet"] or fifo.most >= 8:
        raise model.CaseError("lost_packet: refused %s, %d words in the core's view" % (fifo.refused, fifo.most))
    case.link_period(start, JUST_BEYOND_PS)
    case.link_period(first + 2, model.LINK_PERIOD_PS)
    for cycle in range(burst, first + 2):
        if case.schedule.free(cycle):
            case.schedule.put(cycle, IGNORED)
    return fifo.end + 2000


def smoke():
    # the carrier's settings come first, in back-to-back link cycles with ENABLE fourth, so that a
    # link FIFO whose pointers start apart after power-up loses a word that matters
    case = Case("smoke", s0=S0)
    settings = basic(3, 128)
    words = carrier_words(0, **settings)
    case.carriers[0] = settings
    case.schedule.burst(0, [words[index] for index in (2, 3, 5, 7, 0, 1, 4, 6)])
    setup(case, {})
    case.preambles.append(preamble(3, 128, 0, 12, 5, 0, 0, 0, nominal_start(0, 8), 0, 1000))
    return tune(case, {0: [5]})


CHANNELS = (1, 2, 3, 4, 28, 29, 30, 31)
WORDS = (128, 65408, 1000, 4096, 0, 300, 61440, 2000)


def workload():
    case = Case("workload", s0=S0, seed=0x1234567, noise_bits=9)
    rng = np.random.default_rng(7)
    carriers = {}
    wanted = {}
    for c in range(8):
        carriers[c] = basic(CHANNELS[c], WORDS[c], fmt=1, count=48, cell=37 * c + 1)
        count = 1 + c % 2
        candidates = sorted(rng.choice(48, size=count, replace=False).tolist())
        wanted[c] = candidates
        for candidate in candidates:
            tau = int(rng.integers(0, 16 * 240))
            amplitude = int(rng.integers(500, 1200))
            case.preambles.append(preamble(CHANNELS[c], WORDS[c], 0, 48, candidate, 37 * c + 1, 1, 0,
                                           nominal_start(0, 8), tau, amplitude))
    setup(case, carriers)
    case.latency = True
    return tune(case, wanted)


def reset_link():
    case = Case("reset_link", s0=S0)
    settings = basic(5, 128, cell=1)
    setup(case, {0: settings})
    case.preambles.append(preamble(5, 128, 0, 12, 3, 1, 0, 0, nominal_start(0, 8), 0, 900))
    case.preambles.append(preamble(5, 128, 0, 12, 9, 1, 0, 0, nominal_start(mark_u(1), 8), 160, 900))

    # packet in flight, then the reset with a packet in its first cycle after
    reset = free_after(case, at_ms(9))
    reset += (S0 + 1 - reset) % 4
    duration = 200
    case.schedule.put(reset - 2, carrier_word(0, 4, 1))

    # timing offsets in the last cycles before the reset: three or more cycles ahead of it a word
    # is applied, and the one in its own cycle, which may or may not be, repeats the default
    for before, value in ((4, 0x10), (3, TIMING_OFFSET_DEFAULT), (0, TIMING_OFFSET_DEFAULT)):
        if case.schedule.put(reset - before, global_word(0x83, value)) != reset - before:
            raise model.CaseError("reset_link: cycle %d before the reset is taken" % before)
    case.schedule.event(reset, 1, duration)
    first = first_cycle(case, reset, duration)
    case.schedule.put(first, carrier_word(0, 7, 0))

    # frame number again, realignment at the next mark
    case.schedule.put(first + 1000, global_word(0x80, 0))
    return tune(case, {(0, 0): [9]})


def reset_core():
    case = Case("reset_core", s0=S0)
    settings = basic(6, 65408, cell=2)
    setup(case, {0: settings})
    case.preambles.append(preamble(6, 65408, 0, 12, 4, 2, 0, 0, nominal_start(0, 8), 0, 900))
    case.preambles.append(preamble(6, 65408, 0, 12, 10, 2, 0, 0, nominal_start(mark_u(1), 8), 320, 900))

    # long core reset in the occasion, a timing offset in its first cycle after (ignored)
    reset = at_ms(9)
    reset += (S0 + 1 - reset) % 4
    duration = 400
    case.schedule.event(reset, 2, duration)
    first = first_cycle(case, reset, duration)
    case.schedule.put(first, global_word(0x83, 0))
    cycle = reprogram(case, first + 200, settings)

    # short pulse right behind a burst of timing offsets, then the same again; a burst word decoded
    # after the pulse would move the detection's bin
    pulse = cycle + 2000
    pulse += (S0 + 2 - pulse) % 4
    for before in range(16, -1, -1):
        if case.schedule.free(pulse - before):
            case.schedule.put(pulse - before, global_word(0x83, 0x10))
    case.schedule.event(pulse, 3, 0)
    case.schedule.put(pulse + 1, global_word(0x83, 0))
    cycle = reprogram(case, pulse + 200, settings)

    # both resets together right behind such a burst; no word of it may be decoded after them
    both = cycle + 2000
    both += (S0 + 2 - both) % 4
    for before in range(16, -1, -1):
        if case.schedule.free(both - before):
            case.schedule.put(both - before, global_word(0x83, 0x10))
    case.schedule.event(both, 1, duration)
    case.schedule.event(both, 2, duration)
    case.schedule.put(first_cycle(case, both, duration), global_word(0x83, 0x30))
    reprogram(case, both + duration + 200, settings)
    return tune(case, {(0, 0): [10]})


def first_cycle(case, reset, duration):
    # the first link edge after the release, 1 ns after the edge of cycle reset + duration
    first = reset + duration + 1
    if not case.schedule.free(first):
        raise model.CaseError("first cycle after the reset is a sample cycle")
    return first


def reprogram(case, cycle, settings):
    cycle = case.load(cycle, prototype())
    cycle = case.schedule.put(cycle + 8, global_word(0x80, 0)) + 4
    return case.schedule.burst(cycle, carrier_words(0, **settings), 2)


def backpressure():
    case = Case("backpressure", s0=S0, flags=1)
    carriers = {}
    for c in range(8):
        carriers[c] = basic(CHANNELS[c], WORDS[c], threshold=0, cell=c)
        case.preambles.append(preamble(CHANNELS[c], WORDS[c], 0, 12, c, c, 0, 0,
                                       nominal_start(0, 8), 16 * c, 800))
    setup(case, carriers)
    end = S0 + 4 * 64 * (240 * 8 + 3 + 4 * 336)
    case.schedule.event(end - 2000, 4, MS)
    case.extra = MS

    # a full link FIFO ended by a core reset alone, once every search is surely over with the
    # bounds of the fastest link
    bound = int(np.ceil((model.ENGINE_BOUND + 2000) * model.CORE_PER_LINK / model.link_ratio(BEYOND_PS)))
    case.until = full_fifo(case, end + bound + 1000, 2, 300)
    return finish(case)


def reset_busy():
    # the stream is held from before the search until a core reset after it, so that the report
    # FIFO is full and every end-of-period word waits in its slot when the reset clears them
    case = Case("reset_busy", s0=S0)
    carriers = {}
    for c in range(8):
        carriers[c] = basic(CHANNELS[c], WORDS[c], threshold=0, cell=c)
        case.preambles.append(preamble(CHANNELS[c], WORDS[c], 0, 12, c, c, 0, 0,
                                       nominal_start(0, 8), 16 * c, 800))
    setup(case, carriers)
    case.schedule.event(at_ms(3), 6)

    end = S0 + 4 * 64 * (240 * 8 + 3 + 4 * 336)
    reset = end + model.ENGINE_BOUND + 4000
    reset += (S0 + 1 - reset) % 4
    duration = 300
    case.schedule.event(end - 2000, 4, reset + duration // 2 - (end - 2000))
    case.schedule.event(reset, 2, duration)
    case.schedule.put(first_cycle(case, reset, duration), carrier_word(0, 7, 1))

    # frame marks in link order, from the alignment after the reset
    stop, words = mark_order(case, reset + duration + 2000)
    result = finish(case, stop)
    expected = [model.status_word(0, 52, 0, 0)] + words
    if result[1] != expected:
        raise model.CaseError("reset_busy: words %s" % [hex(word) for word in result[1]])
    return result


def mark_order(case, start):
    # packets just before and just after frame marks, and short link resets soon after due marks;
    # every occasion is aborted, so no search runs
    def exact(cycle, word):
        if case.schedule.put(cycle, word) != cycle:
            raise model.CaseError("mark_order: link cycle %d is taken" % cycle)

    def near(a, samples, word):
        # in the free link cycle after the sample that lies this many samples from mark a
        exact(marks[a] + 4 * samples + 1, word)

    def link_reset(cycle):
        case.schedule.event(cycle, 1, 4)

    # carrier 0 enabled with its reset settings and frame 1 at the alignment mark, so it is not
    # due; FRAME 0 two cycles after the mark, then a link reset that gives no word
    cycle = case.load(start, prototype())
    cycle = case.schedule.put(cycle + 8, global_word(0x80, 1)) + 4
    cycle = case.schedule.put(cycle, carrier_word(0, 7, 1))
    first = (cycle - S0) // (4 * model.SAMPLES_PER_MARK) + 1
    marks = [S0 + 4 * mark_u(a) for a in range(first, first + 5)]
    exact(marks[0] + 2, global_word(0x80, 0))
    link_reset(marks[0] + 2 + 1600)

    # eight carriers enabled around a due mark, three of them before it
    case.schedule.put(marks[0] + MS, carrier_word(0, 7, 0))
    near(1, -2, global_word(0x80, 0))
    for samples, carrier in ((-30, 5), (-4, 2), (-1, 7), (1, 0), (2, 4), (6, 1), (30, 6), (150, 3)):
        near(1, samples, carrier_word(carrier, 7, 1))
    link_reset(marks[1] + 426)

    # all eight due, with FRAME 1 and four ENABLE words after the mark and before the link reset
    near(2, -1, global_word(0x80, 0))
    exact(marks[2] + 1, global_word(0x80, 1))
    for samples, carrier in ((1, 4), (2, 5), (3, 6), (4, 7)):
        near(2, samples, carrier_word(carrier, 7, 0))
    link_reset(marks[2] + 54)

    # carriers 0 to 3 start at the next mark, and FRAME 4 and the other four carriers come after
    # it, so that the mark after that skips the busy four and starts the other four
    near(3, -100, global_word(0x80, 0))
    exact(marks[3] + 1, carrier_word(6, 7, 1))
    near(3, 12, carrier_word(4, 7, 1))
    near(3, 50, carrier_word(7, 7, 1))
    near(3, 97, carrier_word(5, 7, 1))
    near(3, 100, global_word(0x80, 4))
    near(4, 2, global_word(0x80, 1))
    near(4, 20, carrier_word(4, 7, 0))
    link_reset(marks[4] + 240)

    aborted = [model.status_word(c, 49, 0, 0) for c in range(8)]
    words = [aborted[c] for c in (2, 5, 7)] + aborted + \
        [model.status_word(c, 50, 4, 0) for c in range(4)] + aborted
    return marks[4] + 240 + 2000, words


def coef_rate():
    case = Case("coef_rate", s0=S0)
    settings = basic(2, 4096, cell=11)
    setup(case, {0: settings})
    case.preambles.append(preamble(2, 4096, 0, 12, 7, 11, 0, 0, nominal_start(0, 8), 48, 1000))

    # half-gain prototype at the rate bound: bursts of 8 words, 128 link cycles apart, the swap
    # right behind the last burst
    half = prototype() // 2
    cycle = at_ms(0.3)
    words = coefficient_words(half)
    for first in range(0, 184, 8):
        case.schedule.burst(cycle, words[first:first + 8])
        cycle += 128
    case.schedule.burst(cycle, words[184:] + [global_word(0x81)])

    # a write while that swap waits is lost and refuses the next swap (status 51 with 1)
    cycle = case.schedule.put(cycle, words[0])
    case.schedule.put(cycle + 3000, global_word(0x81))

    # zero prototype far over the bound, refused
    cycle = at_ms(1.2)
    zero = [global_word(0x82, (tap % 192) << 16) for tap in range(72000)]
    cycle = case.schedule.burst(cycle, zero)
    case.schedule.put(cycle + 100, global_word(0x81))
    return tune(case, {0: [7]})


def config_mid():
    case = Case("config_mid", s0=S0)
    first = basic(3, 128, cell=4)
    setup(case, {0: first})
    case.preambles.append(preamble(3, 128, 0, 12, 2, 4, 0, 0, nominal_start(0, 8), 0, 900))

    # a frame mark on an ordinary sample, reported and otherwise ignored
    case.schedule.event(at_ms(3), 6)

    # new settings for both carriers while carrier 0 is in its occasion
    cycle = at_ms(9)
    second = basic(9, 2000, offset=12, cell=300, start=1)
    cycle = case.schedule.burst(cycle, carrier_words(0, **second), 2)
    cycle = case.schedule.burst(cycle, carrier_words(1, **basic(30, 300, offset=24, cell=5)), 2)
    case.schedule.put(cycle + 4, global_word(0x80, 4))
    case.preambles.append(preamble(30, 300, 24, 12, 6, 5, 0, 0, nominal_start(mark_u(1), 8), 96, 900))
    return tune(case, {(0, 0): [2], (1, 2400): [6]})


def ghost():
    case = Case("ghost", s0=S0)
    case.span = 50
    first = basic(4, 128, count=48, log2_reps=1, cell=1)
    setup(case, {0: first})
    candidate = ghost_candidate(1)
    case.preambles.append(preamble(4, 128, 0, 48, candidate, 1, 0, 1, nominal_start(0, 8), 0, 1200))
    case.preambles.append(preamble(4, 128, 0, 48, 30, 1, 0, 1, nominal_start(0, 8), 0, 1200))

    # repetitions 1 and 12 subcarriers on the same candidates, no preamble
    cycle = at_ms(21)
    second = dict(first, count=12, log2_reps=0)
    cycle = case.schedule.burst(cycle, carrier_words(0, **second), 2)
    case.schedule.put(cycle + 4, global_word(0x80, 4))
    return tune(case, {(0, 0): [candidate, 30], (0, 7200): []})


def ghost_candidate(cell):
    # a candidate whose second repetition makes the other 6-hop term
    for candidate in range(12):
        n = model.hop_pattern(candidate, cell, 8)
        if np.sign(n[2] - n[1]) != np.sign(n[6] - n[5]):
            return candidate
    raise model.CaseError("no candidate uses both 6-hop terms")


def cells():
    # cell 503 sits on carrier 7, the last set of cell registers; carrier 6 shares its memory bank in
    # format 1, so that its symbol sums take bank cycles in the middle of carrier 7's transforms
    case = Case("cells", s0=S0, seed=0x2545F491, noise_bits=6, flags=2)
    carriers = {0: basic(7, 128, count=24, log2_reps=1, cell=1),
                6: basic(12, 1000, fmt=1, cell=77),
                7: basic(25, 65408, count=24, log2_reps=1, cell=503)}
    setup(case, carriers)
    for candidate in (5, 17):
        case.preambles.append(preamble(7, 128, 0, 24, candidate, 1, 0, 1, nominal_start(0, 8), 32 * candidate, 1000))
    for candidate in range(24):
        case.preambles.append(preamble(25, 65408, 0, 24, candidate, 503, 0, 1, nominal_start(0, 8),
                                       32 * candidate, 400))
    case.preambles.append(preamble(12, 1000, 0, 12, 8, 77, 1, 0, nominal_start(0, 8), 1000, 1000))
    return tune(case, {0: [5, 17], 6: [8], 7: list(range(24))})


def delays():
    # the whole case at the fast edge of the link clock's range
    case = Case("delays", s0=S0, seed=0x9E3779B9, noise_bits=7)
    case.link_period(0, FAST_EDGE_PS)
    carriers = {0: basic(1, 128, cell=3), 1: basic(3, 128, cell=3), 2: basic(29, 128, fmt=1, cell=3)}
    setup(case, carriers)
    for c, tau in ((0, 0), (1, 768), (2, 3994)):
        settings = carriers[c]
        case.preambles.append(preamble(settings["channel"], 128, 0, 12, 4 + c, 3, settings["fmt"], 0,
                                       nominal_start(0, 8), tau, 1000))

    # after the searches the link runs beyond the fast edge and samples are lost, so the next
    # mark is misplaced; a link reset then lets the mark after it align the bank again
    mark = S0 + 4 * mark_u(2)
    beyond = mark - 20000
    case.link_period(beyond, BEYOND_PS)
    case.link_period(beyond + 8192, model.LINK_PERIOD_PS)
    reset = mark + 4000
    reset += (S0 + 1 - reset) % 4
    case.schedule.event(reset, 1, 200)
    case.span = 32
    case.until = S0 + 4 * mark_u(3) + 4000
    tune(case, {0: [4], 1: [5], 2: [6]})

    # after the link reset a packet lost just beyond the fast edge gives the word again and the
    # bank stays aligned; a misplaced mark then keeps that word apart from any later one, a full
    # link FIFO gives no word, and a link reset alone ends it
    cycle = lost_packet(case, case.until + 1000)
    misplaced = cycle + (S0 - cycle) % 4
    case.schedule.event(misplaced, 6)
    case.until = full_fifo(case, misplaced + 4000, 1, 200)
    return finish(case)


def levels():
    # strong just below the tone-value saturation (about 6,550); delays half a bin late, so that
    # with the offset's 0.47 bins every peak lies near the middle of its bin
    case = Case("levels", s0=S0)
    case.link_period(0, SLOW_EDGE_PS)
    carriers = {0: basic(2, 128, log2_reps=1, cell=9), 1: basic(4, 128, cell=9), 2: basic(30, 128, cell=9)}
    setup(case, carriers)
    delays = {0: 488, 1: 168, 2: 8}
    case.preambles.append(preamble(2, 128, 0, 12, 1, 9, 0, 1, nominal_start(0, 8), delays[0], 6000))
    case.preambles.append(preamble(4, 128, 0, 12, 2, 9, 0, 0, nominal_start(0, 8), delays[1], 150))
    case.preambles.append(preamble(30, 128, 0, 12, 3, 9, 0, 0, nominal_start(0, 8), delays[2], 1200))
    result = tune(case, {0: [1], 1: [2], 2: [3]})
    for entry in result[2]:
        for occasion in entry[5] if entry[2] == "search" else []:
            peak = occasion.result[occasion.carrier + 1][0]
            if peak != delays[occasion.carrier] // 16:
                raise model.CaseError("levels: carrier %d in bin %d" % (occasion.carrier, peak))
    return result


BUILDERS = {"smoke": smoke, "workload": workload, "reset_link": reset_link, "reset_core": reset_core,
            "backpressure": backpressure, "reset_busy": reset_busy, "coef_rate": coef_rate,
            "config_mid": config_mid, "ghost": ghost, "cells": cells, "delays": delays, "levels": levels}


def main(names):
    os.makedirs(CASES, exist_ok=True)
    for name in names or list(BUILDERS):
        started = time.time()
        description, words, entries, bank, latency = BUILDERS[name]()
        path = write_case(description, words, latency, bank)
        print("%-14s %9d link cycles (%.2f ms), %3d words, %d packets, model %.1f s" % (
            name, description["total_cycles"], description["total_cycles"] / MS, len(words),
            len(description["packets"]), time.time() - started))


if __name__ == "__main__":
    main(sys.argv[1:])
