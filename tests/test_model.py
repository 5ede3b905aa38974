import math
import pathlib
import random
import re
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
import kfit_model as km  # noqa: E402
import kfit_schedule as ks  # noqa: E402
import kfit_stream as kstream  # noqa: E402

TABLES = km.default_tables()
KM_RESET, INVM_RESET = km.resonance_reciprocal(km.RES_MSQ_RESET)


def package_text():
    return (ROOT / "rtl" / "kfit_pkg.sv").read_text()


def package_cap(lanes):
    body = re.search(r"function automatic int triplet_cap.*?endfunction", package_text(), re.S).group(0)
    for count, cap in re.findall(r"lanes\s*==\s*(\d+)\s*\)?\s*(?:return|\?)\s*(\d+)", body):
        if int(count) == lanes:
            return int(cap)
    assert re.search(r"MAX_TRIPLETS;\s*endfunction", body) or re.search(r":\s*MAX_TRIPLETS;", body)
    return km.MAX_TRIPLETS


def fit_words(words, **overrides):
    config = kstream.default_config()
    config.update(overrides)
    return km.fit_event(words, config, TABLES)


def fields(word):
    return {
        "code": word & 0x7FF,
        "empty": (word >> 11) & 1,
        "chi2": (word >> 16) & 0xFFFF,
        "mp": (word >> 32) & 0xFFFF,
        "mt": (word >> 48) & 0xFFFF,
    }


# PACKAGE AGREEMENT
@pytest.mark.parametrize("name", ["MAX_OBJECTS", "NUM_PAIRS", "MAX_TRIPLETS", "CAPTURE_CYCLES",
                                  "MIN_EVENT_GAP", "GEN_START", "GEN_DEPTH", "LOOP_CYCLES", "LAPS",
                                  "TAIL_DEPTH", "COPY_CYCLE", "LATENCY"])
def test_constants_match_package(name):
    found = re.search(r"localparam int %s = (\d+);" % name, package_text())
    assert found, name
    assert int(found.group(1)) == getattr(km, name)


# TABLES
def test_seed_table():
    seeds = km.seed_table()
    assert len(seeds) == 64
    for a, seed in enumerate(seeds):
        exact = 2 ** 24 / (129 + 2 * a)
        assert abs(seed - exact) <= 0.5
        assert seed < 2 ** 18
    assert seeds[0] == 130056 and seeds[63] == 65793


def test_cosh_every_code():
    for ad in range(512):
        expected = min(0xFFFF, round(1024 * math.cosh(0.01 * ad)))
        assert km.cosh_entry(TABLES["cosh"], ad) == expected, ad


def test_cosh_high_codes():
    words = TABLES["cosh"]
    assert km.cosh_entry(words, 300) == words[150] & 0xFFFF == round(1024 * math.cosh(3.0))
    assert km.cosh_entry(words, 511) == words[255] >> 16 == 0xFFFF
    assert km.cosh_entry(words, 257) == words[128] >> 16 == round(1024 * math.cosh(2.57))
    assert km.cosh_entry(words, 485) < 0xFFFF == km.cosh_entry(words, 486)


def test_cos_every_code():
    for dphi in range(512):
        assert km.cos_entry(TABLES["cos"], dphi) == round(65536 * math.cos(2 * math.pi * dphi / 512)), dphi


def test_cos_quadrants():
    words = TABLES["cos"]
    assert [km.cos_entry(words, d) for d in (0, 128, 256, 384)] == [65536, 0, -65536, 0]
    assert words[255] >> 17 == 1


def test_resolution_addressing():
    assert [km.ebin(e) for e in (0, 1, 2, 3, 4, 2047, 2048, 4095)] == [0, 0, 1, 1, 2, 10, 11, 11]
    assert [km.etabin(eta) for eta in (0, 15, 16, -16, -17, 239, 240, 255, -256)] == [0, 0, 1, 1, 1, 14, 15, 15, 15]
    assert km.resolution_address(4095, -256) == 0xBF


@pytest.mark.parametrize("obj_type", [km.TYPE_JET, km.TYPE_ELECTRON, km.TYPE_MUON])
def test_resolution_words(obj_type):
    for address, word in enumerate(TABLES["res"][obj_type]):
        sigma = word & 0xFFFF
        x = (word >> 28) & 0xF
        f = (word >> 16) & 0xFFF
        assert sigma >= 16
        inverse = f * 2.0 ** (x - 27)
        exact = 256.0 / sigma ** 2
        assert abs(inverse - exact) <= 2.0 ** (x - 28) or (sigma == 16 and f == 0xFFF and x == 15)
        if x > 0:
            assert f >= 2048
    jets = TABLES["res"][km.TYPE_JET]
    assert jets[0x50] & 0xFFFF < jets[0x5F] & 0xFFFF


