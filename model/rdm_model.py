"""Bit-accurate reference model of the ilmenau-rdm sample path, search and tracking loops."""

import math

MASK32 = 0xFFFF_FFFF
HALF_CHIP = 1 << 23
WINDOW = 575
PREAMBLE_SAMPLES = 512
HYPOTHESES = 256


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def sign_extend12(value):
    return wrap(value, 12)


def magnitude(a, b):
    a = abs(a)
    b = abs(b)
    return max(a, b) + (min(a, b) >> 1)


# Front end

def decimate(adc_samples, factor):
    """Integrate-and-dump of (i, q) ADC pairs, D = 0 acting as 1."""
    return front_end(adc_samples, factor)[0]


def front_end(adc_samples, factor, marks=()):
    """Decimated samples and the ring index that each marked ADC entry's sample takes.

    A marked entry drops the partial sum in progress and begins a new decimated sample, so window
    sample w of a slot is the sum of ADC entries mark + w * D .. mark + w * D + D - 1.
    """
    factor = factor or 1
    marks = set(marks)
    out = []
    mark_index = {}
    acc_i = acc_q = count = 0
    for entry, (i, q) in enumerate(adc_samples):
        if entry in marks:
            acc_i = acc_q = count = 0
            mark_index[entry] = len(out)
        acc_i += sign_extend12(i)
        acc_q += sign_extend12(q)
        count += 1
        if count == factor:
            out.append((wrap(acc_i, 16), wrap(acc_q, 16)))
            acc_i = acc_q = count = 0
    return out, mark_index


