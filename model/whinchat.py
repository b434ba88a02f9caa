# Whinchat-SOPT reference model

from dataclasses import dataclass, replace

import tables

ANGLE_BITS = 22
ANGLE_MASK = (1 << ANGLE_BITS) - 1
RATE_BITS = 32
DATA_BITS = 20
COVARIANCE_MAX = (1 << 20) - 1
GAIN_MAX = (1 << 20) - 1
ONE = 1 << 16
P11_START = ONE
P12_START = 0
P22_START = ONE // 1024
WINDOW_LENGTHS = (16, 32, 64, 16)
LOG2 = {16: 4, 32: 5, 64: 6}


# Rounding, saturation and wrap

def rne(value, shift):
    if shift <= 0:
        return value
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if value > high else low if value < low else value


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def signed_field(word, position, width):
    return wrap(word >> position, width)


def clamp_delay(delay):
    return max(64, min(1024, delay))


# Samples

def unpack_sample(word, width):
    return tuple(signed_field(word, width * k, width) for k in range(4))


def pack_sample(components, width):
    word = 0
    for k, value in enumerate(components):
        word |= (value & ((1 << width) - 1)) << (width * k)
    return word


def unpack_lanes(word, lanes, width):
    return [(word >> (4 * width * lane)) & ((1 << (4 * width)) - 1) for lane in range(lanes)]


def pack_lanes(samples, width):
    word = 0
    for lane, sample in enumerate(samples):
        word |= sample << (4 * width * lane)
    return word


# Conversion pipeline

def table_index(angle):
    return ((angle + (1 << 11)) >> 12) & 1023


def double_index(angle):
    return ((angle + (1 << 10)) >> 11) & 1023


def convert_tables(angle1, angle2, angle3):
    n1, n2, n3 = table_index(angle1), table_index(angle2), table_index(angle3)
    return (tables.COS[n1], tables.SIN[n1], tables.COS[n2], tables.SIN[n2],
            tables.COS[n3], tables.SIN[n3])


def convert_j2j1(c1, s1, c2, s2, c3, s3):
    return rne(c2 * c1, 10), rne(c2 * s1, 10), rne(s2 * c1, 10), rne(s2 * s1, 10), c3, s3


def convert_j3_products(p, q, u, v, c3, s3):
    return c3 * p, s3 * v, c3 * q, s3 * u, c3 * u, s3 * q, c3 * v, s3 * p


def convert_j3_sums(products):
    c3p, s3v, c3q, s3u, c3u, s3q, c3v, s3p = products
    a_re = sat(rne(c3p - s3v, 12), 10)
    a_im = sat(rne(-(c3q + s3u), 12), 10)
    b_re = sat(rne(s3q - c3u, 12), 10)
    b_im = sat(rne(-(c3v + s3p), 12), 10)
    c_re = sat(-b_re, 10)
    c_im = b_im
    d_re = a_re
    d_im = sat(-a_im, 10)
    return (a_re, a_im), (b_re, b_im), (c_re, c_im), (d_re, d_im)


IDENTITY_COEFFICIENTS = ((256, -256, 256), (0, 0, 0), (0, 0, 0), (256, -256, 256))


def coefficient_sums(matrix, identity=False):
    if identity:
        return IDENTITY_COEFFICIENTS
    return tuple((real, imaginary - real, real + imaginary) for real, imaginary in matrix)


def jones_matrix(angle1, angle2, angle3):
    stage1 = convert_tables(angle1, angle2, angle3)
    stage2 = convert_j2j1(*stage1)
    stage3 = convert_j3_products(*stage2)
    return convert_j3_sums(stage3)


def jones_coefficients(angle1, angle2, angle3, identity=False):
    return coefficient_sums(jones_matrix(angle1, angle2, angle3), identity)


def pack_coefficients(coefficients):
    word = 0
    for k, (p, m, g) in enumerate(coefficients):
        field = (p & 0x3FF) | ((m & 0x7FF) << 10) | ((g & 0x7FF) << 21)
        word |= field << (32 * k)
    return word


# Rotator lane

def lane_preadd(xr, xi, yr, yi):
    return xr + xi, yr + yi, xr, xi, yr, yi


def lane_products(preadd, coefficients):
    x_sum, y_sum, xr, xi, yr, yi = preadd
    (pa, ma, ga), (pb, mb, gb), (pc, mc, gc), (pd, md, gd) = coefficients
    return (pa * x_sum, ma * xr, ga * xi,
            pb * y_sum, mb * yr, gb * yi,
            pc * x_sum, mc * xr, gc * xi,
            pd * y_sum, md * yr, gd * yi)


