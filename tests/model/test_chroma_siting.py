import numpy as np
import pytest

from model import coeffs, scaler, stream
from reference import chroma_row
from short_cases import channel_sets

ONE = 65536
BANK = coeffs.make_bank(2)


@pytest.mark.parametrize("init,step", [(32768, 131072), (-40000, 98304), (-3 * ONE + 123, 174763), (ONE // 3, 70000)])
def test_chroma_position(init, step):
    # The chroma of pair m is computed at hpos(2m) >>> 1 on the chroma grid.
    row = np.random.default_rng(3).integers(0, 256, 24)
    out = scaler.hfilter(row, init, step, 30, BANK.chroma, True)
    assert out.tolist() == chroma_row(row, init, step, 30, BANK.chroma)


def test_negative_position_shifts_arithmetically():
    # hpos(0) = -40000 gives cpos = -20000, integer part -1 and phase 44. A logical shift would put
    # the pair near 32767 and read the right edge instead.
    table = np.zeros((64, 6), dtype=np.int64)
    table[44] = [0, 0, 0, 256, 0, 0]
    row = np.array([10, 20, 30, 40])
    assert (-20000 >> 16, (-20000 >> 10) & 63) == (-1, 44)
    # tap 3 of j = -1 reads x = -1 - 2 + 3 = 0
    assert scaler.hfilter(row, -40000, 98304, 2, table, True).tolist() == [10]


def image_with_chroma(chset, cb, cr):
    y = np.full((chset.src_height, chset.src_width), 128)
    return stream.join_planes(y, cb, cr)


def test_even_columns_carry_cb_and_odd_cr():
    chset = channel_sets()[0][2]
    half = (chset.src_height, chset.src_width // 2)
    image = image_with_chroma(chset, np.full(half, 40), np.full(half, 220))
    for rendition in range(4):
        out = scaler.scale(image, chset, rendition)
        assert np.all(out[:, 0::2] & 0xFF == 40)
        assert np.all(out[:, 1::2] & 0xFF == 220)


def test_odd_column_uses_the_even_column_position():
    # With the same picture in Cb and Cr, column 2m + 1 must repeat column 2m.
    chset = channel_sets()[0][2]
    half = (chset.src_height, chset.src_width // 2)
    plane = np.random.default_rng(5).integers(0, 256, half)
    image = image_with_chroma(chset, plane, plane)
    for rendition in range(4):
        chroma = scaler.scale(image, chset, rendition) & 0xFF
        assert np.array_equal(chroma[:, 0::2], chroma[:, 1::2])
        assert len(np.unique(chroma)) > 4


def test_cb_and_cr_follow_their_own_planes():
    chset = channel_sets()[0][2]
    half = (chset.src_height, chset.src_width // 2)
    ramp = np.tile(np.arange(half[1]) * 255 // (half[1] - 1), (half[0], 1))
    image = image_with_chroma(chset, ramp, 255 - ramp)
    out = scaler.scale(image, chset, 0) & 0xFF
    cb, cr = out[:, 0::2].astype(int), out[:, 1::2].astype(int)
    assert cb[:, -1].mean() > cb[:, 0].mean() + 100
    assert cr[:, 0].mean() > cr[:, -1].mean() + 100
