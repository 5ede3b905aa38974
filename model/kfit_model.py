import math

# SIZES AND SCHEDULE
MAX_OBJECTS = 12
NUM_PAIRS = 66
MAX_TRIPLETS = 56
CAPTURE_CYCLES = 16
MIN_EVENT_GAP = 88
M2_FLOOR = 16

GEN_START = 90
GEN_DEPTH = 16
LOOP_CYCLES = 16
LAPS = 3
TAIL_DEPTH = 10
COPY_CYCLE = 240
LATENCY = 252
# The next-but-one event may refill the buffer half from this cycle on.
BUFFER_REUSE = 2 * MIN_EVENT_GAP

RES_MSQ_RESET = 0x0207B3
WIN_LO_RESET = 0x013880
WIN_HI_RESET = 0x030D40

ONE_SCALE = 1 << 16
ONE_RATIO = 1 << 14
EMPTY_CODE = 0x7FF

TYPE_JET = 0
TYPE_ELECTRON = 1
TYPE_MUON = 2
TYPE_NONE = 3


# HELPERS
def clamp(x, lo, hi):
    return max(lo, min(hi, x))


def sat(x, n):
    return clamp(x, 0, (1 << n) - 1)


def clz(x, n):
    assert 0 <= x < (1 << n)
    return n - x.bit_length()


