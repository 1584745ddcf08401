"""Polyphase coefficient tables, 64 phases of 10-bit signed taps."""

from dataclasses import dataclass

import numpy as np

PHASES = 64
UNITY = 256
TAP_MIN, TAP_MAX = -512, 511
ABS_SUM_MAX = 511


@dataclass
class Bank:
    luma: np.ndarray
    chroma: np.ndarray


def check_table(table, taps):
    table = np.asarray(table)
    assert table.shape == (PHASES, taps), table.shape
    assert table.min() >= TAP_MIN and table.max() <= TAP_MAX
    assert np.all(table.sum(axis=1) == UNITY)
    assert np.all(np.abs(table).sum(axis=1) <= ABS_SUM_MAX)


def make_table(ratio, taps):
    cutoff = min(1.0, 1.0 / ratio)
    centre = taps / 2 - 1
    half_span = taps / 2
    phase = np.arange(PHASES)[:, None] / PHASES
    offset = np.arange(taps)[None, :] - centre - phase

    # Hann-windowed sinc, normalized per phase before rounding
    weight = cutoff * np.sinc(cutoff * offset)
    weight *= 0.5 * (1.0 + np.cos(np.pi * offset / half_span))
    weight /= weight.sum(axis=1, keepdims=True)
    table = np.rint(weight * UNITY).astype(np.int64)

    # Put the rounding residue on the largest tap
    residue = UNITY - table.sum(axis=1)
    largest = np.argmax(table, axis=1)
    table[np.arange(PHASES), largest] += residue

    check_table(table, taps)
    return table


def make_bank(ratio):
    return Bank(luma=make_table(ratio, 8), chroma=make_table(ratio, 6))


def zero_bank():
    return Bank(luma=np.zeros((PHASES, 8), dtype=np.int64),
                chroma=np.zeros((PHASES, 6), dtype=np.int64))
