# ============================================================================
# smc_model.py : Tenonel-SMC bit-exact reference model
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Formats and constants
# ----------------------------------------------------------------------------

# SYM_CODE: (L, N_cpb, N_hop, m)
FORMATS = {
    0: (16, 2, 2, 1),
    1: (64, 2, 8, 3),
    2: (512, 16, 8, 3),
    3: (4096, 128, 8, 3),
}

CODE_GENERATORS = {3: (0o2, 0o5), 7: (0o133, 0o171)}

LINE_BEATS = 16
MAX_FINGERS = 16
RECIP = [min(4095, 4096 // (b + 1)) for b in range(64)]


def parity(value):
    return bin(value).count("1") & 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Frame configuration
# ----------------------------------------------------------------------------

@dataclass
class Finger:
    delay: int = 0
    weight_i: int = 0
    weight_q: int = 0


@dataclass
class FrameConfig:
    sym_code: int = 0
    k7: bool = True
    repeats: int = 1
    secure_mask: int = 0
    n: int = 62
    seed: int = 0x7FFF
    z_shift: int = 0
    pctl: int = 128
    bin_shift: int = 0
    floor_init: int = 0
    scale_shift: int = 0
    num_bytes: int = 1
    codewords: int = 1
    k_last: int = 2
    fingers0: list = field(default_factory=lambda: [Finger() for _ in range(MAX_FINGERS)])
    fingers1: list = field(default_factory=lambda: [Finger() for _ in range(MAX_FINGERS)])

    @property
    def constraint(self):
        return 7 if self.k7 else 3

    @property
    def fmt(self):
        return FORMATS[self.sym_code]

    def fingers(self, chain):
        return self.fingers1 if chain else self.fingers0

    def registers(self):
        """FORMAT, BLOCK, SEED, RAKE, NOISE, CODE, FINGER0[0..15], FINGER1[0..15]."""
        words = [
            (self.sym_code & 3) | (int(self.k7) << 4) | (((self.repeats - 1) & 7) << 8)
            | ((self.secure_mask & 0xFF) << 16),
            (self.n - 1) & 0xFFF,
            self.seed & 0x7FFF,
            self.z_shift & 0xF,
            (self.pctl & 0xFF) | ((self.bin_shift & 0xF) << 8)
            | ((self.floor_init & 0x3F) << 16) | ((self.scale_shift & 0x1F) << 24),
            (self.num_bytes & 0x1FF) | ((self.codewords & 0xF) << 16) | ((self.k_last & 0x3F) << 24),
        ]
        for chain in (0, 1):
            for finger in self.fingers(chain):
                words.append((finger.delay & 0x3F) | ((finger.weight_i & 0x3F) << 8)
                             | ((finger.weight_q & 0x3F) << 16))
        return words


# rake table after a core reset
RESET_TABLE = FrameConfig()


def code_layout(num_bytes, constraint):
    """S, C, K_LAST and the smallest N for a payload (specification, Section 2.4)."""
    symbols = -(-8 * num_bytes // 6)
    codewords = -(-symbols // 55)
    k_last = symbols - 55 * (codewords - 1)
    n_min = 6 * (symbols + 8 * codewords) + constraint - 1
    return symbols, codewords, k_last, n_min


# ----------------------------------------------------------------------------
# GF(64) and RS(63,55)
# ----------------------------------------------------------------------------

GF_EXP = [0] * 126
GF_LOG = [0] * 64
_value = 1
for _power in range(63):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x40:
        _value ^= 0x43
for _power in range(63, 126):
    GF_EXP[_power] = GF_EXP[_power - 63]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 63]


def gf_pow(power):
    return GF_EXP[power % 63]


def _generator():
    poly = [1]
    for root in range(1, 9):
        # multiply by (x + alpha^root), highest degree first
        nxt = poly + [0]
        for i, coef in enumerate(poly):
            nxt[i + 1] ^= gf_mul(coef, gf_pow(root))
        poly = nxt
    return poly


RS_GENERATOR = _generator()


def rs_encode(info):
    """Parity symbols of info symbols m_0 .. m_(k-1), highest degree first."""
    remainder = [0] * 8
    for symbol in info:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(8):
                remainder[i] ^= gf_mul(feedback, RS_GENERATOR[i + 1])
    return remainder


def rs_syndromes(word):
    """S_1 .. S_8 of a received word, first symbol the highest degree."""
    result = []
    for j in range(1, 9):
        acc = 0
        root = gf_pow(j)
        for symbol in word:
            acc = gf_mul(acc, root) ^ symbol
        result.append(acc)
    return result


def _poly_eval(poly, x):
    """Evaluate a polynomial given lowest degree first."""
    acc = 0
    for coef in reversed(poly):
        acc = gf_mul(acc, x) ^ coef
    return acc


def rs_decode(word):
    """Bounded-distance decode of radius 4.

    Returns (corrected word, symbols corrected, ok). An uncorrectable word
    comes back unchanged with ok False.
    """
    n = len(word)
    synd = rs_syndromes(word)
    if not any(synd):
        return list(word), 0, True

    # Berlekamp-Massey, polynomials lowest degree first
    locator = [1] + [0] * 8
    previous = [1] + [0] * 8
    length = 0
    shift = 1
    last_disc = 1
    for step in range(8):
        disc = synd[step]
        for i in range(1, length + 1):
            disc ^= gf_mul(locator[i], synd[step - i])
        if disc == 0:
            shift += 1
            continue
        scale = gf_div(disc, last_disc)
        updated = list(locator)
        for i in range(9 - shift):
            updated[i + shift] ^= gf_mul(scale, previous[i])
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            last_disc = disc
            shift = 1
        else:
            shift += 1
        locator = updated

    degree = max(i for i, coef in enumerate(locator) if coef)
    if length > 4 or degree != length:
        return list(word), 0, False

    # Chien search over the sent positions; position p is the coefficient of x^p
    positions = []
    for p in range(63):
        if _poly_eval(locator, gf_pow(-p)) == 0:
            positions.append(p)
    if len(positions) != length or any(p >= n for p in positions):
        return list(word), 0, False

    # Forney with first root alpha^1
    omega = [0] * 8
    for i in range(8):
        for j in range(0, i + 1):
            if j < len(locator):
                omega[i] ^= gf_mul(locator[j], synd[i - j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = list(word)
    count = 0
    for p in positions:
        x_inv = gf_pow(-p)
        value = gf_div(_poly_eval(omega, x_inv), _poly_eval(derivative, x_inv))
        if value:
            corrected[n - 1 - p] ^= value
            count += 1
    assert not any(rs_syndromes(corrected))
    return corrected, count, True


# ----------------------------------------------------------------------------
# Payload coding
# ----------------------------------------------------------------------------

def bytes_to_symbols(payload):
    bits = []
    for byte in payload:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    while len(bits) % 6:
        bits.append(0)
    return [int("".join(map(str, bits[i:i + 6])), 2) for i in range(0, len(bits), 6)]


def symbols_to_bytes(symbols, num_bytes):
    bits = []
    for symbol in symbols:
        bits.extend((symbol >> (5 - i)) & 1 for i in range(6))
    result = []
    for i in range(num_bytes):
        chunk = bits[8 * i:8 * i + 8]
        result.append(int("".join(map(str, chunk)), 2))
    return result


def rs_layout_words(symbols, codewords, k_last):
    """Split info symbols into codewords of 55, the last with k_last."""
    words = []
    for index in range(codewords):
        k = k_last if index == codewords - 1 else 55
        words.append(symbols[55 * index:55 * index + k])
    return words


def encode_block(payload, cfg, symbol_errors=None, short=False):
    """Info bits of the convolutional encoder for one block.

    symbol_errors maps (codeword, position) to an XOR value applied to the
    coded RS symbol before the convolutional code, so that the decoded bits
    carry chosen symbol errors. A short block, whose N breaks the rule of
    the specification, Section 2.4, is cut after N bits.
    """
    symbols = bytes_to_symbols(payload)
    words = rs_layout_words(symbols, cfg.codewords, cfg.k_last)
    coded = []
    for index, info in enumerate(words):
        word = list(info) + rs_encode(info)
        if symbol_errors:
            for (cw, position), value in symbol_errors.items():
                if cw == index:
                    word[position] ^= value
        coded.extend(word)
    bits = []
    for symbol in coded:
        bits.extend((symbol >> (5 - i)) & 1 for i in range(6))
    if len(bits) + cfg.constraint - 1 > cfg.n and not short:
        raise ValueError("block too short for the payload")
    bits.extend([0] * (cfg.n - len(bits)))
    return bits[:cfg.n]


def conv_encode(bits, constraint):
    g0_poly, g1_poly = CODE_GENERATORS[constraint]
    state = 0
    pairs = []
    for u in bits:
        reg = (u << (constraint - 1)) | state
        pairs.append((parity(reg & g0_poly), parity(reg & g1_poly)))
        state = reg >> 1
    return pairs


# ----------------------------------------------------------------------------
# Scrambler and symbol layout
# ----------------------------------------------------------------------------

def scrambler(seed, count):
    """s[0] .. s[count-1], with SEED bit i as s[-1-i]."""
    history = [(seed >> (14 - i)) & 1 for i in range(15)]   # s[-15] .. s[-1]
    out = np.zeros(count, dtype=np.int64)
    for n in range(count):
        bit = history[-14] ^ history[-15]
        out[n] = bit
        history.append(bit)
        history.pop(0)
    return out


def symbol_layout(cfg, frame_ks):
    """Hop, polarity bits and underrun flags of every symbol of a frame.

    frame_ks is (valid per payload beat, bits per payload chip). Returns
    hop[k], polarity[k, p, j] and underrun[k].
    """
    length, cpb, _, m = cfg.fmt
    count = cfg.repeats * cfg.n
    beats_per_symbol = length // 4
    # the hop of L=64 reads m=3 outputs, one past the symbol's own N_cpb=2
    scr = scrambler(cfg.seed, count * cpb + m)
    hop = np.zeros(count, dtype=np.int64)
    polarity = np.zeros((count, 2, cpb), dtype=np.int64)
    underrun = np.zeros(count, dtype=bool)
    weights = 1 << np.arange(m)
    ks_valid, ks_bits = frame_ks
    for k in range(count):
        repeat = k // cfg.n
        if (cfg.secure_mask >> repeat) & 1:
            first_beat = k * beats_per_symbol
            chip_base = k * length
            bits = ks_bits[chip_base:chip_base + length].copy()
            valid = ks_valid[first_beat:first_beat + beats_per_symbol]
            bits &= np.repeat(valid, 4)
            h = int(np.dot(bits[:m], weights))
            hop[k] = h
            missing = not valid[0]
            for p in range(2):
                start = p * length // 2 + h * cpb
                polarity[k, p] = bits[start:start + cpb]
                missing |= not valid[start // 4:(start + cpb - 1) // 4 + 1].all()
            underrun[k] = missing
        else:
            hop[k] = int(np.dot(scr[k * cpb:k * cpb + m], weights))
            polarity[k, 0] = scr[k * cpb:(k + 1) * cpb]
            polarity[k, 1] = scr[k * cpb:(k + 1) * cpb]
    return hop, polarity, underrun


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

def modulate(pairs, cfg, rng, invert=None):
    """Chips of one frame and the keystream that goes with them.

    Returns chips (R*N*L, values -1, 0, +1), keystream bits per chip and the
    keystream valid flag per beat. invert(k) selects symbols sent with both
    coded bits inverted, for repeats of opposite sign.
    """
    length, cpb, _, m = cfg.fmt
    count = cfg.repeats * cfg.n
    ks_bits = rng.integers(0, 2, size=count * length).astype(np.int64)
    ks_valid = rng.integers(0, 2, size=count * length // 4).astype(np.int64)
    for k in range(count):
        if (cfg.secure_mask >> (k // cfg.n)) & 1:
            ks_valid[k * length // 4:(k + 1) * length // 4] = 1
    hop, polarity, _ = symbol_layout(cfg, (ks_valid, ks_bits))
    chips = np.zeros(count * length, dtype=np.int64)
    for k in range(count):
        g0, g1 = pairs[k % cfg.n]
        if invert is not None and invert(k):
            g0 ^= 1
            g1 ^= 1
        start = k * length + g0 * length // 2 + hop[k] * cpb
        chips[start:start + cpb] = (1 - 2 * g1) * (1 - 2 * polarity[k, g0])
    return chips, ks_bits, ks_valid


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

@dataclass
class Channel:
    taps: list            # (delay, complex gain) per path
    noise: float          # noise standard deviation per part, in LSB
    amplitude: float      # chip amplitude of a unit gain path, in LSB


def propagate(chips, channel):
    """Noiseless complex signal of one chain, in LSB."""
    signal = np.zeros(len(chips), dtype=np.complex128)
    for delay, gain in channel.taps:
        signal[delay:] += gain * chips[:len(chips) - delay]
    return signal * channel.amplitude


def quantize(signal, noise, rng):
    """Add noise and round to 8-bit two's complement I and Q."""
    signal = signal + noise * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    re = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    im = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return re, im


def finger_table(channel, delays):
    """Fingers at the given delays, weights quantized from the channel gains."""
    gains = dict(channel.taps)
    peak = max(abs(g) for _, g in channel.taps)
    fingers = []
    for delay in delays:
        gain = gains.get(delay, 0) / peak
        wi = int(np.clip(np.round(31 * gain.real), -32, 31)) if gain else 0
        wq = int(np.clip(np.round(31 * gain.imag), -32, 31)) if gain else 0
        if wi == 0 and wq == 0 and gain:
            wi = 1
        fingers.append(Finger(delay, wi & 0x3F, wq & 0x3F))
    while len(fingers) < MAX_FINGERS:
        fingers.append(Finger())
    return fingers


# ----------------------------------------------------------------------------
# Beat stream
# ----------------------------------------------------------------------------

@dataclass
class Stream:
    """Valid beats in arrival order. Chips are indexed 4 * beat + lane."""
    rx_i: list            # per chain, int array per chip
    rx_q: list
    start: np.ndarray     # per beat
    ks_valid: np.ndarray  # per beat
    ks_bits: np.ndarray   # per chip

    @property
    def beats(self):
        return len(self.start)


# ----------------------------------------------------------------------------
# Receiver: rake and metrics (Section 4)
# ----------------------------------------------------------------------------

def rake_sums(stream, chain, first_beat, cfg, hop, polarity, table=None):
    """ZI and ZQ of both halves of every symbol of a frame, before the shift.

    table is the configuration whose finger table the rake holds, when it
    is not the frame's own.
    """
    length, cpb, _, _ = cfg.fmt
    count = cfg.repeats * cfg.n
    base = 4 * first_beat
    k = np.arange(count)[:, None, None]
    p = np.arange(2)[None, :, None]
    j = np.arange(cpb)[None, None, :]
    index = base + k * length + p * (length // 2) + hop[:, None, None] * cpb + j
    sign = 1 - 2 * polarity
    z_i = np.zeros((count, 2), dtype=np.int64)
    z_q = np.zeros((count, 2), dtype=np.int64)
    rx_i = stream.rx_i[chain]
    rx_q = stream.rx_q[chain]
    for finger in (table or cfg).fingers(chain):
        wi = to_signed(finger.weight_i, 6)
        wq = to_signed(finger.weight_q, 6)
        if wi == 0 and wq == 0:
            continue
        a_i = (sign * rx_i[index + finger.delay]).sum(axis=2)
        a_q = (sign * rx_q[index + finger.delay]).sum(axis=2)
        z_i += wi * a_i + wq * a_q
        z_q += wi * a_q - wq * a_i
    return z_i, z_q


def rake_metrics(z_i, z_q, z_shift):
    """M_sys, M_par and E_off of every symbol."""
    count = len(z_i)
    zi = np.clip(z_i >> z_shift, -511, 511)
    zq = np.clip(z_q >> z_shift, -511, 511)
    energy = zi * zi + zq * zq
    decided = (energy[:, 1] > energy[:, 0]).astype(np.int64)
    m_sys = energy[:, 0] - energy[:, 1]
    zi_q = zi[np.arange(count), decided]
    m_par = zi_q * np.abs(zi_q)
    e_off = energy[np.arange(count), 1 - decided]
    return m_sys, m_par, e_off


# ----------------------------------------------------------------------------
# Receiver: noise floor and scaling (Section 5)
# ----------------------------------------------------------------------------

def noise_floors(e_off, cfg):
    """Floor before each symbol (the one that scales it) and after the last."""
    hist = [0] * 64
    window = []
    n = 0
    floor = cfg.floor_init
    before = np.zeros(len(e_off), dtype=np.int64)
    for k, energy in enumerate(e_off):
        before[k] = floor
        sample = min(63, int(energy) >> cfg.bin_shift)
        if n == 256:
            hist[window[k - 256]] -= 1
        else:
            n += 1
        hist[sample] += 1
        window.append(sample)
        rank = (cfg.pctl * n) >> 8
        total = 0
        for b in range(64):
            total += hist[b]
            if total > rank:
                floor = b
                break
    return before, floor


def scale_llr(metric, floors, shift):
    recip = np.array(RECIP, dtype=np.int64)[floors]
    return np.clip((metric * recip) >> shift, -7, 7)


# ----------------------------------------------------------------------------
# Receiver: Viterbi decoder (Section 7)
# ----------------------------------------------------------------------------

def viterbi(sums_sys, sums_par, constraint):
    """Decoded bits of a block, with the traceback schedule of Section 7.2."""
    g0_poly, g1_poly = CODE_GENERATORS[constraint]
    states = 1 << (constraint - 1)
    mask = states - 1
    steps = len(sums_sys)
    x = np.arange(states)
    u = x >> (constraint - 2)
    pred0 = (x << 1) & mask
    pred1 = pred0 | 1
    reg0 = (u << (constraint - 1)) | pred0
    reg1 = (u << (constraint - 1)) | pred1
    par = np.vectorize(parity)
    c0_a, c1_a = par(reg0 & g0_poly), par(reg0 & g1_poly)
    c0_b, c1_b = par(reg1 & g0_poly), par(reg1 & g1_poly)

    metric = np.full(states, (-1024) & 0x3FFF, dtype=np.int64)
    metric[0] = 0
    decisions = np.zeros((steps, states), dtype=np.int64)
    for t in range(steps):
        ls = int(sums_sys[t])
        lp = int(sums_par[t])
        bm_a = np.where(c0_a, -ls, ls) + np.where(c1_a, -lp, lp)
        bm_b = np.where(c0_b, -ls, ls) + np.where(c1_b, -lp, lp)
        m_a = (metric[pred0] + bm_a) & 0x3FFF
        m_b = (metric[pred1] + bm_b) & 0x3FFF
        diff = (m_b - m_a) & 0x3FFF
        diff = np.where(diff >= 8192, diff - 16384, diff)
        choose = diff > 0
        decisions[t] = choose
        metric = np.where(choose, m_b, m_a)

    bits = np.full(steps, -1, dtype=np.int64)

    def trace(end, first_kept, skip):
        state = 0
        e = end
        taken = 0
        while e >= first_kept:
            if taken >= skip:
                bits[e] = (state >> (constraint - 2)) & 1
            state = ((state << 1) & mask) | int(decisions[e, state])
            e -= 1
            taken += 1

    given = 0
    i = 0
    while 64 * i + 63 < steps - 1:
        end = 64 * i + 63
        low = max(0, 64 * i - 48)
        trace(end, low, 48)
        given = 64 * i + 16
        i += 1
    trace(steps - 1, given, 0)
    assert (bits >= 0).all()
    return bits


# ----------------------------------------------------------------------------
# Receiver: one frame
# ----------------------------------------------------------------------------

@dataclass
class FrameResult:
    output: list          # (data, last, error) per byte
    ks_underruns: int = 0
    rs_corrected: int = 0
    rs_failed: int = 0
    floors: tuple = (0, 0)
    sums: tuple = None
    bits: np.ndarray = None
    llr_max: int = 0


def frame_keystream(stream, first_beat, cfg):
    length = cfg.fmt[0]
    beats = cfg.repeats * cfg.n * length // 4
    valid = stream.ks_valid[first_beat:first_beat + beats].astype(np.int64)
    bits = stream.ks_bits[4 * first_beat:4 * (first_beat + beats)].astype(np.int64)
    return valid, bits


def receive_frame(stream, first_beat, cfg, dropped=False, table=None):
    """Bytes and counter events of one accepted frame."""
    # The drop depends on the decoder's progress, so the case marks the frame.
    if dropped:
        return FrameResult(output=[(0, 1, 1)])
    payload_beats = cfg.repeats * cfg.n * cfg.fmt[0] // 4
    if first_beat + payload_beats + LINE_BEATS > stream.beats:
        raise ValueError("frame tail missing from the stream")

    hop, polarity, underrun = symbol_layout(cfg, frame_keystream(stream, first_beat, cfg))
    llr_sys = np.zeros(cfg.repeats * cfg.n, dtype=np.int64)
    llr_par = np.zeros(cfg.repeats * cfg.n, dtype=np.int64)
    floors_end = []
    for chain in (0, 1):
        z_i, z_q = rake_sums(stream, chain, first_beat, cfg, hop, polarity, table)
        m_sys, m_par, e_off = rake_metrics(z_i, z_q, cfg.z_shift)
        before, last = noise_floors(e_off, cfg)
        llr_sys += scale_llr(m_sys, before, cfg.scale_shift)
        llr_par += scale_llr(m_par, before, cfg.scale_shift)
        floors_end.append(last)

    sums_sys = llr_sys.reshape(cfg.repeats, cfg.n).sum(axis=0)
    sums_par = llr_par.reshape(cfg.repeats, cfg.n).sum(axis=0)
    bits = viterbi(sums_sys, sums_par, cfg.constraint)

    # A block shorter than its codewords reads zeros past step N, which is
    # what the RS intake makes up after the last bit.
    info = []
    corrected = 0
    failed = 0
    position = 0
    padded = np.concatenate([bits, np.zeros(6 * 63 * cfg.codewords, dtype=np.int64)])
    for index in range(cfg.codewords):
        k = cfg.k_last if index == cfg.codewords - 1 else 55
        word = []
        for _ in range(k + 8):
            chunk = padded[position:position + 6]
            word.append(int("".join(str(int(b)) for b in chunk), 2))
            position += 6
        fixed, count, ok = rs_decode(word)
        if ok:
            corrected += count
        else:
            failed += 1
        info.extend(fixed[:k])

    data = symbols_to_bytes(info, cfg.num_bytes)
    error = int(failed > 0 or bool(underrun.any()))
    output = [(byte, 0, 0) for byte in data]
    output[-1] = (data[-1], 1, error)
    return FrameResult(output=output, ks_underruns=int(underrun.sum()), rs_corrected=corrected,
                       rs_failed=failed, floors=tuple(floors_end), sums=(sums_sys, sums_par),
                       bits=bits, llr_max=int(max(np.abs(sums_sys).max(), np.abs(sums_par).max())))


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------

@dataclass
class FrameSpec:
    cfg: FrameConfig
    payload: list
    gap_beats: int = 0            # idle valid beats before the frame
    tail_beats: int = 0           # idle valid beats after the payload
    accepted: bool = True         # False: sent while the receiver is not armed
    dropped: bool = False         # dropped by overflow
    lost: bool = False            # cut by a core reset before its bytes
    cut: bool = False             # decoding stopped by a core reset, after some of its bytes
    symbol_errors: dict = None
    short: bool = False           # N below the coded bits plus K - 1
    invert: object = None
    ks_holes: list = None         # (symbol, beat in symbol or -1 for the half-1 window) without ks_valid
    extra_starts: list = None     # payload beats that also carry rx_start
    channels: list = None         # own channels of the frame's chips
    interference: list = None     # (symbol, symbols, sigma) of strong noise
    blank: list = None            # (symbol, symbols) sent as zero chips
    table: FrameConfig = None     # finger table in the rake when the copy is not made
    first_beat: int = 0
    beats: int = 0
    result: FrameResult = None


def _idle(rng, beats):
    return (np.zeros(4 * beats, dtype=np.int64), rng.integers(0, 2, size=4 * beats),
            rng.integers(0, 2, size=beats), np.zeros(beats, dtype=np.int64))


def build_stream(frames, channels, rng):
    """Chips of all frames back to back, one channel per chain.

    A frame may bring its own channels, which then carry its payload chips;
    the noise of the first channel set is added over the whole stream.
    """
    pieces = []
    owners = []
    beat = 0
    for number, spec in enumerate(frames):
        if spec.gap_beats:
            pieces.append(_idle(rng, spec.gap_beats))
            owners.append(None)
            beat += spec.gap_beats
        bits = encode_block(spec.payload, spec.cfg, spec.symbol_errors, spec.short)
        pairs = conv_encode(bits, spec.cfg.constraint)
        chips, ks_bits, ks_valid = modulate(pairs, spec.cfg, rng, spec.invert)
        length, cpb, _, m = spec.cfg.fmt
        for symbol, count in spec.blank or []:
            chips[symbol * length:(symbol + count) * length] = 0
        beats_per_symbol = length // 4
        for symbol, offset in spec.ks_holes or []:
            if offset < 0:
                # first beat of the half-1 burst window
                hop = int(np.dot(ks_bits[symbol * length:symbol * length + m], 1 << np.arange(m)))
                offset = (length // 2 + hop * cpb) // 4
            ks_valid[symbol * beats_per_symbol + offset] = 0
        start = np.zeros(len(chips) // 4, dtype=np.int64)
        start[0] = 1
        for extra in spec.extra_starts or []:
            start[extra] = 1
        spec.first_beat = beat
        pieces.append((chips, ks_bits, ks_valid, start))
        owners.append(number)
        beat += len(start)
        if spec.tail_beats:
            pieces.append(_idle(rng, spec.tail_beats))
            owners.append(None)
            beat += spec.tail_beats
        spec.beats = beat - spec.first_beat

    total = 4 * beat
    rx_i = []
    rx_q = []
    for chain in (0, 1):
        signal = np.zeros(total, dtype=np.complex128)
        offset = 0
        for piece, owner in zip(pieces, owners):
            chips = piece[0]
            if owner is not None and chips.any():
                channel = (frames[owner].channels or channels)[chain]
                placed = np.zeros(total, dtype=np.int64)
                placed[offset:offset + len(chips)] = chips
                signal += propagate(placed, channel)
            offset += len(chips)
        extra = np.zeros(total)
        for piece, owner in zip(pieces, owners):
            if owner is None:
                continue
            spec = frames[owner]
            length = spec.cfg.fmt[0]
            for symbol, count, sigma in spec.interference or []:
                low = 4 * spec.first_beat + symbol * length
                extra[low:low + count * length] = sigma
        signal += extra * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
        re, im = quantize(signal, channels[chain].noise, rng)
        # 64 extra chips keep the last finger reads inside the arrays
        rx_i.append(np.concatenate([re, np.zeros(64, dtype=np.int64)]))
        rx_q.append(np.concatenate([im, np.zeros(64, dtype=np.int64)]))
    return Stream(rx_i=rx_i, rx_q=rx_q, start=np.concatenate([p[3] for p in pieces]),
                  ks_valid=np.concatenate([p[2] for p in pieces]),
                  ks_bits=np.concatenate([p[1] for p in pieces]))


def receive(stream, frames):
    """Receiver model over every frame of a stream."""
    for spec in frames:
        if not spec.accepted or spec.lost:
            spec.result = FrameResult(output=[])
        else:
            spec.result = receive_frame(stream, spec.first_beat, spec.cfg, spec.dropped, spec.table)
    return frames