def test_object_b():
    word = TABLES["res"][km.TYPE_JET][km.resolution_address(200, 40)]
    sigma = (word & 0xFFFF) / 16
    b = km.object_b(200, word)
    assert abs(b / 16 - (200 / sigma) ** 2) <= 0.1
    assert km.object_b(0, word) == 0
    assert km.object_b(4095, km.resolution_word(16)) == 0xFFFF
    assert km.object_sigma_b(300, 0, km.TYPE_NONE, TABLES["res"]) == (0, 0)


# PAIR STAGE
@pytest.mark.parametrize("e1,e2", [(1, 1), (2, 3), (90, 95), (1000, 1000), (4095, 255)])
def test_back_to_back_pair(e1, e2):
    m2 = km.pair_m2(e1, 17, 100, e2, 17, 356, TABLES["cosh"], TABLES["cos"])
    assert m2 == 16 * e1 * e2
    m2_wrapped = km.pair_m2(e1, -40, 400, e2, -40, 144, TABLES["cosh"], TABLES["cos"])
    assert m2_wrapped == 16 * e1 * e2


def test_pair_saturates():
    assert km.pair_m2(4095, 0, 0, 4095, 0, 256, TABLES["cosh"], TABLES["cos"]) == (1 << 24) - 1


@pytest.mark.parametrize("eta1,eta2", [(150, -150), (255, -256), (-256, 255), (200, -57), (0, 0)])
def test_pair_large_deta(eta1, eta2):
    ad = abs(eta1 - eta2)
    for e1, e2 in ((3, 5), (300, 500)):
        m2 = km.pair_m2(e1, eta1, 77, e2, eta2, 77, TABLES["cosh"], TABLES["cos"])
        ch = min(0xFFFF, round(1024 * math.cosh(0.01 * ad)))
        assert m2 == min(2 ** 24 - 1, (e1 * e2 * ((ch << 6) - 65536)) >> 13)


def test_collinear_pair_is_zero():
    assert km.pair_m2(500, 30, 200, 700, 30, 200, TABLES["cosh"], TABLES["cos"]) == 0


def test_window_floor():
    assert not km.window_bit(15, True, True, 0, 100)
    assert km.window_bit(16, True, True, 0, 100)
    assert not km.window_bit(0, True, True, 0, 0xFFFFFF)
    assert km.window_bit(100, True, True, 100, 100)
    assert not km.window_bit(101, True, True, 100, 100)
    assert not km.window_bit(50, False, True, 0, 100)
    assert not km.window_bit(50, True, False, 0, 100)


# RESONANCE RECIPROCAL AND RATIO
@pytest.mark.parametrize("res_msq", [0, 1, 2, 3, 16, 1000, km.RES_MSQ_RESET, 0x800000, 0xFFFFFF])
def test_resonance_reciprocal(res_msq):
    kmv, invm = km.resonance_reciprocal(res_msq)
    m = max(1, res_msq)
    assert 2 ** 17 <= invm <= 2 ** 18
    assert (m << kmv) >> 23 == 1
    assert invm == 2 ** 41 // (m << kmv)


@pytest.mark.parametrize("res_msq", [1, 16, 1000, km.RES_MSQ_RESET, 0xFFFFFF])
def test_ratio_r0(res_msq):
    kmv, invm = km.resonance_reciprocal(res_msq)
    for m12 in (0, 16, 17, 5000, km.WIN_LO_RESET, km.RES_MSQ_RESET, km.WIN_HI_RESET, 0xFFFFFF):
        r0 = km.ratio_r0(m12, kmv, invm)
        exact = m12 / res_msq * 2 ** 14
        assert 1 <= r0 < 2 ** 18
        assert r0 == 1 or r0 == 2 ** 18 - 1 or abs(r0 - exact) <= 1 + exact * 2 ** -17


def test_r0_never_zero():
    kmv, invm = km.resonance_reciprocal(0xFFFFFF)
    assert km.ratio_r0(16, kmv, invm) >= 1
    assert km.ratio_r0(0, kmv, invm) == 1


