import numpy as np
import pytest

from model import air, chain, evm, tx


# STATISTIC
def test_evm_of_known_error():
    rng = np.random.default_rng(1)
    reference = tx.random_points(rng, "qam64", 20)
    error = 0.01 * (rng.standard_normal(reference.shape) + 1j * rng.standard_normal(reference.shape))
    expected = 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(reference) ** 2))
    assert evm.evm_db(reference + error, reference) == pytest.approx(expected)
    assert evm.per_bin(reference + error, reference).shape == (air.NDATA,)


def test_match_skips_a_missed_frame():
    sent = tx.transmit("qam16", 3, 3, seed=2)
    outputs = []
    for frame in (1, 2):
        for index in range(3):
            header = (air.MOD_QAM16 << 28) | ((index + 2) << 22) | ((frame - 1) << 8)
            outputs.append((header, sent.points[frame * 3 + index] + 0.01))
    values, references = evm.match(outputs, sent, 3)
    assert np.allclose(values - references, 0.01)


# HARNESS
def test_float_harness_is_clean():
    """Stand-ins only, flat static channel, no noise: what remains is the converter."""
    uplink = chain.Uplink("flat", "qam256", 4, 2, None, seed=3, doppler_hz=0.0)
    receiver = chain.SectorChain(0, 4, "qam256", False, standins=("ddc", "timing", "estimator", "tracker", "fft"))
    values, references = evm.match(receiver.run(uplink.converter, uplink), uplink.sent, 4)
    assert len(values) == 8
    assert evm.evm_db(values, references) < -50


# FIXED AGAINST FLOAT
def test_fixed_within_target_of_float():
    assert evm.main(["--seeds", "1-2", "--frames", "1", "--n", "6"]) == 0


def test_target_check_can_fail():
    assert evm.main(["--seeds", "1", "--frames", "1", "--n", "3", "--target", "-5"]) == 1
