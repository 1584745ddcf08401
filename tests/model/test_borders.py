import numpy as np
import pytest

from model import coeffs, scaler

PAD = 12
ONE = 65536
RNG = np.random.default_rng(7)
ROW = RNG.integers(0, 256, 40)
PLANE = RNG.integers(0, 256, (40, 3))
BANK = coeffs.make_bank(1.5)

# Steps and inits that push taps past both ends, negative inits included
GRIDS = [(-3 * ONE - 5000, 98304, 28), (16384, 98304, 27), (-ONE // 2, 262144, 12), (5 * ONE + 777, 65536, 40)]


@pytest.mark.parametrize("init,step,count", GRIDS)
def test_left_and_right(init, step, count):
    # Edge samples padded on by hand must give the same result as the filter's own clamp.
    padded = np.pad(ROW, PAD, mode="edge")
    own = scaler.hfilter(ROW, init, step, count, BANK.luma, False)
    assert np.array_equal(own, scaler.hfilter(padded, init + PAD * ONE, step, count, BANK.luma, False))

    chroma = ROW[:20]
    own = scaler.hfilter(chroma, init, step, count, BANK.chroma, True)
    padded = np.pad(chroma, PAD, mode="edge")
    assert np.array_equal(own, scaler.hfilter(padded, init + 2 * PAD * ONE, step, count, BANK.chroma, True))


@pytest.mark.parametrize("init,step,count", GRIDS)
def test_top_and_bottom(init, step, count):
    padded = np.pad(PLANE, ((PAD, PAD), (0, 0)), mode="edge")
    for table, chroma in ((BANK.luma, False), (BANK.chroma, True)):
        own = scaler.vfilter(PLANE, init, step, count, table, chroma)
        assert np.array_equal(own, scaler.vfilter(padded, init + PAD * ONE, step, count, table, chroma))


def test_far_outside_gives_the_edge_sample():
    # Every tap of a column far beyond an edge reads the edge sample, and the taps sum to 256.
    row = np.array([37] + [200] * 30 + [91])
    out = scaler.hfilter(row, -20 * ONE, 60 * ONE, 2, BANK.luma, False)
    assert out.tolist() == [37, 91]
    plane = row[:, None]
    out = scaler.vfilter(plane, -20 * ONE, 60 * ONE, 2, BANK.luma, False)
    assert out[:, 0].tolist() == [37, 91]
    out = scaler.hfilter(row[:16], -40 * ONE, 60 * ONE, 4, BANK.chroma, True)
    assert out.tolist() == [37, 200]
