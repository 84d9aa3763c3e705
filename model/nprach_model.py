import numpy as np

SAMPLES_PER_MARK = 153600
DECIMATED_PER_MARK = 2400
CORE_PER_LINK = 115.2 / 61.44
WINDOW_DELAY = 3
GROUP_LENGTH = (336, 384)
CYCLIC_PREFIX = (16, 64)
SEARCH_BINS = (64, 256)
PERIODS_MS = (40, 80, 160, 240, 320, 640, 1280, 2560)
START_TIMES_MS = (8, 16, 32, 64, 128, 256, 512, 1024)
DECIMATOR = np.array([36, -30, -421, -857, -279, 2287, 6274, 9374,
                      9374, 6274, 2287, -279, -857, -421, -30, 36], dtype=np.int64)
HOPS = (1, -1, 6, -6)
TIMING_OFFSET_RESET = 0xFE


# fixed point helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def quarter_table():
    index = np.arange(65)
    return np.round(32767 * np.sin(np.pi * index / 128)).astype(np.int64)


QUARTER = quarter_table()


def twiddle(m):
    k = np.asarray(m, dtype=np.int64) % 256
    quadrant = k >> 6
    r = k % 64
    low = QUARTER[r]
    high = QUARTER[64 - r]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [high, -low, -high], low)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [low, high, -low], -high)
    return cos, sin


def bitrev5(k):
    result = 0
    for bit in range(5):
        result |= ((k >> bit) & 1) << (4 - bit)
    return result


def float15(value):
    value = int(value)
    if value < 1024:
        return value
    exponent = value.bit_length() - 1 - 9
    if exponent > 31:
        return 0x7FFF
    return (exponent << 10) | ((value >> exponent) & 1023)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


# channelizer

def polyphase_branches(x_re, x_im, coef, frames):
    # x index 0 is the alignment sample; samples before it read as zero
    coef = np.asarray(coef, dtype=np.int64)
    n = np.arange(frames, dtype=np.int64)[:, None, None]
    p = np.arange(32, dtype=np.int64)[None, :, None]
    m = np.arange(6, dtype=np.int64)[None, None, :]
    index = 16 * n + 15 - p - 32 * m
    valid = index >= 0
    index = np.where(valid, index, 0)
    taps = coef[(p + 32 * m)[0]][None, :, :]
    sample_re = np.where(valid, x_re[index], 0)
    sample_im = np.where(valid, x_im[index], 0)
    v_re = sat(np.sum(taps * sample_re, axis=2) >> 13, 16)
    v_im = sat(np.sum(taps * sample_im, axis=2) >> 13, 16)
    return v_re, v_im


def fft32(v_re, v_im):
    x_re = v_re.copy()
    x_im = v_im.copy()
    for stage in range(5):
        span = 16 >> stage
        for base in range(0, 32, 2 * span):
            for j in range(span):
                u = base + j
                a_re = x_re[:, u].copy()
                a_im = x_im[:, u].copy()
                c_re = x_re[:, u + span]
                c_im = x_im[:, u + span]
                d_re = a_re - c_re
                d_im = a_im - c_im
                cos, sin = twiddle(8 * j * (1 << stage))
                x_re[:, u] = (a_re + c_re) >> 1
                x_im[:, u] = (a_im + c_im) >> 1
                x_re[:, u + span] = sat((d_re * cos - d_im * sin) >> 16, 16)
                x_im[:, u + span] = sat((d_re * sin + d_im * cos) >> 16, 16)
    return x_re, x_im


def channel_order(x_re, x_im):
    frames = x_re.shape[0]
    order = [bitrev5(k) for k in range(32)]
    y_re = x_re[:, order]
    y_im = x_im[:, order]
    n_odd = (np.arange(frames) % 2 == 1)[:, None]
    k_odd = (np.arange(32) % 2 == 1)[None, :]
    flip = n_odd & k_odd
    y_re = np.where(flip, sat(-y_re, 16), y_re)
    y_im = np.where(flip, sat(-y_im, 16), y_im)
    return y_re, y_im