# RESCALE WEIGHTS
def test_weights_zero():
    assert km.rescale_weights(0, 0, 0, 0) == (32768, 32768, 16384)
    assert km.rescale_weights(16, 0, 16, 0) == (32768, 32768, 16384)
    assert km.rescale_weights(0, 100, 40, 100)[0] == 0
    assert 65533 <= km.rescale_weights(40, 100, 0, 100)[0] < 65536


def test_weights_against_float():
    rng = random.Random(11)
    for _ in range(3000):
        s1, s2 = rng.randint(16, 0xFFFF), rng.randint(16, 0xFFFF)
        e1, e2 = rng.randint(1, 4095), rng.randint(1, 4095)
        w1, w2, w12 = km.rescale_weights(s1, e1, s2, e2)
        a1, a2 = s1 * e2, s2 * e1
        exact = 65536 * a1 * a1 / (a1 * a1 + a2 * a2)
        assert w1 + w2 == 65536
        assert abs(w1 - exact) <= 6
        assert w12 == (w1 * w2) >> 16 < 2 ** 16


# FIT LANE
def test_reciprocal_sweep():
    seeds = km.seed_table()
    for r in list(range(1, 4096)) + list(range(4096, 2 ** 18, 37)):
        c = km.reciprocal(r, seeds)
        exact = min(2 ** 28 / r, 2 ** 18 - 1)
        assert abs(c - exact) <= 1 + exact * 2 ** -13


def test_seed_ram_upper_bits_ignored():
    seeds = km.seed_table()
    dirty = [s | (0x3FF << 18) for s in seeds]
    for r in (1, 100, 9000, 16384, 30000, 2 ** 18 - 1):
        assert km.reciprocal(r, seeds) == km.reciprocal(r, dirty)


def test_lap_converges():
    seeds = km.seed_table()
    for r0 in (10923, 16384, 27000):
        r, s1, s2 = km.fit_triplet(r0, 40000, 25536, (40000 * 25536) >> 16, seeds)
        assert abs(r - 16384) <= 4
        assert abs((s1 * s2 / 2 ** 32) * r0 / 2 ** 14 - 1) < 2e-3


def test_lap_stays_in_range():
    seeds = km.seed_table()
    for start in (1, 2 ** 18 - 1):
        r, s1, s2 = start, km.ONE_SCALE, km.ONE_SCALE
        for _ in range(6):
            r, s1, s2 = km.lane_lap(r, s1, s2, 32768, 32768, 16384, seeds)
            assert 1 <= r < 2 ** 18
            assert 0 <= s1 < 2 ** 18 and 0 <= s2 < 2 ** 18


def test_tail():
    assert km.fit_tail(65536, 65536, 0xFFFF, 0xFFFF, 1000, 2000, 3000) == (0, 1000, 6000)
    chi2, _, _ = km.fit_tail(2 ** 18 - 1, 0, 0xFFFF, 0xFFFF, 1000, 0, 0)
    assert chi2 == 0xFFFF
    assert km.fit_tail(2 ** 18 - 1, 2 ** 18 - 1, 0, 0, 0xFFFFFF, 0xFFFFFF, 0xFFFFFF)[1:] == (0xFFFFFF, 0xFFFFFF)
    chi2, mp, mt = km.fit_tail(98304, 49152, 160, 320, 4096, 100, 200)
    assert chi2 == 160 // 4 + 320 // 16
    assert mp == 4096 * 9 // 8 and mt == mp + 150 + 150


def test_isqrt_mass():
    assert km.mass_of(km.RES_MSQ_RESET) == 1459
    assert km.mass_of(0) == 0
    assert km.mass_of(0xFFFFFF) == 16383
    for m2 in range(0, 5000):
        mass = km.mass_of(m2)
        assert mass * mass <= 16 * m2 < (mass + 1) ** 2


# CANDIDATE WORDS AND RANKING
def test_word_packing():
    word = km.candidate_word(km.triplet_code(65, 11), 0x1234, km.RES_MSQ_RESET, 0xFFFFFF)
    assert fields(word) == {"code": 0x41B, "empty": 0, "chi2": 0x1234, "mp": 1459, "mt": 16383}
    assert (word >> 12) & 0xF == 0
    assert km.EMPTY_WORD == 0x00000000FFFF0FFF


