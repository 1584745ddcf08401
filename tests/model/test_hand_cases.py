import numpy as np

from model import scaler

ONE = 65536


def one_phase(taps):
    table = np.zeros((64, len(taps)), dtype=np.int64)
    table[0] = taps
    return table


def test_eight_pixels_one_phase():
    # Column 0 at hpos = 3.0 has i = 3, phase 0, and taps x = 0 to 7.
    row = [10, 20, 30, 40, 50, 60, 70, 80]
    taps = [-4, 12, -30, 200, 90, -20, 8, 0]
    # sum = -40 + 240 - 900 + 8000 + 4500 - 1200 + 560 + 0 = 11160
    # (11160 + 128) >> 8 = 11288 >> 8 = 44, remainder 24
    assert sum(taps) == 256
    out = scaler.hfilter(np.array(row), 3 * ONE, ONE, 1, one_phase(taps), False)
    assert out.tolist() == [44]


def test_rounding_boundaries():
    # One tap carries the whole weight, the others cancel to zero.
    row = np.array([0, 0, 0, 1, 0, 0, 0, 0])
    for tap, expected in ((128, 1), (127, 0), (383, 1), (384, 2), (-129, 0)):
        # tap 128: (128 + 128) >> 8 = 1, tap 127: 255 >> 8 = 0
        # tap 383: 511 >> 8 = 1, tap 384: 512 >> 8 = 2, tap -129: -1 >> 8 = -1, clamped to 0
        table = one_phase([0, 0, 0, tap, 0, 0, 0, 0])
        assert scaler.hfilter(row, 3 * ONE, ONE, 1, table, False).tolist() == [expected], tap


def test_clamping():
    # A peak of 255 with negative neighbours overshoots, and a dip undershoots.
    taps = [0, 0, -64, 384, -64, 0, 0, 0]
    table = one_phase(taps)
    peak = np.array([0, 0, 0, 0, 255, 0, 0, 0, 0])
    # 384 x 255 = 97920, (97920 + 128) >> 8 = 383, clamped to 255
    assert scaler.hfilter(peak, 4 * ONE, ONE, 1, table, False).tolist() == [255]
    # beside the peak: -64 x 255 = -16320, (-16320 + 128) >> 8 = -64, clamped to 0
    assert scaler.hfilter(peak, 3 * ONE, ONE, 1, table, False).tolist() == [0]


def test_chroma_six_taps():
    # Pair 0 at hpos = 4.0 has cpos = 2.0, j = 2, phase 0, and chroma taps j - 2 + k = 0 to 5.
    row = np.array([100, 90, 80, 70, 60, 50])
    taps = [6, -26, 148, 148, -26, 6]
    # 600 - 2340 + 11840 + 10360 - 1560 + 300 = 19200, (19200 + 128) >> 8 = 75, remainder 128
    out = scaler.hfilter(row, 4 * ONE, ONE, 2, one_phase(taps), True)
    assert out.tolist() == [75]


def test_partial_sum_wraps_at_18_bits():
    # Illegal taps (all 511) on a flat 65: s = 8 x 65 x 511 = 265720 = 2^18 + 3576.
    # The 18-bit partial sum reads 3576, so y = (3576 + 128) >> 8 = 14 instead of a clamped 255.
    plane = np.full((8, 1), 65)
    table = one_phase([511] * 8)
    assert scaler.vfilter(plane, 3 * ONE, ONE, 1, table, False).tolist() == [[14]]


def test_wrap_to_negative():
    # 8 x 32 x 511 = 130816 stays below 2^17 and clamps to 255. 8 x 33 x 511 = 134904 passes 2^17,
    # so it reads 134904 - 262144 = -127240 and gives 0.
    table = one_phase([511] * 8)
    assert scaler.vfilter(np.full((8, 1), 32), 3 * ONE, ONE, 1, table, False).tolist() == [[255]]
    assert scaler.vfilter(np.full((8, 1), 33), 3 * ONE, ONE, 1, table, False).tolist() == [[0]]
