from fixed_point import clamp_signed, sample_parts, to_signed, to_unsigned

BATCH_SAMPLES = 64
BATCH_STRIDE = 4096
TAPS = 3
ORDERS = (1, 3, 5)
BASIS_VALUES = 10
VALUE_BITS = 12
PARITY_GROUP = 15
MATRIX_WORDS = 128
TERM_COUNT = 55
WORD_BITS = 64


def top_bits(word):
    i, q = sample_parts(word)
    return i >> 4, q >> 4


def sample_orders(reference_word):
    xr, xi = top_bits(reference_word)
    m2 = (xr * xr + xi * xi) >> 11
    m4 = (m2 * m2) >> 11
    order3 = (clamp_signed((xr * m2) >> 11, VALUE_BITS), clamp_signed((xi * m2) >> 11, VALUE_BITS))
    order5 = (clamp_signed((xr * m4) >> 11, VALUE_BITS), clamp_signed((xi * m4) >> 11, VALUE_BITS))
    return [(xr, xi), order3, order5]


def basis_values(feedback, reference, n):
    values = []
    for tap in range(TAPS):
        if n - tap < 0:
            values.extend([(0, 0)] * len(ORDERS))
        else:
            values.extend(sample_orders(reference[n - tap]))
    values.append(top_bits(feedback[n]))
    return values


def basis_word(values):
    data = 0
    for index, (real, imag) in enumerate(values):
        packed = (to_unsigned(real, VALUE_BITS) << VALUE_BITS) | to_unsigned(imag, VALUE_BITS)
        data |= packed << (2 * VALUE_BITS * index)
    data_bits = 2 * VALUE_BITS * BASIS_VALUES
    for group in range(data_bits // PARITY_GROUP):
        chunk = (data >> (PARITY_GROUP * group)) & ((1 << PARITY_GROUP) - 1)
        data |= (bin(chunk).count("1") & 1) << (data_bits + group)
    return data


def basis_word_values(word):
    values = []
    for index in range(BASIS_VALUES):
        packed = word >> (2 * VALUE_BITS * index)
        values.append((to_signed(packed >> VALUE_BITS, VALUE_BITS), to_signed(packed, VALUE_BITS)))
    return values


def basis_parity_error(word):
    data_bits = 2 * VALUE_BITS * BASIS_VALUES
    for group in range(data_bits // PARITY_GROUP):
        chunk = (word >> (PARITY_GROUP * group)) & ((1 << PARITY_GROUP) - 1)
        parity = (word >> (data_bits + group)) & 1
        if (bin(chunk).count("1") + parity) & 1:
            return True
    return False


def term_pairs():
    pairs = [(i, j) for i in range(9) for j in range(i, 9)]
    pairs += [(i, 9) for i in range(9)]
    pairs.append((9, 9))
    return pairs


def conj_product(a, b):
    return a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0]


def batch_terms(feedback, reference, batch):
    pairs = term_pairs()
    sums = [[0, 0] for _ in pairs]
    first = BATCH_STRIDE * batch
    for n in range(first, first + BATCH_SAMPLES):
        values = basis_word_values(basis_word(basis_values(feedback, reference, n)))
        for term, (i, j) in enumerate(pairs):
            real, imag = conj_product(values[i], values[j])
            sums[term][0] += real
            sums[term][1] += imag
    return sums


def matrix_words(term_sums):
    words = [0] * MATRIX_WORDS
    for term, (real, imag) in enumerate(term_sums):
        words[2 * term] = to_unsigned(real, WORD_BITS)
        words[2 * term + 1] = to_unsigned(imag, WORD_BITS)
    return words


def first_swap_matrix(feedback, reference, batch_count):
    batches = max(batch_count, 1)
    totals = [[0, 0] for _ in range(TERM_COUNT)]
    for batch in range(batches):
        for term, (real, imag) in enumerate(batch_terms(feedback, reference, batch)):
            totals[term][0] += real
            totals[term][1] += imag
    return matrix_words(totals)
