import numpy as np
import pytest

from model import regset
from short_cases import channel_sets

FULL_PERIOD = 1237500


@pytest.mark.parametrize("delay, longest, before_margin", [
    (12, 1223016, 1224116), (16, 1218617, 1219717), (18, 1216417, 1217517)])
def test_full_size_bound(delay, longest, before_margin):
    assert regset.longest_port_frame(FULL_PERIOD, 1125, delay) == longest
    assert regset.longest_port_frame(FULL_PERIOD, 1125, delay - 1) == before_margin


def test_short_bound():
    assert regset.longest_port_frame(25600, 128, 16) == 22196


def set_with(period, lines, delay, height, line_len):
    chset = regset.ChannelSet(frame_period=period, frame_lines=lines, start_delay=delay)
    chset.out_height[2] = height
    chset.line_len[2] = line_len
    return chset


def test_bound_edges():
    for period, lines, delay in [(FULL_PERIOD, 1125, 12), (FULL_PERIOD, 1125, 16),
                                 (FULL_PERIOD, 1125, 18), (25600, 128, 16)]:
        longest = regset.longest_port_frame(period, lines, delay)
        assert not regset.frame_too_long(set_with(period, lines, delay, 1, longest), 2)
        assert regset.frame_too_long(set_with(period, lines, delay, 1, longest + 1), 2)


def test_product_form_matches_division():
    rng = np.random.default_rng(3)
    for _ in range(2000):
        period = int(rng.integers(1, 1 << 21))
        lines = int(rng.integers(2, 2048))
        delay = int(rng.integers(0, min(lines - 1, 256)))
        height = int(rng.integers(0, 1024))
        line_len = int(rng.integers(0, 8192))
        longest = regset.longest_port_frame(period, lines, delay)
        chset = set_with(period, lines, delay, height, line_len)
        assert regset.frame_too_long(chset, 2) == (height * line_len > longest)


def test_no_line_left_flags_every_frame():
    chset = set_with(25600, 17, 16, 1, 1)
    assert regset.frame_too_long(chset, 2)
    chset.frame_lines = 16
    chset.out_height[2] = 0
    assert regset.frame_too_long(chset, 2)


def test_port_frame_past_the_next_start():
    # 1700 x 720 fits in a frame period at +100/-50 ppm but ends after the next frame start
    chset = regset.ChannelSet()
    chset.line_len[0] = 1700
    assert 720 * 1700 < 1237314
    assert regset.frame_too_long(chset, 0)
    assert regset.set_error(chset)
    assert not regset.set_error(regset.ChannelSet())


def test_illegal_window_is_a_set_error():
    chset = regset.ChannelSet(src_width=192, src_height=108, frame_period=25600, frame_lines=128)
    chset.out_height = [72, 54, 36, 27]
    chset.line_len = [300, 400, 600, 800]
    assert not regset.set_error(chset)
    chset.win_x0[1], chset.win_width[1] = 171, 23
    assert not regset.set_error(chset)
    chset.win_x0[1], chset.win_width[1] = 172, 22
    assert regset.set_error(chset)
    chset.win_x0[1], chset.win_width[1] = 0, 20
    assert regset.set_error(chset)


def test_frame_lines_register():
    state = regset.new_state()
    regset.apply_writes(state, [(regset.channel_address(1, regset.FRAME_LINES), 0xFFFFF880)])
    assert state[0].frame_lines == 1125
    assert state[1].frame_lines == 0x0080
    assert (regset.channel_address(0, regset.FRAME_LINES), 1125) in regset.channel_writes(
        0, regset.ChannelSet())
    assert regset.pack_shadow(state[1]) == regset.pack_shadow(state[0])


def test_short_cases_within_bound():
    sets = channel_sets()
    for channel, name, chset in sets:
        assert chset.frame_lines == 128, name
        flagged = regset.set_error(chset)
        assert flagged == (name in ("regs_ch0_crop_illegal.txt", "regs_ch0_frame_long.txt")), name
        too_long = [r for r in range(regset.RENDITIONS) if regset.frame_too_long(chset, r)]
        assert too_long == ([0] if name == "regs_ch0_frame_long.txt" else []), name
