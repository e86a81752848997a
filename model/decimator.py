import numpy as np

SAMPLE_BITS = 19
DECIMATION = 8

HALFBAND_STAGES = (
    ((-1, 0, 9, 16, 9, 0, -1), 2),
    ((3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3), 9),
    ((-5, 0, 29, 0, -103, 0, 335, 512, 335, 0, -103, 0, 29, 0, -5), 10),
)

# decimated sample k is centred on input sample 8k - 34 and produced with input 8k + 7
CENTRE_LAG = 34


def halfband(values, taps, shift):
    values = np.asarray(values, dtype=np.int64)
    length = len(taps)
    padded = np.concatenate([np.zeros(length - 1, dtype=np.int64), values])
    outputs = len(values) // 2
    total = np.zeros(outputs, dtype=np.int64)
    for t, coefficient in enumerate(taps):
        if coefficient == 0:
            continue
        start = length - t
        total += coefficient * padded[start:start + 2 * outputs:2]
    low = -(1 << (SAMPLE_BITS - 1))
    high = (1 << (SAMPLE_BITS - 1)) - 1
    return np.clip(total >> shift, low, high)


def decimate(values, stages=HALFBAND_STAGES):
    for taps, shift in stages:
        values = halfband(values, taps, shift)
    return values


def decimate_samples(words, stages=HALFBAND_STAGES):
    words = np.asarray(words, dtype=np.int64)
    real = ((words >> 16) & 0xFFFF).astype(np.int64)
    imag = (words & 0xFFFF).astype(np.int64)
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return decimate(real, stages), decimate(imag, stages)

