import numpy as np
import pytest

from model import stream

# XY = 1 F V H P3 P2 P1 P0, worked out by hand from P3 = V^H, P2 = F^H, P1 = F^V, P0 = F^V^H
CODES = {
    (0, 0, 0): 0x80, (0, 0, 1): 0x9D, (0, 1, 0): 0xAB, (0, 1, 1): 0xB6,
    (1, 0, 0): 0xC7, (1, 0, 1): 0xDA, (1, 1, 0): 0xEC, (1, 1, 1): 0xF1,
}


@pytest.mark.parametrize("f,v,h", sorted(CODES))
def test_encoding(f, v, h):
    assert stream.xy_code(v, h, f) == CODES[(f, v, h)]
    assert stream.xy_valid(CODES[(f, v, h)])


def test_default_field_is_progressive():
    for v in (0, 1):
        for h in (0, 1):
            assert stream.xy_code(v, h) == CODES[(0, v, h)]


@pytest.mark.parametrize("f,v,h", sorted(CODES))
@pytest.mark.parametrize("bit", range(7))
def test_single_bit_error_detected(f, v, h, bit):
    assert not stream.xy_valid(CODES[(f, v, h)] ^ (1 << bit))


def test_truth_table():
    # Bit 7 set: valid exactly when the protection bits match F, V and H.
    for xy in range(0x80, 0x100):
        f, v, h = (xy >> 6) & 1, (xy >> 5) & 1, (xy >> 4) & 1
        assert stream.xy_valid(xy) == ((xy & 0x0F) == (CODES[(f, v, h)] & 0x0F)), hex(xy)


TINY = stream.Timing(8, 4, 32, 8, 2)


def tiny_frame():
    image = np.arange(32, dtype=np.uint16).reshape(4, 8) * 0x0101 + 0x1010
    return image, stream.make_frame(image, TINY)


def test_clean_frame_decodes():
    image, frame = tiny_frame()
    words = np.concatenate([frame.ravel(), stream.make_frame(image, TINY).ravel()])
    result = stream.decode(words, 8, 4)
    assert result.timing_errors == 0
    assert result.clean[0]
    assert np.array_equal(result.frames[0], image)


@pytest.mark.parametrize("bit", range(7))
def test_corrupt_sav_is_a_timing_error(bit):
    image, frame = tiny_frame()
    sav_xy = 4 + TINY.blanking + 3
    line = TINY.first_active + 1
    frame[line, sav_xy] ^= 1 << (8 + bit)
    words = np.concatenate([frame.ravel(), stream.make_frame(image, TINY).ravel()])
    result = stream.decode(words, 8, 4)
    assert result.timing_errors >= 1
    assert not result.clean[0]
