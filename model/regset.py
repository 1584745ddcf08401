"""Register map, channel register sets and register-set files."""

from dataclasses import dataclass, field

from .coeffs import Bank, zero_bank
from .scaler import window_error

RENDITIONS = 4
CHANNELS = 2

# Global registers
ID = 0x0000
CONTROL = 0x0001
COMMIT = 0x0002
STATUS = 0x0003
IRQ_STATUS = 0x0004
IRQ_ENABLE = 0x0005
ID_VALUE = 0x5C1A0001

# Channel registers, offsets from the channel base
CHANNEL_BASE = 0x0100
CHANNEL_STRIDE = 0x0100
SRC_SIZE = 0x00
START_DELAY = 0x01
FRAME_PERIOD = 0x02
COEF_BANK = 0x03
FRAME_LINES = 0x04
REND_BASE = 0x10
REND_STRIDE = 0x10
OUT_SIZE = 0x0
H_STEP = 0x1
H_INIT = 0x2
V_STEP = 0x3
V_INIT = 0x4
LINE_LEN = 0x5
H_START = 0x6
WINDOW = 0x7

# Channel status, read only
LATE = 0x80
OVERRUNS = 0x84
BUSY = 0x85
FRAME_CYCLES = 0x86
TIMING_ERRORS = 0x87
FRAMES = 0x88

# Coefficient memory
COEF_BASE = 0x8000
COEF_BOTH = 2
LUMA_WORDS = 3
CHROMA_WORDS = 2


def channel_address(channel, offset):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset


def rendition_address(channel, rendition, offset):
    return channel_address(channel, REND_BASE + REND_STRIDE * rendition
                           + offset)


def coef_address(select, bank, rendition, phase, word):
    return (COEF_BASE + 0x1000 * select + 0x800 * bank + 0x200 * rendition
            + 8 * phase + word)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class ChannelSet:
    src_width: int = 1920
    src_height: int = 1080
    start_delay: int = 16
    frame_period: int = 1237500
    coef_bank: int = 0
    frame_lines: int = 1125
    out_width: list = field(default_factory=lambda: [1280, 960, 640, 480])
    out_height: list = field(default_factory=lambda: [720, 540, 360, 270])
    h_step: list = field(
        default_factory=lambda: [98304, 131072, 196608, 262144])
    h_init: list = field(default_factory=lambda: [16384, 32768, 65536, 98304])
    v_step: list = field(
        default_factory=lambda: [98304, 131072, 196608, 262144])
    v_init: list = field(default_factory=lambda: [16384, 32768, 65536, 98304])
    line_len: list = field(default_factory=lambda: [1650, 2200, 3300, 4400])
    h_start: list = field(default_factory=lambda: [0, 0, 0, 0])
    win_x0: list = field(default_factory=lambda: [0, 0, 0, 0])
    win_width: list = field(default_factory=lambda: [0, 0, 0, 0])
    banks: list = field(default_factory=lambda: [
        [zero_bank(), zero_bank()] for _ in range(RENDITIONS)])

    def bank(self, rendition):
        return self.banks[rendition][(self.coef_bank >> rendition) & 1]

    def window(self, rendition):
        """First column and width of the crop window. Bit 0 of both fields
        is ignored, and a width of 0 means the whole source width."""
        width = self.win_width[rendition] & ~1
        if width == 0:
            return 0, self.src_width
        return self.win_x0[rendition] & ~1, width