def test_ranking():
    plain = km.candidate_word(km.triplet_code(3, 1), 500, 100, 200)
    tie_low = km.candidate_word(km.triplet_code(0, 2), 20, 100, 200)
    tie_high = km.candidate_word(km.triplet_code(1, 0), 20, 100, 200)
    saturated_low = km.candidate_word(km.triplet_code(2, 0), 0xFFFF, 100, 200)
    saturated_high = km.candidate_word(km.triplet_code(5, 9), 0xFFFF, 100, 200)
    assert km.best_four([saturated_high, plain, tie_high, tie_low]) == [tie_low, tie_high, plain, saturated_high]
    assert km.best_four([saturated_high, saturated_low]) == [saturated_low, saturated_high, km.EMPTY_WORD, km.EMPTY_WORD]
    assert km.best_four([]) == [km.EMPTY_WORD] * 4


# EVENT FIT
def test_pair_numbering():
    numbers = [km.pair_number(i, j) for j in range(12) for i in range(j)]
    assert numbers == list(range(66))
    assert all(km.pair_objects(km.pair_number(i, j)) == (i, j) for j in range(12) for i in range(j))


def full_event_words(energy=91):
    # Twelve objects on alternate sides, every pair back to back or collinear.
    return [km.object_word(energy, 0, 256 * (n % 2), km.TYPE_JET, 7) for n in range(12)]


def test_triplet_order_and_cap():
    words = [km.object_word(91, 0, 0, km.TYPE_JET, 7), km.object_word(91, 0, 256, km.TYPE_JET, 7),
             km.object_word(40, 0, 256, km.TYPE_MUON, 1), km.object_word(30, 0, 0, km.TYPE_NONE, 7),
             km.object_word(20, 0, 100, km.TYPE_ELECTRON, 2)]
    objects = km.event_objects(words, 2, TABLES)
    assert [o["mask"] for o in objects] == [True, True, False, False, True]
    pairs = km.event_pairs(objects, km.WIN_LO_RESET, km.WIN_HI_RESET, TABLES)
    assert pairs[(0, 1)] == (16 * 91 * 91, True)
    assert not pairs[(0, 2)][1]
    assert km.event_triplets(objects, pairs, 56) == [(0, 0, 1, 4)]
    assert km.event_triplets(objects, pairs, 0) == []


def test_full_event_cap():
    words = full_event_words()
    objects = km.event_objects(words, 0, TABLES)
    win_hi = 0xFFFFFF
    pairs = km.event_pairs(objects, 16, win_hi, TABLES)
    assert sum(w for _, w in pairs.values()) == 36
    pairs = {key: (16 * 91 * 91, True) for key in pairs}
    triplets = km.event_triplets(objects, pairs, 56)
    assert len(triplets) == 56
    assert triplets[:11] == [(0, 0, 1, k) for k in range(2, 12)] + [(1, 0, 2, 1)]
    assert len(km.event_triplets(objects, pairs, 27)) == 27


def test_zero_energy_event():
    words = [km.object_word(0, 0, 0, km.TYPE_JET, 7), km.object_word(0, 0, 256, km.TYPE_JET, 7),
             km.object_word(1, 0, 256, km.TYPE_JET, 7)]
    cand, count = fit_words(words, win_lo=0)
    assert count == 0
    assert cand == [km.EMPTY_WORD] * 4


def test_minimal_energies_fit():
    words = [km.object_word(1, 0, 0, km.TYPE_JET, 7), km.object_word(1, 0, 256, km.TYPE_JET, 7),
             km.object_word(0, 0, 256, km.TYPE_MUON, 7)]
    cand, count = fit_words(words, win_lo=0)
    assert count == 1
    word = fields(cand[0])
    assert word["empty"] == 0 and word["code"] == 2
    assert 0 < word["mp"] < 16 * 4 and word["chi2"] < 0xFFFF
    assert cand[1:] == [km.EMPTY_WORD] * 3
    cand, count = fit_words(words, win_lo=0, res_msq=0xFFFFFF)
    assert count == 1 and fields(cand[0])["empty"] == 0


def test_saturated_fit_ranks_last():
    # Two sharp electrons far below M, each also back to back with a jet.
    words = [km.object_word(120, 0, 0, km.TYPE_ELECTRON, 7), km.object_word(120, 0, 40, km.TYPE_ELECTRON, 7),
             km.object_word(91, 0, 256, km.TYPE_JET, 7)]
    cand, count = fit_words(words, win_lo=16, win_hi=0xFFFFFF)
    assert count == 3
    ranked = [fields(w) for w in cand]
    assert ranked[0]["chi2"] <= ranked[1]["chi2"] < 0xFFFF
    assert ranked[2]["chi2"] == 0xFFFF and ranked[2]["code"] == km.triplet_code(0, 2)
    assert ranked[3]["empty"] == 1 and cand[3] == km.EMPTY_WORD


