"""Bit-accurate reference model of foe, from the specification and the interface description."""

import numpy as np

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
D0 = 50
FRAME = 2048
BIN_STEP = 1 << 13


def wrap24(value):
    return ((value + (1 << 23)) & MASK24) - (1 << 23)


def wrap28(value):
    return ((value + (1 << 27)) & ((1 << 28) - 1)) - (1 << 27)


def sat8(value):
    return np.clip(value, -128, 127)


def round_half_up(value):
    return np.floor(value + 0.5).astype(np.int64)


# Shared tables

def sincos_table():
    i = np.arange(1024)
    cos = round_half_up(511 * np.cos(2 * np.pi * i / 1024))
    sin = round_half_up(511 * np.sin(2 * np.pi * i / 1024))
    return cos, sin


COS10, SIN10 = sincos_table()


def tone_cos_table():
    i = np.arange(4096)
    return round_half_up(32767 * np.cos(2 * np.pi * i / 4096))


TONE_COS = tone_cos_table()


def twiddle_table():
    i = np.arange(512)
    cos = np.minimum(32767, round_half_up(32768 * np.cos(2 * np.pi * i / 2048)))
    sin = np.minimum(32767, round_half_up(32768 * np.sin(2 * np.pi * i / 2048)))
    return cos, sin


def table_index(phase):
    return (np.asarray(phase) & MASK24) >> 14


def rotate_full(xi, xq, phase):
    """Multiply by e^{-j phase} at full width (19 bits), as the mixer does."""
    index = table_index(phase)
    c = COS10[index]
    s = SIN10[index]
    return xi * c + xq * s, xq * c - xi * s


def rotate(xi, xq, phase):
    """Rotator lane: full-width product, rounded and saturated to 8 bits."""
    vr, vq = rotate_full(xi, xq, phase)
    return sat8((vr + 256) >> 9), sat8((vq + 256) >> 9)


# Stimulus generator

NOISE_CACHE = {}


def xorshift_noise(seed, count):
    # Each seed's sequence is kept with the generator state and only extended when a case runs longer
    noise, x = NOISE_CACHE.get(seed & MASK32, (np.empty(0, dtype=np.int64), seed & MASK32))
    if len(noise) < count:
        extra = np.empty(count - len(noise), dtype=np.int64)
        for i in range(len(extra)):
            x ^= (x << 13) & MASK32
            x ^= x >> 17
            x ^= (x << 5) & MASK32
            extra[i] = (x >> 29) - 4
        noise = np.concatenate([noise, extra])
        NOISE_CACHE[seed & MASK32] = (noise, x)
    return noise[:count].copy()


def tone_phase(samples, phase0, freq, freq2=None, step_set=None):
    """Accumulator phase p(n) for n = 0..samples-1, with an optional frequency step."""
    n = np.arange(samples, dtype=np.int64)
    if step_set is None or freq2 is None:
        return (phase0 + n * freq) & MASK24
    step = 4 * step_set
    before = phase0 + n * freq
    after = phase0 + step * freq + (n - step) * freq2
    return np.where(n < step, before, after) & MASK24


def tone_samples(phase, amplitude):
    index = phase >> 12
    i = (amplitude * TONE_COS[index] + 16384) >> 15
    q = (amplitude * TONE_COS[(index - 1024) & 4095] + 16384) >> 15
    return i, q


def gap_valid(sets, pattern):
    """din_valid per set from the packed gap pattern {B, PB, PS}."""
    single = pattern & 0xFFF
    period = (pattern >> 12) & 0xFFF
    burst = (pattern >> 24) & 0xFF
    t = np.arange(sets)
    lost = np.zeros(sets, dtype=bool)
    if single:
        lost |= (t % single) == single - 1
    if period:
        lost |= (t % period) >= period - burst
    return ~lost