def pack_adc(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# PN code

def pn_sequence(seed, length):
    state = seed & 0x1FF
    if state == 0:
        state = 1
    chips = []
    for _ in range(length):
        chip = state & 1
        feedback = chip ^ ((state >> 4) & 1)
        state = (feedback << 8) | (state >> 1)
        chips.append(chip)
    return chips


def pn_code(seed):
    return pn_sequence(seed, 256)


# Search bin rotators

def mul_a(x):
    return x - (x >> 6)


def mul_b(x):
    return (x >> 1) + (x >> 2) + (x >> 4) + (x >> 6)


def mul_c(x):
    return (x >> 1) + (x >> 4)


def mul_d(x):
    return (x >> 3) + (x >> 4) + (x >> 7)


SECTOR_MULTIPLIERS = [(mul_a, mul_d), (mul_b, mul_c), (mul_c, mul_b), (mul_d, mul_a)]


def bin_derotate(x_i, x_q, theta):
    sector = (theta >> 28) & 0xF
    quadrant = sector >> 2
    cos_mul, sin_mul = SECTOR_MULTIPLIERS[sector & 3]

    # Quadrant swap and signs, as (multiplier, negative)
    if quadrant == 0:
        cos_coef, sin_coef = (cos_mul, False), (sin_mul, False)
    elif quadrant == 1:
        cos_coef, sin_coef = (sin_mul, True), (cos_mul, False)
    elif quadrant == 2:
        cos_coef, sin_coef = (cos_mul, True), (sin_mul, True)
    else:
        cos_coef, sin_coef = (sin_mul, False), (cos_mul, True)

    def apply(coef, x):
        mul, negative = coef
        result = mul(x)
        return -result if negative else result

    y_i = apply(cos_coef, x_i) + apply(sin_coef, x_q)
    y_q = apply(cos_coef, x_q) - apply(sin_coef, x_i)
    return wrap(y_i, 13), wrap(y_q, 13)


def bin_frequency(freq_est, bin_index):
    return (freq_est + (2 * bin_index - 3) * HALF_CHIP) & MASK32


def search(window, seed, freq_est):
    """Non-coherent sums of all 256 hypotheses over a 575-sample window of (i, q)."""
    code = pn_code(seed)
    x = [(i >> 4, q >> 4) for i, q in window[:WINDOW]]

    rotated = []
    for b in range(4):
        step = bin_frequency(freq_est, b)
        rotated.append([bin_derotate(x_i, x_q, (w * step) & MASK32) for w, (x_i, x_q) in enumerate(x)])

    sums = []
    for h in range(HYPOTHESES):
        offset = h >> 2
        samples = rotated[h & 3]
        total = 0
        acc_i = 0
        acc_q = 0
        for n in range(PREAMBLE_SAMPLES):
            y_i, y_q = samples[offset + n]
            if code[n >> 1]:
                acc_i -= y_i
                acc_q -= y_q
            else:
                acc_i += y_i
                acc_q += y_q
            acc_i = wrap(acc_i, 20)
            acc_q = wrap(acc_q, 20)
            if n % 128 == 127:
                total = (total + magnitude(acc_i, acc_q)) & 0x7F_FFFF
                acc_i = 0
                acc_q = 0
        sums.append(total)
    return sums


def peak(sums):
    best = 0
    for h, value in enumerate(sums):
        if value > sums[best]:
            best = h
    return best, sums[best]


def search_passes(lanes):
    return -(-HYPOTHESES // lanes)


# Carrier NCO and rotator

SINE_TABLE = [int(math.floor(511 * math.sin(math.pi / 2 * (k + 0.5) / 64) + 0.5)) for k in range(64)]


def nco_cos_sin(phase):
    p = (phase >> 24) & 0xFF
    quadrant = p >> 6
    k = p & 0x3F
    if quadrant == 0:
        return SINE_TABLE[63 - k], SINE_TABLE[k]
    if quadrant == 1:
        return -SINE_TABLE[k], SINE_TABLE[63 - k]
    if quadrant == 2:
        return -SINE_TABLE[63 - k], -SINE_TABLE[k]
    return SINE_TABLE[k], -SINE_TABLE[63 - k]


def nco_derotate(i, q, phase):
    c, s = nco_cos_sin(phase)
    r_i = sat16((i * c + q * s) >> 9)
    r_q = sat16((q * c - i * s) >> 9)
    return r_i, r_q


# Tracking loops

class LoopState:
    """Restored or checkpointed loop state of one slot, in the state SRAM field layout."""

    FIELDS = ("nco_phase", "f", "code_start", "code_rate", "lock_count", "locked", "acquired", "peak_hyp", "blocks")

    def __init__(self, **values):
        for name in self.FIELDS:
            setattr(self, name, values.get(name, 0))

    def copy(self):
        return LoopState(**{name: getattr(self, name) for name in self.FIELDS})

    def groups(self):
        g0 = (self.f << 32) | self.nco_phase
        g1 = (self.code_rate << 32) | self.code_start
        g2 = (self.blocks << 32) | (self.peak_hyp << 18) | (self.acquired << 17) | (self.locked << 16) | self.lock_count
        return g0, g1, g2

    @classmethod
    def from_groups(cls, g0, g1, g2):
        return cls(nco_phase=g0 & MASK32, f=g0 >> 32, code_start=g1 & MASK32, code_rate=g1 >> 32,
                   lock_count=g2 & 0xFFFF, locked=(g2 >> 16) & 1, acquired=(g2 >> 17) & 1,
                   peak_hyp=(g2 >> 18) & 0xFF, blocks=(g2 >> 32) & 0xFFFF)

    def __eq__(self, other):
        return all(getattr(self, name) == getattr(other, name) for name in self.FIELDS)

    def __repr__(self):
        return "LoopState(" + ", ".join(f"{name}=0x{getattr(self, name):x}" for name in self.FIELDS) + ")"


class Config:
    """Host-owned configuration group G3."""

    def __init__(self, pn_seed=1, slot_enable=1, search_enable=1, kp_c=0, ki_c=4, kd=8, kr=12):
        self.pn_seed = pn_seed
        self.slot_enable = slot_enable
        self.search_enable = search_enable
        self.kp_c = kp_c
        self.ki_c = ki_c
        self.kd = kd
        self.kr = kr

    def word(self):
        return (self.pn_seed | (self.slot_enable << 9) | (self.search_enable << 10) | (self.kp_c << 11)
                | (self.ki_c << 15) | (self.kd << 19) | (self.kr << 23))


def start_state(restored, peak_hyp=None, freq_est=None):
    """Loop state at window sample 0, after the search result has been applied if there was one."""
    state = restored.copy()
    if peak_hyp is not None:
        offset = peak_hyp >> 2
        bin_index = peak_hyp & 3
        state.code_start = (-offset * HALF_CHIP) & MASK32
        state.f = bin_frequency(freq_est, bin_index)
        state.acquired = 1
        state.peak_hyp = peak_hyp
    return state


def track(window, state, config, max_blocks=None, code_phases=None):
    """Runs the loops over window samples from sample 0 and returns the checkpoint after every block.

    code_phases, if given, receives the count of fed samples and the code NCO's phase after every block.
    """
    code = pn_code(config.pn_seed)
    state = state.copy()
    phase = state.nco_phase
    nco_freq = state.f
    code_phase = state.code_start
    block_quarter = code_phase >> 30
    e_i = e_q = p_i = p_q = l_i = l_q = 0
    checkpoints = []

    for count, (i, q) in enumerate(window, 1):
        r_i, r_q = nco_derotate(i, q, phase)
        phase = (phase + nco_freq) & MASK32

        early = code[((code_phase + HALF_CHIP) & MASK32) >> 24]
        prompt = code[code_phase >> 24]
        late = code[((code_phase - HALF_CHIP) & MASK32) >> 24]
        e_i, e_q = (e_i - r_i, e_q - r_q) if early else (e_i + r_i, e_q + r_q)
        p_i, p_q = (p_i - r_i, p_q - r_q) if prompt else (p_i + r_i, p_q + r_q)
        l_i, l_q = (l_i - r_i, l_q - r_q) if late else (l_i + r_i, l_q + r_q)
        e_i, e_q, p_i, p_q, l_i, l_q = (wrap(v, 24) for v in (e_i, e_q, p_i, p_q, l_i, l_q))

        next_phase = (code_phase + state.code_rate) & MASK32
        if (next_phase >> 30) == (block_quarter + 1) & 3:
            block_quarter = (block_quarter + 1) & 3
            carrier_error = p_q if p_i >= 0 else wrap(-p_q, 24)
            state.f = (state.f + (carrier_error >> config.ki_c)) & MASK32
            nco_freq = (state.f + (carrier_error >> config.kp_c)) & MASK32

            code_error = magnitude(e_i, e_q) - magnitude(l_i, l_q)
            correction = wrap(wrap(code_error << 8, 32) >> config.kd, 32)
            next_phase = (next_phase + correction) & MASK32
            if correction >= 0:
                block_quarter = next_phase >> 30
            # code_start stays the loop's own phase referred back to window sample 0 at the new rate
            rate_step = code_error >> config.kr
            state.code_start = (state.code_start + correction - count * rate_step) & MASK32
            state.code_rate = (state.code_rate + rate_step) & MASK32

            if abs(p_i) > 2 * abs(p_q):
                state.lock_count = min(state.lock_count + 1, 0xFFFF)
            else:
                state.lock_count = 0
            state.locked = int(state.lock_count >= 8)
            state.blocks = min(state.blocks + 1, 0xFFFF)
            e_i = e_q = p_i = p_q = l_i = l_q = 0

            state.nco_phase = phase
            checkpoints.append(state.copy())
            if code_phases is not None:
                code_phases.append((count & MASK32, next_phase))
            if max_blocks is not None and len(checkpoints) >= max_blocks:
                break
        code_phase = next_phase

    return checkpoints


# Signal source for test cases

class Xorshift:
    def __init__(self, seed):
        self.state = seed & MASK32 or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x

    def gauss(self):
        # Sum of four uniforms, unit variance
        total = sum((self.next() >> 8) / float(1 << 24) for _ in range(4))
        return (total - 2.0) * math.sqrt(3.0)


def adc_signal(count, factor, seed, code_offset, doppler, amplitude, noise, carrier_phase=0.0, noise_seed=1):
    """ADC (i, q) pairs carrying the repeated preamble code.

    code_offset is in half-chips at the decimated rate, doppler in cycles per decimated sample.
    """
    code = pn_code(seed)
    rng = Xorshift(noise_seed)
    samples = []
    for n in range(count):
        half_chip = n // factor - code_offset
        chip = code[(half_chip >> 1) % 256]
        level = -amplitude if chip else amplitude
        angle = 2.0 * math.pi * (doppler * n / factor) + carrier_phase
        i = level * math.cos(angle) + noise * rng.gauss()
        q = level * math.sin(angle) + noise * rng.gauss()
        i = max(-2048, min(2047, int(round(i))))
        q = max(-2048, min(2047, int(round(q))))
        samples.append((i & 0xFFF, q & 0xFFF))
    return samples


def random_adc(count, seed):
    rng = Xorshift(seed)
    return [(rng.next() & 0xFFF, (rng.next() >> 12) & 0xFFF) for _ in range(count)]
