import argparse
import sys
import time

import numpy as np

import gen_cases as cases
import nprach_model as model

# every check takes the name of a corrupted step through --inject NAME and must then fail,
# for example: python3 model/checks.py --inject timing


# default prototype

def check_prototype(inject):
    failures = []
    coef = cases.prototype()
    if inject == "prototype":
        coef[40] += 300
    if coef.sum() != 262144 or not np.array_equal(coef, coef[::-1]):
        failures.append("taps sum to %d or are not symmetric" % coef.sum())
    passband = cases.prototype_response(coef, np.arange(0, 330e3, 1e3))
    stopband = cases.prototype_response(coef, np.arange(630e3, 7.68e6, 1e3))
    far = cases.prototype_response(coef, np.arange(700e3, 7.68e6, 1e3))
    print("    passband %.3f to %.3f dB, from 630 kHz %.1f dB, from 700 kHz %.1f dB" %
          (passband.min(), passband.max(), stopband.max(), far.max()))
    if passband.min() < -0.1 or passband.max() > 0.1 or stopband.max() > -40 or far.max() > -70:
        failures.append("response outside 0.1 dB to 330 kHz, -40 dB from 630 kHz, -70 dB from 700 kHz")
    return failures


# hop pattern

def gold_by_matrix(c_init, length):
    # the same sequence from the 31-stage state transition raised to the 1600th power
    def transition(taps):
        matrix = np.zeros((31, 31), dtype=np.int64)
        for i in range(30):
            matrix[i, i + 1] = 1
        for tap in taps:
            matrix[30, tap] = 1
        return matrix

    def power(matrix, exponent):
        result = np.eye(31, dtype=np.int64)
        while exponent:
            if exponent & 1:
                result = result @ matrix % 2
            matrix = matrix @ matrix % 2
            exponent >>= 1
        return result

    state1 = np.zeros(31, dtype=np.int64)
    state1[0] = 1
    state2 = np.array([(c_init >> i) & 1 for i in range(31)], dtype=np.int64)
    step1 = transition((0, 3))
    step2 = transition((0, 1, 2, 3))
    state1 = power(step1, 1600) @ state1 % 2
    state2 = power(step2, 1600) @ state2 % 2
    bits = []
    for n in range(length):
        bits.append((state1[0] + state2[0]) % 2)
        state1 = step1 @ state1 % 2
        state2 = step2 @ state2 % 2
    return np.array(bits)


