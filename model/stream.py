"""Source bus stream: timing reference codes, frame builder and decoder."""

from dataclasses import dataclass, field

import numpy as np

BLACK = 0x1080
PREAMBLE = (0xFFFF, 0x0000, 0x0000)


@dataclass(frozen=True)
class Timing:
    width: int
    height: int
    line_total: int
    frame_lines: int
    first_active: int

    @property
    def blanking(self):
        return self.line_total - self.width - 8


FULL = Timing(1920, 1080, 2200, 1125, 41)
SHORT = Timing(192, 108, 400, 128, 10)


def xy_code(v, h, f=0):
    p3 = v ^ h
    p2 = f ^ h
    p1 = f ^ v
    p0 = f ^ v ^ h
    return 0x80 | f << 6 | v << 5 | h << 4 | p3 << 3 | p2 << 2 | p1 << 1 | p0


def xy_valid(xy):
    # Only the protection bits are checked, bit 7 is not
    f = (xy >> 6) & 1
    v = (xy >> 5) & 1
    h = (xy >> 4) & 1
    return (xy & 0x0F) == (xy_code(v, h, f) & 0x0F)


def code_words(v, h):
    xy = xy_code(v, h)
    return np.array(PREAMBLE + (xy << 8 | xy,), dtype=np.uint16)


def make_frame(image, timing):
    image = np.asarray(image, dtype=np.uint16)
    if image.shape != (timing.height, timing.width):
        raise ValueError(f"image is {image.shape}, timing wants "
                         f"{(timing.height, timing.width)}")
    if timing.blanking < 0:
        raise ValueError("line_total too short for the active width")
    last_active = timing.first_active + timing.height
    if last_active > timing.frame_lines:
        raise ValueError("active lines do not fit in the frame")

    frame = np.full((timing.frame_lines, timing.line_total), BLACK,
                     dtype=np.uint16)
    sav_at = 4 + timing.blanking
    for line in range(timing.frame_lines):
        v = 0 if timing.first_active <= line < last_active else 1
        frame[line, 0:4] = code_words(v, 1)
        frame[line, sav_at:sav_at + 4] = code_words(v, 0)
    frame[timing.first_active:last_active, sav_at + 4:] = image
    return frame


@dataclass
class Decoded:
    frames: list = field(default_factory=list)
    timing_errors: int = 0
    clean: list = field(default_factory=list)


class _Frame:
    def __init__(self, width, height):
        self.image = np.full((height, width), BLACK, dtype=np.uint16)
        self.lines = 0
        self.good = True


def decode(words_1d, width, height):
    """Decode a word stream with the rules of the capture unit.

    A timing code is the upper-byte sequence FF 00 00 XY. A code with bad
    protection bits is counted and ignored, so its four words stay part of
    whatever line they fall in. An active line runs from a SAV with V = 0 to
    the next accepted code, and a length other than width is counted as a
    timing error. The frame image of an unclean frame is only indicative
    (short lines are padded with black, long ones cut, extra lines dropped).
    """
    words = np.asarray(words_1d, dtype=np.uint16).ravel()
    upper = (words >> 8).astype(np.uint8)
    result = Decoded()

    # Candidate codes
    if len(words) < 4:
        return result
    hits = np.flatnonzero((upper[:-3] == 0xFF) & (upper[1:-2] == 0x00)
                          & (upper[2:-1] == 0x00))

    frame = None
    last_sav_v = None
    line_start = None

    def close_frame():
        nonlocal frame
        if frame is None:
            return
        clean = frame.good and frame.lines == height
        result.frames.append(frame.image)
        result.clean.append(clean)
        frame = None

    for at in hits:
        xy = int(upper[at + 3])
        if not xy_valid(xy):
            result.timing_errors += 1
            if frame is not None:
                frame.good = False
            continue
        v = (xy >> 5) & 1
        h = (xy >> 4) & 1

        # End of an active line
        if line_start is not None:
            samples = words[line_start:at]
            if len(samples) != width:
                result.timing_errors += 1
                frame.good = False
            if frame.lines < height:
                take = min(len(samples), width)
                frame.image[frame.lines, :take] = samples[:take]
            frame.lines += 1
            line_start = None

        if v == 1:
            close_frame()
        elif h == 0:
            if last_sav_v == 1:
                close_frame()
                frame = _Frame(width, height)
            if frame is not None:
                line_start = at + 4
        if h == 0:
            last_sav_v = v

    # An open line at the end of the stream is dropped
    close_frame()
    return result


def split_planes(image):
    image = np.asarray(image, dtype=np.uint16)
    y = (image >> 8).astype(np.int64)
    chroma = (image & 0xFF).astype(np.int64)
    return y, chroma[:, 0::2], chroma[:, 1::2]


def join_planes(y, cb, cr):
    y = np.asarray(y, dtype=np.uint16)
    image = y << 8
    image[:, 0::2] |= np.asarray(cb, dtype=np.uint16)
    image[:, 1::2] |= np.asarray(cr, dtype=np.uint16)
    return image
