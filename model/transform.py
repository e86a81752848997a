import math

import numpy as np

POINTS = 4096
STAGES = 12
TABLE_ENTRIES = 1024
TWIDDLE_WORDS = 256
SAMPLE_BITS = 19
TWIDDLE_SHIFT = 16


def twiddle_table():
    table = []
    for k in range(TABLE_ENTRIES):
        angle = 2 * math.pi * k / POINTS
        real = min(math.floor(32768 * math.cos(angle) + 0.5), 32767)
        imag = min(math.floor(-32768 * math.sin(angle) + 0.5), 32767)
        table.append((real, imag))
    return table


def twiddle_words(table):
    words = []
    for word in range(TWIDDLE_WORDS):
        value = 0
        for entry in range(4):
            real, imag = table[4 * word + entry]
            value |= (((real & 0xFFFF) << 16) | (imag & 0xFFFF)) << (32 * entry)
        words.append(value)
    return words


def twiddle(table, k):
    if k < TABLE_ENTRIES:
        return table[k]
    real, imag = table[k - TABLE_ENTRIES]
    return imag, -real


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def transform(real, imag, table):
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    factors = [twiddle(table, k) for k in range(POINTS // 2)]
    twiddle_real = np.array([factor[0] for factor in factors], dtype=np.int64)
    twiddle_imag = np.array([factor[1] for factor in factors], dtype=np.int64)
    low = -(1 << (SAMPLE_BITS - 1))
    high = (1 << (SAMPLE_BITS - 1)) - 1

    for stage in range(STAGES):
        half = (POINTS // 2) >> stage
        blocks = 1 << stage
        real = real.reshape(blocks, 2, half)
        imag = imag.reshape(blocks, 2, half)
        k = np.arange(half) << stage
        wr = twiddle_real[k]
        wi = twiddle_imag[k]

        ar, br = real[:, 0, :], real[:, 1, :]
        ai, bi = imag[:, 0, :], imag[:, 1, :]
        sum_real = (ar + br) >> 1
        sum_imag = (ai + bi) >> 1
        dr = ar - br
        di = ai - bi
        product_real = dr * wr - di * wi
        product_imag = dr * wi + di * wr
        difference_real = np.clip(product_real >> TWIDDLE_SHIFT, low, high)
        difference_imag = np.clip(product_imag >> TWIDDLE_SHIFT, low, high)

        real = np.stack([sum_real, difference_real], axis=1).reshape(POINTS)
        imag = np.stack([sum_imag, difference_imag], axis=1).reshape(POINTS)

    return real, imag


def natural_order(real, imag):
    order = np.array([bit_reverse(k) for k in range(POINTS)])
    return real[order], imag[order]
