import numpy as np
import pytest

from model import coeffs, scaler
from short_cases import channel_sets

RATIOS = (1.5, 2, 3, 4)
LEVELS = (0, 1, 16, 128, 235, 254, 255)

# Phase advances by one a column at this step, so 64 outputs reach every phase
STEP = 65536 + 1024


def tables():
    found = []
    for rendition, ratio in enumerate(RATIOS):
        bank = coeffs.make_bank(ratio)
        found.append((f"default {rendition}", bank.luma, bank.chroma))
    for channel, name, chset in channel_sets():
        for rendition in range(4):
            bank = chset.bank(rendition)
            found.append((f"ch{channel} {name} {rendition}", bank.luma, bank.chroma))
    return found


def test_step_reaches_every_phase():
    luma = {(c * STEP >> 10) & 63 for c in range(64)}
    chroma = {((2 * m * STEP) >> 1 >> 10) & 63 for m in range(64)}
    assert luma == set(range(64)) and chroma == set(range(64))


@pytest.mark.parametrize("name,luma,chroma", tables(), ids=lambda v: v if isinstance(v, str) else "")
def test_flat_horizontal(name, luma, chroma):
    for level in LEVELS:
        row = np.full(80, level)
        assert np.all(scaler.hfilter(row, 0, STEP, 64, luma, False) == level), level
        assert np.all(scaler.hfilter(row[:64], 0, STEP, 128, chroma, True) == level), level


@pytest.mark.parametrize("name,luma,chroma", tables(), ids=lambda v: v if isinstance(v, str) else "")
def test_flat_vertical(name, luma, chroma):
    for level in LEVELS:
        plane = np.full((80, 3), level)
        assert np.all(scaler.vfilter(plane, 0, STEP, 64, luma, False) == level), level
        assert np.all(scaler.vfilter(plane, 0, STEP, 64, chroma, True) == level), level


def test_flat_image_through_every_rendition():
    chset = channel_sets()[0][2]
    image = np.full((chset.src_height, chset.src_width), (100 << 8) | 60, dtype=np.uint16)
    image[:, 1::2] = (100 << 8) | 200
    for rendition in range(4):
        out = scaler.scale(image, chset, rendition)
        assert out.shape == (chset.out_height[rendition], chset.out_width[rendition])
        assert np.all(out >> 8 == 100)
        assert np.all(out[:, 0::2] & 0xFF == 60)
        assert np.all(out[:, 1::2] & 0xFF == 200)