def longest_port_frame(frame_period, frame_lines, start_delay):
    """Longest port frame in pixel clocks that a set may have.

    The frame must end FRAME_LINES - D - 1 source lines after its start
    with the source at +100 ppm and the oscillator at -50 ppm, where a
    source line is FRAME_PERIOD / FRAME_LINES x 0.99985 pixel clocks.
    The result is negative when D + 1 exceeds FRAME_LINES.
    """
    return (frame_period * (frame_lines - start_delay - 1) * 99985
            // (frame_lines * 100000))


def frame_too_long(chset, rendition):
    """True if the rendition's port frame breaks the bound, computed as
    the register side does, without a division."""
    length = chset.out_height[rendition] * chset.line_len[rendition]
    margin = chset.frame_lines - chset.start_delay - 1
    return (length * chset.frame_lines * 100000
            > chset.frame_period * margin * 99985)


def set_error(chset):
    """STATUS set error of a committed set: an illegal crop window or a
    port frame too long on some rendition."""
    return any(window_error(chset, r) or frame_too_long(chset, r)
               for r in range(RENDITIONS))


def default_channel():
    """Register reset values. The coefficient memory has no reset and is
    modelled as zero."""
    return ChannelSet()


def new_state():
    return [default_channel() for _ in range(CHANNELS)]


def _write_channel(chset, offset, data):
    if offset == SRC_SIZE:
        chset.src_width = data & 0x7FF
        chset.src_height = (data >> 16) & 0x7FF
    elif offset == START_DELAY:
        chset.start_delay = data & 0xFF
    elif offset == FRAME_PERIOD:
        chset.frame_period = data & 0x1FFFFF
    elif offset == COEF_BANK:
        chset.coef_bank = data & 0xF
    elif offset == FRAME_LINES:
        chset.frame_lines = data & 0x7FF
    elif REND_BASE <= offset < REND_BASE + REND_STRIDE * RENDITIONS:
        rendition, field_offset = divmod(offset - REND_BASE, REND_STRIDE)
        if field_offset == OUT_SIZE:
            chset.out_width[rendition] = data & 0x7FF
            chset.out_height[rendition] = (data >> 16) & 0x3FF
        elif field_offset == H_STEP:
            chset.h_step[rendition] = data
        elif field_offset == H_INIT:
            chset.h_init[rendition] = signed(data, 32)
        elif field_offset == V_STEP:
            chset.v_step[rendition] = data
        elif field_offset == V_INIT:
            chset.v_init[rendition] = signed(data, 32)
        elif field_offset == LINE_LEN:
            chset.line_len[rendition] = data & 0x1FFF
        elif field_offset == H_START:
            chset.h_start[rendition] = data & 0x1FFF
        elif field_offset == WINDOW:
            chset.win_x0[rendition] = data & 0x7FF
            chset.win_width[rendition] = (data >> 16) & 0x7FF


def _write_coef(chset, bank, rendition, phase, word, data):
    taps = [signed(data >> (10 * slot), 10) for slot in range(3)]
    if word < LUMA_WORDS:
        table = chset.banks[rendition][bank].luma
        first = 3 * word
    else:
        table = chset.banks[rendition][bank].chroma
        first = 3 * (word - LUMA_WORDS)
    count = min(3, table.shape[1] - first)
    table[phase, first:first + count] = taps[:count]


def apply_writes(state, writes):
    """Apply (address, data) writes to the shadow sets of both channels.

    state is a list of two ChannelSet objects and is changed in place.
    Global registers (COMMIT, CONTROL and the rest) do not touch a set.
    """
    for address, data in writes:
        data &= 0xFFFFFFFF
        if address >= COEF_BASE:
            offset = address - COEF_BASE
            select = (offset >> 12) & 0x7
            bank = (offset >> 11) & 1
            rendition = (offset >> 9) & 3
            phase = (offset >> 3) & 63
            word = offset & 7
            if select > COEF_BOTH or word >= LUMA_WORDS + CHROMA_WORDS:
                continue
            targets = range(CHANNELS) if select == COEF_BOTH else [select]
            for channel in targets:
                _write_coef(state[channel], bank, rendition, phase, word,
                            data)
        elif 0 <= address - CHANNEL_BASE < CHANNEL_STRIDE * CHANNELS:
            channel, offset = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
            _write_channel(state[channel], offset, data)
    return state


def pack_taps(taps):
    word = 0
    for slot, tap in enumerate(taps):
        word |= (int(tap) & 0x3FF) << (10 * slot)
    return word


def channel_writes(channel, chset):
    """Writes that load every channel register of chset (no coefficients)."""
    writes = [
        (channel_address(channel, SRC_SIZE),
         chset.src_width | chset.src_height << 16),
        (channel_address(channel, START_DELAY), chset.start_delay),
        (channel_address(channel, FRAME_PERIOD), chset.frame_period),
        (channel_address(channel, COEF_BANK), chset.coef_bank),
        (channel_address(channel, FRAME_LINES), chset.frame_lines),
    ]
    for r in range(RENDITIONS):
        fields = [
            (OUT_SIZE, chset.out_width[r] | chset.out_height[r] << 16),
            (H_STEP, chset.h_step[r]),
            (H_INIT, chset.h_init[r]),
            (V_STEP, chset.v_step[r]),
            (V_INIT, chset.v_init[r]),
            (LINE_LEN, chset.line_len[r]),
            (H_START, chset.h_start[r]),
            (WINDOW, chset.win_x0[r] | chset.win_width[r] << 16),
        ]
        writes += [(rendition_address(channel, r, offset), value & 0xFFFFFFFF)
                   for offset, value in fields]
    return writes


def bank_writes(select, bank, rendition, table_bank: Bank):
    writes = []
    for phase in range(64):
        luma = table_bank.luma[phase]
        chroma = table_bank.chroma[phase]
        words = [luma[0:3], luma[3:6], luma[6:8], chroma[0:3], chroma[3:6]]
        writes += [(coef_address(select, bank, rendition, phase, word),
                    pack_taps(taps)) for word, taps in enumerate(words)]
    return writes


def read_file(path):
    writes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            parts = text.split()
            if (len(parts) != 2 or len(parts[0]) != 4
                    or len(parts[1]) != 8):
                raise ValueError(f"{path}:{number}: expected 'AAAA DDDDDDDD'")
            try:
                writes.append((int(parts[0], 16), int(parts[1], 16)))
            except ValueError:
                raise ValueError(f"{path}:{number}: bad hex") from None
    return writes


def write_file(path, writes, header):
    lines = [f"# {text}".rstrip() for text in header.splitlines()]
    lines += [f"{address:04x} {data & 0xFFFFFFFF:08x}"
              for address, data in writes]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


SET_WIDTH = 843
_CHANNEL_FIELDS = [("src_width", 0, 11), ("src_height", 11, 11),
                   ("start_delay", 22, 8), ("frame_period", 30, 21),
                   ("coef_bank", 51, 4)]
_REND_FIELDS = [("out_width", 0, 11), ("out_height", 11, 10),
                ("h_step", 21, 32), ("h_init", 53, 32), ("v_step", 85, 32),
                ("v_init", 117, 32), ("line_len", 149, 13),
                ("h_start", 162, 13), ("win_x0", 175, 11),
                ("win_width", 186, 11)]


def pack_shadow(chset):
    vector = 0
    for name, low, width in _CHANNEL_FIELDS:
        vector |= (getattr(chset, name) & ((1 << width) - 1)) << low
    for r in range(RENDITIONS):
        base = 55 + 197 * r
        for name, low, width in _REND_FIELDS:
            value = getattr(chset, name)[r] & ((1 << width) - 1)
            vector |= value << (base + low)
    assert vector >> SET_WIDTH == 0
    return vector

