# ============================================================================
# test_model.py : self-test of the Tenonel-SMC reference model
# ============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import smc_model as sm  # noqa: E402


def _codeword(rng, k):
    info = [int(v) for v in rng.integers(0, 64, size=k)]
    return info + sm.rs_encode(info)


def _corrupt(rng, word, errors):
    bad = list(word)
    for position in rng.choice(len(word), size=errors, replace=False):
        bad[position] ^= int(rng.integers(1, 64))
    return bad


# ----------------------------------------------------------------------------
# RS(63,55)
# ----------------------------------------------------------------------------

def test_field_and_generator():
    # x^6 = x + 1 in GF(64)
    assert sm.GF_EXP[6] == 0b000011 and sm.GF_EXP[63] == 1
    assert len(set(sm.GF_EXP[:63])) == 63
    for root in range(1, 9):
        acc = 0
        for coef in sm.RS_GENERATOR:
            acc = sm.gf_mul(acc, sm.gf_pow(root)) ^ coef
        assert acc == 0


def test_rs_codeword_has_zero_syndromes():
    rng = np.random.default_rng(1)
    for k in (55, 30, 1):
        assert not any(sm.rs_syndromes(_codeword(rng, k)))


def test_rs_corrects_four():
    rng = np.random.default_rng(2)
    for trial in range(400):
        k = 55 if trial % 2 else int(rng.integers(1, 56))
        word = _codeword(rng, k)
        errors = trial % 5
        fixed, count, ok = sm.rs_decode(_corrupt(rng, word, errors))
        assert ok and fixed == word and count == errors


def test_rs_flags_five_or_more():
    rng = np.random.default_rng(3)
    flagged = 0
    for trial in range(300):
        k = 55 if trial % 2 else int(rng.integers(1, 56))
        word = _codeword(rng, k)
        bad = _corrupt(rng, word, 5 + trial % 4)
        fixed, _, ok = sm.rs_decode(bad)
        if ok:
            # a miscorrection must still land on a codeword within radius 4
            assert not any(sm.rs_syndromes(fixed))
            assert sum(a != b for a, b in zip(fixed, bad)) <= 4
            assert fixed != word
        else:
            assert fixed == bad
            flagged += 1
    assert flagged > 250


def test_rs_root_outside_shortened_length():
    rng = np.random.default_rng(4)
    found = 0
    for _ in range(2000):
        word = _codeword(rng, 4)
        bad = _corrupt(rng, word, 5)
        full = [0] * (63 - len(bad)) + bad
        fixed_full, _, ok_full = sm.rs_decode(full)
        _, _, ok = sm.rs_decode(bad)
        if ok_full and any(fixed_full[:63 - len(bad)]):
            assert not ok
            found += 1
    assert found > 0


# ----------------------------------------------------------------------------
# Convolutional code and Viterbi decoder
# ----------------------------------------------------------------------------

def test_conv_impulse_response():
    # G0 and G1 of the specification's table, most significant tap first
    expected = {3: [(0, 1), (1, 0), (0, 1)],
                7: [(1, 1), (0, 1), (1, 1), (1, 1), (0, 0), (1, 0), (1, 1)]}
    for constraint, pairs in expected.items():
        assert sm.conv_encode([1] + [0] * (constraint - 1), constraint) == pairs


def test_viterbi_noiseless():
    rng = np.random.default_rng(5)
    for constraint in (3, 7):
        for steps in (62, 64, 127, 128, 129, 191, 192, 1000, 4096):
            bits = [int(b) for b in rng.integers(0, 2, size=steps - constraint + 1)]
            bits += [0] * (constraint - 1)
            pairs = sm.conv_encode(bits, constraint)
            sums_sys = np.array([7 - 14 * g0 for g0, _ in pairs])
            sums_par = np.array([7 - 14 * g1 for _, g1 in pairs])
            assert list(sm.viterbi(sums_sys, sums_par, constraint)) == bits


def test_viterbi_corrects_isolated_errors():
    rng = np.random.default_rng(6)
    bits = [int(b) for b in rng.integers(0, 2, size=500)] + [0] * 6
    pairs = sm.conv_encode(bits, 7)
    sums_sys = np.array([20 - 40 * g0 for g0, _ in pairs])
    sums_par = np.array([20 - 40 * g1 for _, g1 in pairs])
    for t in range(10, 490, 37):
        sums_sys[t] = -sums_sys[t]
    assert list(sm.viterbi(sums_sys, sums_par, 7)) == bits


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------

