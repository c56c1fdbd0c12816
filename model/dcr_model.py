import numpy as np

WINDOW_WORDS = 1024
LINE_COUNT = 256
ALPHA = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
SOLVE_DIVISOR = 357908480
SUM_OF_LINES = 32640
ALL_ONES_36 = (1 << 36) - 1
ALL_ONES_64 = (1 << 64) - 1

# Nominal bank-busy time after a close, in DSP cycles, and the longest
# wait of a pass behind the other channel's pass and fit.
BUSY_RANGE = (5100, 6300)
PASS_WAIT = 600
PASS_WAIT_REACH = 700
RECORD_TAIL = 300


# INTEGER HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap64(value):
    return wrap(value, 64)


def tdiv(numerator, denominator):
    assert denominator > 0
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


def bitrev10(value):
    result = 0
    for bit in range(10):
        result |= ((value >> bit) & 1) << (9 - bit)
    return result


def bit_length(value):
    return int(value).bit_length()


def wrap_array(values, bits):
    values = np.asarray(values, dtype=np.int64)
    mask = (1 << bits) - 1
    values = values & mask
    return np.where(values >> (bits - 1) != 0, values - (1 << bits), values)


BITREV = np.array([bitrev10(k) for k in range(WINDOW_WORDS)], dtype=np.int64)


# TWIDDLE TABLE

def twiddle_table():
    index = np.arange(512)
    angle = 2.0 * np.pi * index / 2048.0
    cos_q = np.minimum(32767, np.floor(32768.0 * np.cos(angle) + 0.5)).astype(np.int64)
    sin_q = np.minimum(32767, np.floor(32768.0 * np.sin(angle) + 0.5)).astype(np.int64)
    return cos_q, sin_q


def table_words(table):
    cos_q, sin_q = table
    return [((int(s) & 0xFFFF) << 16) | (int(c) & 0xFFFF) for c, s in zip(cos_q, sin_q)]


def twiddle(table, t):
    """Factor (c, s) for index t (0 to 1,023); t may be an array."""
    cos_q, sin_q = table
    t = np.asarray(t, dtype=np.int64)
    low = t < 512
    base = np.where(low, t, t - 512)
    c = np.where(low, cos_q[base], -sin_q[base])
    s = np.where(low, sin_q[base], cos_q[base])
    return c, s


# FFT

