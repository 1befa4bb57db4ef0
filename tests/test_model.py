# =============================================================================
# test_model.py
# Checks of the reference model arithmetic
# =============================================================================

import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gimbalring_model as model  # noqa: E402

ANGLE_UNITS = 65536


def angle_error(measured, expected):
    return (measured - expected + ANGLE_UNITS // 2) % ANGLE_UNITS - ANGLE_UNITS // 2


def test_cordic_against_atan2():
    rng = np.random.default_rng(3)
    for _ in range(2000):
        radius = rng.uniform(2 ** 15, 2 ** 20)
        angle = rng.uniform(-math.pi, math.pi)
        in_phase = int(round(radius * math.cos(angle)))
        quadrature = int(round(radius * math.sin(angle)))
        phase, magnitude = model.cordic(in_phase, quadrature)
        expected = round(math.atan2(quadrature, in_phase) * ANGLE_UNITS / (2 * math.pi))
        assert abs(angle_error(phase, expected)) <= 8
        assert magnitude == pytest.approx(1.646760 * math.hypot(in_phase, quadrature), rel=1e-3)


def test_demodulator_phase():
    delay = 0.3
    samples = np.rint(25 * np.cos(2 * np.pi * (np.arange(64) - delay) / 8)).astype(int)
    in_phase, quadrature = model.demodulate(samples, 0)
    phase, _ = model.cordic(in_phase, quadrature)
    expected = -delay / 8 * ANGLE_UNITS
    assert abs(angle_error(phase, round(expected))) <= 64


def test_filter_sum():
    rng = np.random.default_rng(5)
    wedges = 6
    taps = [int(v) for v in rng.integers(-2000, 2000, 16)]
    history = [int(v) for v in rng.integers(-3000, 3000, wedges)]
    for index in range(wedges):
        direct = 0
        for offset in range(-8, 8):
            direct += taps[offset + 8] * history[(index + offset) % wedges]
        assert model.previous_sum(taps, history, index, wedges) == direct
        shaped = model.shape(direct, 4096, 100)
        assert shaped == max(-32768, min(32767, math.floor((direct + 409600) / 4096)))


def test_timing_error_saturates():
    reference = 1000
    value = (reference + 256 * 1024 + 40000) & 0xFFFFFFFF
    assert model.timing_error(value, reference, 1, 1024) == 32767
    value = (reference + 256 * 1024 - 40000) & 0xFFFFFFFF
    assert model.timing_error(value, reference, 1, 1024) == -32768


def test_mark_found_at_every_phase():
    config = model.Config()
    for offset in range(4):
        samples = np.zeros(200, dtype=int)
        for bit in range(16):
            samples[40 + offset + bit] = 24 if (config.sync_pattern >> bit) & 1 else -24
        assert model.find_marks(samples, config) == [40 + offset]


def test_wrong_pattern_is_rejected():
    config = model.Config()
    samples = np.zeros(200, dtype=int)
    inverted = ~config.sync_pattern & 0xFFFF
    for bit in range(16):
        samples[40 + bit] = 24 if (inverted >> bit) & 1 else -24
    with pytest.raises(AssertionError):
        assert model.find_marks(samples, config) == [40]


def test_lane_reset_reference_rule():
    config = model.Config()
    spacing = 256 * config.wedge_samples

    def wedge(number, t_value):
        return dict(time=100 + 300 * number, stamp=50 + 300 * number, sample_end=80 + 300 * number,
                    t_value=t_value & 0xFFFFFFFF, re=0, qualified=1, at_risk=False)

    def packets(reset):
        items = [wedge(0, 7000), wedge(1, 7000 + spacing + 5), wedge(2, 91234), wedge(3, 91234 + spacing - 3)]
        sequencer = model.Sequencer(0, config, [reset])
        return sequencer.run(items, [(reset, model.EVENT_LANE_RESET)], 1100)

    # Samples before the reset, accepted after it
    got = [(p.te_valid, p.te, p.choice) for p in packets(385)]
    assert got == [(0, 0, 0), (0, 0, 0), (0, 0, 0), (1, -3, 0)]

    # Reset within the tolerance of the acceptance: either outcome
    got = [(p.te_valid, p.te, p.choice) for p in packets(398)]
    assert got == [(0, 0, 0), (1, 5, 1), (0, 0, 2), (0, 0, 0), (1, -3, 0)]