def test_identical_objects_tie():
    words = [km.object_word(91, 5, 256 * (n % 2), km.TYPE_JET, 7) for n in range(4)]
    cand, count = fit_words(words)
    assert count == 8
    codes = [fields(w)["code"] for w in cand]
    assert len({fields(w)["chi2"] for w in cand}) == 1
    assert codes == [km.triplet_code(0, 2), km.triplet_code(0, 3),
                     km.triplet_code(2, 0), km.triplet_code(2, 3)]


# FLOAT COMPARISON
def float_fit(b1, b2, target):
    """Exact minimum of b1 (s1-1)^2 + b2 (s2-1)^2 with s1 s2 = target."""
    best = None
    for root in np.roots([b1, -b1, 0.0, b2 * target, -b2 * target * target]):
        if abs(root.imag) > 1e-9 * max(1.0, abs(root.real)) or root.real <= 0:
            continue
        s1 = root.real
        s2 = target / s1
        cost = b1 * (s1 - 1) ** 2 + b2 * (s2 - 1) ** 2
        if best is None or cost < best[0]:
            best = (cost, s1, s2)
    return best


def float_comparison(count=400, seed=2024):
    rng = random.Random(seed)
    m2_res = km.RES_MSQ_RESET / 16
    rows = []
    while len(rows) < count:
        words = [km.object_word(rng.randint(20, 300), rng.randint(-250, 250), rng.randrange(512),
                                rng.choice([0, 0, 1, 2]), 5) for _ in range(3)]
        objects = km.event_objects(words, 0, TABLES)
        pairs = km.event_pairs(objects, km.WIN_LO_RESET, km.WIN_HI_RESET, TABLES)
        if not pairs[(0, 1)][1]:
            continue
        m12, m13, m23 = (pairs[key][0] / 16 for key in ((0, 1), (0, 2), (1, 2)))
        target = m2_res / m12
        chi2, s1, s2 = float_fit(objects[0]["b"] / 16, objects[1]["b"] / 16, target)
        triplet = math.sqrt(target * m12 + s1 * m13 + s2 * m23)
        if triplet >= 1024:
            continue
        word = fields(km.fit_result(objects, pairs, (0, 0, 1, 2), KM_RESET, INVM_RESET, TABLES["seed"]))
        rows.append((word["mp"] / 16, word["mt"] / 16, word["chi2"] / 16, math.sqrt(m2_res), triplet, chi2))
    return rows


def test_float_comparison():
    for mp, mt, chi2, mass, triplet, chi2_float in float_comparison():
        assert abs(mp - mass) <= 0.001 * mass
        assert abs(mt - triplet) <= 0.01 * triplet
        assert abs(chi2 - chi2_float) <= max(0.25, 0.03 * chi2_float)


# SEQUENCER
def idle(n):
    return [(0, 0, 0)] * n


def event(words, spacing=1):
    stream = []
    for n, word in enumerate(words):
        stream.append((1, int(n == 0), word))
        stream += idle(spacing - 1)
    return stream


def test_sequencer_gap_rule():
    word = km.object_word(91, 0, 0, km.TYPE_JET, 7)
    stream = event([word]) + idle(86) + event([word]) + event([word]) + idle(87) + event([word]) + idle(400)
    events, counters = kstream.capture_events(stream)
    assert [e["sof"] for e in events] == [0, 88, 176]
    assert counters == {"EVENTS": 3, "DROP_EARLY": 1, "DROP_IDLE": 0, "OBJ_OVERFLOW": 0}
    _, counters = kstream.capture_events(stream, run=False)
    assert counters["DROP_IDLE"] == 4 and counters["EVENTS"] == 0


def test_sequencer_window():
    words = [km.object_word(n + 1, 0, 0, km.TYPE_JET, 7) for n in range(17)]
    stream = [(1, int(n == 0), words[n]) for n in range(17)] + idle(300)
    events, counters = kstream.capture_events(stream)
    assert events[0]["words"] == words[:12]
    assert counters["OBJ_OVERFLOW"] == 4
    stream = event(words[:3], spacing=7) + idle(300)
    events, _ = kstream.capture_events(stream)
    assert events[0]["words"] == words[:3]
    stream = event(words[:4], spacing=5) + idle(300)
    events, _ = kstream.capture_events(stream)
    assert events[0]["words"] == words[:4]
    stream = event(words[:3], spacing=8) + idle(300)
    events, counters = kstream.capture_events(stream)
    assert events[0]["words"] == words[:2]
    assert counters["OBJ_OVERFLOW"] == 0


