"""Self-checks of the reference model and of the generated case files."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import foe_model as fm
import gen_cases

CASE_DIR = gen_cases.CASE_DIR
RANDOM = np.random.default_rng(20240611)


def read_hex(name):
    with open(os.path.join(CASE_DIR, name)) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_case(name):
    values = [int(line, 16) for line in read_hex(name + ".param.hex")]
    case = dict(zip(gen_cases.FIELDS, values))
    return case


# Tables

def test_sincos_table_is_quarter_wave():
    i = np.arange(1024)
    exact = 511 * np.cos(2 * np.pi * i / 1024)
    assert np.all(np.abs(np.abs(exact - np.floor(exact)) - 0.5) > 1e-3)
    assert fm.COS10.max() == 511 and fm.COS10.min() == -511
    assert np.array_equal(fm.SIN10, fm.COS10[(i - 256) % 1024])
    assert np.array_equal(fm.COS10, fm.COS10[(1024 - i) % 1024])
    assert np.array_equal(fm.COS10[:512], -fm.COS10[512:])


def test_tone_and_twiddle_tables():
    assert fm.TONE_COS[0] == 32767 and fm.TONE_COS[2048] == -32767 and fm.TONE_COS[1024] == 0
    cos, sin = fm.twiddle_table()
    assert cos[0] == 32767 and sin[0] == 0 and cos.min() >= 0 and sin.max() <= 32767
    assert len(read_hex("tone_cos.hex")) == 4096
    twiddles = read_hex("twiddle.hex")
    assert len(twiddles) == 512
    assert all(int(word, 16) >> 31 == 0 for word in twiddles)
    assert [int(word, 16) >> 16 for word in twiddles] == [int(c) for c in cos]


# Stimulus generator

def test_xorshift_sequence():
    assert list(fm.xorshift_noise(1, 3) + 4) == [270369 >> 29, 67634689 >> 29, 2647435461 >> 29]


def test_tone_generator():
    case = dict(fx=fm.BIN_STEP * 5, px=0x200000, ax=100, fy=0, py=0, ay=0, noise=0, seed=1)
    stimulus = fm.Stimulus(case, 512)
    x = stimulus.lanes("xi").ravel() + 1j * stimulus.lanes("xq").ravel()
    assert np.all(np.abs(np.abs(x) - 100) < 1.5)
    measured = np.angle(x[0]) / (2 * np.pi)
    assert abs(measured - 0x200000 / 2 ** 24) < 0.005
    step = np.angle(x[1:] / x[:-1]) / (2 * np.pi)
    assert np.all(np.abs(step - 5 / 2048) < 0.01)


def test_absent_pilot():
    case = dict(gen_cases.DEFAULTS, **gen_cases.ALIAS_ABSENT)
    case["absent"] = 300
    absent = fm.Stimulus(case, 1200, step_set=500)
    present = fm.Stimulus(dict(case, absent=0), 1200, step_set=500)
    assert not absent.raw[500:800, :, 0:2].any()
    assert np.array_equal(absent.raw[:500], present.raw[:500])
    assert np.array_equal(absent.raw[800:], present.raw[800:])
    assert absent.raw[800, :, 0:2].any() and present.raw[500:800, :, 0:2].any()


def test_gap_pattern():
    valid = fm.gap_valid(3000, (80 << 24) | (1000 << 12) | 37)
    assert not valid[36] and valid[35] and valid[37]
    assert valid[919] and not valid[920] and not valid[999] and valid[1000]


# Acquisition

def test_bank_mapping():
    cells = {fm.bank_of(n) for n in range(fm.FRAME)}
    assert len(cells) == fm.FRAME
    for t in range(512):
        assert len({fm.bank_of(4 * t + k)[0] for k in range(4)}) == 4
    for s in range(11):
        h = 1024 >> s
        for n in range(fm.FRAME):
            if n & h == 0:
                assert fm.bank_of(n)[0] != fm.bank_of(n + h)[0]


def test_fft_matches_numpy():
    cos, sin = fm.twiddle_table()
    worst = 0
    for trial in range(6):
        real = RANDOM.integers(-128, 128, fm.FRAME) << 7
        imag = RANDOM.integers(-128, 128, fm.FRAME) << 7
        if trial >= 3:
            n = np.arange(fm.FRAME)
            tone = 127 * np.exp(2j * np.pi * (trial * 97.3) * n / fm.FRAME)
            real, imag = np.round(tone.real).astype(np.int64) << 7, np.round(tone.imag).astype(np.int64) << 7
        out_real, out_imag = fm.fft_dif(real, imag, cos, sin)
        reference = np.fft.fft(real + 1j * imag) / fm.FRAME
        got = out_real[fm.BITREV] + 1j * out_imag[fm.BITREV]
        worst = max(worst, np.abs(got.real - reference.real).max(), np.abs(got.imag - reference.imag).max())
    assert worst < 8, worst


def test_fft_has_no_overflow_at_full_scale():
    cos, sin = fm.twiddle_table()
    n = np.arange(fm.FRAME)
    inputs = [np.full(fm.FRAME, -128), np.where(n % 2, 127, -128)]
    for b in (0, 1, 511, 512, 1023, 1024, 1500):
        phase = 2 * np.pi * b * n / fm.FRAME
        inputs.append(np.clip(np.round(128 * np.cos(phase)), -128, 127))
    inputs += [RANDOM.choice([-128, 127], fm.FRAME) for _ in range(20)]
    largest = 0
    for real in inputs:
        for imag in (real, -np.asarray(real) - 1, np.roll(real, 512)):
            trace = []
            fm.fft_dif(np.asarray(real, dtype=np.int64) << 7, np.asarray(imag, dtype=np.int64) << 7,
                       cos, sin, trace)
            largest = np.maximum(largest, np.max(trace, axis=0))
    assert largest[0] <= 32767 and largest[1] < 2 ** 16, largest


def test_average_cannot_wrap_and_peak_takes_lowest_bin():
    assert 256 * ((4 * 32768 ** 2) >> 9) < 2 ** 32
    average = np.zeros(fm.FRAME, dtype=np.int64)
    average[[5, 9, 2040]] = 77
    assert fm.peak_search(average) == 5
    average[5] = 0
    assert fm.peak_search(average) == 9
    average[9] = 0
    assert fm.peak_search(average) == -8


def test_fullscale_needs_the_shift():
    case = dict(gen_cases.DEFAULTS, **gen_cases.FULLSCALE)
    frames = case["avg_depth"] + 1
    captures, _ = fm.acquisition_schedule(case["acq1_set"], frames, 12300)
    stimulus = fm.Stimulus(case, captures[-1] + 600)
    cos, sin = fm.twiddle_table()
    assert fm.acquire(stimulus, captures, cos, sin)[0] == case["bin1"]
    assert fm.acquire(stimulus, captures, cos, sin, shift=0, saturate=False)[0] != case["bin1"]


# Pilot tracker

def test_cic_matches_hogenauer():
    x = RANDOM.integers(-32768, 32768, 16 * 300)
    x[:400] = 32767
    x[400:800] = -32768
    exact = fm.cic(x)[15::16]
    assert np.abs(exact).max() <= 2 ** 27
    assert list(exact) == fm.cic_hogenauer(x, 300)
    assert fm.CIC_H.sum() == 4096 and len(fm.CIC_H) == 46
    assert np.array_equal(fm.CIC_H, fm.CIC_H[::-1])


def test_mixer_widths():
    bound = 128 * int(np.max(np.abs(fm.COS10) + np.abs(fm.SIN10)))
    phase = RANDOM.integers(0, 2 ** 24, 100000)
    xi = RANDOM.choice([-128, 127], 100000)
    xq = RANDOM.choice([-128, 127], 100000)
    vr, vq = fm.rotate_full(xi, xq, phase)
    assert max(np.abs(vr).max(), np.abs(vq).max()) <= bound < 2 ** 18
    assert 4 * bound < 2 ** 20 and (4 * bound) >> 5 < 2 ** 15


def test_cordic_angle():
    for _ in range(500):
        radius = RANDOM.uniform(300, 32000)
        angle = RANDOM.uniform(-0.5, 0.5)
        yr = int(radius * np.cos(2 * np.pi * angle)) << 12
        yi = int(radius * np.sin(2 * np.pi * angle)) << 12
        expected = np.arctan2(yi, yr) / (2 * np.pi) * 2 ** 24
        error = fm.wrap24(int(round(fm.cordic(yr, yi) - expected)))
        # Input truncation and the truncated shifts each cost about one LSB of y.
        assert abs(error) < 6 * 2 ** 24 / (2 * np.pi * radius) + 200


def test_dropped_estimates_and_reseed():
    case = dict(gen_cases.DEFAULTS, **gen_cases.OFFSETS_P3)
    stimulus = fm.Stimulus(case, 3000)
    result = fm.track(stimulus, 2900, [(1600, 3)])
    kinds = {j: kind for j, kind, _ in result.estimates}
    assert kinds[0] == "reseed" and kinds[99] == "update"
    assert kinds[100] == "dropped" and kinds[101] == "dropped" and kinds[102] == "reseed"
    assert result.lock[:1625].max() == 0
    load_sets = {entry[0] for entry in result.loads}
    assert 1577 in load_sets and 1625 in load_sets
    assert 1593 not in load_sets and 1609 not in load_sets
    assert result.lock[1816] == 0 and result.lock[1817] == 1
    before = result.estimates[99][2][4]
    after = result.estimates[102][2][4]
    assert abs(fm.wrap24(after - before)) < 2000


def test_settle_window_starts_at_first_output_that_sees_the_step():
    case = dict(gen_cases.DEFAULTS, **gen_cases.REACQ)
    plain = fm.Stimulus(case, 2600)
    for delay in (fm.D0, 40):
        before = fm.track(plain, 2400, [(800, 10)], kp=1, kf=1, delay=delay)
        lags = []
        for step in range(2000, 2016):
            stepped = fm.Stimulus(case, 2600, step_set=step)
            after = fm.track(stepped, 2400, [(800, 10)], kp=1, kf=1, delay=delay)
            differ = np.nonzero((before.phase != after.phase) | (before.freq != after.freq))[0]
            start = gen_cases.settle_start(step, delay)
            assert step - 22 <= start + delay - fm.D0 <= step - 7
            lags.append(int(differ[0] - start))
        # A step in the last three sets of a window moves that estimate by less than the CORDIC input LSB
        assert lags == [0] * 13 + [16] * 3, (delay, lags)


def test_nco_load_sets_follow_delay():
    case = dict(gen_cases.DEFAULTS, **gen_cases.TRACK)
    stimulus = fm.Stimulus(case, 800)
    normal = fm.track(stimulus, 600)
    short = fm.track(stimulus, 600, delay=40)
    assert normal.loads[0][0] == -7 and short.loads[0][0] == 3
    assert np.array_equal(normal.phase[100:500], short.phase[110:510])
    for s in range(1, 600):
        if s not in {entry[0] for entry in normal.loads}:
            assert normal.phase[s] == fm.wrap24(normal.phase[s - 1] + 4 * normal.freq[s - 1])


def test_datapath_against_scalar_rotation():
    case = dict(gen_cases.DEFAULTS, **gen_cases.GAPS)
    stimulus = fm.Stimulus(case, 1200)
    result = fm.track(stimulus, 1100)
    for t in list(RANDOM.integers(0, 1100, 40)) + [36, 920]:
        for k in range(4):
            phi = (int(result.phase[t]) + k * int(result.freq[t])) & fm.MASK24
            index = phi >> 14
            c = round(511 * np.cos(2 * np.pi * index / 1024))
            s = round(511 * np.sin(2 * np.pi * index / 1024))
            for pair in (0, 2):
                xi = int(stimulus.raw[t, k, pair]) if result.valid[t] else 0
                xq = int(stimulus.raw[t, k, pair + 1]) if result.valid[t] else 0
                yi = min(127, max(-128, (xi * c + xq * s + 256) >> 9))
                yq = min(127, max(-128, (xq * c - xi * s + 256) >> 9))
                assert (yi, yq) == (result.data[t, k, pair], result.data[t, k, pair + 1])
    assert not result.valid[36] and not result.data[36].any()


# Delay line across a reset

def test_index_zero_passes_samples_unchanged():
    i, q = np.meshgrid(np.arange(-128, 128), np.arange(-128, 128))
    yi, yq = fm.rotate(i, q, np.zeros_like(i))
    assert np.array_equal(yi, i) and np.array_equal(yq, q)


def register_walk(stimulus, first_low, release):
    """Edge-by-edge walk of the input valid flag, the delay-line addresses and the read pipeline.
    Set u is on din_data at edge u + 2 until the release, rst_dsp_n is first sampled low at edge
    first_low and first sampled high at edge release, and the sets after it carry other words of
    the stimulus. Returns dout_data lanes by the edge that samples them."""
    zero = np.zeros((4, 4), dtype=np.int64)
    memory = [zero] * fm.DELAY_WORDS
    in_data, in_valid, write_data = zero, False, zero
    write_address = read_address = 0
    read_words = {}
    for edge in range(release + 70):
        held = edge <= 1 or first_low + 2 <= edge <= release + 1
        if edge < release:
            source = max(0, edge - 2)
        else:
            source = (7 * edge + 13) % stimulus.sets
        read_words[edge] = memory[read_address]
        memory[write_address] = write_data
        read_address = (write_address + 2 - fm.D0) % fm.DELAY_WORDS
        write_data = in_data if in_valid else zero
        in_data = stimulus.raw[source]
        in_valid = not held and bool(stimulus.valid[source])
        write_address = 0 if held else (write_address + 1) % fm.DELAY_WORDS
    # A word read at edge n leaves through the read register, three rotator stages and the
    # output register, and the bench samples it at edge n + 6
    return {edge + 6: word for edge, word in read_words.items()}


def test_reset_window_against_register_walk():
    case = dict(gen_cases.DEFAULTS, **gen_cases.GAPS)
    stimulus = fm.Stimulus(case, 800)
    for first_low in (300, 301, 333, 362, 701):
        for length in (3, 38, 42, 90):
            release = first_low + length
            image = fm.delay_line_image(stimulus, first_low - 2)
            window = fm.reset_window(image, [], first_set=first_low + 11 - release - 59)
            walk = register_walk(stimulus, first_low, release)
            for offset, lanes in enumerate(window):
                edge = first_low + 11 + offset
                assert np.array_equal(lanes, walk[edge]), (first_low, length, edge)


def test_reset_window_example_and_rotation():
    case = dict(gen_cases.DEFAULTS, **gen_cases.TRACK)
    before = fm.Stimulus(case, 1100)
    image = fm.delay_line_image(before, 1000)
    sources = [974] + list(range(975, 1001)) + list(range(937, 958))
    assert [fm.delay_address(u) for u in sources] == [16] + list(range(17, 64))
    result = fm.track(fm.Stimulus(case, 800), 600)
    assert result.loads[0][0] == -7 and result.loads[0][2] == 0
    window = fm.reset_window(image, result.loads)
    for s, lanes in zip(range(-57, 0), window):
        source = sources[max(0, s + 50)] if s <= -3 else None
        stored = before.data[source] if source is not None else np.zeros((4, 4), dtype=np.int64)
        if s < -7:
            assert np.array_equal(lanes, stored), s
        else:
            phase = np.full(4, result.loads[0][1])
            for pair in (0, 2):
                i, q = fm.rotate(stored[:, pair], stored[:, pair + 1], phase)
                assert np.array_equal(lanes[:, pair], i) and np.array_equal(lanes[:, pair + 1], q), s


def test_reseed_leaves_an_alias():
    case = dict(gen_cases.DEFAULTS, **gen_cases.ALIAS_STEP)
    timing = gen_cases.TIMINGS[-1]
    stimulus, result, events = gen_cases.simulate(case, timing)
    _, carried, _ = gen_cases.simulate(case, timing, stimulus, carry_within_bin=False)
    before = events["tc2"] - 64
    truth = stimulus.true_freq(events["end"])
    assert result.lock[before] and abs(fm.wrap24(result.freq[before] - truth[before]) + 32 * fm.BIN_STEP) < 256
    assert np.abs(fm.wrap24(result.freq - truth))[-1000:].max() < fm.BIN_STEP // 8
    assert np.abs(fm.wrap24(carried.freq - truth))[-1000:].min() > 31 * fm.BIN_STEP


def test_mixer_phase_term_matters():
    case = dict(gen_cases.DEFAULTS, **gen_cases.WORKLOAD)
    stimulus = fm.Stimulus(case, 3000)
    good = fm.track(stimulus, 3000, [(800, 8)])
    bad = fm.track(stimulus, 3000, [(800, 8)], mixer_phase_term=False)
    truth = stimulus.true_phase(3000)
    assert np.abs(fm.wrap24(good.phase - truth))[1500:].max() < 2 ** 24 // 200
    assert np.abs(fm.wrap24(bad.phase - truth))[1500:].max() > 2 ** 24 // 8


# Case files

def test_case_files_are_small():
    for name in os.listdir(CASE_DIR):
        assert os.path.getsize(os.path.join(CASE_DIR, name)) < 1_000_000, name


def test_expected_files_match_model():
    for name in ("track", "gaps"):
        case = read_case(name)
        assert case["kp"] == 1 and case["kf"] == 2 and case["delay"] == fm.D0
        stimulus = fm.Stimulus(case, case["sets"] + 128)
        lines = fm.output_lines(fm.track(stimulus, case["sets"]))
        expected = read_hex(name + ".exp.hex")
        assert len(expected) == case["sets"]
        mismatch = [t for t, (a, b) in enumerate(zip(lines, expected)) if a != b]
        assert not mismatch, (name, mismatch[:5])


def test_tolerance_files():
    for name in ("workload", "offsets_p3", "offsets_m501", "reacq", "alias_step", "alias_absent", "fullscale"):
        case = read_case(name)
        assert 0 < case["phase_tol"] < 2 ** 24 // 64, name
        assert case["freq_tol"] < fm.BIN_STEP // 4, name
    assert 0 < read_case("reacq")["settle"] < gen_cases.NONE
    assert read_case("alias_step")["settle"] == read_case("alias_absent")["settle"] == gen_cases.NONE
    assert read_case("alias_absent")["absent"] == 30000


def test_half_bin_needs_sample_zero():
    case = read_case("half_bin")
    assert case["avg_depth"] == 0 and case["noise"] == 0
    stimulus = fm.Stimulus(case, case["acq1_set"] + 1600)
    starts = range(case["acq1_set"], case["acq1_set"] + 1024, 97)
    frames = gen_cases.frames_at(stimulus, starts)
    peaks, _ = gen_cases.single_frame_peaks(frames)
    expected = case["bin1"] - 2 ** 32 if case["bin1"] >> 31 else case["bin1"]
    assert set(peaks) == {expected}
    faulty, _ = gen_cases.single_frame_peaks(gen_cases.with_stale_word(frames, (0, 0, 0, 0)))
    assert expected not in faulty


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