def lane_sums(products):
    k1a, k2a, k3a, k1b, k2b, k3b, k1c, k2c, k3c, k1d, k2d, k3d = products
    return (k1a - k3a + k1b - k3b, k1a + k2a + k1b + k2b,
            k1c - k3c + k1d - k3d, k1c + k2c + k1d + k2d)


def lane_output(sums):
    return tuple(sat(rne(value, 7), 8) for value in sums)


def rotate(components, coefficients):
    return lane_output(lane_sums(lane_products(lane_preadd(*components), coefficients)))


def rotate_word(sample, coefficients):
    return pack_sample(rotate(unpack_sample(sample, 7), coefficients), 8)


# Measurement

def stokes(xr, xi, yr, yi):
    s1 = xr * xr + xi * xi - yr * yr - yi * yi
    s2 = 2 * (xr * yr + xi * yi)
    s3 = 2 * (xi * yr - xr * yi)
    return rne(s1, 6), rne(s2, 6), rne(s3, 6)


def cross(returned, monitored):
    r1, r2, r3 = returned
    m1, m2, m3 = monitored
    return r2 * m3 - r3 * m2, r3 * m1 - r1 * m3, r1 * m2 - r2 * m1


RESIDUAL_WEIGHTS = (51, 77, 77)


def window_residual(sums):
    return tuple(sat(rne(weight * value, 8), DATA_BITS)
                 for weight, value in zip(RESIDUAL_WEIGHTS, sums))


def group_angle(stored):
    return (stored & 0xFFFF) << 6


def jacobian_turn(residual, g3):
    e1, e2, e3 = residual
    n = double_index(g3)
    c, s = tables.COS[n], tables.SIN[n]
    return sat(rne(c * e1 + s * e3, 10), DATA_BITS), e2, sat(rne(c * e3 - s * e1, 10), DATA_BITS)


def jacobian_scale(turned, g2):
    u1, u2, u3 = turned
    n = double_index(g2)
    d1 = sat(rne(u1 * tables.SEC[n], 10), DATA_BITS)
    d2 = sat(-u3, DATA_BITS)
    d3 = sat(u2 - rne(u1 * tables.TAN[n], 10), DATA_BITS)
    return d1, d2, d3


def loop_delay(delay, length):
    return clamp_delay(delay) + length // 2 + 10


def back_prediction(delay_cycles, rate):
    return rne(delay_cycles * rate, 10)


def stored_minus_predicted(group, angle, predicted):
    return wrap(group - angle + predicted, ANGLE_BITS)


def innovation(scaled, offset, count, length):
    return sat(rne(scaled, LOG2[length] - 4) + rne(count * offset, LOG2[length]), DATA_BITS)


def correction(value, angle_gain, rate_gain, length):
    return wrap(rne(angle_gain * value, 14), ANGLE_BITS), rne(rate_gain * value, 10 + LOG2[length])


# Gain recursion

def covariance(value):
    return max(0, min(COVARIANCE_MAX, value))


def gain_predict(p11, p12, p22, q, r):
    p11p = covariance(p11 + 2 * p12 + p22 + (q >> 2))
    p12p = covariance(p12 + p22 + (q >> 1))
    p22p = covariance(p22 + q)
    innovation_variance = covariance(p11p + max(r, ONE))
    return p11p, p12p, p22p, innovation_variance


