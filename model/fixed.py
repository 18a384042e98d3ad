"""Integer helpers shared by the bit-exact models."""
import numpy as np


def saturate(x, bits):
    """Clamp a signed integer array to bits."""
    top = (1 << (bits - 1)) - 1
    return np.clip(x, -top - 1, top).astype(np.int64)


def round_shift(x, shift):
    """Arithmetic right shift with round half up (add half, floor)."""
    x = np.asarray(x, dtype=np.int64)
    if shift <= 0:
        return x << (-shift)
    return (x + (1 << (shift - 1))) >> shift


def wrap(x, bits):
    """Two's complement wrap to bits."""
    x = np.asarray(x, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(x >= (1 << (bits - 1)), x - (1 << bits), x)
