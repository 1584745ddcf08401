import pytest

from reference import chroma_position, split, wrap
from short_cases import channel_sets

SETS = channel_sets()


def reached(rendition, direction):
    phases = set()
    for _, _, chset in SETS:
        if direction == "horizontal":
            init, step, count = chset.h_init[rendition], chset.h_step[rendition], chset.out_width[rendition]
        else:
            init, step, count = chset.v_init[rendition], chset.v_step[rendition], chset.out_height[rendition]
        phases |= {split(wrap(init + n * step, 32))[1] for n in range(count)}
    return phases


@pytest.mark.parametrize("rendition", range(4))
@pytest.mark.parametrize("direction", ["horizontal", "vertical"])
def test_every_phase(rendition, direction):
    missing = set(range(64)) - reached(rendition, direction)
    assert not missing, f"rendition {rendition} {direction} never reaches phases {sorted(missing)}"


@pytest.mark.parametrize("rendition", range(4))
def test_every_chroma_phase(rendition):
    phases = set()
    for _, _, chset in SETS:
        init, step = chset.h_init[rendition], chset.h_step[rendition]
        pairs = (chset.out_width[rendition] + 1) // 2
        phases |= {split(chroma_position(init, step, m))[1] for m in range(pairs)}
    missing = set(range(64)) - phases
    assert not missing, f"rendition {rendition} chroma never reaches phases {sorted(missing)}"


def test_sets_cover_both_channels():
    assert {channel for channel, _, _ in SETS} == {0, 1}