def check_hop(inject):
    failures = []
    for cell in (0, 1, 503):
        reference = gold_by_matrix(cell, 100)
        if inject == "hop":
            reference[17] ^= 1
        if not np.array_equal(model.gold(cell, 100), reference):
            failures.append("cell %d: gold sequence differs from the matrix form" % cell)
        for reps in (2, 8):
            f = model.hop_offsets(cell, reps)
            steps = np.diff(np.concatenate(([0], f))) % 12
            if not ((steps >= 1) & (steps <= 11)).all():
                failures.append("cell %d: f(t) step outside 1..11" % cell)
            for candidate in range(48):
                sub = model.subcarriers(candidate, 0, cell, 4 * reps)
                if inject == "hop" and candidate == 7:
                    sub[5] = sub[4] + (1 if sub[4] % 2 else -1)
                block = 12 * (candidate // 12)
                if ((sub < block) | (sub >= block + 12)).any():
                    failures.append("cell %d candidate %d leaves its block" % (cell, candidate))
                for t in range(reps):
                    d0, d1, d2 = np.diff(sub[4 * t:4 * t + 4])
                    if abs(d0) != 1 or d2 != -d0 or abs(d1) != 6:
                        failures.append("cell %d R %d candidate %d repetition %d: hops %d %d %d" %
                                        (cell, reps, candidate, t, d0, d1, d2))
                    if t > 0 and sub[4 * t] != block + (candidate % 12 + f[t]) % 12:
                        failures.append("cell %d candidate %d repetition %d: start" % (cell, candidate, t))
    for fmt in (0, 1):
        starts = model.group_starts(0, 8, 8, fmt)
        if not (np.diff(starts) == model.GROUP_LENGTH[fmt]).all():
            failures.append("format %d: group spacing" % fmt)
    return failures


# symbol group gap

def check_gap(inject):
    failures = []
    for fmt in (0, 1):
        length = model.GROUP_LENGTH[fmt]
        for reps in (32, 128):
            starts = model.group_starts(0, 8, reps, fmt)
            if inject == "gap" and reps == 128:
                starts[300] += 1
            steps = np.diff(starts)
            expected = np.full(len(steps), length)
            if reps == 128:
                expected[255] += 9600
            if not np.array_equal(steps, expected):
                failures.append("format %d R %d: group starts %s" %
                                (fmt, reps, np.nonzero(steps != expected)[0][:4].tolist()))
            end = int(starts[-1]) + length - int(starts[0])
            if end != 4 * reps * length + (9600 if reps == 128 else 0):
                failures.append("format %d R %d: occasion length %d" % (fmt, reps, end))
    return failures


# frame number wrap

def check_wrap(inject):
    first = 1007 if inject == "wrap" else 1006
    case = cases.Case("wrap", s0=cases.S0)
    settings = cases.basic(3, 128, period=3)
    cases.setup(case, {0: settings}, frame=1006)
    description = case.description(cases.S0 + 220 * cases.MS)
    description["packets"] = [(cycle, cases.global_word(0x80, first) if word >> 24 == 0x80 else word)
                              for cycle, word in description["packets"]]
    bank = model.Bank(description)
    for cycle, word in description["packets"]:
        bank.packet(cycle, word)
    for u in range(0, bank.samples, model.SAMPLES_PER_MARK):
        bank.mark(bank.cycle_of_sample(u), u)
    marks = [occasion.mark // model.DECIMATED_PER_MARK for occasion in bank.epochs[0].occasions]
    numbers = [(1006 + mark) % 1024 for mark in marks]
    if numbers != [1008, 0]:
        return ["occasions at frame numbers %s, expected 1008 and 0" % numbers]
    return []


# single tones

def check_tones(inject):
    failures = []
    coef = cases.prototype()
    frames = 2000
    samples = 16 * frames
    u = np.arange(samples, dtype=np.int64)
    word = 128
    worst = 0.0
    for s in range(48):
        step = (model.carrier_freq(3, word) + (s - 24) * (1 << 20)) % (1 << 32)
        if inject == "tones" and s == 20:
            step += 1 << 18
        cos, sin = model.twiddle(((u * step) % (1 << 32)) >> 24)
        y_re, y_im = model.channelize_frames((4000 * cos) >> 15, (4000 * sin) >> 15, coef)
        r_re, r_im = model.shift_carrier(y_re, y_im, 3, word)
        z_re, z_im = model.symbol_sums(r_re, r_im, 100, 0)
        t_re, t_im = model.tone_values(z_re, z_im, 0, 48)
        power = t_re.astype(float) ** 2 + t_im.astype(float) ** 2
        others = np.delete(power, s)
        ratio = 10 * np.log10(power[s] / max(others.max(), 1.0))
        worst = max(worst, -ratio) if worst else -ratio
        if ratio < 30:
            failures.append("subcarrier %d: strongest other bin %.1f dB below" % (s, ratio))
    print("    tones: worst other bin %.1f dB below the tone" % -worst)
    return failures


# detection through the whole chain

def chain(fmt, log2_reps, tau, amplitude, candidate=5, cell=1, offset_k=None, receiver_cell=None,
          noise_bits=0):
    case = cases.Case("chain", s0=cases.S0, seed=0x5EED if noise_bits else 0, noise_bits=noise_bits)
    settings = cases.basic(3, 128, fmt=fmt, log2_reps=log2_reps,
                           cell=cell if receiver_cell is None else receiver_cell)
    cycle = cases.setup(case, {0: settings})
    if offset_k is not None:
        case.schedule.put(cycle, cases.global_word(0x83, offset_k))
    case.preambles.append(cases.preamble(3, 128, 0, 12, candidate, cell, fmt, log2_reps,
                                         cases.nominal_start(0, 8), tau, amplitude))
    reps = 1 << log2_reps
    groups = model.group_starts(0, 8, reps, fmt)
    end = cases.S0 + 4 * 64 * (int(groups[-1]) + model.GROUP_LENGTH[fmt]) + 4000
    bank = model.Bank(case.description(end))
    bank.run()
    occasion = bank.epochs[0].occasions[0]
    return occasion.result, occasion


def fractional_peak(occasion, candidate, offset_k):
    # peak of the same sum between the integer bins, to see where zero delay lands
    terms = occasion.terms[0][candidate] + 1j * occasion.terms[1][candidate]
    bins = np.arange(-4, 4, 0.01)
    hops = np.array(model.HOPS)
    sums = np.exp(2j * np.pi * np.outer(bins + model.signed(offset_k, 8), hops) / 256) @ terms
    return bins[np.argmax(np.abs(sums))]


def check_levels(inject):
    failures = []
    receiver = 2 if inject == "levels" else None
    # half a bin late, so that with the offset's 0.47 bins the peak lies near the middle of bin 20
    for name, fmt, log2_reps, amplitude, tau in (("strong R 128", 0, 7, 6000, 328),
                                                ("weak R 1", 0, 0, 150, 328)):
        result, occasion = chain(fmt, log2_reps, tau, amplitude, receiver_cell=receiver)
        peak, value, power, detected = result[5]
        expected = tau // 16
        others = max(r[1] for i, r in enumerate(result) if i != 5)
        print("    %s: bin %d, E x 4^e %d, power %04x, largest other %d" % (name, peak, value, power, others))
        if not detected or peak != expected or value < 16 * max(others, cases.RESIDUE):
            failures.append("%s: bin %d (expected %d), E x 4^e %d" % (name, peak, expected, value))
    return failures


def check_timing(inject):
    failures = []
    offset_k = 0 if inject == "timing" else None
    for fmt, delay_us in ((0, 0), (1, 0), (0, 50), (1, 50), (1, 260)):
        tau = int(round(delay_us * 15.36))
        result, occasion = chain(fmt, 0, tau, 1000, offset_k=offset_k)
        peak = result[5][0]
        expected = delay_us / (1e6 / (256 * 3750))
        print("    format %d, %3d us: bin %d (delay %.1f bins)" % (fmt, delay_us, peak, expected))
        if abs(peak - expected) > 1:
            failures.append("format %d %d us: bin %d, delay %.1f bins" % (fmt, delay_us, peak, expected))
        if delay_us == 0:
            print("    format %d, zero delay peaks at bin %.2f" %
                  (fmt, fractional_peak(occasion, 5, model.TIMING_OFFSET_RESET if offset_k is None else offset_k)))
        if delay_us == 0 and peak != 0:
            failures.append("format %d: zero delay in bin %d with offset %d" % (fmt, peak, model.signed(model.TIMING_OFFSET_RESET if offset_k is None else offset_k, 8)))
    return failures


# link clock range and words before a reset

def check_link(inject):
    failures = []

    # the channelizer takes 16 samples in 96 reads and 16 stalled cycles, one sample in 4 link cycles
    edge = (96 + 16) / 16 / 4
    if edge != model.FAST_EDGE:
        failures.append("fast edge at %.4f core periods per link period, the budget gives %.4f"
                        % (model.FAST_EDGE, edge))

    # samples lost beyond the fast edge make the next mark misplaced
    case = cases.Case("beyond", s0=cases.S0)
    cases.setup(case, {})
    mark = cases.S0 + 4 * model.SAMPLES_PER_MARK
    period = cases.FAST_EDGE_PS if inject == "link" else cases.BEYOND_PS
    case.link_period(mark - 20000, period)
    case.link_period(mark - 20000 + 8192, model.LINK_PERIOD_PS)
    words, entries, bank = model.run_case(case.description(mark + 4000))
    if words != [model.OVERRUN_WORD, model.status_word(0, 52, 0, 0)]:
        failures.append("beyond the fast edge: words %s, a link overrun and a misplaced mark expected"
                        % [hex(w) for w in words])

    # a word two cycles ahead of a link reset is applied; one in the reset's own cycle may or may not be
    for before, refused in ((2, False), (0, True)):
        if inject == "link" and before == 0:
            before = 2
        case = cases.Case("flight", s0=cases.S0)
        cases.setup(case, {})
        reset = cases.S0 + 40001
        case.schedule.event(reset, 1, 200)
        case.schedule.put(reset - before, cases.global_word(0x83, 0x10))
        try:
            words, entries, bank = model.run_case(case.description(reset + 4000))
            outcome = "offset %#x" % bank.timing_offset
            if bank.timing_offset != 0x10:
                failures.append("word %d cycles ahead of the link reset: %s" % (before, outcome))
        except model.CaseError as error:
            outcome = "refused (%s)" % error
        print("    word %d cycles ahead of a link reset: %s" % (before, outcome))
        if refused != outcome.startswith("refused"):
            failures.append("word %d cycles ahead of a link reset: %s" % (before, outcome))
    return failures


def check_overrun(inject):
    failures = []
    mark = cases.S0 + 4 * model.SAMPLES_PER_MARK

    # a packet lost just beyond the fast edge while the core never counts eight words
    case = cases.Case("lost", s0=cases.S0)
    cases.setup(case, {})
    end = cases.lost_packet(case, cases.S0 + 40000)
    words, entries, bank = model.run_case(case.description(end))
    fifo = bank.fifos[-1]
    print("    just beyond the fast edge: refused %s, at most %d words in the core's view"
          % (fifo.refused, fifo.most))
    if words != [model.OVERRUN_WORD]:
        failures.append("just beyond the fast edge: words %s" % [hex(w) for w in words])

    # a link reset alone or a core reset alone ends a full FIFO, the mark after it aligns the bank
    # again, and the next full FIFO gives the word again; the injected fault keeps the flag at a
    # link reset
    link_reset = model.Bank.link_reset
    if inject == "overrun":
        def keep_flag(bank, cycle):
            flag = bank.overrun
            link_reset(bank, cycle)
            bank.overrun = flag
        model.Bank.link_reset = keep_flag
    try:
        for kind, duration, name in ((1, 200, "link reset"), (2, 300, "core reset")):
            case = cases.Case("again", s0=cases.S0)
            cases.setup(case, {})
            cases.full_fifo(case, mark - 20000, kind, duration)
            end = cases.full_fifo(case, mark + 20000, kind, duration)
            words, entries, bank = model.run_case(case.description(end))
            print("    full FIFO, %s, full FIFO: %d words" % (name, len(words)))
            if words != [model.OVERRUN_WORD] * 2:
                failures.append("full FIFO, %s, full FIFO: words %s" % (name, [hex(w) for w in words]))
    finally:
        model.Bank.link_reset = link_reset

    # a 3 ns link reset that ends a full FIFO less than a frame before the next mark is undecided
    case = cases.Case("soon", s0=cases.S0)
    cases.setup(case, {})
    end = cases.full_fifo(case, mark - 100 - 8192, 5, 0)
    reset = max(cycle for cycle, kind, duration in case.schedule.events if kind == 5)
    try:
        model.run_case(case.description(end))
        outcome = "decided"
    except model.CaseError as error:
        outcome = "refused (%s)" % error
    print("    mark %d link cycles after a link reset pulse: %s" % (mark - reset, outcome))
    if not outcome.startswith("refused"):
        failures.append("mark right after a link reset that ends a full FIFO: %s" % outcome)
    return failures


CHECKS = {"prototype": check_prototype, "hop": check_hop, "gap": check_gap, "wrap": check_wrap, "tones": check_tones,
          "levels": check_levels, "timing": check_timing, "link": check_link, "overrun": check_overrun}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=sorted(CHECKS), help="corrupt one step of that check")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    names = arguments.names or list(CHECKS)
    for name in names:
        if name not in CHECKS:
            parser.error("unknown check %s" % name)
    failed = 0
    for name in names:
        started = time.time()
        failures = CHECKS[name](arguments.inject)
        state = "FAIL" if failures else "PASS"
        print("%s %-7s %.1f s" % (state, name, time.time() - started))
        for failure in failures[:10]:
            print("    " + failure)
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
