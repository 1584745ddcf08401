import numpy as np
import pytest

from model import coeffs, scaler

PHASE = 1024


def probe_table(taps, seed):
    """Legal table with taps from 0 to 128, different in every phase and tap."""
    rng = np.random.default_rng(seed)
    table = np.zeros((64, taps), dtype=np.int64)
    for p in range(64):
        while True:
            cuts = np.sort(rng.integers(0, 257, taps - 1))
            row = np.diff(np.concatenate(([0], cuts, [256])))
            if row.max() <= 128 and len(set(row.tolist())) == taps:
                break
        table[p] = row
    return table


LUMA = probe_table(8, 1)
CHROMA = probe_table(6, 2)


def test_probe_tables_are_legal():
    coeffs.check_table(LUMA, 8)
    coeffs.check_table(CHROMA, 6)


# A single 255 on black gives (255 c + 128) >> 8, which is exactly c for taps of 0 to 128.
@pytest.mark.parametrize("phase", range(64))
def test_horizontal_luma(phase):
    row = np.zeros(32, dtype=np.int64)
    row[16] = 255
    out = scaler.hfilter(row, phase * PHASE, 65536, 32, LUMA, False)
    # column c takes x = c - 3 + k, so tap k sits at column 19 - k
    assert out[12:20].tolist() == LUMA[phase][::-1].tolist()
    assert not out[:12].any() and not out[20:].any()


@pytest.mark.parametrize("phase", range(64))
def test_horizontal_chroma(phase):
    row = np.zeros(16, dtype=np.int64)
    row[8] = 255
    # cpos = init / 2, so the luma-grid init is twice the chroma phase
    out = scaler.hfilter(row, 2 * phase * PHASE, 65536, 32, CHROMA, True)
    assert out[5:11].tolist() == CHROMA[phase][::-1].tolist()
    assert not out[:5].any() and not out[11:].any()


@pytest.mark.parametrize("phase", range(64))
@pytest.mark.parametrize("chroma", [False, True], ids=["luma", "chroma"])
def test_vertical(phase, chroma):
    table, back = (CHROMA, 2) if chroma else (LUMA, 3)
    taps = table.shape[1]
    plane = np.zeros((32, 2), dtype=np.int64)
    plane[16] = 255
    out = scaler.vfilter(plane, phase * PHASE, 65536, 32, table, chroma)
    top = 16 + back - (taps - 1)
    assert out[top:16 + back + 1, 0].tolist() == table[phase][::-1].tolist()
    assert np.array_equal(out[:, 0], out[:, 1])
    assert not out[:top].any() and not out[16 + back + 1:].any()


@pytest.mark.parametrize("ratio", [1.5, 2, 3, 4])
def test_signed_taps_on_grey(ratio):
    # On a grey of 128 a step to 255 gives 128 + ((127 c + 128) >> 8), which keeps the sign of c.
    bank = coeffs.make_bank(ratio)
    row = np.full(32, 128)
    row[16] = 255
    for phase in range(64):
        out = scaler.hfilter(row, phase * PHASE, 65536, 32, bank.luma, False)
        expected = [min(max(128 + ((127 * int(c) + 128) >> 8), 0), 255) for c in bank.luma[phase][::-1]]
        assert out[12:20].tolist() == expected, phase