def channelize_frames(x_re, x_im, coef, chunk=16384):
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    frames = len(x_re) // 16
    y_re = np.zeros((frames, 32), dtype=np.int64)
    y_im = np.zeros((frames, 32), dtype=np.int64)
    for first in range(0, frames, chunk):
        last = min(frames, first + chunk)
        low = max(0, 16 * first - 192)
        offset = 16 * first - low
        part_re = x_re[low:16 * last]
        part_im = x_im[low:16 * last]
        v_re, v_im = polyphase_branches(part_re, part_im, coef, (offset + 16 * (last - first)) // 16)
        skip = offset // 16
        f_re, f_im = fft32(v_re[skip:], v_im[skip:])
        o_re, o_im = channel_order(f_re, f_im)
        if first % 2 != 0:
            raise ValueError("chunk must keep the frame parity")
        y_re[first:last] = o_re
        y_im[first:last] = o_im
    return y_re, y_im


# carrier shifter

def nco_phases(words):
    # words[n] is the nco word that applies to frame n
    words = np.asarray(words, dtype=np.int64)
    phase = np.zeros(len(words), dtype=np.int64)
    phase[1:] = np.cumsum(words[:-1]) % 65536
    return phase


def mix(y_re, y_im, phase):
    cos, sin = twiddle(phase >> 8)
    m_re = sat((y_re * cos + y_im * sin) >> 15, 16)
    m_im = sat((y_im * cos - y_re * sin) >> 15, 16)
    return m_re, m_im


def decimate(m_re, m_im):
    count = len(m_re) // 4
    q = np.arange(count, dtype=np.int64)[:, None]
    j = np.arange(16, dtype=np.int64)[None, :]
    index = 4 * q + 3 - j
    valid = index >= 0
    index = np.where(valid, index, 0)
    r_re = np.sum(np.where(valid, m_re[index], 0) * DECIMATOR[None, :], axis=1)
    r_im = np.sum(np.where(valid, m_im[index], 0) * DECIMATOR[None, :], axis=1)
    return sat(r_re >> 15, 16), sat(r_im >> 15, 16)


def shift_carrier(y_re, y_im, channels, words):
    # channels[n], words[n]: active channel and nco word used in frame n
    frames = y_re.shape[0]
    channels = np.broadcast_to(np.asarray(channels, dtype=np.int64), (frames,))
    words = np.broadcast_to(np.asarray(words, dtype=np.int64), (frames,))
    rows = np.arange(frames)
    phase = nco_phases(words)
    m_re, m_im = mix(y_re[rows, channels], y_im[rows, channels], phase)
    return decimate(m_re, m_im)


# occasions and hop pattern

def group_starts(q_mark, start_ms, reps, fmt):
    g = np.arange(4 * reps, dtype=np.int64)
    return q_mark + 240 * start_ms + WINDOW_DELAY + g * GROUP_LENGTH[fmt] + 9600 * (g // 256)


def occasion_due(frame_number, period_code):
    return frame_number % (PERIODS_MS[period_code] // 10) == 0


def gold(c_init, length):
    total = length + 1600
    x1 = np.zeros(total + 31, dtype=np.int64)
    x2 = np.zeros(total + 31, dtype=np.int64)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return (x1[1600:1600 + length] + x2[1600:1600 + length]) % 2


def hop_offsets(cell, repetitions):
    # f(t) for t = 0 .. repetitions - 1
    bits = gold(cell, 10 * repetitions + 10)
    f = np.zeros(repetitions, dtype=np.int64)
    previous = 0
    for t in range(repetitions):
        word = 0
        for n in range(10 * t + 1, 10 * t + 10):
            word += int(bits[n]) << (n - 10 * t - 1)
        previous = (previous + word % 11 + 1) % 12
        f[t] = previous
    return f


def hop_pattern(candidate, cell, groups):
    # n_c(i) for i = 0 .. groups - 1
    repetitions = (groups + 3) // 4
    f = hop_offsets(cell, repetitions)
    n = np.zeros(groups, dtype=np.int64)
    start = candidate % 12
    for i in range(groups):
        if i == 0:
            n[i] = start
        elif i % 4 == 0:
            n[i] = (start + f[i // 4]) % 12
        elif i % 4 == 2:
            n[i] = n[i - 1] + 6 if n[i - 1] < 6 else n[i - 1] - 6
        else:
            n[i] = n[i - 1] + 1 if n[i - 1] % 2 == 0 else n[i - 1] - 1
    return n


def subcarriers(candidate, offset, cell, groups):
    return offset + 12 * (candidate // 12) + hop_pattern(candidate, cell, groups)


# hop extractor

def symbol_sums(r_re, r_im, q_start, fmt):
    base = q_start + CYCLIC_PREFIX[fmt]
    z_re = np.zeros(64, dtype=np.int64)
    z_im = np.zeros(64, dtype=np.int64)
    for symbol in range(5):
        first = base + 64 * symbol
        z_re += r_re[first:first + 64] >> 3
        z_im += r_im[first:first + 64] >> 3
    return z_re, z_im


def tone_values(z_re, z_im, offset, count):
    s = np.arange(offset, offset + count, dtype=np.int64)[:, None]
    n = np.arange(64, dtype=np.int64)[None, :]
    bins = (s - 24) % 64
    cos, sin = twiddle(4 * ((bins * n) % 64))
    # z times conj(tw)
    acc_re = np.sum(z_re[None, :] * cos + z_im[None, :] * sin, axis=1)
    acc_im = np.sum(z_im[None, :] * cos - z_re[None, :] * sin, axis=1)
    return sat(acc_re >> 18, 16), sat(acc_im >> 18, 16)


def products(tones_re, tones_im, offset, count, cell, log2_reps):
    # tones_*[g][s - offset] for g = 0 .. 4R - 1; returns terms[c][d] re, im
    groups = tones_re.shape[0]
    shift = 8 + log2_reps
    terms_re = np.zeros((count, 4), dtype=np.int64)
    terms_im = np.zeros((count, 4), dtype=np.int64)
    for c in range(count):
        sub = subcarriers(c, offset, cell, groups) - offset
        for i in range(groups - 1):
            if i % 4 == 3:
                continue
            a_re = tones_re[i, sub[i]]
            a_im = tones_im[i, sub[i]]
            b_re = tones_re[i + 1, sub[i + 1]]
            b_im = tones_im[i + 1, sub[i + 1]]
            p_re = (a_re * b_re + a_im * b_im) >> shift
            p_im = (a_re * b_im - a_im * b_re) >> shift
            d = HOPS.index(int(sub[i + 1] - sub[i]))
            if i < 4:
                terms_re[c, d] = sat(p_re, 24)
                terms_im[c, d] = sat(p_im, 24)
                if i % 4 == 1:
                    other = 5 - d
                    terms_re[c, other] = 0
                    terms_im[c, other] = 0
            else:
                terms_re[c, d] = sat(terms_re[c, d] + p_re, 24)
                terms_im[c, d] = sat(terms_im[c, d] + p_im, 24)
    return terms_re, terms_im


# timing engine

def block_exponent(term_re, term_im):
    # smallest n with every component in [-2^n, 2^n), less 20
    values = np.concatenate((term_re, term_im))
    n = 0
    while ((values < -(1 << n)) | (values >= (1 << n))).any():
        n += 1
    return max(0, n - 20)


def engine_spectrum(term_re, term_im, offset_k, fmt):
    # energy E_b for b = 0 .. B - 1 of one candidate, from terms already shifted by the block exponent
    k = signed(offset_k, 8)
    b = np.arange(SEARCH_BINS[fmt], dtype=np.int64)[:, None]
    hops = np.array(HOPS, dtype=np.int64)[None, :]
    cos, sin = twiddle(hops * (b + k))
    s_re = np.sum(term_re[None, :] * cos - term_im[None, :] * sin, axis=1)
    s_im = np.sum(term_re[None, :] * sin + term_im[None, :] * cos, axis=1)
    s_re = sat(s_re >> 19, 20)
    s_im = sat(s_im >> 19, 20)
    return s_re * s_re + s_im * s_im


def engine_candidate(term_re, term_im, offset_k, fmt, threshold):
    # returns the peak bin, E x 4^e at the peak, its power field, and the detection
    term_re = np.asarray(term_re, dtype=np.int64)
    term_im = np.asarray(term_im, dtype=np.int64)
    exponent = block_exponent(term_re, term_im)
    energy = engine_spectrum(term_re >> exponent, term_im >> exponent, offset_k, fmt)
    peak = int(np.argmax(energy))
    value = int(energy[peak]) << (2 * exponent)
    power = float15(value)
    return peak, value, power, power >= (threshold & 0x7FFF)


def detection_word(carrier, code, peak, power):
    return (carrier << 29) | (code << 23) | (peak << 15) | power


def status_word(carrier, code, middle, low):
    return (carrier << 29) | (code << 23) | ((middle & 255) << 15) | (low & 0x7FFF)


# test signal

def preamble_signal(total, preamble):
    re = np.zeros(total, dtype=np.int64)
    im = np.zeros(total, dtype=np.int64)
    fmt = preamble["format"]
    reps = 1 << preamble["log2_reps"]
    length = GROUP_LENGTH[fmt]
    prefix = CYCLIC_PREFIX[fmt]
    groups = 4 * reps
    sub = subcarriers(preamble["candidate"], preamble["offset"], preamble["cell"], groups)
    v = np.arange(64 * length, dtype=np.int64)
    for g in range(groups):
        start = preamble["u0"] + 64 * (g * length + 9600 * (g // 256)) + preamble["tau"]
        if start >= total:
            break
        step = (preamble["freq"] + (int(sub[g]) - 24) * (1 << 20)) % (1 << 32)
        phase = ((v - 64 * prefix) * step) % (1 << 32)
        cos, sin = twiddle(phase >> 24)
        stop = min(total, start + 64 * length)
        count = stop - start
        re[start:stop] += (preamble["amplitude"] * cos[:count]) >> 15
        im[start:stop] += (preamble["amplitude"] * sin[:count]) >> 15
    return re, im


def noise(total, seed, bits):
    re = np.zeros(total, dtype=np.int64)
    im = np.zeros(total, dtype=np.int64)
    if bits == 0:
        return re, im
    state = seed & 0xFFFFFFFF
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    values = np.zeros(2 * total, dtype=np.int64)
    for i in range(2 * total):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values[i] = ((state >> 16) & mask) - half
    return values[0::2], values[1::2]


def test_signal(total, preambles, seed=0, bits=0):
    re, im = noise(total, seed, bits)
    for preamble in preambles:
        p_re, p_im = preamble_signal(total, preamble)
        re += p_re
        im += p_im
    return sat(re, 16), sat(im, 16)


def carrier_freq(channel, word):
    # the nco word counts as signed, so a carrier sits within half a frame rate of its channel
    return (channel * (1 << 27) + signed(word, 16) * (1 << 12)) % (1 << 32)


# bank model at link-cycle level

ENGINE_BOUND = 245760
RESET_GUARD = 64
FLIGHT = 32
COEF_FLIGHT = 256
DRAIN_ALIGNED = (1 / 16, 0.375)
DRAIN_IDLE = (1.0, 1.875)

# link clock against the core clock, in core periods per link period
CORE_PERIOD_PS = 8680
LINK_PERIOD_PS = 16276
FAST_EDGE = 1.75
# samples that the channelizer, the link FIFO and the receiver can hold behind the link
HELD_SAMPLES = 64
# clock edges of the testbench in ps: clk_core rises at CORE_FIRST_PS + k x CORE_PERIOD_PS, link
# cycle 0 at LINK_ZERO_PS
CORE_FIRST_PS = 4340
LINK_ZERO_PS = 727399
# a stretch beyond the fast edge is followed edge by edge after two frames at this ratio or more
STEADY_RATIO = 1.85
# at least one channelizer frame (120 core cycles) from a reset that ends a full link FIFO to the
# first mark after it
FRAME_GUARD = 128
OVERRUN_WORD = (53 << 23)


def link_ratio(period_ps):
    return period_ps / CORE_PERIOD_PS


def link_phases(events, total):
    # (first cycle, last cycle + 1, ratio) of every stretch of one link period
    changes = sorted((cycle, duration) for cycle, kind, duration in events if kind == 7)
    phases = []
    start = 0
    period = LINK_PERIOD_PS
    for cycle, new in changes:
        if cycle > start:
            phases.append((start, cycle, link_ratio(period)))
        start = cycle
        period = new
    phases.append((start, max(total, start + 1), link_ratio(period)))
    return phases


class CaseError(Exception):
    pass


def gray(value):
    value &= 15
    return value ^ (value >> 1)


def binary(code):
    value = code & 8
    for bit in (4, 2, 1):
        value |= (code & bit) ^ ((value >> 1) & bit)
    return value


class LinkFifo:
    # the link FIFO, the settings unit's pop and the channelizer's sample handshake, clock edge by
    # clock edge as the RTL has them; it starts at the link cycle of a frame's last sample, with
    # the FIFO empty and the channelizer idle, as they are at a steady link period in the range
    def __init__(self, bank, first):
        self.bank = bank
        self.first = first
        self.refused = []
        self.most = 0
        self.end = None

        # link side
        self.word = None
        self.write = 0
        self.write_gray = 0
        self.read_seen = [0, 0]
        self.storage = {}

        # core side
        self.write_seen = [0, 0]
        self.read = 0
        self.head = None
        self.aligned = True
        self.index = 15
        self.staged = False
        self.staged_closes = False
        self.busy = False
        self.pending = False
        self.pair = 0
        self.tap = 0
        self.steady = 0

    def link_edge(self, cycle, read_gray):
        full = self.write_gray == (self.read_seen[1] ^ 12)
        if self.word is not None:
            if full:
                self.refused.append((cycle - 1, self.word))
            else:
                self.storage[self.write] = self.word
                self.write += 1
                self.write_gray = gray(self.write)
        self.read_seen = [read_gray, self.read_seen[0]]
        self.word = self.bank.link_word(cycle)

    def core_edge(self, write_gray):
        empty = gray(self.read) == self.write_seen[1]
        self.most = max(self.most, (binary(self.write_seen[1]) - self.read) & 15)
        packet = self.head == "packet"
        mark = self.head == "mark"
        ready = not (self.pending and self.index == 15)
        pop = self.head is not None and (packet or not (self.aligned or mark) or ready)
        out = self.head is not None and not packet and (self.aligned or mark)
        take = out and ready
        align = out and not self.aligned
        load = not empty and (self.head is None or pop)

        written = self.staged
        closed = self.staged and self.staged_closes
        issue = self.busy and not written
        free = not self.busy or (issue and self.pair == 15 and self.tap == 5)
        if closed:
            self.steady = self.steady + 1 if free and not self.pending else 0

        if load:
            self.head = self.storage.pop(self.read)
            self.read += 1
        elif pop:
            self.head = None
        if take:
            self.aligned = True
            accepted = 0 if align else self.index
            self.index = (accepted + 1) & 15
            self.staged_closes = accepted == 15
        self.staged = take
        if issue:
            if self.tap == 5:
                self.tap = 0
                self.pair = (self.pair + 1) & 15
            else:
                self.tap += 1
        if free:
            self.busy = self.pending or closed
            self.pending = self.pending and closed
        elif closed:
            self.pending = True
        self.write_seen = [write_gray, self.write_seen[0]]

    def drained(self):
        return self.steady >= 2 and self.read == self.write and self.head is None and self.word is None

    def run(self, stop, limit):
        # to the link cycle at which the FIFO and the channelizer are steady again after the last
        # cycle beyond the fast edge, or to the edge of a reset's cycle (limit)
        bank = self.bank
        cycle = self.first
        link_time = bank.edge_ps(cycle)
        core_time = CORE_FIRST_PS + ((bank.edge_ps(cycle - 1) - CORE_FIRST_PS) // CORE_PERIOD_PS + 1) * CORE_PERIOD_PS
        while True:
            write_gray = self.write_gray
            read_gray = gray(self.read)
            if core_time < link_time:
                self.core_edge(write_gray)
                core_time += CORE_PERIOD_PS
                continue

            # edges at the same time both take the values from before them
            met = core_time == link_time
            if met:
                self.core_edge(write_gray)
                core_time += CORE_PERIOD_PS
            self.link_edge(cycle, read_gray)
            if met and (gray(self.read) != read_gray or self.write_gray != write_gray):
                raise CaseError("clock edges meet at link cycle %d while a link FIFO pointer moves" % cycle)
            link_time += bank.period_ps(cycle)
            cycle += 1
            if limit is not None and cycle > limit:
                return
            if cycle > stop and self.drained():
                self.end = cycle
                return
            if cycle > stop + 65536:
                raise CaseError("link FIFO not drained after the link phase that ends at %d" % stop)


def carrier_registers():
    return {"channel": 0, "nco": 0, "offset": 0, "count": 0, "log2_reps": 0, "format": 0,
            "threshold": 0, "period": 0, "start": 0, "cell": 0, "enable": 0}


def write_carrier(registers, index, value):
    if index == 0:
        registers["channel"] = value & 31
    elif index == 1:
        registers["nco"] = value & 0xFFFF
    elif index == 2:
        registers["offset"] = value & 63
        registers["count"] = 12 * (((value >> 8) & 3) + 1)
    elif index == 3:
        registers["log2_reps"] = value & 7
        registers["format"] = (value >> 4) & 1
    elif index == 4:
        registers["threshold"] = value & 0x7FFF
    elif index == 5:
        registers["period"] = value & 7
        registers["start"] = (value >> 4) & 7
    elif index == 6:
        registers["cell"] = value & 511
    elif index == 7:
        registers["enable"] = value & 1


def reset_registers(registers):
    registers.update(carrier_registers())
    registers["count"] = 12


class Coefficients:
    def __init__(self, fastest=CORE_PER_LINK, stretch=1.0):
        # the fast drain bounds follow the fastest core clock against the link
        self.aligned_rates = (DRAIN_ALIGNED[0], max(DRAIN_ALIGNED[1], fastest - 1.5))
        self.idle_rates = (DRAIN_IDLE[0], max(DRAIN_IDLE[1], fastest))
        self.stretch = stretch
        self.banks = [np.zeros(192, dtype=np.int64), np.zeros(192, dtype=np.int64)]
        self.defined = [np.zeros(192, dtype=bool), np.zeros(192, dtype=bool)]
        self.reset()

    def reset(self):
        self.live = 0
        self.fill = [0.0, 0.0]
        self.last = None
        self.drops = [0, 0]
        self.swap_wait = None

    def drain(self, cycle, aligned):
        if self.last is not None:
            rates = self.aligned_rates if aligned else self.idle_rates
            elapsed = cycle - self.last
            self.fill = [max(0.0, self.fill[i] - rates[i] * elapsed) for i in range(2)]
        self.last = cycle

    def write(self, cycle, aligned, tap, value):
        # a write while a swap waits for the buffer to drain is dropped and counted against the next load
        if self.swap_wait is not None and cycle <= self.swap_wait[1]:
            if cycle >= self.swap_wait[0]:
                raise CaseError("coefficient write at %d may or may not find a swap waiting" % cycle)
            self.drops = [self.drops[0] + 1, self.drops[1] + 1]
            return
        self.drain(cycle, aligned)
        dropped = []
        for i in range(2):
            if self.fill[i] + 1 > 8 + 1e-9:
                self.drops[i] += 1
                dropped.append(True)
            else:
                self.fill[i] += 1
                dropped.append(False)
        loading = 1 - self.live
        if tap > 191:
            return
        if not dropped[0] and not dropped[1]:
            self.banks[loading][tap] = signed(value, 16)
            self.defined[loading][tap] = True
        elif dropped[0] != dropped[1]:
            self.defined[loading][tap] = False

    def swap(self, cycle, aligned):
        # returns (accepted, error count, latest cycle at which the swap is done)
        if self.swap_wait is not None and cycle <= self.swap_wait[1]:
            raise CaseError("swap at %d while the previous one may wait" % cycle)
        self.drain(cycle, aligned)
        rates = self.aligned_rates if aligned else self.idle_rates
        done = cycle + int(np.ceil(self.fill[0] / rates[0])) + int(np.ceil((70 if aligned else 8) * self.stretch))
        drained = cycle + int(np.floor(self.fill[1] / rates[1])) - 4
        self.swap_wait = (drained, done)
        low = min(self.drops[1], 16383)
        high = min(self.drops[0], 16383)
        self.drops = [0, 0]
        if high == 0:
            self.live = 1 - self.live
            return True, 0, done
        if low != high:
            raise CaseError("swap at %d: dropped words between %d and %d" % (cycle, low, high))
        return False, high, done

    def snapshot(self):
        if not self.defined[self.live].all():
            return None
        return self.banks[self.live].copy()


class Occasion:
    def __init__(self, carrier, epoch, mark, settings, groups, end_cycle):
        self.carrier = carrier
        self.epoch = epoch
        self.mark = mark
        self.settings = dict(settings)
        self.groups = groups
        self.end_cycle = end_cycle
        self.discarded = False
        self.result = None
        self.terms = None


class Epoch:
    def __init__(self, u_align, active, coefficients):
        self.u_align = u_align
        self.end_u = None
        self.segments = [(0, coefficients)]
        self.unknown = []
        self.changes = [[(0, a["channel"], a["nco"])] for a in active]
        self.occasions = []


class Bank:
    def __init__(self, case):
        self.case = case
        self.s0 = case["s0"]
        self.total = case["total_cycles"]
        self.samples = max(0, (self.total - 1 - self.s0) // 4 + 1)
        self.phases = link_phases(case["events"], self.total)
        slowest = min(ratio for start, stop, ratio in self.phases)
        fastest = max(ratio for start, stop, ratio in self.phases)
        # bounds in link cycles grow when the core clock is slow against the link
        self.stretch = max(1.0, CORE_PER_LINK / slowest)
        self.core_per_link = min(CORE_PER_LINK, slowest)
        self.engine_bound = int(np.ceil(ENGINE_BOUND * self.stretch))
        self.margin = int(np.ceil(2000 * self.stretch))
        self.rates = sorted((cycle, duration) for cycle, kind, duration in case["events"] if kind == 7)
        self.packet_words = dict(case["packets"])
        self.misplaced = set(cycle for cycle, kind, duration in case["events"] if kind == 6)
        self.stretches = self.beyond_stretches()
        self.slips = []
        self.windows = []
        self.fifos = []
        self.realign_guard = None
        self.shadow = [carrier_registers() for c in range(8)]
        self.active = [carrier_registers() for c in range(8)]
        self.coefficients = Coefficients(fastest, self.stretch)
        self.offset_history = []
        self.core_reset()
        self.epochs = []
        self.reports = []
        self.holds = [(cycle, cycle + duration) for cycle, kind, duration in case["events"] if kind == 4]

    def beyond_stretches(self):
        # stretches beyond the fast edge, with the quiet time after each in which the held
        # samples drain
        stretches = []
        for index, (start, stop, ratio) in enumerate(self.phases):
            if ratio >= FAST_EDGE:
                continue
            if index + 1 == len(self.phases):
                raise CaseError("the case ends beyond the fast edge")
            drain = self.phases[index + 1][2] / 7.0 - 0.25
            if drain < 0.01:
                raise CaseError("held samples do not drain after the link phase at %d" % start)
            stretches.append((start, stop, 0.25 - ratio / 7.0, stop + 2 * int(np.ceil(HELD_SAMPLES / drain))))
        return stretches

    # link clock edges as the testbench times them

    def period_ps(self, cycle):
        period = LINK_PERIOD_PS
        for change, new in self.rates:
            if cycle >= change:
                period = new
        return period

    def edge_ps(self, cycle):
        total = LINK_ZERO_PS
        start = 0
        period = LINK_PERIOD_PS
        for change, new in self.rates:
            if change >= cycle:
                break
            total += (change - start) * period
            start = change
            period = new
        return total + (cycle - start) * period

    def link_word(self, cycle):
        offset = cycle - self.s0
        if offset >= 0 and offset % 4 == 0 and offset // 4 < self.samples:
            u = offset // 4
            return "mark" if u % SAMPLES_PER_MARK == 0 or cycle in self.misplaced else "sample"
        return "packet" if cycle in self.packet_words else None

    # link overrun

    def overrun_at(self, cycle, latest):
        # one word for the first word refused after a reset
        if not self.overrun:
            self.overrun = True
            self.reports.append((cycle, latest + self.margin, "status", [status_word(0, 53, 0, 0)]))

    def steady_start(self, start):
        # a frame's last sample two frames or more before the stretch, after a steady link period
        # and no packet in the cycles before it, or None
        u_align = self.epoch.u_align
        last = (start - 128 - self.s0) // 4
        u = last - (last - u_align - 15) % 16
        first = self.cycle_of_sample(u)
        if u < u_align + 32 or any(first - 8 <= cycle < first for cycle in self.packet_words):
            return None
        for phase_start, phase_stop, ratio in self.phases:
            if phase_start < start and phase_stop > first - 128 and ratio < STEADY_RATIO:
                return None
        return first

    def beyond(self, stretch, resets):
        start, stop, growth, quiet = stretch
        if self.epoch is None:
            raise CaseError("link phase at %d is beyond the fast edge while the bank is not aligned" % start)
        if any(slip[0] >= self.cycle_of_sample(self.epoch.u_align) for slip in self.slips):
            raise CaseError("link phase at %d is beyond the fast edge after lost samples" % start)
        first = self.steady_start(start)
        if first is None:
            # every word refused from the stretch's start until it surely loses samples
            if (stop - start) * growth < 2 * HELD_SAMPLES:
                raise CaseError("link phase at %d is beyond the fast edge but may lose no sample" % start)
            sure = start + int(np.ceil(2 * HELD_SAMPLES / growth))
            self.windows.append({"first": start, "end": quiet, "stop": stop, "decided": sure, "exact": False})
            self.slips.append([start, quiet])
            self.overrun_at(start, sure)
            return

        # edge by edge to the end of the drain or to the next reset
        limit = min([reset for reset, end, domain in resets if reset >= first], default=None)
        if limit is not None and limit < stop:
            raise CaseError("reset at %d while the link is beyond the fast edge" % limit)
        fifo = LinkFifo(self, first)
        fifo.run(stop, limit)
        end = fifo.end if fifo.end is not None else limit
        for cycle, word in self.packet_words.items():
            if first - 8 <= cycle <= end and (word >> 24) < 0x84:
                raise CaseError("packet at %d may meet a full link FIFO" % cycle)
        for u in range((first - self.s0) // 4, (end - self.s0) // 4 + 1):
            if u % SAMPLES_PER_MARK == 0 or self.cycle_of_sample(u) in self.misplaced:
                raise CaseError("frame mark at %d while the link FIFO may be full" % self.cycle_of_sample(u))
        self.fifos.append(fifo)
        decided = fifo.refused[0][0] if fifo.refused else None
        self.windows.append({"first": first, "end": end, "stop": stop, "decided": decided, "exact": True})
        lost = [cycle for cycle, kind in fifo.refused if kind != "packet"]
        if lost:
            self.slips.append([lost[0], end])
        if decided is not None:
            self.overrun_at(decided, decided)

    def reset_in_window(self, cycle):
        # a reset may end a full link FIFO once the link is back in the range and the first
        # refused word is decided; the first mark after it then finds the channelizer free
        for window in self.windows:
            if not window["first"] <= cycle <= window["end"]:
                continue
            if cycle < window["stop"]:
                raise CaseError("reset at %d while the link is beyond the fast edge" % cycle)
            if window["decided"] is not None and cycle < window["decided"] + FLIGHT:
                raise CaseError("reset at %d while the first refused word may or may not reach the core" % cycle)
            window["end"] = cycle
            for slip in self.slips:
                if slip[0] <= cycle <= slip[1]:
                    slip[1] = cycle
            self.realign_guard = cycle + FRAME_GUARD

    def period_at(self, cycle):
        for start, stop, ratio in self.phases:
            if start <= cycle < stop:
                return ratio * CORE_PERIOD_PS
        return self.phases[-1][2] * CORE_PERIOD_PS

    def before_reset(self, cycle, word, start, resets):
        # a word sampled at this cycle enters the link FIFO at the next edge and is decoded up to
        # three core cycles later; a link reset asserted 1 ns after the edge of cycle start stops
        # the link side at the edge of cycle start + 2, which keeps the word out if it comes first,
        # and the word may or may not be decoded in between
        sure = (start + 1 - cycle) * self.period_at(cycle) > 3 * CORE_PERIOD_PS
        core = any(other == start and domain == "core" for other, stop, domain in resets)
        address = (word >> 24) & 255
        if core and address in (0x81, 0x82):
            raise CaseError("coefficient word at %d before a core reset" % cycle)
        if core or sure or start - cycle > FLIGHT:
            return
        if self.packet_changes_state(word):
            raise CaseError("packet at %d may or may not be applied before the link reset" % cycle)

    def slip_in(self, epoch, cycle):
        # first lossy stretch between the epoch's alignment and this cycle
        aligned = self.cycle_of_sample(epoch.u_align)
        for start, quiet in self.slips:
            if aligned < start and quiet < cycle:
                return start
        return None

    def core_reset(self):
        for c in range(8):
            reset_registers(self.shadow[c])
            reset_registers(self.active[c])
        self.frame_pending = None
        self.frame_number = 0
        self.frame_valid = False
        self.timing_offset = TIMING_OFFSET_RESET
        self.coefficients.reset()
        self.epoch = None
        self.busy = [None] * 8
        self.overrun = False

    def cycle_of_sample(self, u):
        return self.s0 + 4 * u

    def sample_before(self, cycle):
        return (cycle - self.s0 + 3) // 4

    # packets

    def packet(self, cycle, word):
        address = (word >> 24) & 255
        value = word & 0xFFFFFF
        aligned = self.epoch is not None
        if address & 0x80:
            if address == 0x80:
                self.frame_pending = value & 1023
            elif address == 0x81:
                accepted, count, done = self.coefficients.swap(cycle, aligned)
                if accepted and aligned:
                    settle = int(np.ceil(130 * self.stretch))
                    self.epoch.unknown.append((cycle, done + settle))
                    self.epoch.segments.append((done + settle, self.coefficients.snapshot()))
                if not accepted:
                    self.reports.append((cycle, done + self.margin, "status",
                                         [status_word(0, 51, 0, count)]))
            elif address == 0x82:
                self.coefficients.write(cycle, aligned, (value >> 16) & 255, value & 0xFFFF)
            elif address == 0x83:
                self.timing_offset = value & 255
                self.offset_history.append((cycle, self.timing_offset))
        else:
            write_carrier(self.shadow[(address >> 4) & 7], address & 15, value)

    def packet_changes_state(self, word):
        address = (word >> 24) & 255
        value = word & 0xFFFFFF
        if address & 0x80:
            if address == 0x83:
                return (value & 255) != self.timing_offset
            return address in (0x80, 0x81, 0x82)
        registers = dict(self.shadow[(address >> 4) & 7])
        write_carrier(registers, address & 15, value)
        return registers != self.shadow[(address >> 4) & 7]

    # frame marks

    def mark(self, cycle, u):
        if self.epoch is None:
            self.epoch = Epoch(u, self.active, self.coefficients.snapshot())
            self.epochs.append(self.epoch)
        epoch = self.epoch
        a = (u - epoch.u_align) // SAMPLES_PER_MARK
        q_mark = DECIMATED_PER_MARK * a

        # after lost samples the count runs behind: the mark is misplaced, and the frame tick
        # comes later by the lost samples
        slip = self.slip_in(epoch, cycle)
        if slip is not None:
            self.reports.append((cycle, cycle + self.margin, "status", [status_word(0, 52, 0, 0)]))
            for occasion in epoch.occasions:
                if occasion.end_cycle >= slip:
                    raise CaseError("occasion of carrier %d runs into lost samples" % occasion.carrier)

        # a carrier whose search may or may not be over is fine when the mark changes nothing for it
        def harmless(c):
            settings = self.active[c]
            number = self.frame_pending if self.frame_pending is not None else (self.frame_number + 1) % 1024
            due = settings["enable"] and (self.frame_pending is not None or self.frame_valid) and \
                occasion_due(number, settings["period"])
            return settings == self.shadow[c] and not due

        uncertain = self.settle(cycle, "mark", harmless)
        for c in uncertain:
            if self.busy[c].end_cycle < cycle:
                self.busy[c] = None
        for c in range(8):
            if self.busy[c] is None:
                if self.active[c] != self.shadow[c]:
                    self.active[c] = dict(self.shadow[c])
                epoch.changes[c].append((9600 * a + 4, self.active[c]["channel"], self.active[c]["nco"]))
        if self.frame_pending is not None:
            self.frame_number = self.frame_pending
            self.frame_valid = True
            self.frame_pending = None
        elif self.frame_valid:
            self.frame_number = (self.frame_number + 1) % 1024
        if not self.frame_valid:
            return
        for c in range(8):
            settings = self.active[c]
            if not settings["enable"] or settings["offset"] + settings["count"] > 48:
                continue
            if not occasion_due(self.frame_number, settings["period"]):
                continue
            if slip is not None:
                raise CaseError("occasion of carrier %d due at a late frame tick" % c)
            if self.busy[c] is not None:
                self.reports.append((cycle, cycle + self.margin, "status",
                                     [status_word(c, 50, self.frame_number & 255, 0)]))
                continue
            reps = 1 << settings["log2_reps"]
            groups = group_starts(q_mark, START_TIMES_MS[settings["start"]], reps, settings["format"])
            last = int(groups[-1]) + GROUP_LENGTH[settings["format"]]
            end_cycle = self.cycle_of_sample(epoch.u_align + 64 * last - 1)
            occasion = Occasion(c, epoch, q_mark, settings, groups, end_cycle)
            self.busy[c] = occasion
            epoch.occasions.append(occasion)

    def misplaced_mark(self, cycle):
        offset = cycle - self.s0
        u = offset // 4
        if offset < 0 or offset % 4 != 0 or u % SAMPLES_PER_MARK == 0 or u >= self.samples:
            raise CaseError("misplaced mark at %d is not on a sample between marks" % cycle)
        if self.epoch is None:
            raise CaseError("misplaced mark at %d would align the bank" % cycle)
        self.reports.append((cycle, cycle + self.margin, "status", [status_word(0, 52, 0, 0)]))

    # resets

    def settle(self, cycle, what, harmless=None):
        # carriers still in an occasion at this cycle, after clearing finished ones
        running = []
        for c in range(8):
            occasion = self.busy[c]
            if occasion is None:
                continue
            if occasion.end_cycle - 64 <= cycle <= occasion.end_cycle + self.engine_bound + self.margin:
                if harmless is None or not harmless(c):
                    raise CaseError("%s at %d near the search of carrier %d" % (what, cycle, c))
                running.append(c)
                continue
            if cycle > occasion.end_cycle:
                self.busy[c] = None
            else:
                running.append(c)
        return running

    def link_reset(self, cycle):
        aborted = self.settle(cycle, "link reset")
        for c in aborted:
            occasion = self.busy[c]
            occasion.epoch.occasions.remove(occasion)
        if aborted:
            self.reports.append((cycle, cycle + self.margin, "status",
                                 [status_word(c, 49, 0, 0) for c in aborted]))
        self.busy = [None] * 8
        if self.epoch is not None:
            self.epoch.end_u = self.sample_before(cycle)
        self.epoch = None
        self.frame_valid = False
        self.frame_pending = None
        self.overrun = False

    def latest(self, start, stop):
        # link cycle by which words made from start to stop have surely left
        latest = stop + self.margin
        for hold_start, hold_stop in sorted(self.holds):
            if hold_start <= latest and hold_stop >= start - 64:
                latest = max(latest, hold_stop + self.margin)
        return latest

    def held(self, start, stop, cycle):
        # words that a core reset clears: every one made before it and none taken, because a ready
        # hold runs from before the first of them to the reset
        if cycle < start - 64 or self.latest(start, stop) < cycle:
            return False
        for hold_start, hold_stop in self.holds:
            if hold_start <= start - 64 and hold_stop >= cycle and stop + self.margin < cycle:
                return True
        raise CaseError("core reset at %d while report words may wait" % cycle)

    def core_reset_event(self, cycle):
        for c in self.settle(cycle, "core reset"):
            occasion = self.busy[c]
            occasion.epoch.occasions.remove(occasion)
        self.reports = [entry for entry in self.reports if not self.held(entry[0], entry[1], cycle)]
        for epoch in self.epochs:
            for occasion in epoch.occasions:
                end = occasion.end_cycle
                if not occasion.discarded and self.held(end, end + self.engine_bound, cycle):
                    occasion.discarded = True
        if self.epoch is not None:
            self.epoch.end_u = self.sample_before(cycle)
        self.core_reset()
        self.offset_history.append((cycle, TIMING_OFFSET_RESET))

    # timeline

    def run(self, signal=True):
        resets = []
        # a reset ends at the first link edge after its release
        for cycle, kind, duration in self.case["events"]:
            if kind in (1, 2):
                resets.append((cycle, cycle + duration + 1, "link" if kind == 1 else "core"))
            elif kind in (3, 5):
                resets.append((cycle, cycle + 1, "core" if kind == 3 else "link"))
        items = []
        for cycle, word in self.case["packets"]:
            items.append((cycle, 1, "packet", word))
        for u in range(0, self.samples, SAMPLES_PER_MARK):
            items.append((self.cycle_of_sample(u), 1, "mark", u))
        for cycle, kind, duration in self.case["events"]:
            if kind == 6:
                items.append((cycle, 1, "misplaced", cycle))
        for start, stop, domain in resets:
            items.append((start, 0, domain, stop))
        for stretch in self.stretches:
            items.append((stretch[0], -1, "stretch", stretch))
        items.sort(key=lambda item: (item[0], item[1]))
        for cycle, order, kind, value in items:
            if kind == "stretch":
                self.beyond(value, resets)
                continue
            for window in self.windows:
                if not window["first"] <= cycle <= window["end"] or kind in ("link", "core"):
                    continue
                if kind == "packet" and window["exact"] and (value >> 24) >= 0x84:
                    continue
                raise CaseError("%s at %d while the link is beyond the fast edge or drains" % (kind, cycle))
            if kind in ("link", "core"):
                self.reset_in_window(cycle)
            if kind == "mark" and self.epoch is None and self.realign_guard is not None and cycle < self.realign_guard:
                raise CaseError("mark at %d too soon after a reset that ends a full link FIFO" % cycle)
            if kind == "packet" and self.epoch is not None and self.slip_in(self.epoch, cycle) is not None:
                raise CaseError("packet at %d after lost samples" % cycle)
            if kind in ("packet", "mark", "misplaced"):
                ignored = False
                for start, stop, domain in resets:
                    if kind == "packet" and start < cycle < stop:
                        raise CaseError("packet at %d while a reset is asserted" % cycle)
                    if start <= cycle <= stop:
                        ignored = True
                        if kind == "packet" and cycle == start:
                            self.before_reset(cycle, value, start, resets)
                    elif stop < cycle < stop + RESET_GUARD:
                        raise CaseError("%s at %d too close after a reset" % (kind, cycle))
                    elif kind == "packet" and start - COEF_FLIGHT <= cycle < start:
                        self.before_reset(cycle, value, start, resets)
                    elif kind == "misplaced" and start - FLIGHT <= cycle < start and domain == "link":
                        raise CaseError("misplaced mark at %d in flight at a reset" % cycle)
                    elif kind == "mark" and start - FLIGHT <= cycle < start and domain == "link":
                        raise CaseError("frame mark at %d in flight at a link reset" % cycle)
                if ignored:
                    continue
                if kind == "misplaced":
                    self.misplaced_mark(cycle)
                elif kind == "packet":
                    self.packet(cycle, value)
                else:
                    self.mark(cycle, value)
            elif kind == "link":
                self.link_reset(cycle)
            else:
                self.core_reset_event(cycle)
        if self.epoch is not None:
            self.epoch.end_u = self.samples
        for c in range(8):
            occasion = self.busy[c]
            if occasion is not None and occasion.end_cycle > self.total:
                raise CaseError("case ends before the occasion of carrier %d" % c)
        if not signal:
            return None
        self.compute()
        return self.assemble()

    # signal processing per epoch

    def compute(self):
        x_re, x_im = test_signal(self.samples, self.case["preambles"],
                                 self.case["seed"], self.case["noise_bits"])
        for epoch in self.epochs:
            if not epoch.occasions:
                continue
            last_q = max(int(o.groups[-1]) + GROUP_LENGTH[o.settings["format"]] for o in epoch.occasions)
            frames = 4 * last_q + 8
            length = 16 * frames
            if epoch.u_align + length > epoch.end_u:
                raise CaseError("epoch ends before its occasions")
            part_re = x_re[epoch.u_align:epoch.u_align + length]
            part_im = x_im[epoch.u_align:epoch.u_align + length]
            y_re = np.zeros((frames, 32), dtype=np.int64)
            y_im = np.zeros((frames, 32), dtype=np.int64)
            valid = np.ones(frames, dtype=bool)
            valid[:11] = False
            frame_cycle = self.cycle_of_sample(epoch.u_align + 16 * np.arange(frames) + 15)
            for index, (start_cycle, coef) in enumerate(epoch.segments):
                stop_cycle = epoch.segments[index + 1][0] if index + 1 < len(epoch.segments) else None
                chosen = frame_cycle >= start_cycle
                if stop_cycle is not None:
                    chosen &= frame_cycle < stop_cycle
                if not chosen.any():
                    continue
                if coef is None:
                    valid &= ~chosen
                    continue
                last = frames - int(np.argmax(chosen[::-1]))
                s_re, s_im = channelize_frames(part_re[:16 * last], part_im[:16 * last], coef)
                y_re[chosen] = s_re[chosen[:last]]
                y_im[chosen] = s_im[chosen[:last]]
            for start_cycle, stop_cycle in epoch.unknown:
                valid &= ~((frame_cycle >= start_cycle) & (frame_cycle <= stop_cycle))
            frame_valid = np.convolve(~valid, np.ones(16, dtype=int))[:frames] == 0
            for occasion in epoch.occasions:
                c = occasion.carrier
                channels = np.zeros(frames, dtype=np.int64)
                words = np.zeros(frames, dtype=np.int64)
                for first, channel, word in epoch.changes[c]:
                    if first < frames:
                        channels[first:] = channel
                        words[first:] = word
                r_re, r_im = shift_carrier(y_re, y_im, channels, words)
                q_valid = frame_valid[3::4][:len(r_re)]
                occasion.result = self.search(occasion, r_re, r_im, q_valid)

    def search(self, occasion, r_re, r_im, q_valid):
        settings = occasion.settings
        fmt = settings["format"]
        offset = settings["offset"]
        count = settings["count"]
        groups = len(occasion.groups)
        tones_re = np.zeros((groups, count), dtype=np.int64)
        tones_im = np.zeros((groups, count), dtype=np.int64)
        for g, q_start in enumerate(occasion.groups):
            q_start = int(q_start)
            if not q_valid[q_start + CYCLIC_PREFIX[fmt]:q_start + GROUP_LENGTH[fmt]].all():
                raise CaseError("occasion of carrier %d uses undefined samples" % occasion.carrier)
            z_re, z_im = symbol_sums(r_re, r_im, q_start, fmt)
            tones_re[g], tones_im[g] = tone_values(z_re, z_im, offset, count)
        terms_re, terms_im = products(tones_re, tones_im, offset, count,
                                      settings["cell"], settings["log2_reps"])
        occasion.terms = (terms_re, terms_im)
        offset_k = self.offset_at(occasion.end_cycle)
        candidates = []
        for c in range(count):
            candidates.append(engine_candidate(terms_re[c], terms_im[c], offset_k, fmt,
                                               settings["threshold"]))
        return candidates

    def offset_at(self, cycle):
        value = TIMING_OFFSET_RESET
        for change, new in self.offset_history:
            if change < cycle - 64:
                value = new
            elif change <= cycle + self.engine_bound + self.margin and new != value:
                raise CaseError("timing offset changes while a carrier may be searched")
        return value

    # report words

    def assemble(self):
        batches = {}
        for epoch in self.epochs:
            for occasion in epoch.occasions:
                batches.setdefault(occasion.end_cycle, []).append(occasion)
        entries = list(self.reports)
        for end_cycle, occasions in batches.items():
            words = []
            work = 0
            for occasion in sorted(occasions, key=lambda o: o.carrier):
                found = 0
                for c, (peak, energy, power, detected) in enumerate(occasion.result):
                    if detected:
                        words.append(detection_word(occasion.carrier, occasion.settings["offset"] + c,
                                                    peak, power))
                        found += 1
                words.append(status_word(occasion.carrier, 48, 0, min(found, 16383)))
                work += occasion.settings["count"] * SEARCH_BINS[occasion.settings["format"]] * 4
            estimate = int((40000 + 1.2 * work) / self.core_per_link)
            if occasions[0].discarded:
                words = []
            entries.append((end_cycle, end_cycle + self.engine_bound, "search", words, estimate, occasions))
        entries.sort(key=lambda entry: entry[0])

        # without back-pressure checking, every expected word must leave unhindered
        if not self.case["flags"] & 1:
            for entry in entries:
                if not entry[3]:
                    continue
                for hold_start, hold_stop in self.holds:
                    if hold_start <= entry[1] + self.margin and hold_stop >= entry[0] - 64:
                        raise CaseError("ready hold at %d over the words of %d" % (hold_start, entry[0]))
        for entry in entries:
            if entry[2] != "status":
                continue
            for other in entries:
                if other[2] == "search" and other[0] - 64 <= entry[0] <= other[1] + self.margin:
                    raise CaseError("status word at %d during a search" % entry[0])
                if other is not entry and other[2] == "status" and OVERRUN_WORD in entry[3] and \
                        other[0] <= entry[1] and entry[0] <= other[1]:
                    raise CaseError("link overrun word at %d meets the status word at %d" % (entry[0], other[0]))
        words = []
        for entry in entries:
            words.extend(entry[3])
        return words, entries


def run_case(case):
    bank = Bank(case)
    words, entries = bank.run()
    return words, entries, bank


def run_link(case):
    # the timeline alone, without the signal processing, for placing words around the link FIFO
    bank = Bank(case)
    bank.run(signal=False)
    return bank
