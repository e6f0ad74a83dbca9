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


def kernel_value(kernel, d):
    if d >= 0:
        return tuple(kernel[d])
    return conj(kernel[-d])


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
            matrix[k][j] = (rq_i << 2, -rq_q << 2)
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