class Stimulus:
    """Samples of one case: arrays of shape (sets, 4) for lanes 0 to 3."""

    def __init__(self, case, sets, step_set=None):
        samples = 4 * sets
        self.sets = sets
        self.step_set = step_set
        self.freq = (case["fx"], case.get("fx2", case["fx"]))
        self.phase_x = tone_phase(samples, case["px"], case["fx"], case.get("fx2"), step_set)
        phase_y = tone_phase(samples, case["py"], case["fy"])
        xi, xq = tone_samples(self.phase_x, case["ax"])
        absent = case.get("absent", 0)
        if absent and step_set is not None:
            n = np.arange(samples)
            gone = (n >= 4 * step_set) & (n < 4 * (step_set + absent))
            xi = np.where(gone, 0, xi)
            xq = np.where(gone, 0, xq)
        yi, yq = tone_samples(phase_y, case["ay"])
        components = np.stack([xi, xq, yi, yq], axis=1)
        if case["noise"]:
            components = components + xorshift_noise(case["seed"], 4 * samples).reshape(samples, 4)
        components = sat8(components)
        self.raw = components.reshape(sets, 4, 4)
        self.valid = gap_valid(sets, case.get("gaps", 0))
        self.data = self.raw * self.valid[:, None, None]

    def lanes(self, name):
        column = {"xi": 0, "xq": 1, "yi": 2, "yq": 3}[name]
        return self.data[:, :, column]

    def din_word(self, t):
        return pack_set(self.raw[t])

    def true_phase(self, sets):
        return self.phase_x[0:4 * sets:4]

    def true_freq(self, sets):
        freq = np.full(sets, self.freq[0], dtype=np.int64)
        if self.step_set is not None:
            freq[self.step_set:] = self.freq[1]
        return freq


def pack_set(lanes):
    """128-bit din_data or dout_data word from lanes[k] = (XI, XQ, YI, YQ)."""
    word = 0
    for k in range(4):
        xi, xq, yi, yq = (int(v) & 0xFF for v in lanes[k])
        word |= (xi << (16 * k + 8)) | (xq << (16 * k))
        word |= (yi << (64 + 16 * k + 8)) | (yq << (64 + 16 * k))
    return word


# Acquisition

def bank_of(n):
    parity = bin(n >> 2).count("1") & 1
    return (n & 3) + 4 * parity, n >> 3


def bitrev11(b):
    return int(format(b, "011b")[::-1], 2)


BITREV = np.array([bitrev11(b) for b in range(FRAME)])


