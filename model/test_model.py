"""Self-test of the reference model, run as python3 model/test_model.py."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import rdm_model as m


def test_pn_period():
    state = 1
    seen = set()
    for _ in range(511):
        seen.add(state)
        feedback = (state & 1) ^ ((state >> 4) & 1)
        state = (feedback << 8) | (state >> 1)
    assert state == 1
    assert len(seen) == 511

    chips = m.pn_sequence(0x0A5, 1022)
    assert chips[:511] == chips[511:]
    assert sum(chips[:511]) == 256


def test_seed_zero_acts_as_one():
    assert m.pn_code(0) == m.pn_code(1)
    assert m.pn_code(1)[:9] == [1, 0, 0, 0, 0, 0, 0, 0, 0]


def test_sine_table():
    assert len(m.SINE_TABLE) == 64
    assert m.SINE_TABLE[0] == 6
    assert m.SINE_TABLE[31] == 357
    assert m.SINE_TABLE[63] == 511
    assert all(a <= b for a, b in zip(m.SINE_TABLE, m.SINE_TABLE[1:]))


def test_nco_quadrants():
    for p in range(256):
        c, s = m.nco_cos_sin(p << 24)
        angle = 2.0 * math.pi * (p + 0.5) / 256
        assert abs(c - 511 * math.cos(angle)) < 4
        assert abs(s - 511 * math.sin(angle)) < 4


def test_rotator_saturates():
    assert m.nco_derotate(32767, 32767, 0x2000_0000)[0] == 32767
    assert m.nco_derotate(-32768, -32768, 0x2000_0000)[0] == -32768


def test_bin_rotator_sectors():
    for sector in range(16):
        theta = sector << 28
        y_i, y_q = m.bin_derotate(1000, 0, theta)
        angle = -2.0 * math.pi * (sector + 0.5) / 16
        assert abs(y_i - 1000 * math.cos(angle)) < 25
        assert abs(y_q - 1000 * math.sin(angle)) < 25


def test_negate_after_shift():
    # Sector 10 has c = -C, and -mulC(-1) is 2 where mulC(+1) would give 0
    assert m.bin_derotate(-1, 0, 0xA000_0000)[0] == 2


def test_decimate():
    adc = [(0x7FF, 0x800)] * 3 + [(1, 0xFFF)] * 3
    assert m.decimate(adc, 3) == [(3 * 2047, -3 * 2048), (3, -3)]
    assert m.decimate(adc, 0) == [(2047, -2048)] * 3 + [(1, -1)] * 3


def test_mark_restarts_decimation():
    adc = [(n, 0) for n in range(1, 12)]
    samples, index = m.front_end(adc, 3, marks=[4])
    assert samples == [(6, 0), (5 + 6 + 7, 0), (8 + 9 + 10, 0)]
    assert index == {4: 1}
    assert m.front_end(adc, 3, marks=[4])[0][1:] == m.decimate(adc[4:], 3)


def test_search_finds_injected_offset_and_bin():
    freq_est = 0x0100_0000
    for offset, bin_index in ((0, 0), (29, 2), (63, 3)):
        doppler = m.bin_frequency(freq_est, bin_index)
        adc = m.adc_signal(m.WINDOW * 4, 4, 0x155, offset, m.wrap(doppler, 32) / 2**32, 600, 0.0, 0.4)
        sums = m.search(m.decimate(adc, 4), 0x155, freq_est)
        hyp, value = m.peak(sums)
        assert hyp == 4 * offset + bin_index
        assert value < 1 << 23


def test_peak_ties_pick_lowest():
    assert m.peak([5, 9, 9, 1]) == (1, 9)


def test_tracking_holds_a_clean_signal():
    config = m.Config(pn_seed=0x133, search_enable=0, kp_c=0, ki_c=3, kd=8, kr=12)
    doppler = 0x0040_0000
    adc = m.adc_signal(4 * 2048, 4, config.pn_seed, 20, doppler / 2**32, 700, 0.0, 2.2)
    start = m.LoopState(f=doppler, nco_phase=int(2.2 / (2 * math.pi) * 2**32), code_start=(-20 << 23) & m.MASK32,
                        code_rate=1 << 23)
    checkpoints = m.track(m.decimate(adc, 4), start, config)
    assert len(checkpoints) >= 14
    assert checkpoints[-1].locked == 1
    assert abs(m.wrap(checkpoints[-1].code_start, 32) + (20 << 23)) < 1 << 20


def test_code_start_follows_the_code_nco():
    # One chip early, so the rate term moves the loop
    config = m.Config(pn_seed=0x133, search_enable=0, kp_c=0, ki_c=3, kd=8, kr=12)
    doppler = 0x0040_0000
    adc = m.adc_signal(4 * 6000, 4, config.pn_seed, 20, doppler / 2**32, 700, 60.0, 2.2, noise_seed=5)
    start = m.LoopState(f=doppler, nco_phase=int(2.2 / (2 * math.pi) * 2**32), code_start=(-18 << 23) & m.MASK32,
                        code_rate=1 << 23)
    code_phases = []
    checkpoints = m.track(m.decimate(adc, 4), start, config, code_phases=code_phases)
    assert len(checkpoints) >= 40
    assert any(point.code_rate != start.code_rate for point in checkpoints)
    for point, (count, code_phase) in zip(checkpoints, code_phases):
        assert code_phase == (point.code_start + count * point.code_rate) & m.MASK32


def test_decimation_bounds():
    # The specification's table of search time and decimation bounds
    assert gen_cases.search_cycles(16, 0) == 8240
    assert gen_cases.search_cycles(8, 0) == 16416
    assert gen_cases.search_cycles(12, 32) == 12010
    assert gen_cases.decimation_bounds(16) == (3, 13, 32)
    assert gen_cases.decimation_bounds(12) == (5, 10, 32)
    assert gen_cases.decimation_bounds(20) == (3, 14, 32)
    assert gen_cases.decimation_bounds(8) == (6, 6, 20)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} passed, 0 failed")
