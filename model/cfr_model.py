# ============================================================================
# cfr_model.py - bit-exact reference model of Penkridge-CFR
# ============================================================================

from math import isqrt

WINDOW = 256
FILE_SIZE = 24
MAX_PICKS = 8
TAPS = 48
KERNEL_SIZE = 256
PIVOT_FLOOR = 4096


# ============================================================================
# Number formats
# ============================================================================

def rnd(v, k):
    if k < 1:
        raise ValueError("rounding shift must be at least 1")
    magnitude = (abs(v) + (1 << (k - 1))) >> k
    return -magnitude if v < 0 else magnitude


def sat(v, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return low if v < low else high if v > high else v


def sat16(v):
    return sat(v, 16)


def sat18(v):
    return sat(v, 18)


def crnd(z, k):
    return (rnd(z[0], k), rnd(z[1], k))


def csat(z, n):
    return (sat(z[0], n), sat(z[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(z):
    return (z[0], -z[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(z, s):
    return (z[0] * s, z[1] * s)


def power(z):
    return z[0] * z[0] + z[1] * z[1]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ============================================================================
# Inverse square root
# ============================================================================

def rsqrt_table_entry(i):
    # round(2^15 * sqrt(64 / (i + 0.5))), ties up, in integers:
    # the largest y with (2y - 1)^2 * (2i + 1) <= 2^39
    z = isqrt((1 << 39) // (2 * i + 1))
    return (z + 1) // 2


RSQRT_TABLE = [rsqrt_table_entry(i) for i in range(16, 64)]


def rsqrt(v):
    if not 1 <= v < (1 << 32):
        raise ValueError("rsqrt input out of range: %d" % v)

    e = 0
    while (v << e) < (1 << 30):
        e += 2
    m = v << e

    i = m >> 26
    y0 = RSQRT_TABLE[i - 16]

    # one Newton step
    q = m >> 14
    s = rnd(y0 * y0, 15)
    u = rnd(q * s, 17)
    h = 3 * (1 << 16) - u
    y = rnd(y0 * h, 17)
    return y, e


# ============================================================================
# Ingress
# ============================================================================

def squared_magnitude(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def is_candidate(magnitudes, n, threshold):
    left = magnitudes[n - 1] if n > 0 else 0
    right = magnitudes[n + 1] if n < len(magnitudes) - 1 else 0
    m = magnitudes[n]
    return m > threshold * threshold and m >= left and m > right


def keep_candidate(kept, position, m):
    # kept is the ingress list in slot order, entries (position, m)
    if len(kept) < FILE_SIZE:
        kept.append((position, m))
        return
    smallest = min(entry[1] for entry in kept)
    if m <= smallest:
        return
    # among equal smallest, the highest position goes
    ties = [slot for slot, entry in enumerate(kept) if entry[1] == smallest]
    victim = max(ties, key=lambda slot: kept[slot][0])
    kept[victim] = (position, m)


def find_candidates(samples, threshold):
    magnitudes = [squared_magnitude(x) for x in samples]
    found = 0
    kept = []
    for n in range(len(samples)):
        if is_candidate(magnitudes, n, threshold):
            found += 1
            keep_candidate(kept, n, magnitudes[n])
    return found, sorted(kept)


# ============================================================================
# Pursuit
# ============================================================================

def excess_correlation(sample, threshold):
    m = squared_magnitude(sample)
    y, e = rsqrt(m)
    ratio = min(1 << 17, rnd(threshold * y * (1 << (e // 2)), 14))
    return csat(crnd(cscale(sample, (1 << 17) - ratio), 16), 18)


def kernel_conj(z):
    # the negated Q part saturates, so that -32768 stays within 16 bits
    return (z[0], sat(-z[1], 16))


def kernel_value(kernel, d):
    if d >= 0:
        return tuple(kernel[d])
    return kernel_conj(kernel[-d])


def select_winner(correlations, pending, positions):
    # largest |c|^2, lower position on a tie
    best = None
    for entry, is_pending in enumerate(pending):
        if not is_pending:
            continue
        key = (power(correlations[entry]), -positions[entry])
        if best is None or key > best[0]:
            best = (key, entry)
    return None if best is None else best[1]


def pursue(entries, budget, kernel):
    positions = [entry[0] for entry in entries]
    correlations = [(entry[1], entry[2]) for entry in entries]
    pending = [True] * len(entries)
    picked_entries = []
    picks = []
    gram = []

    k = 0
    while True:
        if k == budget:
            break
        winner = select_winner(correlations, pending, positions)
        if winner is None or power(correlations[winner]) == 0:
            break

        p = positions[winner]
        a = correlations[winner]
        pending[winner] = False
        picked_entries.append(winner)
        picks.append((p, a[0], a[1]))

        # update every loaded entry
        used = {}
        for entry in range(len(entries)):
            rq = kernel_value(kernel, positions[entry] - p)
            used[entry] = rq
            correlations[entry] = csat(csub(correlations[entry],
                                            crnd(cmul(a, rq), 14)), 18)

        # Rq seen by the entries already picked
        for j, entry in enumerate(picked_entries):
            gram.append((k, j, used[entry][0], used[entry][1]))
        k += 1

    residuals = [(j, correlations[entry][0], correlations[entry][1])
                 for j, entry in enumerate(picked_entries)]
    return {"picks": picks, "gram": gram, "residuals": residuals,
            "correlations": correlations, "count": len(picks)}


# ============================================================================
# Least-squares re-fit
# ============================================================================

def gram_matrix(count, gram):
    matrix = [[(0, 0)] * count for _ in range(count)]
    for k, j, rq_i, rq_q in gram:
        if j == k:
            matrix[k][k] = (rq_i << 2, 0)
        else:
            g_i, g_q = kernel_conj((rq_i, rq_q))
            matrix[k][j] = (g_i << 2, g_q << 2)
    return matrix


def inverse_root(pivot):
    y, e = rsqrt(pivot)
    return rnd(y * (1 << (e // 2)), 8)


def cholesky_row(k, matrix, lower, inv, excluded):
    row = [(0, 0)] * len(matrix)
    for j in range(k):
        if excluded[j]:
            continue
        acc = cscale(matrix[k][j], 1 << 16)
        for i in range(j):
            acc = csub(acc, cmul(row[i], conj(lower[j][i])))
        s = csat(crnd(acc, 16), 18)
        row[j] = csat(crnd(cscale(s, inv[j]), 15), 18)

    acc = matrix[k][k][0] << 16
    for i in range(k):
        acc -= power(row[i])
    pivot = min(max(rnd(acc, 16), 0), (1 << 18) - 1)

    if pivot < PIVOT_FLOOR:
        return [(0, 0)] * len(matrix), 0, True, pivot
    return row, inverse_root(pivot), False, pivot


def forward_substitution(count, lower, inv, residuals):
    y = [(0, 0)] * count
    for k in range(count):
        acc = cscale(residuals[k], 1 << 16)
        for i in range(k):
            acc = csub(acc, cmul(lower[k][i], y[i]))
        y[k] = csat(crnd(cscale(csat(crnd(acc, 16), 18), inv[k]), 15), 18)
    return y


def backward_substitution(count, lower, inv, y):
    d = [(0, 0)] * count
    for k in reversed(range(count)):
        acc = cscale(y[k], 1 << 16)
        for i in range(k + 1, count):
            acc = csub(acc, cmul(conj(lower[i][k]), d[i]))
        d[k] = csat(crnd(cscale(csat(crnd(acc, 16), 18), inv[k]), 15), 18)
    return d


def solve(picks, gram, residuals):
    count = len(picks)
    matrix = gram_matrix(count, gram)
    final = [(0, 0)] * count
    for j, r_i, r_q in residuals:
        final[j] = (r_i, r_q)

    # incremental Cholesky
    lower = []
    inv = []
    excluded = []
    pivots = []
    for k in range(count):
        row, inverse, is_excluded, pivot = cholesky_row(k, matrix, lower, inv, excluded)
        lower.append(row)
        inv.append(inverse)
        excluded.append(is_excluded)
        pivots.append(pivot)

    # substitution
    y = forward_substitution(count, lower, inv, final)
    d = backward_substitution(count, lower, inv, y)

    amplitudes = [csat(cadd((p[1], p[2]), d[k]), 18) for k, p in enumerate(picks)]
    return {"excluded": excluded, "amplitudes": amplitudes, "L": lower,
            "inv": inv, "y": y, "d": d, "pivots": pivots, "G": matrix}


# ============================================================================
# Correction
# ============================================================================

def correct(samples, positions, amplitudes, taps):
    x = [tuple(sample) for sample in samples]
    for p, amplitude in zip(positions, amplitudes):
        for t in range(TAPS):
            n = p - 24 + t
            if 0 <= n < len(x):
                x[n] = csat(csub(x[n], crnd(cmul(amplitude, taps[t]), 13)), 16)
    return x


def process_window(samples, threshold, budget, kernel, taps):
    found, kept = find_candidates(samples, threshold)
    entries = [(p,) + excess_correlation(samples[p], threshold) for p, _ in kept]
    pursuit = pursue(entries, budget, kernel)
    solution = solve(pursuit["picks"], pursuit["gram"], pursuit["residuals"])
    positions = [p[0] for p in pursuit["picks"]]
    corrected = correct(samples, positions, solution["amplitudes"], taps)

    excluded_mask = 0
    for k, is_excluded in enumerate(solution["excluded"]):
        if is_excluded:
            excluded_mask |= 1 << k

    return {"found": found, "kept": kept, "entries": entries,
            "picks": pursuit["picks"], "gram": pursuit["gram"],
            "residuals": pursuit["residuals"], "count": pursuit["count"],
            "excluded": solution["excluded"], "excluded_mask": excluded_mask,
            "amplitudes": solution["amplitudes"], "L": solution["L"],
            "inv": solution["inv"], "y": solution["y"], "d": solution["d"],
            "pivots": solution["pivots"], "samples": corrected}


# ============================================================================
# Stream words
# ============================================================================

ITEM_THRESHOLD = 0x01
ITEM_BUDGET = 0x02
ITEM_KERNEL = 0x03
ITEM_PULSE = 0x04

FLAG_UNCORRECTED = 1 << 0
FLAG_UNCONFIGURED = 1 << 1
FLAG_KERNEL_WRITE = 1 << 2
FLAG_PULSE_WRITE = 1 << 3
FLAG_PACKET_ERROR = 1 << 4
FLAG_OVERRUN = 1 << 5

DRAIN_OFFSET = 24
RESET_MINIMUM = 4
OUTPUT_STOP = 4
FULL_MASK = 0xFFFFFFFF

# word 1 without the longest iteration (19:12) and pursuit cycles (28:20)
CYCLE_FIELDS_MASK = 0xE0000FFF


def sample_word(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def word_sample(word):
    return (signed(word, 16), signed(word >> 16, 16))


def kernel_word(entry):
    return ((entry[1] & 0xFFFF) << 16) | (entry[0] & 0xFFFF)


def word_kernel(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pulse_word(tap):
    return ((tap[1] & 0x3FFF) << 14) | (tap[0] & 0x3FFF)


def word_pulse(word):
    return (signed(word, 14), signed(word >> 14, 14))


def drain_cycle(start, index):
    return start + 7 * (index // 4) + index % 4


def status_words(window):
    found = window["found"]
    dropped = found - min(found, FILE_SIZE)
    word0 = (window["number"] & 0xFFFF) | (found << 16) | (dropped << 24)

    word1 = 0
    if not window["flags"] & FLAG_UNCORRECTED:
        word1 = window["count"] | (window["excluded_mask"] << 4)

    word2 = window["flags"] | (min(window["overrun"], 255) << 8)
    return [word0, word1, word2]


def status_masks(window):
    if window["flags"] & FLAG_UNCORRECTED:
        return [FULL_MASK, FULL_MASK, FULL_MASK]
    return [FULL_MASK, CYCLE_FIELDS_MASK, FULL_MASK]


# ============================================================================
# Output range
# ============================================================================

# Releases 1.0 to 1.3 send the full 16-bit range. From release 1.4 the output
# range is symmetric: a sample part (I or Q) of -32768, which has no 16-bit
# negation, leaves as -32767. Status words and all internal arithmetic are the
# same in every release.
RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4")
SYMMETRIC_FROM = "1.4"
DEFAULT_RELEASE = "1.3"


def symmetric_output(release):
    """True when the release sends the symmetric output range."""
    if release not in RELEASES:
        raise ValueError("unknown release %r, one of %s" % (release, ", ".join(RELEASES)))
    return RELEASES.index(release) >= RELEASES.index(SYMMETRIC_FROM)


def symmetric_part(value):
    return -32767 if value == -32768 else value


def output_sample(sample, release=DEFAULT_RELEASE):
    """A sample as it leaves the block in the release."""
    if symmetric_output(release):
        return (symmetric_part(sample[0]), symmetric_part(sample[1]))
    return tuple(sample)


# ============================================================================
# Stream model
# ============================================================================

class StreamModel:
    """Port-level model of the block, stepped once per clock cycle."""

    def __init__(self, release=DEFAULT_RELEASE):
        symmetric_output(release)
        self.release = release
        self.cycle = 0
        self.epoch = -1
        self.in_reset = True
        self.reset_length = None
        self.outputs = []
        self.windows = []

        # RAMs and datapath registers keep their contents through a reset
        self.kernel = [(0, 0)] * KERNEL_SIZE
        self.staging = [(0, 0)] * TAPS
        self.pulse = [(0, 0)] * TAPS

    # ------------------------------------------------------------------
    # reset
    # ------------------------------------------------------------------

    def start_epoch(self):
        self.epoch += 1
        self.accepted = []

        self.dropping = True
        self.packet = None
        self.threshold = 0
        self.threshold_ready = False
        self.budget = 0
        self.budget_ready = False
        self.kernel_ready = False
        self.kernel_open = False
        self.kernel_beat = False
        self.pulse_ready = False
        self.armed = False

        self.in_pursuit = None
        self.in_correction = None
        self.filling = self.new_window(0)

    def assert_reset(self, cycle):
        # the egress stops four cycles after the reset is first sampled
        stop = cycle + OUTPUT_STOP
        self.outputs = [beat for beat in self.outputs
                        if beat["epoch"] != self.epoch or beat["out_cycle"] < stop]
        for window in self.windows:
            if window["epoch"] == self.epoch and window["drain_start"] is not None \
                    and window["drain_start"] + 447 >= stop:
                window["cut"] = True

    # ------------------------------------------------------------------
    # windows
    # ------------------------------------------------------------------

    def new_window(self, number):
        return {"epoch": self.epoch, "number": number, "in_samples": [],
                "in_cycles": [], "threshold": 0, "budget": 0,
                "settings_ready": False, "packet_error": False, "overrun": 0,
                "boundary": None, "kernel_ready": False, "kernel_write": False,
                "taps_ready": False, "pulse_write": False, "flags": 0,
                "found": 0, "count": 0, "excluded_mask": 0, "result": None,
                "samples": None, "drain_start": None, "cut": False}

    def accept_sample(self, cycle, sample):
        window = self.filling
        if not window["in_samples"]:
            window["threshold"] = self.threshold
            window["budget"] = self.budget
            window["settings_ready"] = self.threshold_ready and self.budget_ready
        window["in_samples"].append(sample)
        window["in_cycles"].append(cycle)
        if len(window["in_samples"]) == WINDOW:
            self.boundary(cycle)

    def boundary(self, cycle):
        filled = self.filling
        filled["boundary"] = cycle
        self.windows.append(filled)

        # drain slot of the window leaving correction
        if self.in_correction is not None:
            self.drain(self.in_correction, cycle + DRAIN_OFFSET)

        # correction slot of the window leaving pursuit
        leaving = self.in_pursuit
        if leaving is not None:
            leaving["kernel_write"] = self.kernel_beat
            leaving["taps_ready"] = self.pulse_ready
            leaving["pulse_write"] = self.armed
        self.commit_pulse()
        if leaving is not None:
            self.finish_window(leaving)
        self.in_correction = leaving

        # pursuit slot of the window just filled
        filled["kernel_ready"] = self.kernel_ready and not self.kernel_open
        filled["kernel"] = list(self.kernel)
        self.in_pursuit = filled
        self.kernel_beat = False

        self.filling = self.new_window(filled["number"] + 1)

    def commit_pulse(self):
        if self.armed:
            self.pulse = list(self.staging)
            self.pulse_ready = True
            self.armed = False

    def finish_window(self, window):
        flags = 0
        if not window["settings_ready"] or not window["kernel_ready"] \
                or not window["taps_ready"]:
            flags |= FLAG_UNCONFIGURED
        if window["kernel_write"]:
            flags |= FLAG_KERNEL_WRITE
        if window["pulse_write"]:
            flags |= FLAG_PULSE_WRITE
        if flags:
            flags |= FLAG_UNCORRECTED
        if window["packet_error"]:
            flags |= FLAG_PACKET_ERROR
        if window["overrun"]:
            flags |= FLAG_OVERRUN
        window["flags"] = flags
        window["taps"] = list(self.pulse)

        if flags & FLAG_UNCORRECTED:
            window["found"], _ = find_candidates(window["in_samples"], window["threshold"])
            window["samples"] = list(window["in_samples"])
            return

        result = process_window(window["in_samples"], window["threshold"],
                                window["budget"], window["kernel"], window["taps"])
        window["result"] = result
        window["found"] = result["found"]
        window["count"] = result["count"]
        window["excluded_mask"] = result["excluded_mask"]
        window["samples"] = result["samples"]

    def drain(self, window, start):
        window["drain_start"] = start
        for i, sample in enumerate(window["samples"]):
            self.outputs.append({"epoch": self.epoch, "in_cycle": window["in_cycles"][i],
                                 "user": 0, "last": int(i == WINDOW - 1),
                                 "mask": FULL_MASK,
                                 "data": sample_word(output_sample(sample, self.release)),
                                 "out_cycle": drain_cycle(start, i),
                                 "window": window["number"]})
        words = status_words(window)
        masks = status_masks(window)
        for w in range(3):
            self.outputs.append({"epoch": self.epoch, "in_cycle": 0, "user": 1,
                                 "last": int(w == 2), "mask": masks[w], "data": words[w],
                                 "out_cycle": start + 445 + w,
                                 "window": window["number"]})

    # ------------------------------------------------------------------
    # configuration decoder
    # ------------------------------------------------------------------

    def config_beat(self, data, last):
        if self.dropping:
            if last:
                self.dropping = False
            return

        if self.packet is None:
            item = data & 0xFF
            self.packet = {"item": item, "words": 0, "value": 0}
            if item == ITEM_KERNEL:
                self.kernel_ready = False
                self.kernel_open = True
            elif item == ITEM_PULSE:
                self.armed = False
        else:
            index = self.packet["words"]
            self.packet["words"] += 1
            item = self.packet["item"]
            if item == ITEM_KERNEL and index < KERNEL_SIZE:
                self.kernel[index] = word_kernel(data)
            elif item == ITEM_PULSE and index < TAPS:
                self.staging[index] = word_pulse(data)
            elif index == 0:
                self.packet["value"] = data

        if self.packet["item"] == ITEM_KERNEL:
            self.kernel_beat = True
        if last:
            self.end_packet()

    def end_packet(self):
        item = self.packet["item"]
        words = self.packet["words"]
        value = self.packet["value"]
        self.packet = None

        error = False
        if item == ITEM_THRESHOLD:
            if words == 1:
                self.threshold = value & 0xFFFF
                self.threshold_ready = True
            else:
                error = True
        elif item == ITEM_BUDGET:
            if words == 1 and 1 <= value <= MAX_PICKS:
                self.budget = value
                self.budget_ready = True
            else:
                error = True
        elif item == ITEM_KERNEL:
            self.kernel_open = False
            if words == KERNEL_SIZE:
                self.kernel_ready = True
            else:
                error = True
        elif item == ITEM_PULSE:
            if words == TAPS:
                self.armed = True
            else:
                self.pulse_ready = False
                self.armed = False
                error = True
        else:
            error = True

        if error:
            self.filling["packet_error"] = True

    # ------------------------------------------------------------------
    # cycle
    # ------------------------------------------------------------------

    def step(self, rst_n, valid, user, last, data):
        cycle = self.cycle
        self.cycle += 1

        if not rst_n:
            if not self.in_reset:
                self.assert_reset(cycle)
                self.in_reset = True
            if self.reset_length is None:
                self.reset_length = 0
            self.reset_length += 1
            return

        if self.in_reset:
            if self.reset_length is not None and self.reset_length < RESET_MINIMUM:
                raise ValueError("reset shorter than %d cycles before cycle %d"
                                 % (RESET_MINIMUM, cycle))
            self.in_reset = False
            self.reset_length = None
            self.start_epoch()

        if not valid:
            return
        if user:
            self.config_beat(data, last)
            return

        # overrun rule
        recent = [c for c in self.accepted if c >= cycle - 6]
        if len(recent) >= 4:
            self.filling["overrun"] += 1
            return
        self.accepted = recent + [cycle]
        self.accept_sample(cycle, word_sample(data))

    def finish(self):
        end = self.cycle
        for window in self.windows:
            if window["drain_start"] is not None and window["drain_start"] + 447 >= end:
                window["cut"] = True
        outputs = [beat for beat in self.outputs if beat["out_cycle"] < end]
        return outputs, self.windows


def run_stream(cycles, release=DEFAULT_RELEASE):
    model = StreamModel(release)
    for rst_n, valid, user, last, data in cycles:
        model.step(rst_n, valid, user, last, data)
    return model.finish()