def capture(stimulus, start_set):
    """One frame of X and Y as 16-bit components (value << 7), sample order."""
    frame = stimulus.data[start_set:start_set + FRAME // 4].reshape(FRAME, 4) << 7
    return frame[:, 0], frame[:, 1], frame[:, 2], frame[:, 3]


def twiddle(k, cos_table, sin_table):
    low = k < 512
    k_low = np.where(low, k, k - 512)
    wc = np.where(low, cos_table[k_low], -sin_table[k_low])
    ws = np.where(low, sin_table[k_low], cos_table[k_low])
    return wc, ws


def fft_dif(real, imag, cos_table, sin_table, trace=None):
    """In-place radix-2 DIF FFT with the specification's rounding; bin b at index bitrev11(b).

    The last axis holds the frame, so a stack of frames is transformed at once."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    n_all = np.arange(FRAME)
    for s in range(11):
        h = 1024 >> s
        upper = n_all[(n_all & h) == 0]
        lower = upper + h
        wc, ws = twiddle((upper % h) << s, cos_table, sin_table)
        ar, ai = real[..., upper], imag[..., upper]
        br, bi = real[..., lower], imag[..., lower]
        dr = ar - br
        di = ai - bi
        real[..., upper] = (ar + br) >> 1
        imag[..., upper] = (ai + bi) >> 1
        real[..., lower] = (dr * wc + di * ws + (1 << 15)) >> 16
        imag[..., lower] = (di * wc - dr * ws + (1 << 15)) >> 16
        if trace is not None:
            trace.append((max(-real.min() - 1, real.max(), -imag.min() - 1, imag.max()),
                          max(np.abs(dr).max(), np.abs(di).max())))
    return real, imag


def frame_power(stimulus, start_set, cos_table, sin_table, shift=9):
    xr, xi, yr, yi = capture(stimulus, start_set)
    xr, xi = fft_dif(xr, xi, cos_table, sin_table)
    yr, yi = fft_dif(yr, yi, cos_table, sin_table)
    power = (xr * xr + xi * xi + yr * yr + yi * yi) >> shift
    return power[BITREV]


def acquire(stimulus, capture_sets, cos_table, sin_table, shift=9, saturate=True):
    """Average over the frames captured at capture_sets; returns the signed bin and the averages."""
    average = None
    for start_set in capture_sets:
        power = frame_power(stimulus, start_set, cos_table, sin_table, shift)
        if average is None:
            average = power
        elif saturate:
            average = np.minimum(MASK32, average + power)
        else:
            average = (average + power) & MASK32
    return peak_search(average), average


def peak_search(average):
    """Signed bin of the largest average; np.argmax takes the lowest bin on a tie."""
    peak = int(np.argmax(average))
    return peak - FRAME if peak >= 1024 else peak


# Pilot tracker

CIC_H = np.convolve(np.convolve(np.ones(16, dtype=np.int64), np.ones(16, dtype=np.int64)),
                    np.ones(16, dtype=np.int64))
CORDIC_ANGLES = [int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * (1 << 24))) for i in range(16)]


def mixer_phase(sets, coarse_changes):
    """Coarse frequency fc(t) and mixer accumulator m(t) for t = 0..sets-1."""
    fc = np.zeros(sets, dtype=np.int64)
    for tc, coarse_bin in coarse_changes:
        fc[tc:] = coarse_bin * BIN_STEP
    m = np.zeros(sets, dtype=np.int64)
    m[1:] = np.cumsum(4 * fc[:-1])
    return fc, wrap24(m)


def mix(stimulus, fc, m):
    """Mixed lane sum x(t) >>> 5 for every set, both components."""
    k = np.arange(4)
    phase = wrap24(m[:, None] + k[None, :] * fc[:, None])
    vr, vq = rotate_full(stimulus.lanes("xi")[:len(m)], stimulus.lanes("xq")[:len(m)], phase)
    return vr.sum(axis=1) >> 5, vq.sum(axis=1) >> 5


def cic(x):
    """Exact convolution with h at every set; estimate j is element 16j+15."""
    return np.convolve(x, CIC_H)[:len(x)]


def cic_hogenauer(x, estimates):
    """Third-order integrators and combs in 28-bit wrap-around arithmetic."""
    integrator = [0, 0, 0]
    comb_delay = [0, 0, 0]
    out = []
    for t, sample in enumerate(x[:16 * estimates]):
        integrator[0] = wrap28(integrator[0] + int(sample))
        integrator[1] = wrap28(integrator[1] + integrator[0])
        integrator[2] = wrap28(integrator[2] + integrator[1])
        if t % 16 == 15:
            value = integrator[2]
            for stage in range(3):
                value, comb_delay[stage] = wrap28(value - comb_delay[stage]), value
            out.append(value)
    return out


def cordic(yr, yi):
    x = int(yr) >> 12
    y = int(yi) >> 12
    if x < 0:
        x, y, z = -x, -y, 1 << 23
    else:
        z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return int(wrap24(z))


class TrackerResult:
    pass


def track(stimulus, sets, coarse_changes=(), kp=1, kf=2, lock_tol=0x010000, delay=D0,
          reseed_correction=True, mixer_phase_term=True, carry_within_bin=True):
    """Pilot tracker, NCO, lock and data path for output sets 0..sets-1.

    coarse_changes lists (tc, bin) pairs: the mixer takes the new bin at set tc."""
    horizon = min(stimulus.sets, sets + 96)
    fc, m = mixer_phase(horizon, coarse_changes)
    xr, xq = mix(stimulus, fc, m)
    yr = cic(xr)
    yq = cic(xq)

    changes = sorted(coarse_changes)
    applied = 0
    reseed = True
    bin_new = 0
    P = F = 0
    bin_nco = 0
    count = 0
    acquired = False
    locked = 0
    loads = []
    estimates = []
    for j in range(horizon // 16):
        Tj = 16 * j + 15
        while applied < len(changes) and changes[applied][0] <= Tj:
            bin_new = changes[applied][1]
            reseed = True
            acquired = True
            applied += 1
        if any(Tj - 45 < tc <= Tj for tc, _ in changes):
            estimates.append((j, "dropped", None))
            continue

        theta = cordic(yr[Tj], yq[Tj])
        if reseed:
            e = 0
            P = theta
            # keep F only as a locked drift that the new bin confirms, since a lock
            # may sit on an alias 32 bins away
            correction = (bin_new - bin_nco) * BIN_STEP if reseed_correction else 0
            carried = int(wrap24(F - correction))
            if locked and (-BIN_STEP <= carried < BIN_STEP or not carry_within_bin):
                F = carried
            else:
                F = 0
            bin_nco = bin_new
            count = 0
            kind = "reseed"
            reseed = False
        else:
            pred = int(wrap24(P + 64 * F))
            e = int(wrap24(theta - pred))
            P = int(wrap24(pred + (e >> kp)))
            F = int(wrap24(F + (e >> (kf + 6))))
            count = count + 1 if abs(e) <= lock_tol else 0
            kind = "update"

        f = int(wrap24(bin_nco * BIN_STEP + F))
        rj = Tj - 22
        mix_ref = int(m[rj]) if rj >= 0 and mixer_phase_term else 0
        load = int(wrap24(P + (F >> 1) + mix_ref))
        lock = int(acquired and count >= 8)
        locked = lock
        loads.append((rj + D0 - delay, load, f, lock))
        estimates.append((j, kind, (theta, e, P, F, f, load)))

    result = TrackerResult()
    result.loads = loads
    result.estimates = estimates
    result.x = (xr, xq)
    result.y = (yr, yq)
    result.mixer = m
    nco_outputs(result, sets)
    datapath(result, stimulus, sets)
    return result


def nco_outputs(result, sets):
    load_sets = np.array([entry[0] for entry in result.loads], dtype=np.int64)
    values = np.array([entry[1:] for entry in result.loads], dtype=np.int64).reshape(-1, 3)
    s = np.arange(sets, dtype=np.int64)
    which = np.searchsorted(load_sets, s, side="right") - 1
    loaded = which >= 0
    which = np.maximum(which, 0)
    base = values[which, 0]
    freq = values[which, 1]
    lock = values[which, 2]
    result.phase = np.where(loaded, wrap24(base + 4 * freq * (s - load_sets[which])), 0)
    result.freq = np.where(loaded, freq, 0)
    result.lock = np.where(loaded, lock, 0)


def datapath(result, stimulus, sets):
    k = np.arange(4)
    phase = wrap24(result.phase[:, None] + k[None, :] * result.freq[:, None])
    out = np.empty((sets, 4, 4), dtype=np.int64)
    out[:, :, 0], out[:, :, 1] = rotate(stimulus.lanes("xi")[:sets], stimulus.lanes("xq")[:sets], phase)
    out[:, :, 2], out[:, :, 3] = rotate(stimulus.lanes("yi")[:sets], stimulus.lanes("yq")[:sets], phase)
    result.data = out
    result.valid = stimulus.valid[:sets]


# Delay line across a rst_dsp_n

DELAY_WORDS = 64
RESET_READ_ADDRESS = (2 - D0) % DELAY_WORDS


def delay_address(t):
    """Delay-line address of set t. The write address counts from the release of the reset, and
    the input and write registers bring set t to the macros two cycles after its own edge."""
    return (t + 2) % DELAY_WORDS


def delay_line_image(stimulus, last_set):
    """Words that the delay line keeps through a rst_dsp_n, by address.

    last_set is the set on din_data at the edge that first samples rst_dsp_n low, the last one
    written. The reset holds the write address at 0, where only zeros are written. An address
    that no set of this segment reached holds an older word and is None."""
    zero = np.zeros((4, 4), dtype=np.int64)
    image = [None] * DELAY_WORDS
    for u in range(max(-2, last_set - DELAY_WORDS + 1), last_set + 1):
        image[delay_address(u)] = stimulus.data[u] if u >= 0 else zero
    image[0] = zero
    return image


def reset_window(image, loads, first_set=-57):
    """dout_data lanes of sets first_set to -1 after the reset, None where the word is not known.

    Sets up to -50, and the output while the reset is held, read address 16, because the read
    address trails the held write address by D0 - 2. Set s from -49 on reads the address of
    set s, which holds the old word up to set -3, and sets -2 and -1 were written as zeros by
    the reset. The NCO is at a = 0 and f = 0 until its first load, which applies to set -7
    with D = D0, and index 0 passes every sample unchanged."""
    first_load = [entry for entry in loads if entry[0] < 0][:1]
    k = np.arange(4)
    out = []
    for s in range(first_set, 0):
        if s >= -2:
            word = np.zeros((4, 4), dtype=np.int64)
        else:
            word = image[RESET_READ_ADDRESS if s <= -50 else delay_address(s)]
        if word is None:
            out.append(None)
            continue
        phase = freq = 0
        if first_load and s >= first_load[0][0]:
            load_set, load, freq = first_load[0][:3]
            phase = wrap24(load + 4 * freq * (s - load_set))
        lane_phase = wrap24(phase + k * freq)
        lanes = np.empty((4, 4), dtype=np.int64)
        lanes[:, 0], lanes[:, 1] = rotate(word[:, 0], word[:, 1], lane_phase)
        lanes[:, 2], lanes[:, 3] = rotate(word[:, 2], word[:, 3], lane_phase)
        out.append(lanes)
    return out


def output_lines(result):
    """Expected-file lines: valid, lock, freq, phase, data as 46 hex digits."""
    lines = []
    for t in range(len(result.valid)):
        word = pack_set(result.data[t])
        lines.append("%x%x%06x%06x%032x" % (int(result.valid[t]), int(result.lock[t]),
                                             int(result.freq[t]) & MASK24,
                                             int(result.phase[t]) & MASK24, word))
    return lines


def acquisition_schedule(start_set, frames, frame_cycles, capture_delay=16, search_cycles=2048):
    """Capture sets and the switch set tc for one acquisition under an assumed timing."""
    first = start_set + capture_delay
    capture_sets = [first + i * frame_cycles for i in range(frames)]
    search_end = capture_sets[-1] + frame_cycles + search_cycles
    tc = (search_end // 16 + 1) * 16
    return capture_sets, tc