def test_scrambler_period():
    seq = sm.scrambler(0x0001, 2 * 32767)
    assert (seq[:32767] == seq[32767:]).all()
    assert seq[:32767].sum() == 16384


def test_scrambler_seed_bits():
    seed = 0b101100111000101
    seq = sm.scrambler(seed, 20)
    history = [(seed >> i) & 1 for i in range(15)]   # s[-1] .. s[-15]
    assert seq[0] == history[13] ^ history[14]
    assert seq[1] == history[12] ^ history[13]
    assert seq[14] == seq[0] ^ history[0]


# ----------------------------------------------------------------------------
# Whole frame
# ----------------------------------------------------------------------------

def _frame(sym_code, constraint, repeats, secure_mask, num_bytes, n=None):
    _, codewords, k_last, n_min = sm.code_layout(num_bytes, constraint)
    cfg = sm.FrameConfig(sym_code=sym_code, k7=constraint == 7, repeats=repeats,
                         secure_mask=secure_mask, n=n or n_min, seed=0x1234,
                         z_shift=0, pctl=128, bin_shift=4, floor_init=4, scale_shift=12,
                         num_bytes=num_bytes, codewords=codewords, k_last=k_last)
    cfg.fingers0[0] = sm.Finger(0, 31, 0)
    cfg.fingers1[0] = sm.Finger(0, 0, 31)
    return cfg


def test_noiseless_round_trip():
    rng = np.random.default_rng(7)
    cases = [(0, 7, 8, 0x00, 20), (1, 3, 2, 0x02, 11), (2, 7, 1, 0x01, 3), (0, 3, 3, 0x05, 60)]
    for sym_code, constraint, repeats, mask, num_bytes in cases:
        cfg = _frame(sym_code, constraint, repeats, mask, num_bytes)
        payload = [int(b) for b in rng.integers(0, 256, size=num_bytes)]
        spec = sm.FrameSpec(cfg=cfg, payload=payload, tail_beats=16)
        channels = [sm.Channel([(0, 1.0)], 0.0, 40.0), sm.Channel([(0, 1j)], 0.0, 40.0)]
        stream = sm.build_stream([spec], channels, rng)
        sm.receive(stream, [spec])
        assert [b for b, _, _ in spec.result.output] == payload
        assert spec.result.output[-1][1:] == (1, 0)
        assert spec.result.rs_corrected == 0 and spec.result.ks_underruns == 0


def test_underrun_flags_frame():
    rng = np.random.default_rng(8)
    cfg = _frame(1, 3, 2, 0x02, 8)
    payload = [int(b) for b in rng.integers(0, 256, size=8)]
    spec = sm.FrameSpec(cfg=cfg, payload=payload, tail_beats=16, ks_holes=[(cfg.n + 3, 0)])
    channels = [sm.Channel([(0, 1.0)], 0.0, 40.0), sm.Channel([(0, 1.0)], 0.0, 40.0)]
    stream = sm.build_stream([spec], channels, rng)
    sm.receive(stream, [spec])
    assert spec.result.ks_underruns == 1
    assert spec.result.output[-1][2] == 1


def test_frame_keeps_table_in_rake():
    rng = np.random.default_rng(9)
    cfg = _frame(0, 7, 1, 0x00, 12)
    other = _frame(0, 7, 1, 0x00, 12)
    other.fingers0[0] = sm.Finger(5, 31, 0)
    other.fingers1[0] = sm.Finger(5, 0, 31)
    channels = [sm.Channel([(0, 1.0)], 0.0, 40.0), sm.Channel([(0, 1j)], 0.0, 40.0)]
    payload = [int(b) for b in rng.integers(0, 256, size=12)]
    specs = [sm.FrameSpec(cfg=cfg, payload=payload, tail_beats=16, table=table)
             for table in (None, sm.RESET_TABLE, other)]
    stream = sm.build_stream(specs, channels, rng)
    sm.receive(stream, specs)
    own, reset, wrong = [[b for b, _, _ in spec.result.output] for spec in specs]
    assert own == payload
    assert reset == [0] * 12 and specs[1].result.floors == (0, 0)
    assert wrong != payload


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith("test_")]
    for name, fn in tests:
        fn()
        print(f"pass {name}")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