def signed(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def isqrt(x):
    return math.isqrt(x)


# SEED TABLE
def seed_value(a):
    d = 129 + 2 * a
    return ((1 << 25) + d) // (2 * d)


def seed_table():
    return [seed_value(a) for a in range(64)]


# COSH AND COS TABLES
def cosh_entry_value(k):
    return min(0xFFFF, math.floor(1024.0 * math.cosh(0.01 * k) + 0.5))


def cos_entry_value(k):
    return math.floor(65536.0 * math.cos(2.0 * math.pi * k / 512.0) + 0.5)


def cosh_table():
    return [cosh_entry_value(2 * a) | (cosh_entry_value(2 * a + 1) << 16) for a in range(256)]


def cos_table():
    return [cos_entry_value(k) & 0x3FFFF for k in range(256)]


def cosh_entry(cosh_words, ad):
    word = cosh_words[(ad >> 1) & 0xFF]
    return (word >> 16) & 0xFFFF if ad & 1 else word & 0xFFFF


def cos_entry(cos_words, dphi):
    cv = signed(cos_words[dphi & 0xFF] & 0x3FFFF, 18)
    return -cv if (dphi >> 8) & 1 else cv


# RESOLUTION TABLES
def ebin(e):
    return max(0, e.bit_length() - 1)


def etabin(eta):
    return min(15, abs(eta) >> 4)


def resolution_address(e, eta):
    return (ebin(e) << 4) | etabin(eta)


def jet_resolution(energy):
    return energy * math.hypot(1.0 / math.sqrt(energy), 0.05)


def electron_resolution(energy):
    return energy * math.hypot(0.1 / math.sqrt(energy), 0.025)


def muon_resolution(energy):
    return energy * math.hypot(0.02, 0.0001 * energy)


RESOLUTIONS = {
    TYPE_JET: jet_resolution,
    TYPE_ELECTRON: electron_resolution,
    TYPE_MUON: muon_resolution,
}


def inverse_square_field(sigma):
    # Smallest exponent whose rounded mantissa fits 12 bits.
    # One LSB squared would need a mantissa of 4096, so it is held at 4095.
    for x in range(16):
        f = ((1 << (36 - x)) // (sigma * sigma) + 1) // 2
        if f <= 0xFFF:
            return (x << 12) | f
    return (15 << 12) | 0xFFF


def resolution_word(sigma):
    return sigma | (inverse_square_field(sigma) << 16)


def resolution_sigma(obj_type, eb, etab):
    # Bin centres: geometric in energy, middle code in eta.
    energy = 0.5 * math.sqrt(2.0) * (1 << eb)
    eta = 0.01 * (16 * etab + 7.5)
    sigma_gev = RESOLUTIONS[obj_type](energy) * (1.0 + 0.1 * eta)
    sigma = math.floor(sigma_gev * 2.0 * 16.0 + 0.5)
    # Held at one energy LSB or more, the quantisation of et itself.
    return clamp(sigma, 16, 0xFFFF)


def resolution_table(obj_type):
    return [resolution_word(resolution_sigma(obj_type, a >> 4, a & 15)) for a in range(256)]


# EVENT BUFFER
def object_fields(word):
    return {
        "et": word & 0xFFF,
        "eta": signed((word >> 12) & 0x1FF, 9),
        "phi": (word >> 21) & 0x1FF,
        "type": (word >> 30) & 3,
        "quality": (word >> 32) & 0xF,
    }


def object_word(et, eta, phi, obj_type, quality, unused=0):
    return ((et & 0xFFF) | ((eta & 0x1FF) << 12) | ((phi & 0x1FF) << 21)
            | ((obj_type & 3) << 30) | ((quality & 0xF) << 32) | ((unused & 0xFFFFFFF) << 36))


def object_mask(obj_type, quality, qmin):
    return obj_type != TYPE_NONE and quality >= qmin


def object_b(e, res_word):
    field = res_word >> 16
    x = (field >> 12) & 0xF
    f = field & 0xFFF
    return sat((e * e * f) >> (23 - x), 16)


def object_sigma_b(e, eta, obj_type, res_tables):
    if obj_type == TYPE_NONE:
        return 0, 0
    word = res_tables[obj_type][resolution_address(e, eta)]
    return word & 0xFFFF, object_b(e, word)


# PAIR STAGE
def pair_number(i, j):
    assert i < j
    return j * (j - 1) // 2 + i


def pair_objects(p):
    j = 1
    while j * (j + 1) // 2 <= p:
        j += 1
    return p - j * (j - 1) // 2, j


def pair_m2(e_i, eta_i, phi_i, e_j, eta_j, phi_j, cosh_words, cos_words):
    ad = abs(eta_i - eta_j)
    ch = cosh_entry(cosh_words, ad)
    dphi = (phi_i - phi_j) % 512
    cv = cos_entry(cos_words, dphi)
    d = max(0, (ch << 6) - cv)
    return sat((e_i * e_j * d) >> 13, 24)


def window_bit(m2, mask_i, mask_j, win_lo, win_hi):
    return bool(mask_i and mask_j and max(M2_FLOOR, win_lo) <= m2 <= win_hi)


# RESONANCE RECIPROCAL
def resonance_reciprocal(res_msq):
    m = max(1, res_msq & 0xFFFFFF)
    km = clz(m, 24)
    mn = m << km
    invm = (1 << 41) // mn
    return km, invm


def ratio_r0(m12, km, invm):
    return clamp((m12 * invm) >> (27 - km), 1, (1 << 18) - 1)


# RESCALE WEIGHTS
def rescale_weights(sigma1, e1, sigma2, e2):
    a1 = sigma1 * e2
    a2 = sigma2 * e1
    if a1 == 0 and a2 == 0:
        return 32768, 32768, 16384
    sh = clz(max(a1, a2), 28)
    big1 = ((a1 << sh) % (1 << 28)) >> 10
    big2 = ((a2 << sh) % (1 << 28)) >> 10
    p1 = (big1 * big1) >> 18
    p2 = (big2 * big2) >> 18
    s = p1 + p2
    ls = clz(s, 19)
    sn = s << ls
    g0 = seed_value((sn >> 12) & 63)
    y = (sn * g0) >> 18
    t = max(0, (1 << 18) - y)
    g1 = sat((g0 * t) >> 17, 18)
    w1 = min(65536, (p1 * g1) >> (19 - ls))
    w2 = 65536 - w1
    w12 = (w1 * w2) >> 16
    return w1, w2, w12


# FIT LANE
def reciprocal(r, seed_words):
    lz = clz(r, 18)
    n = (r << lz) % (1 << 18)
    x0 = seed_words[(n >> 11) & 63] & 0x3FFFF
    y = (n * x0) >> 17
    t = max(0, (1 << 18) - y)
    x1 = sat((x0 * t) >> 17, 18)
    if lz >= 6:
        return sat(x1 << (lz - 6), 18)
    return x1 >> (6 - lz)


def lane_lap(r, s1, s2, w1, w2, w12, seed_words):
    c = reciprocal(r, seed_words)
    cm1 = c - ONE_RATIO
    om = ONE_RATIO - r
    u = (w12 * om) >> 16
    v1 = (w1 * cm1) >> 16
    v2 = (w2 * cm1) >> 16
    r_next = clamp(ONE_RATIO + ((u * cm1) >> 14), 1, (1 << 18) - 1)
    s1_next = sat(s1 + ((s1 * v1) >> 14), 18)
    s2_next = sat(s2 + ((s2 * v2) >> 14), 18)
    return r_next, s1_next, s2_next


def fit_tail(s1, s2, b1, b2, m12, m13, m23):
    q1 = ((s1 - ONE_SCALE) ** 2) >> 16
    q2 = ((s2 - ONE_SCALE) ** 2) >> 16
    chi2 = sat(((b1 * q1) >> 16) + ((b2 * q2) >> 16), 16)
    ps = (s1 * s2) >> 16
    mp = sat((m12 * ps) >> 16, 24)
    mt = sat(mp + ((m13 * s1) >> 16) + ((m23 * s2) >> 16), 24)
    return chi2, mp, mt


def fit_triplet(r0, w1, w2, w12, seed_words, laps=LAPS):
    r, s1, s2 = r0, ONE_SCALE, ONE_SCALE
    for _ in range(laps):
        r, s1, s2 = lane_lap(r, s1, s2, w1, w2, w12, seed_words)
    return r, s1, s2


# OUTPUT
def mass_of(m2):
    return isqrt(m2 << 4)


def triplet_code(p, k):
    return ((p & 0x7F) << 4) | (k & 0xF)


def candidate_word(code, chi2, mp, mt):
    return (code & 0x7FF) | ((chi2 & 0xFFFF) << 16) | (mass_of(mp) << 32) | (mass_of(mt) << 48)


EMPTY_WORD = EMPTY_CODE | (1 << 11) | (0xFFFF << 16)


def sort_key(word):
    empty = (word >> 11) & 1
    chi2 = (word >> 16) & 0xFFFF
    code = word & 0x7FF
    return (empty << 27) | (chi2 << 11) | code


def best_four(words):
    ranked = sorted(words, key=sort_key)[:4]
    return ranked + [EMPTY_WORD] * (4 - len(ranked))


# EVENT FIT
def default_tables():
    return {
        "res": {t: resolution_table(t) for t in (TYPE_JET, TYPE_ELECTRON, TYPE_MUON)},
        "cosh": cosh_table(),
        "cos": cos_table(),
        "seed": seed_table(),
    }


def event_objects(words, qmin, tables):
    objects = []
    for word in words[:MAX_OBJECTS]:
        obj = object_fields(word)
        obj["mask"] = object_mask(obj["type"], obj["quality"], qmin)
        obj["sigma"], obj["b"] = object_sigma_b(obj["et"], obj["eta"], obj["type"], tables["res"])
        objects.append(obj)
    return objects


def event_pairs(objects, win_lo, win_hi, tables):
    pairs = {}
    for j in range(len(objects)):
        for i in range(j):
            a, b = objects[i], objects[j]
            m2 = pair_m2(a["et"], a["eta"], a["phi"], b["et"], b["eta"], b["phi"],
                         tables["cosh"], tables["cos"])
            pairs[(i, j)] = (m2, window_bit(m2, a["mask"], b["mask"], win_lo, win_hi))
    return pairs


def event_triplets(objects, pairs, cap):
    triplets = []
    for p in range(NUM_PAIRS):
        i, j = pair_objects(p)
        if j >= len(objects) or not pairs[(i, j)][1]:
            continue
        for k in range(len(objects)):
            if k in (i, j) or not objects[k]["mask"]:
                continue
            if len(triplets) == cap:
                return triplets
            triplets.append((p, i, j, k))
    return triplets


def fit_result(objects, pairs, triplet, km, invm, seed_words):
    p, i, j, k = triplet
    o1, o2 = objects[i], objects[j]
    m12 = pairs[(i, j)][0]
    m13 = pairs[(min(i, k), max(i, k))][0]
    m23 = pairs[(min(j, k), max(j, k))][0]
    r0 = ratio_r0(m12, km, invm)
    w1, w2, w12 = rescale_weights(o1["sigma"], o1["et"], o2["sigma"], o2["et"])
    _, s1, s2 = fit_triplet(r0, w1, w2, w12, seed_words)
    chi2, mp, mt = fit_tail(s1, s2, o1["b"], o2["b"], m12, m13, m23)
    return candidate_word(triplet_code(p, k), chi2, mp, mt)


def fit_event(words, config, tables):
    """Four candidate words and the triplet count of one accepted event."""
    km, invm = resonance_reciprocal(config["res_msq"])
    objects = event_objects(words, config["qmin"], tables)
    pairs = event_pairs(objects, config["win_lo"], config["win_hi"], tables)
    triplets = event_triplets(objects, pairs, config["cap"])
    results = [fit_result(objects, pairs, t, km, invm, tables["seed"]) for t in triplets]
    return best_four(results), len(triplets)
