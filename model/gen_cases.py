"""Writes the testbench case files in tests/cases/ from the reference model."""

import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import foe_model as fm

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
NONE = 0xFFFFFFFF
ARM_SETS = 128

FIELDS = ["fx", "px", "ax", "fy", "py", "ay", "noise", "seed", "sets", "gaps", "bin1", "phase_tol",
          "acq1_set", "avg_depth", "kp", "kf", "lock_tol", "delay", "fx2", "step_after", "acq2_after",
          "bin2", "settle", "freq_tol", "absent"]

DEFAULTS = dict(fy=0, py=0, ay=0, noise=1, gaps=0, bin1=0, phase_tol=0, acq1_set=NONE, avg_depth=3,
                kp=1, kf=2, lock_tol=0x010000, delay=fm.D0, fx2=None, step_after=NONE, acq2_after=NONE,
                bin2=0, settle=0, freq_tol=0, absent=0)

# Acquisition timings as (frame cycles, capture delay, search cycles, start delay, done poll delay).
# The rows cover one and two FFT multipliers, and the delays move tc against the estimates. The last
# row is the RTL with one multiplier as simulated: a frame every 27,260 cycles and tc at the first
# multiple of 16 at least 6 sets after the last frame ends.
TIMINGS = [
    (24600, 16, 2100, 0, 0),
    (12300, 2, 1030, 37, 40),
    (25400, 9, 2048, 300, 7),
    (12900, 5, 1500, 133, 200),
    (27260, 1, 5, 44, 184),
]


def bins(value):
    return int(round(value * fm.BIN_STEP)) & fm.MASK24