def gain_divide(innovation_variance):
    return min((1 << 36) // innovation_variance, GAIN_MAX)


def gain_gains(p11p, p12p, inverse):
    return min(rne(p11p * inverse, 16), GAIN_MAX), min(rne(p12p * inverse, 16), GAIN_MAX)


def gain_covariance(p11p, p12p, p22p, k1, k2, delay_cycles, length):
    p11u = covariance(p11p - rne(k1 * p11p, 20))
    p12u = covariance(p12p - rne(k1 * p12p, 20))
    p22u = covariance(p22p - rne(k2 * p12p, 20))
    angle_gain = min(rne(k1, 6) + rne(delay_cycles * k2, 6 + LOG2[length]), GAIN_MAX)
    return p11u, p12u, p22u, angle_gain


@dataclass(frozen=True)
class Gains:
    k1: int = 0
    k2: int = 0
    ka: int = 0
    predicted: tuple = (P11_START, P12_START, P22_START)
    updated: tuple = (P11_START, P12_START, P22_START)


def gain_step(start, q, r, delay_cycles, length):
    p11p, p12p, p22p, innovation_variance = gain_predict(*start, q, r)
    inverse = gain_divide(innovation_variance)
    k1, k2 = gain_gains(p11p, p12p, inverse)
    p11u, p12u, p22u, angle_gain = gain_covariance(p11p, p12p, p22p, k1, k2, delay_cycles, length)
    return Gains(k1, k2, angle_gain, (p11p, p12p, p22p), (p11u, p12u, p22u))


# Configuration (the core's shadow copy)

@dataclass(frozen=True)
class Config:
    q: int = 0x00001
    r: int = 0x40000
    window_code: int = 0
    track_enable: int = 1
    delay: int = 64
    return_slot: int = 0
    identity: int = 0
    hold: int = 0
    clear: int = 0

    def changed(self, **fields):
        return replace(self, **fields)


GAIN_LATENCY = 16
CORRECTION_LAG = 4
CLOSE_LATENCY = 6
CODE_LEAD = 3


@dataclass
class Window:
    length: int
    group: tuple
    coefficients: tuple
    sums: list
    count: int = 0


class Block:
    def __init__(self, lanes=3):
        assert 3 <= lanes <= 5
        self.lanes = lanes
        self.memory = [(0, 0)] * 1024
        self.group_memory = [0] * 64
        self.reset()

    def reset(self, config=None):
        """Put the core logic into its state right after the synchronous reset."""
        self.cycle = 0
        self.config = config or Config()
        self.previous_config = self.config
        self.angle = [0, 0, 0]
        self.rate = [0, 0, 0]
        self.angle_correction = [0, 0, 0]
        self.rate_correction = [0, 0, 0]
        self.angle_history = [(0, 0, 0)] * 8
        self.rate_history = [(0, 0, 0)] * 8
        length = WINDOW_LENGTHS[self.config.window_code]
        self.loop_delay_history = [loop_delay(self.config.delay, length)] * 8
        self.clear_history = [0] * 8
        self.code_history = [self.config.window_code] * CODE_LEAD
        self.status_tracking = 0
        self.gains = Gains()
        self.gains_previous = self.gains
        self.pending_gains = None
        self.pending_cycle = None
        self.phase = 0
        self.stored = (0, 0)
        self.fill_origin = 0
        self.window = None
        self.closes = {}
        self.last_count = 0
        self.pairs_enabled = 0
        self.pipeline = [(0, None)] * 4
        self.out_data = None
        self.out_valid = 0
        self.coefficient_cache = {}

        # The reset restarts the recursion in the cycle before cycle 0
        self.trigger_gains(self.config, (P11_START, P12_START, P22_START))
        self.pending_cycle -= 1

    # Gain recursion scheduling

    def trigger_gains(self, config, start):
        length = WINDOW_LENGTHS[config.window_code]
        delay_cycles = loop_delay(config.delay, length)
        self.pending_gains = gain_step(start, config.q, config.r, delay_cycles, length)
        self.pending_cycle = self.cycle + GAIN_LATENCY

    def coefficients_of(self, angles):
        cached = self.coefficient_cache.get(angles)
        if cached is None:
            cached = jones_coefficients(*angles)
            if len(self.coefficient_cache) > 4096:
                self.coefficient_cache.clear()
            self.coefficient_cache[angles] = cached
        return cached

    def status(self):
        return ((self.last_count & 0xFF) << 8) | (self.status_tracking << 1) | self.pairs_enabled

    def angles(self):
        return tuple(self.angle)

    def step(self, in_data=0, in_valid=0, eq_data=0, eq_valid=0, config=None):
        """Advance one core cycle and return (out_data, out_valid) at the pins in this cycle."""
        if config is not None:
            self.config = config
        config = self.config
        t = self.cycle
        outputs = (self.out_data, self.out_valid)
        length_now = WINDOW_LENGTHS[config.window_code]
        delay = clamp_delay(config.delay)

        # Histories used by the delayed tracker terms
        self.angle_history = self.angle_history[1:] + [tuple(self.angle)]
        self.rate_history = self.rate_history[1:] + [tuple(self.rate)]
        self.loop_delay_history = (self.loop_delay_history[1:]
                                   + [loop_delay(config.delay, length_now)])
        self.clear_history = self.clear_history[1:] + [config.clear]

        # Correction register for the window that closed four cycles ago
        next_angle_correction = [0, 0, 0]
        next_rate_correction = [0, 0, 0]
        close = self.closes.pop(t - CORRECTION_LAG, None)
        if close is not None:
            residual, count, group, length = close
            self.last_count = count
            cleared = any(self.clear_history[-1 - CORRECTION_LAG:])
            if count and config.track_enable and not config.hold and not cleared:
                angle_close = self.angle_history[-1 - CORRECTION_LAG]
                rate_lagged = self.rate_history[-3 - CORRECTION_LAG]
                delay_lagged = self.loop_delay_history[-3 - CORRECTION_LAG]
                turned = jacobian_turn(residual, group[2])
                scaled = jacobian_scale(turned, group[1])
                gains = self.gains_previous
                for k in range(3):
                    predicted = back_prediction(delay_lagged, rate_lagged[k])
                    offset = stored_minus_predicted(group[k], angle_close[k], predicted)
                    value = innovation(scaled[k], offset, count, length)
                    next_angle_correction[k], next_rate_correction[k] = correction(
                        value, gains.ka, gains.k2, length)

        # Angle loop
        for k in range(3):
            if config.clear:
                self.angle[k] = 0
                self.rate[k] = 0
            elif not config.hold:
                whole = wrap(self.rate[k], RATE_BITS) >> 10
                self.angle[k] = (self.angle[k] + whole + self.angle_correction[k]) & ANGLE_MASK
                self.rate[k] = wrap(self.rate[k] + self.rate_correction[k], RATE_BITS)
        if config.clear:
            next_angle_correction = [0, 0, 0]
            next_rate_correction = [0, 0, 0]
        self.angle_correction = next_angle_correction
        self.rate_correction = next_rate_correction

        # Gain recursion, which takes q, r, D and N one cycle after the shadow copy
        self.gains_previous = self.gains
        closing = self.closes.get(t)
        if config.clear or not config.track_enable:
            self.gains = Gains()
            self.trigger_gains(self.previous_config, (P11_START, P12_START, P22_START))
        else:
            if self.pending_cycle == t + 1:
                self.gains = self.pending_gains
                self.pending_gains = None
                self.pending_cycle = None
            if closing is not None:
                held = self.gains_previous
                start = held.updated if closing[1] else held.predicted
                self.trigger_gains(self.previous_config, start)

        # Fill count and window control at the return pins, with the length
        # code taken three cycles before a window's first pair
        code_early = self.code_history.pop(0)
        self.code_history.append(config.window_code)
        length_early = WINDOW_LENGTHS[code_early]
        restart = (config.delay != self.previous_config.delay
                   or config.return_slot != self.previous_config.return_slot)
        if restart:
            self.fill_origin = t
            self.window = None
            self.pairs_enabled = 0
        filled = t - self.fill_origin >= delay + 64
        index = (t + 1 - delay) & 1023
        if self.window is None and index & 15 == 0:
            group_number = index >> 4
            if filled and group_number % (length_early // 16) == 0:
                stored = self.group_memory[group_number]
                group = tuple(group_angle(stored >> (16 * k)) for k in range(3))
                self.window = Window(length_early, group, jones_coefficients(*group), [0, 0, 0])
                self.pairs_enabled = 1
        window = self.window
        if window is not None:
            sample, sample_valid = self.memory[index]
            if sample_valid and eq_valid:
                returned = unpack_sample(eq_data >> (32 * config.return_slot), 8)
                monitored = rotate(unpack_sample(sample, 7), window.coefficients)
                product = cross(stokes(*returned), stokes(*monitored))
                for k in range(3):
                    window.sums[k] = wrap(window.sums[k] + product[k], 32)
                window.count += 1
            if index % window.length == window.length - 1:
                self.closes[t + CLOSE_LATENCY] = (window_residual(window.sums), window.count,
                                                  window.group, window.length)
                self.window = None

        # Rotator lanes
        coefficients = (IDENTITY_COEFFICIENTS if config.identity
                        else self.coefficients_of(self.angle_history[-5]))
        if in_valid:
            samples = unpack_lanes(in_data, self.lanes, 7)
            rotated = pack_lanes([rotate_word(sample, coefficients) for sample in samples], 8)
            self.pipeline.append((1, rotated))
        else:
            self.pipeline.append((0, None))
        valid, rotated = self.pipeline.pop(0)
        self.out_valid = valid
        if valid:
            self.out_data = rotated

        # Stored symbol and delay line write
        self.memory[t & 1023] = self.stored
        if t & 15 == 0:
            previous = self.angle_history[-6]
            word = 0
            for k in range(3):
                word |= (previous[k] >> 6) << (16 * k)
            self.group_memory[(t >> 4) & 63] = word
        lane = self.phase if self.lanes % 2 else 0
        self.stored = ((in_data >> (28 * lane)) & ((1 << 28) - 1), 1) if in_valid else (0, 0)
        if in_valid and self.lanes % 2:
            self.phase ^= 1

        self.status_tracking = config.track_enable
        self.previous_config = config
        self.cycle = t + 1
        return outputs
