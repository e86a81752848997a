from fixed_point import clamp, divide_truncated

RESOURCE_BLOCKS = 273
BINS_PER_BLOCK = 12
FIRST_BIN = -1638
POINTS = 4096
GAIN_BITS = 20
GAIN_SHIFT = 16
RESULT_MAX = (1 << 32) - 1


def block_bins(block):
    return [(FIRST_BIN + BINS_PER_BLOCK * block + t) % POINTS for t in range(BINS_PER_BLOCK)]


def bin_products(x, y, k):
    xr, xi = int(x[0][k]), int(x[1][k])
    yr, yi = int(y[0][k]), int(y[1][k])
    xx = xr * xr + xi * xi
    yy = yr * yr + yi * yi
    xy = (yr * xr + yi * xi, yi * xr - yr * xi)
    return xx, yy, xy


def symbol_gain(x, y):
    total_xx = 0
    total_xy_real = 0
    total_xy_imag = 0
    for block in range(RESOURCE_BLOCKS):
        for k in block_bins(block):
            xx, _, xy = bin_products(x, y, k)
            total_xx += xx
            total_xy_real += xy[0]
            total_xy_imag += xy[1]
    if total_xx == 0:
        return 0, 0
    low = -(1 << (GAIN_BITS - 1))
    high = (1 << (GAIN_BITS - 1)) - 1
    gain_real = clamp(divide_truncated(total_xy_real << GAIN_SHIFT, total_xx), low, high)
    gain_imag = clamp(divide_truncated(total_xy_imag << GAIN_SHIFT, total_xx), low, high)
    return gain_real, gain_imag


def block_sums(x, y, block):
    sum_xx = 0
    sum_yy = 0
    sum_xy_real = 0
    sum_xy_imag = 0
    for k in block_bins(block):
        xx, yy, xy = bin_products(x, y, k)
        sum_xx += xx
        sum_yy += yy
        sum_xy_real += xy[0]
        sum_xy_imag += xy[1]
    return sum_xx, sum_yy, (sum_xy_real, sum_xy_imag)


def block_errors(sum_xx, sum_yy, sum_xy, gain):
    if sum_xx == 0:
        return 0, sum_yy
    projected_real = divide_truncated(gain[0] * sum_xx, 1 << GAIN_SHIFT)
    projected_imag = divide_truncated(gain[1] * sum_xx, 1 << GAIN_SHIFT)
    error_real = sum_xy[0] - projected_real
    error_imag = sum_xy[1] - projected_imag
    linear = (error_real * error_real + error_imag * error_imag) // sum_xx
    nonlinear = sum_yy - (sum_xy[0] * sum_xy[0] + sum_xy[1] * sum_xy[1]) // sum_xx
    return linear, nonlinear


def scale_result(value, shift):
    shifted = value >> shift
    if shifted > RESULT_MAX:
        return RESULT_MAX, True
    return shifted, False


def resource_block_results(x, y, result_shift):
    gain = symbol_gain(x, y)
    results = []
    saturated = False
    for block in range(RESOURCE_BLOCKS):
        sum_xx, sum_yy, sum_xy = block_sums(x, y, block)
        linear, nonlinear = block_errors(sum_xx, sum_yy, sum_xy, gain)
        linear, linear_clamped = scale_result(linear, result_shift)
        nonlinear, nonlinear_clamped = scale_result(nonlinear, result_shift)
        saturated |= linear_clamped or nonlinear_clamped
        results.append((block, linear, nonlinear))
    return results, saturated, gain
