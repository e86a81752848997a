import numpy as np

FULL_SCALE = 32767
BODY_SAMPLES = 32768
PREFIX_SAMPLES = 2304
SYMBOL_SAMPLES = BODY_SAMPLES + PREFIX_SAMPLES
OCCUPIED_LOW = -1638
OCCUPIED_HIGH = 1637


def qam_points(rng, count, levels=4):
    axis = 2 * np.arange(levels) - (levels - 1)
    real = rng.choice(axis, count)
    imag = rng.choice(axis, count)
    return (real + 1j * imag) / np.sqrt(2 * np.mean(axis.astype(float) ** 2))


def ofdm_symbols(rng, count):
    carriers = np.arange(OCCUPIED_LOW, OCCUPIED_HIGH + 1)
    symbols = []
    for _ in range(count):
        spectrum = np.zeros(BODY_SAMPLES, dtype=complex)
        spectrum[carriers % BODY_SAMPLES] = qam_points(rng, len(carriers))
        body = np.fft.ifft(spectrum) * BODY_SAMPLES / np.sqrt(len(carriers))
        symbols.append(np.concatenate([body[-PREFIX_SAMPLES:], body]))
    return np.concatenate(symbols)


def fractional_delay(signal, delay):
    frequencies = np.fft.fftfreq(len(signal))
    return np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * frequencies * delay))


def limit_magnitude(signal, limit):
    magnitude = np.abs(signal)
    scale = np.minimum(1.0, limit / np.maximum(magnitude, 1e-12))
    return signal * scale


def memory_polynomial(signal, coefficients):
    output = np.zeros(len(signal), dtype=complex)
    for (order, tap), coefficient in coefficients.items():
        delayed = np.concatenate([np.zeros(tap, dtype=complex), signal[:len(signal) - tap]])
        output += coefficient * delayed * np.abs(delayed) ** (order - 1)
    return output


def tone(count, carrier, amplitude, phase=0.0):
    n = np.arange(count)
    return amplitude * np.exp(1j * (2 * np.pi * carrier * n / BODY_SAMPLES + phase))


def quantize(signal):
    real = np.clip(np.floor(signal.real * FULL_SCALE + 0.5), -32768, 32767).astype(np.int64)
    imag = np.clip(np.floor(signal.imag * FULL_SCALE + 0.5), -32768, 32767).astype(np.int64)
    return [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in zip(real, imag)]