def test_sequencer_closed_by_dropped_sof():
    words = [km.object_word(n + 1, 0, 0, km.TYPE_JET, 7) for n in range(6)]
    stream = event(words[:3]) + [(1, 1, words[3]), (1, 0, words[4]), (0, 1, words[5])] + idle(300)
    events, counters = kstream.capture_events(stream)
    assert events[0]["words"] == words[:3]
    assert counters["DROP_EARLY"] == 1 and counters["EVENTS"] == 1


def test_candidate_stream_timing():
    words = full_event_words()[:4]
    stream = event(words) + idle(300)
    config = kstream.default_config()
    output, counters, events = kstream.run_stream(stream, config, TABLES)
    valid = [n for n, (v, _) in enumerate(output) if v]
    assert valid == list(range(km.LATENCY - 3, km.LATENCY + 1))
    assert [output[n][1] for n in valid] == events[0]["cand"]
    assert all(data == 0 for v, data in output if not v)
    assert counters["TRIPLETS"] == events[0]["triplets"] == 8


# LANE SCHEDULE
@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_package_cap_holds(lanes):
    cap = package_cap(lanes)
    records = ks.issue_schedule(ks.full_stream(cap, events=40), lanes)
    assert all(ks.meets_schedule(r) for r in records)
    assert all(r["count"] == cap for r in records)


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_cap_is_largest(lanes):
    cap, records = ks.largest_cap(lanes, events=40)
    assert max(r["last_result"] for r in records) < km.COPY_CYCLE
    assert max(r["last_decision"] for r in records) < km.BUFFER_REUSE
    if cap < min(km.MAX_TRIPLETS, 29 * lanes):
        over = ks.issue_schedule(ks.full_stream(cap + 1, events=40), lanes)
        assert not all(ks.meets_schedule(r) for r in over)


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_mixed_loads_hold(lanes):
    cap, _ = ks.largest_cap(lanes, events=40)
    rng = random.Random(lanes)
    sof = 0
    events = []
    for _ in range(400):
        events.append((sof, rng.randint(0, cap)))
        sof += rng.choice([88, 88, 88, 89, 95, 130])
    assert all(ks.meets_schedule(r) for r in ks.issue_schedule(events, lanes))


@pytest.mark.parametrize("lanes,cap,order,last_decision", [
    (1, 27, [0] * 27, 148),
    (2, 56, [0] * 16 + [1] * 16 + [0] * 16 + [1] * 8, 161),
    (3, 56, [0] * 16 + [1] * 16 + [2] * 16 + [0] * 8, 145),
])
def test_first_event_by_hand(lanes, cap, order, last_decision):
    # Empty lanes fill one slot a cycle, then wait 48 cycles for the first slot to free.
    record = ks.issue_schedule([(0, cap)], lanes)[0]
    assert record["lanes"] == order
    assert record["last_decision"] == last_decision
    assert record["last_result"] == last_decision + km.GEN_DEPTH + 48 + km.TAIL_DEPTH


def test_schedule_limits():
    assert ks.meets_schedule({"count": 0, "last_decision": None, "last_result": None})
    assert ks.meets_schedule({"count": 5, "last_decision": 175, "last_result": 239})
    assert not ks.meets_schedule({"count": 5, "last_decision": 176, "last_result": 200})
    assert not ks.meets_schedule({"count": 5, "last_decision": 100, "last_result": 240})


def test_lane_slots_never_overlap():
    records = ks.issue_schedule(ks.full_stream(56, events=10), 2)
    assert sum(len(r["lanes"]) for r in records) == 560
    assert records[0]["first_decision"] == km.GEN_START
    assert records[0]["lanes"][:17] == [0] * 16 + [1]


# VECTOR FILES
@pytest.mark.parametrize("name", sorted(gen_vectors.CASES))
def test_vectors_current(name):
    files, summary = gen_vectors.build_case(name)
    folder = ROOT / "tests" / "cases" / name
    for kind, lines in files.items():
        text = (folder / (kind + ".mem")).read_text().splitlines()
        assert text[0].startswith("//") and "python3 model/gen_vectors.py" in text[0]
        assert text[1:] == lines, kind
    assert len(files["stim"]) == len(files["expect"]) == summary["cycles"]
    assert all(len(line) == 17 for line in files["stim"] + files["expect"])
    assert summary["EVENTS"] == sum(int(line[:17], 16) >> 64 for line in files["expect"]) // 4