def write_lines(name, lines):
    with open(os.path.join(CASE_DIR, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_param(name, case):
    values = dict(DEFAULTS)
    values.update(case)
    if values["fx2"] is None:
        values["fx2"] = values["fx"]
    write_lines(name + ".param.hex", ["%08x" % (int(values[field]) & fm.MASK32) for field in FIELDS])


def ceil_to(value, step):
    return int(-(-value // step) * step)


# Tables

def write_tables():
    write_lines("tone_cos.hex", ["%04x" % (int(v) & 0xFFFF) for v in fm.TONE_COS])
    cos, sin = fm.twiddle_table()
    write_lines("twiddle.hex", ["%04x%04x" % (int(c), int(s)) for c, s in zip(cos, sin)])


# Bit-exact cases

def bit_exact_case(name, case):
    stimulus = fm.Stimulus(case, case["sets"] + 128)
    result = fm.track(stimulus, case["sets"])
    write_lines(name + ".exp.hex", fm.output_lines(result))
    write_param(name, case)
    valid = int(result.valid.sum())
    print("%-13s %d sets, %d valid, final f = %.3f bins, lock never high: %s"
          % (name, case["sets"], valid, fm.wrap24(int(result.freq[-1])) / fm.BIN_STEP,
             not result.lock.any()))


# Tolerance cases

def armed_from(lock):
    """First set after dout_lock has been high for ARM_SETS sets in a row."""
    run = 0
    for t, value in enumerate(lock):
        run = run + 1 if value else 0
        if run == ARM_SETS:
            return t
    return None


def settle_start(step, delay=fm.D0):
    """First output set whose estimate has seen the step.

    That estimate is the first with Tj = 16j + 15 at or after the step, and it loads at its
    reference set Tj - 22, moved by D0 - D."""
    last = step + (15 - step) % 16
    return last - 22 + fm.D0 - delay


def simulate(case, timing, stimulus=None, **variant):
    """One run under one acquisition timing; returns the stimulus, result and event sets."""
    frame_cycles, capture_delay, search_cycles, start_delay, poll_delay = timing
    frames = case["avg_depth"] + 1
    cos, sin = fm.twiddle_table()

    captures1, tc1 = fm.acquisition_schedule(case["acq1_set"] + start_delay, frames, frame_cycles,
                                             capture_delay, search_cycles)
    step = None
    captures2 = tc2 = None
    last_tc = tc1
    if case.get("step_after", NONE) != NONE:
        step = tc1 + poll_delay + case["step_after"]
        captures2, tc2 = fm.acquisition_schedule(step + case["acq2_after"] + start_delay, frames,
                                                 frame_cycles, capture_delay, search_cycles)
        last_tc = tc2
    end = last_tc + poll_delay + case["sets"]

    if stimulus is None or stimulus.sets < end + 128 or stimulus.step_set != step:
        stimulus = fm.Stimulus(case, end + 128, step_set=step)
    changes = []
    bin1, _ = fm.acquire(stimulus, captures1, cos, sin)
    changes.append((tc1, bin1))
    bin2 = None
    if captures2 is not None:
        bin2, _ = fm.acquire(stimulus, captures2, cos, sin)
        changes.append((tc2, bin2))
    result = fm.track(stimulus, end, changes, kp=case["kp"], kf=case["kf"], lock_tol=case["lock_tol"],
                      delay=case.get("delay", fm.D0), **variant)
    settle_from = None if step is None else settle_start(step, case.get("delay", fm.D0))
    return stimulus, result, dict(tc1=tc1, tc2=tc2, step=step, settle_from=settle_from, end=end, bin1=bin1,
                                  bin2=bin2)


def errors(stimulus, result, events):
    end = events["end"]
    phase = np.abs(fm.wrap24(result.phase - stimulus.true_phase(end)))
    freq = np.abs(fm.wrap24(result.freq - stimulus.true_freq(end)))
    return phase, freq


def checked(result, events, settle):
    """Mask of the output sets that the testbench checks."""
    end = events["end"]
    mask = np.zeros(end, dtype=bool)
    arm = armed_from(result.lock)
    if arm is None:
        return mask
    mask[arm:] = True
    if events["step"] is not None:
        mask[events["settle_from"]:events["settle_from"] + settle] = False
    return mask & result.valid


def case_timings(case):
    """The timings, each with the step at all 16 places against the estimate grid."""
    if case.get("step_after", NONE) == NONE:
        return list(TIMINGS)
    return [timing[:4] + (timing[4] + k,) for timing in TIMINGS for k in range(16)]


def tolerance_case(name, case, freq_check=True):
    """Runs every timing, sets the tolerances with margin and writes the parameter file."""
    runs = []
    stimulus = None
    for timing in case_timings(case):
        stimulus, result, events = simulate(case, timing, stimulus)
        assert events["bin1"] == case["bin1"], (name, events["bin1"])
        if events["bin2"] is not None:
            assert events["bin2"] == case["bin2"], (name, events["bin2"])
        runs.append((timing, stimulus, result, events))

    # Tolerances from the steady-state error
    phase_max = 0
    freq_max = 0
    for _, stimulus, result, events in runs:
        phase, freq = errors(stimulus, result, events)
        mask = checked(result, events, 0)
        if events["step"] is not None:
            mask[events["settle_from"]:events["settle_from"] + 4096] = False
        phase_max = max(phase_max, int(phase[mask].max()))
        freq_max = max(freq_max, int(freq[mask].max()))
    phase_tol = ceil_to(1.5 * phase_max, 4096)
    freq_tol = max(1024, ceil_to(2 * freq_max, 256))

    # Settling after the step, from the first output that has seen it
    settle = 0
    early = 0
    if case.get("step_after", NONE) != NONE:
        longest = 0
        for _, stimulus, result, events in runs:
            phase, freq = errors(stimulus, result, events)
            start = events["settle_from"]
            over = np.nonzero((phase[start:start + 4096] > phase_tol) | (freq[start:start + 4096] > freq_tol))[0]
            longest = max(longest, int(over.max()) + 1 if len(over) else 0)
            early = max(early, int(phase[start:events["step"]].max()))
        settle = ceil_to(2 * longest, 64)

    # Final figures under the chosen tolerances
    worst_phase = worst_freq = 0
    arms = []
    for _, stimulus, result, events in runs:
        phase, freq = errors(stimulus, result, events)
        mask = checked(result, events, settle)
        worst_phase = max(worst_phase, int(phase[mask].max()))
        worst_freq = max(worst_freq, int(freq[mask].max()))
        arms.append(armed_from(result.lock) - events["tc1"])
    assert worst_phase <= phase_tol

    case = dict(case, phase_tol=phase_tol, settle=settle, freq_tol=freq_tol if freq_check else 0)
    write_param(name, case)
    print("%-13s bin %s, phase max %d (%.5f turn), tol %d (%.5f turn), freq max %d, tol %s, settle %d, armed tc1+%s"
          % (name, case["bin1"] if case.get("step_after", NONE) == NONE else "%d/%d" % (case["bin1"], case["bin2"]),
             worst_phase, worst_phase / 2 ** 24, phase_tol, phase_tol / 2 ** 24, worst_freq,
             case["freq_tol"] or "off", settle, "/".join(str(a) for a in sorted(set(arms)))))
    if settle:
        print("  %d runs; outputs between the first load after the step and the step reach a phase error of %d"
              % (len(runs), early))
    return case, runs


def alias_checked(result, events, timing):
    """Mask of the output sets that the testbench checks in an alias case.

    The checks stop at ws. When the bench sees the second acquisition done, its output is at set
    tc2 + poll delay - (D + 7), and the checks arm again once dout_lock has been high for ARM_SETS
    sets in a row from there."""
    end = events["end"]
    mask = np.zeros(end, dtype=bool)
    arm = armed_from(result.lock)
    seen = events["tc2"] + timing[4] - (fm.D0 + 7)
    rearm = armed_from(result.lock[seen:])
    if arm is None or rearm is None:
        return mask, None
    mask[arm:events["settle_from"]] = True
    mask[seen + rearm:] = True
    return mask & result.valid, seen + rearm


def alias_case(name, case):
    """A pilot that moves by more than 16 bins, which the tracker follows to an alias 32 bins away.

    Only the second acquisition brings the tracker back to the pilot, so the checks pause from ws
    until they arm again after that acquisition."""
    runs = []
    stimulus = None
    for timing in case_timings(case):
        stimulus, result, events = simulate(case, timing, stimulus)
        assert (events["bin1"], events["bin2"]) == (case["bin1"], case["bin2"]), (name, events["bin1"], events["bin2"])
        runs.append((timing, stimulus, result, events))

    phase_max = freq_max = 0
    rearms = []
    tails = []
    for timing, stimulus, result, events in runs:
        phase, freq = errors(stimulus, result, events)
        mask, rearm = alias_checked(result, events, timing)
        assert rearm is not None, name
        phase_max = max(phase_max, int(phase[mask].max()))
        freq_max = max(freq_max, int(freq[mask].max()))
        rearms.append(rearm - events["tc2"])
        tails.append(int(mask[rearm:].sum()))
    phase_tol = ceil_to(1.5 * phase_max, 4096)
    freq_tol = max(1024, ceil_to(2 * freq_max, 256))
    assert freq_tol < fm.BIN_STEP // 4 and min(tails) >= 1000

    case = dict(case, phase_tol=phase_tol, settle=NONE, freq_tol=freq_tol)
    write_param(name, case)
    print("%-13s bins %d/%d, phase max %d (%.5f turn), tol %d (%.5f turn), freq max %d, tol %d; checks armed again "
          "tc2+%d to tc2+%d, then %d to %d sets checked"
          % (name, case["bin1"], case["bin2"], phase_max, phase_max / 2 ** 24, phase_tol, phase_tol / 2 ** 24,
             freq_max, freq_tol, min(rearms), max(rearms), min(tails), max(tails)))

    # The same runs with F carried at every re-seed after a lock
    missed = []
    for timing, stimulus, _, _ in runs:
        _, result, events = simulate(case, timing, stimulus, carry_within_bin=False)
        _, freq = errors(stimulus, result, events)
        mask, _ = alias_checked(result, events, timing)
        missed.append(int(freq[mask].max()) if mask.any() else 0)
    missed = np.array(missed)
    print("  with F carried at every re-seed after a lock: frequency error over the tolerance in %d of %d runs, "
          "up to %.2f bins" % ((missed > freq_tol).sum(), len(runs), missed.max() / fm.BIN_STEP))
    return case, runs


def worst_without(case, runs, settle, **variant):
    """Largest checked phase error and frequency error when one part of the tracker is left out."""
    worst_phase = worst_freq = 0
    for timing, stimulus, _, _ in runs:
        _, result, events = simulate(case, timing, stimulus, **variant)
        phase, freq = errors(stimulus, result, events)
        mask = np.zeros(events["end"], dtype=bool)
        mask[events["tc1"] + 1024:] = True
        if events["step"] is not None:
            mask[events["settle_from"]:events["settle_from"] + settle] = False
        worst_phase = max(worst_phase, int(phase[mask].max()))
        worst_freq = max(worst_freq, int(freq[mask].max()))
    return worst_phase, worst_freq


# Acquisition cases

def high_byte(value):
    return (((value & 0xFFFF) >> 8) ^ 0x80) - 0x80


def signed_bin(index):
    return index - fm.FRAME if index >= 1024 else index


def bank_seven_index(address):
    """The sample that bank 7 holds at one address."""
    for n in (address << 3 | 3, address << 3 | 7):
        if fm.bank_of(n) == (7, address):
            return n


def fft_faulty(real, imag, cos_table, sin_table, fault, x_side):
    """The specification's FFT with one injected fault, to show that a case can fail."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    n_all = np.arange(fm.FRAME)
    for s in range(11):
        h = 1024 >> s
        upper = n_all[(n_all & h) == 0]
        lower = upper + h
        wc, ws = fm.twiddle((upper % h) << s, cos_table, sin_table)
        ar, ai = real[upper], imag[upper]
        br, bi = real[lower], imag[lower]
        # in stages 0 to 7 a B word of bank 7 is read from the address of its A word
        if fault == "bank" and h >= 8:
            wrong = np.array([fm.bank_of(n)[0] == 7 for n in lower])
            sibling = np.array([bank_seven_index(n >> 3) for n in upper])
            br = np.where(wrong, real[sibling], br)
            bi = np.where(wrong, imag[sibling], bi)
        dr = ar - br
        di = ai - bi
        # the X real sum reads bit 1 of B as 1
        if fault == "sum" and x_side:
            real[upper] = (ar + (br | 2)) >> 1
        else:
            real[upper] = (ar + br) >> 1
        imag[upper] = (ai + bi) >> 1
        real[lower] = (dr * wc + di * ws + (1 << 15)) >> 16
        # the imaginary product loses bit 10 of its upper partial sum di*wc[15:8] - dr*ws[15:8]
        upper_sum = di * high_byte(wc) - dr * high_byte(ws)
        loss = ((upper_sum >> 10) & 1) << 18 if fault == "product" else 0
        imag[lower] = (di * wc - dr * ws - loss + (1 << 15)) >> 16
    return real, imag


def faulty_peak(frame, fault, frames):
    cos, sin = fm.twiddle_table()
    xr, xi, yr, yi = frame
    xr, xi = fft_faulty(xr, xi, cos, sin, fault, True)
    yr, yi = fft_faulty(yr, yi, cos, sin, fault, False)
    power = ((xr * xr + xi * xi + yr * yr + yi * yi) >> 9)[fm.BITREV]
    return fm.peak_search(np.minimum(fm.MASK32, frames * power))


def tie_case(name, case):
    case = dict(DEFAULTS, noise=0, seed=1, sets=256, acq1_set=200, **case)
    stimulus = fm.Stimulus(case, 640)
    assert np.all(stimulus.raw == stimulus.raw[0])
    cos, sin = fm.twiddle_table()
    frames = case["avg_depth"] + 1
    peak, average = fm.acquire(stimulus, [0] * frames, cos, sin)
    order = np.argsort(-average, kind="stable")
    first, second = int(order[0]), int(order[1])
    assert average[first] == average[second] and first < second
    faults = [faulty_peak(fm.capture(stimulus, 0), fault, frames) for fault in ("sum", "product")]
    assert all(bin_ != peak for bin_ in faults)
    write_param(name, dict(case, bin1=peak))
    print("%-13s bins %d and %d tie at %d over %d frames; with the X sum fault the peak is %d, with the "
          "product fault %d" % (name, signed_bin(first), signed_bin(second), average[first], frames, faults[0], faults[1]))


def quad_case(name, case):
    """The same peak for all four capture phases, and a wrong one with the bank fault."""
    case = dict(DEFAULTS, noise=0, seed=1, sets=256, acq1_set=200, **case)
    stimulus = fm.Stimulus(case, 640)
    assert np.all(stimulus.raw[4:] == stimulus.raw[:-4])
    cos, sin = fm.twiddle_table()
    frames = case["avg_depth"] + 1
    peaks = set()
    margins = []
    faults = set()
    for phase in range(4):
        peak, average = fm.acquire(stimulus, [phase] * frames, cos, sin)
        order = np.sort(average)
        peaks.add(peak)
        margins.append(int(order[-1] - order[-2]))
        faults.add(faulty_peak(fm.capture(stimulus, phase), "bank", frames))
    assert len(peaks) == 1 and peak not in faults
    write_param(name, dict(case, bin1=peak))
    print("%-13s bin %d over %d frames, margin %s for the four capture phases; with the bank fault the peak is %s"
          % (name, peak, frames, "/".join(str(m) for m in margins), "/".join(str(f) for f in sorted(faults))))


def frames_at(stimulus, starts):
    """Frames captured at each set of starts, stacked along the first axis."""
    samples = stimulus.data.reshape(-1, 4)
    index = 4 * np.asarray(starts)[:, None] + np.arange(fm.FRAME)[None, :]
    frames = samples[index] << 7
    return [frames[..., k] for k in range(4)]


def single_frame_peaks(frames):
    """Peak bin and the winner's margin over the runner-up, for each frame of a stack."""
    cos, sin = fm.twiddle_table()
    xr, xi, yr, yi = frames
    xr, xi = fm.fft_dif(xr, xi, cos, sin)
    yr, yi = fm.fft_dif(yr, yi, cos, sin)
    power = ((xr * xr + xi * xi + yr * yr + yi * yi) >> 9)[:, fm.BITREV]
    ordered = np.sort(power, axis=1)
    return [fm.peak_search(row) for row in power], ordered[:, -1] - ordered[:, -2]


def with_stale_word(frames, stale):
    """The frames with sample 0 of X and Y replaced by one stale bank word."""
    faulty = [component.copy() for component in frames]
    for component, value in zip(faulty, stale):
        component[:, 0] = value
    return faulty


def near_tie_case(name, case):
    """A near tie over a wide range of capture sets, decided by sample 0 of the frame."""
    case = dict(DEFAULTS, noise=0, seed=1, sets=256, acq1_set=200, **case)
    assert case["avg_depth"] == 0
    starts = np.arange(case["acq1_set"], case["acq1_set"] + 1024)
    stimulus = fm.Stimulus(case, int(starts[-1]) + 600)
    frames = frames_at(stimulus, starts)
    peaks, margins = single_frame_peaks(frames)
    peak = peaks[0]
    assert set(peaks) == {peak}

    # The fault replaces sample 0 of every frame by a stale word, zero or random
    zero_peaks, _ = single_frame_peaks(with_stale_word(frames, (0, 0, 0, 0)))
    assert peak not in zero_peaks
    random = np.random.default_rng(1)
    moved = {}
    for limit in (4096, 32768):
        subset = [frame[::16] for frame in frames]
        count = 0
        for _ in range(8):
            stale = random.integers(-limit, limit, 4)
            count += sum(p != peak for p in single_frame_peaks(with_stale_word(subset, stale))[0])
        moved[limit] = (count, 8 * len(subset[0]))
    write_param(name, dict(case, bin1=peak))
    print("%-13s bin %d for capture sets %d to %d, margin %d to %d; with sample 0 of X and Y zero the peak is %s"
          % (name, peak, starts[0], starts[-1], margins.min(), margins.max(),
             "/".join(str(b) for b in sorted(set(zero_peaks)))))
    print("  random stale words move the peak in %d of %d frames up to 4,096 per component, %d of %d at full scale"
          % (moved[4096] + moved[32768]))


def step_case(name, case):
    """The step falls after the first capture and before the second under every timing."""
    case = dict(DEFAULTS, **case)
    cos, sin = fm.twiddle_table()
    results = set()
    for frame_cycles, capture_delay, _, start_delay, _ in TIMINGS:
        start = case["acq1_set"] + start_delay
        step = start + case["step_after"]
        captures = [start + capture_delay, start + capture_delay + frame_cycles]
        assert captures[0] + 512 <= step < captures[1]
        stimulus = fm.Stimulus(case, captures[-1] + 600, step_set=step)
        results.add(fm.acquire(stimulus, captures, cos, sin)[0])
        last_only = fm.acquire(stimulus, captures[-1:], cos, sin)[0]
    assert results == {case["bin1"]}
    write_param(name, case)
    print("%-13s bin %d from two frames; the last frame alone gives %d" % (name, case["bin1"], last_only))


# Case list

TRACK = dict(fx=bins(2.6), px=0x123456, ax=100, fy=bins(-200.4), py=0x345678, ay=60, noise=1,
             seed=0x1234567, sets=4000)

GAPS = dict(fx=bins(-1.85), px=0xABCDEF, ax=90, fy=bins(310.2), py=0x0F0F0F, ay=70, noise=1,
            seed=0x2468ACE1, sets=4000, gaps=(80 << 24) | (1000 << 12) | 37)

WORKLOAD = dict(fx=bins(8.27), px=0x123456, ax=100, fy=bins(-200.4), py=0x345678, ay=60, noise=1,
                seed=0x1234567, sets=4000, bin1=8, acq1_set=1000, avg_depth=1)

OFFSETS_P3 = dict(fx=bins(3.2), px=0x7A0000, ax=100, fy=bins(100.3), py=0x200000, ay=40, noise=1,
                  seed=0x0BADCAFE, sets=3000, bin1=3, acq1_set=1000, avg_depth=0)

OFFSETS_M501 = dict(fx=bins(-501.2), px=0x2A0000, ax=100, noise=1, seed=0x9E3779B9, sets=3000,
                    bin1=-501, acq1_set=1000, avg_depth=0)

REACQ = dict(fx=bins(10.1), fx2=bins(13.1), px=0x5A0000, ax=100, fy=bins(-300.7), py=0x100000, ay=60,
             noise=1, seed=0xC0FFEE11, sets=3000, bin1=10, acq1_set=1000, avg_depth=0, kp=1, kf=1,
             step_after=2000, acq2_after=1000, bin2=13)

FULLSCALE = dict(fx=bins(-13.84), px=0x000000, ax=127, fy=bins(-13.84), py=0x400000, ay=127, noise=1,
                 seed=0x5EED5EED, sets=3000, bin1=-14, acq1_set=1000, avg_depth=8)

# The pilot steps by 22 bins, and the tracker follows it to the alias 32 bins away. Without noise the
# lock on the alias holds until the second acquisition.
ALIAS_STEP = dict(fx=bins(-52.09), fx2=bins(-30.09), px=0x2B0000, ax=50, fy=bins(200.3), py=0x610000, ay=10,
                  noise=0, seed=0x3C6EF372, sets=3000, bin1=-52, acq1_set=1000, avg_depth=0, lock_tol=0x020000,
                  step_after=1000, acq2_after=6000, bin2=-30)

# The pilot is absent for 30,000 sets, with zero samples, and returns 19 bins lower. Where the return
# falls decides whether the tracker locks on the alias, and step_after puts it, in the bench with the
# default seed, at a place where it does.
ALIAS_ABSENT = dict(fx=bins(307.9), fx2=bins(288.9), px=0x4D0000, ax=50, noise=0, seed=0x6A09E667, sets=3000,
                    bin1=308, acq1_set=1000, avg_depth=0, step_after=1010, absent=30000, acq2_after=33000, bin2=289)

# Exact ties between the X and the Y tone, at multiples of 512 bins without noise. Every set then
# holds the same four samples, so a frame does not depend on the set at which its capture begins.
TIES = [
    ("tie_0", dict(fx=bins(0), px=0x81A000, ax=77, fy=bins(-512), py=0xBE9000, ay=77, avg_depth=0)),
    ("tie_1", dict(fx=bins(512), px=0x5B8000, ax=50, fy=bins(-512), py=0x9BC000, ay=50, avg_depth=0)),
    ("tie_2", dict(fx=bins(0), px=0x77B000, ax=95, fy=bins(-1024), py=0x9D9000, ay=95, avg_depth=2)),
    ("tie_3", dict(fx=bins(512), px=0x71F000, ax=85, fy=bins(-1024), py=0x8E0000, ay=85, avg_depth=1)),
]

# Tones at multiples of 128 bins repeat every four sets, so a frame has four possible contents.
QUAD = dict(fx=bins(-896), px=0xFCF000, ax=98, fy=bins(-256), py=0xC4A000, ay=98, avg_depth=1)

# X lies just off the half-bin point -150.5, so its two nearest bins share its power, and losing
# sample 0 takes almost nothing from them. Y sits on bin -512 and loses 2/2048 of its power with
# sample 0. Y wins by less than that share, for every capture set.
HALF_BIN = dict(fx=-301 * 4096 - 58, px=0x123456, ax=127, fy=bins(-512), py=0x654321, ay=82, avg_depth=0)

# Two frames: X and Y at bin +41, then X steps to bin -77 between the captures. A start while the
# acquisition runs, after AVG_DEPTH is written to 0, must leave the frame count at two.
STEP = dict(fx=bins(41), fx2=bins(-77), px=0x3C0000, ax=100, fy=bins(41), py=0x150000, ay=60, noise=1,
            seed=0x7F4A7C15, sets=256, bin1=41, acq1_set=200, avg_depth=1, step_after=600, acq2_after=100,
            bin2=41)


def main():
    started = time.time()
    os.makedirs(CASE_DIR, exist_ok=True)
    write_tables()

    bit_exact_case("track", TRACK)
    bit_exact_case("gaps", GAPS)

    workload, runs = tolerance_case("workload", dict(DEFAULTS, **WORKLOAD))
    phase, _ = worst_without(workload, runs, 0, mixer_phase_term=False)
    print("  without m(rj) in the load: phase error %d (%.3f turn)" % (phase, phase / 2 ** 24))

    tolerance_case("offsets_p3", dict(DEFAULTS, **OFFSETS_P3))

    # The re-seed keeps the total frequency, so the alias that the tracker followed before the
    # acquisition (-501 + 512 bins) stays in dout_freq. The frequency check is off for this case.
    m501, runs = tolerance_case("offsets_m501", dict(DEFAULTS, **OFFSETS_M501))
    _, freq = worst_without(m501, runs, 0)
    print("  dout_freq error after lock %d (%.1f bins)" % (freq, freq / fm.BIN_STEP))

    reacq, runs = tolerance_case("reacq", dict(DEFAULTS, **REACQ))
    phase, freq = worst_without(reacq, runs, reacq["settle"], reseed_correction=False)
    print("  without the re-seed correction: phase error %d (%.3f turn), frequency error %.2f bins"
          % (phase, phase / 2 ** 24, freq / fm.BIN_STEP))

    alias_case("alias_step", dict(DEFAULTS, **ALIAS_STEP))
    alias_case("alias_absent", dict(DEFAULTS, **ALIAS_ABSENT))

    fullscale, runs = tolerance_case("fullscale", dict(DEFAULTS, **FULLSCALE))
    cos, sin = fm.twiddle_table()
    wrapped = []
    for timing, stimulus, _, _ in runs:
        frame_cycles, capture_delay, _, start_delay, _ = timing
        captures, _ = fm.acquisition_schedule(fullscale["acq1_set"] + start_delay, fullscale["avg_depth"] + 1,
                                              frame_cycles, capture_delay)
        wrapped.append(fm.acquire(stimulus, captures, cos, sin, shift=0, saturate=False)[0])
    print("  without the >> 9 shift (32-bit wrap) the peak is bin %s" % wrapped)

    for name, case in TIES:
        tie_case(name, case)
    quad_case("quad", QUAD)
    near_tie_case("half_bin", HALF_BIN)
    step_case("step", STEP)

    print("done in %.1f s" % (time.time() - started))


if __name__ == "__main__":
    main()