def fft_stage_schedule(stage):
    span = 512 >> stage
    p = np.arange(512, dtype=np.int64)
    j = p % span
    upper = (p // span) * 2 * span + j
    lower = upper + span
    m = j << stage
    return upper, lower, 2 * m


def butterfly(ar, ai, br, bi, c, s):
    ur = ar + br
    ui = ai + bi
    vr = ar - br
    vi = ai - bi
    out_ar = (ur + 1) >> 1
    out_ai = (ui + 1) >> 1
    out_br = (vr * c + vi * s + (1 << 15)) >> 16
    out_bi = (vi * c - vr * s + (1 << 15)) >> 16
    return (wrap_array(out_ar, 16), wrap_array(out_ai, 16),
            wrap_array(out_br, 16), wrap_array(out_bi, 16))


def fft(real, imag, table):
    """In-place DIF transform of 1,024 bank words; returns arrays by address."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(10):
        upper, lower, t = fft_stage_schedule(stage)
        c, s = twiddle(table, t)
        ar, ai, br, bi = butterfly(real[upper], imag[upper], real[lower], imag[lower], c, s)
        real[upper] = ar
        imag[upper] = ai
        real[lower] = br
        imag[lower] = bi
    return real, imag


def fft_lines(real, imag, table):
    """Transform, then reorder so that index k holds line k."""
    out_real, out_imag = fft(real, imag, table)
    return out_real[BITREV], out_imag[BITREV]


# LINES AND SPLIT

def line_numbers(first, step):
    return first + (np.arange(LINE_COUNT, dtype=np.int64) << step)


def split(line_real, line_imag, k, table):
    q = (WINDOW_WORDS - k) % WINDOW_WORDS
    ar = line_real[k]
    ai = line_imag[k]
    br = line_real[q]
    bi = line_imag[q]
    c, s = twiddle(table, k)
    u = ar + br
    v = ai - bi
    p = ai + bi
    w = br - ar
    xr = (u * (1 << 15) + c * p + s * w + (1 << 15)) >> 16
    xi = (v * (1 << 15) + c * w - s * p + (1 << 15)) >> 16
    odd = (k & 1) == 1
    return np.where(odd, -xr, xr), np.where(odd, -xi, xi)


# CORDIC

def cordic_rotate(x, y, phi):
    x = np.array(x, dtype=np.int64)
    y = np.array(y, dtype=np.int64)
    phi = np.array(phi, dtype=np.int64)
    fold = (phi >= 16384) | (phi < -16384)
    x = np.where(fold, -x, x)
    y = np.where(fold, -y, y)
    z = np.where(fold, wrap_array(phi + 32768, 16), phi)
    for i, alpha in enumerate(ALPHA):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = (wrap_array(np.where(up, x - y_shift, x + y_shift), 21),
                wrap_array(np.where(up, y + x_shift, y - x_shift), 21))
        z = wrap_array(np.where(up, z - alpha, z + alpha), 17)
    return x, y


def cordic_vector(x, y):
    x = np.array(x, dtype=np.int64)
    y = np.array(y, dtype=np.int64)
    fold = x < 0
    x = np.where(fold, -x, x)
    y = np.where(fold, -y, y)
    z = np.where(fold, 32768, 0).astype(np.int64)
    for i, alpha in enumerate(ALPHA):
        down = y < 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = (wrap_array(np.where(down, x - y_shift, x + y_shift), 21),
                wrap_array(np.where(down, y + x_shift, y - x_shift), 21))
        z = wrap_array(np.where(down, z - alpha, z + alpha), 17)
    return z & 0xFFFF, x


def sat16(values):
    return np.clip(values, -32768, 32767)


# UNWRAPPING, SUMS AND SOLVE

def unwrap_sums(psi):
    psi = [int(v) for v in psi]
    unwrapped = wrap(psi[0], 16)
    sum0 = 0
    sum1 = 0
    for i in range(LINE_COUNT):
        if i:
            unwrapped = wrap(unwrapped + wrap(psi[i] - psi[i - 1], 16), 32)
        sum0 = wrap(sum0 + unwrapped, 48)
        sum1 = wrap(sum1 + i * unwrapped, 48)
    return sum0, sum1


def solve(sum0, sum1):
    numerator = wrap64(256 * sum1 - SUM_OF_LINES * sum0)
    slope = tdiv(wrap64(numerator * 256), SOLVE_DIVISOR)
    mean_phase = sum0 >> 8
    return slope, mean_phase


# PASSES

class ReferenceResult:
    def __init__(self, slope, phase, start, peak, locked, sum0, sum1, mean_phase):
        self.slope = slope                 # a_r
        self.phase = phase                 # b_r
        self.start = start
        self.peak = peak
        self.locked = locked
        self.sum0 = sum0
        self.sum1 = sum1
        self.mean_phase = mean_phase


def window_bank_words(samples, start):
    """Bank words of the window that begins at word time start."""
    even = samples[2 * start:2 * start + 2 * WINDOW_WORDS:2].astype(np.int64)
    odd = samples[2 * start + 1:2 * start + 2 * WINDOW_WORDS:2].astype(np.int64)
    return 2 * even, 2 * odd


def window_spectrum(samples, start, first, step, table):
    real, imag = window_bank_words(samples, start)
    line_real, line_imag = fft_lines(real, imag, table)
    k = line_numbers(first, step)
    return k, split(line_real, line_imag, k, table)


def reference_pass(samples, window, first, step, table):
    k, (xr, xi) = window_spectrum(samples, window.start, first, step, table)
    psi, _ = cordic_vector(xr, xi)
    sum0, sum1 = unwrap_sums(psi)
    slope, mean_phase = solve(sum0, sum1)
    phase = wrap(256 * mean_phase - ((slope * 255) >> 1), 32)
    return ReferenceResult(slope, phase, window.start, window.peak, window.locked,
                           sum0, sum1, mean_phase)


class Average:
    def __init__(self, length):
        self.length = length
        self.count = 0
        self.d0 = 0
        self.sum_real = np.zeros(LINE_COUNT, dtype=np.int64)
        self.sum_imag = np.zeros(LINE_COUNT, dtype=np.int64)

    def next_refresh(self, offset, restart=False):
        # An offset beyond the reach of the 10-bit delta means another
        # reference pairing, so the refresh starts a new average.
        drift = wrap(offset - self.d0, 32)
        moved = not -512 <= drift <= 511
        if restart or moved or self.count == 0 or self.count >= self.length:
            self.count = 1
            self.d0 = offset
            return True
        self.count += 1
        return False

    @property
    def shift(self):
        return bit_length(self.count - 1)


def measurement_pass(samples, window, reference, average, first, step, table, restart=False):
    k, (xr, xi) = window_spectrum(samples, window.start, first, step, table)
    offset = wrap(window.start - reference.start, 32)
    is_first = average.next_refresh(offset, restart)
    delta = wrap(offset - average.d0, 32)

    index = np.arange(LINE_COUNT, dtype=np.int64)
    base = [(reference.phase + reference.slope * int(i)) >> 8 for i in index]
    theta = wrap_array(np.array(base, dtype=np.int64) + wrap_array(64 * k * delta, 16), 16)
    rx, ry = cordic_rotate(xr, xi, wrap_array(-theta, 16))

    if is_first:
        average.sum_real = np.zeros(LINE_COUNT, dtype=np.int64)
        average.sum_imag = np.zeros(LINE_COUNT, dtype=np.int64)
    average.sum_real = wrap_array(average.sum_real + sat16(rx), 32)
    average.sum_imag = wrap_array(average.sum_imag + sat16(ry), 32)

    shift = average.shift
    psi, magnitude = cordic_vector(average.sum_real >> shift, average.sum_imag >> shift)
    history = [((int(m) >> 1) & 0xFFFF) << 16 | int(p) for m, p in zip(magnitude, psi)]
    sum0, sum1 = unwrap_sums(psi)
    slope, mean_phase = solve(sum0, sum1)
    return {
        "first": is_first,
        "count": average.count,
        "shift": shift,
        "d0": average.d0,
        "delta": delta,
        "slope": slope,
        "mean_phase": mean_phase,
        "sum0": sum0,
        "sum1": sum1,
        "history": history,
    }


# FIT AND RECORD

def fit(slope, mean_phase, first, step, peak_m, peak_r, d0):
    tau = wrap64(-(slope << (3 - step)))
    envelope_delay = wrap(2 * (peak_m - peak_r), 32)
    coarse = wrap64(d0 * (1 << 17) + tau)
    order_step = 27 - step
    m = wrap64(envelope_delay * (1 << 16) - coarse + (1 << (26 - step))) >> order_step
    coarse = wrap64(coarse + (m << order_step))
    kk = 2 * first + 255 * (1 << step)
    carrier = wrap(mean_phase - 32 * kk * d0, 16)
    order = wrap64(carrier * 4096 + kk * coarse + (1 << 27)) >> 28
    delay = tdiv(wrap64((order * (1 << 16) - carrier) * 4096), kk)
    return {
        "envelope_delay": envelope_delay,
        "tau": tau,
        "m": m,
        "coarse": coarse,
        "kk": kk,
        "carrier": carrier,
        "order": order,
        "delay": wrap64(delay),
    }


def pack_record(start_m, valid, first, half, sequence, envelope_delay, order, delay,
                mean_phase, slope):
    status = (1 if valid else 0) | (2 if first else 0) | (4 if half else 0)
    beat0 = ((start_m & 0xFFFFFFFF) << 32) | (status << 16) | (sequence & 0xFFFF)
    beat1 = ((envelope_delay & 0xFFFFFFFF) << 32) | (order & 0xFFFFFFFF)
    beat2 = delay & ALL_ONES_64
    beat3 = ((mean_phase & 0xFFFFFFFF) << 32) | (slope & 0xFFFFFFFF)
    return [beat0, beat1, beat2, beat3]


# STIMULUS

def noise_words(seed, count):
    state = seed & 0xFFFFFFFF
    values = np.empty(count, dtype=np.int64)
    for n in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values[n] = state
    return values


def stimulus(templates, bursts, words, seed, noise_shift):
    """Samples of channel 0 (measurement) and 1 (reference) as the testbench drives them."""
    sums = {0: np.zeros(2 * words, dtype=np.int64), 1: np.zeros(2 * words, dtype=np.int64)}
    for channel, start in bursts:
        if start >= words:
            continue
        length = min(2 * WINDOW_WORDS, 2 * (words - start))
        sums[channel][2 * start:2 * start + length] += templates[channel][:length]

    state = noise_words(seed, words)
    nibbles = [(state >> (4 * lane)) & 0xF for lane in range(4)]
    nibbles = [np.where(n >= 8, n - 16, n) << noise_shift for n in nibbles]
    sums[0][0::2] += nibbles[0]
    sums[0][1::2] += nibbles[1]
    sums[1][0::2] += nibbles[2]
    sums[1][1::2] += nibbles[3]
    return {channel: np.clip(values, -8192, 8191) for channel, values in sums.items()}


def envelope(samples):
    return np.abs(samples[0::2]) + np.abs(samples[1::2])


# CAPTURE AND SEQUENCING

class Window:
    def __init__(self, channel, start, offset, level, threshold):
        self.channel = channel
        self.start = start
        self.peak = start + offset
        self.level = level
        self.locked = level >= threshold
        self.close = start + WINDOW_WORDS - 1
        self.busy = None                   # (low, high) word of bank release


class Capture:
    """Search, wait and window of one channel over a whole run."""

    def __init__(self, channel, env, period, threshold):
        self.channel = channel
        self.env = env
        self.period = period
        self.threshold = threshold
        self.windows = []
        self.skipped = []
        self.searches = []
        self.position = 0
        self.target = None                 # predicted centerburst P
        self.done = False

    def search(self):
        begin = self.position
        end = begin + self.period
        if end > len(self.env):
            self.done = True
            return
        span = self.env[begin:end]
        offset = int(np.argmax(span))
        level = int(span[offset])
        self.searches.append((begin, begin + offset, level))
        self.position = end
        if level < self.threshold:
            return
        peak = begin + offset
        target = peak + self.period
        if target - 512 <= end - 1:
            target += self.period
        self.target = target

    def next_open(self):
        """Word time of the next window opening, or None while searching."""
        while self.target is None and not self.done:
            self.search()
        if self.done:
            return None
        return self.target - 512

    def open(self, bank_free):
        start = self.target - 512
        if not bank_free:
            self.skipped.append(start)
            self.target += self.period
            return None
        if start + WINDOW_WORDS > len(self.env):
            self.done = True
            return None
        span = self.env[start:start + WINDOW_WORDS]
        offset = int(np.argmax(span))
        window = Window(self.channel, start, offset, int(span[offset]), self.threshold)
        self.windows.append(window)
        self.position = start + WINDOW_WORDS
        self.target = window.peak + self.period if window.locked else None
        return window


class AmbiguousCase(Exception):
    pass


def busy_range(window, other_windows, rate):
    low = window.close + BUSY_RANGE[0] * rate
    high = window.close + BUSY_RANGE[1] * rate
    for other in other_windows:
        if window.close - PASS_WAIT_REACH * rate <= other.close <= window.close + 4 * rate:
            high = window.close + (BUSY_RANGE[1] + PASS_WAIT) * rate
    return low, high


def run_capture(env, period, threshold, rate):
    captures = {channel: Capture(channel, env[channel], period, threshold) for channel in (0, 1)}
    while True:
        pending = [(captures[c].next_open(), c) for c in (0, 1)]
        pending = [(word, c) for word, c in pending if word is not None]
        if not pending:
            break
        word, channel = min(pending)
        capture = captures[channel]
        other = captures[1 - channel]
        free = True
        if capture.windows:
            last = capture.windows[-1]
            last.busy = busy_range(last, other.windows, rate)
            if last.busy[0] <= word <= last.busy[1]:
                raise AmbiguousCase(
                    f"channel {channel} window at word {word} opens while the banks "
                    f"of the window at {last.start} may still be busy {last.busy}")
            free = word > last.busy[1]
        capture.open(free)
    return captures


def pair_reference(window_m, references, rate):
    paired = None
    for reference in references:
        if rate == 2 and reference.close == window_m.close + 1:
            raise AmbiguousCase(
                f"reference close {reference.close} may share a DSP cycle with the "
                f"measurement close {window_m.close}")
        if reference.close <= window_m.close:
            paired = reference
    return paired


class Config:
    def __init__(self, period=8000, first=256, step=0, avg_length=1, threshold=1024,
                 half_rate=0):
        self.period = period
        self.first = first
        self.step = step
        self.avg_length = avg_length
        self.threshold = threshold
        self.half_rate = half_rate

    @property
    def rate(self):
        return 2 if self.half_rate else 1


def run(config, samples, words):
    """Every record of a run of the given number of words, with the details."""
    table = twiddle_table()
    env = {channel: envelope(samples[channel][:2 * words]) for channel in (0, 1)}
    rate = config.rate
    captures = run_capture(env, config.period, config.threshold, rate)
    windows_m = captures[0].windows
    windows_r = captures[1].windows

    reference_results = {}
    for window in windows_r:
        reference_results[window.start] = reference_pass(
            samples[1], window, config.first, config.step, table)

    average = Average(config.avg_length)
    restart = False
    records = []
    details = []
    tail = (BUSY_RANGE[1] + PASS_WAIT + RECORD_TAIL) * rate
    for sequence, window in enumerate(windows_m):
        if window.close + tail > words:
            raise AmbiguousCase(
                f"record of the measurement window at {window.start} may not be "
                f"complete within the run of {words} words")
        paired = pair_reference(window, windows_r, rate)
        if paired is None:
            reference = ReferenceResult(0, 0, window.start, window.peak, False, 0, 0, 0)
        else:
            reference = reference_results[paired.start]
        result = measurement_pass(samples[0], window, reference, average,
                                  config.first, config.step, table, restart)
        solution = fit(result["slope"], result["mean_phase"], config.first, config.step,
                       window.peak, reference.peak, result["d0"])
        valid = window.locked and paired is not None and paired.locked
        # A refresh that is not valid ends its average.
        restart = not valid
        beats = pack_record(window.start, valid, result["first"], config.half_rate,
                            sequence, solution["envelope_delay"], solution["order"],
                            solution["delay"], result["mean_phase"], result["slope"])
        records.append(beats)
        details.append({"window": window, "reference": paired, "valid": valid,
                        "pass": result, "fit": solution, "ref_result": reference,
                        "history_base": 256 * (sequence % 2)})
    return {
        "records": records,
        "details": details,
        "captures": captures,
        "references": reference_results,
    }
