# ------------------------------------------------------------------------------
# plrx_modem.py
# OFDM transmitter, channel, AFE and receiver model
# ------------------------------------------------------------------------------
import numpy as np

import plrx_codes as codes

# ------------------------------------------------------------------------------
# Sizes and rates
# ------------------------------------------------------------------------------
TONES = 256
OVERLAP = 8
DEFAULT_PREFIX = 30
UPSAMPLE = 4
AFE_RATE = 4.8e6
SAMPLE_BITS = 16
GAIN_MAX = 7

# Equalized unit circle and W format (signed Q6.14 in 20 bits)
UNIT = 2048.0
W_ONE = 1 << 14
W_LIMIT = (1 << 19) - 1

# Tone amplitude at the decimator output for a channel gain of one
TONE_AMPLITUDE = 320.0

# Decimator output = low-pass(x * mixer) / 2^DECIMATOR_SHIFT, unity DC gain
DECIMATOR_SHIFT = 7
DECIMATOR_TAPS = 65

# AGC keeps the sample peak of a frame below this
AGC_PEAK = 30000.0

# Receiver window starts this many samples ahead of the end of the prefix
WINDOW_ADVANCE = 5

# Tones below this weight leave the tracking loop alone
LOOP_WEIGHT = 8

BPSK = 0
QPSK = 1
PSK8 = 2
BITS_PER_TONE = {BPSK: 1, QPSK: 2, PSK8: 3}


def symbol_period(prefix_length=DEFAULT_PREFIX):
    return TONES + prefix_length - OVERLAP


def sweep_bin(position):
    return (position + 128) % TONES


SWEEP_BINS = [sweep_bin(position) for position in range(TONES)]

# ------------------------------------------------------------------------------
# Tone map byte
# ------------------------------------------------------------------------------
def map_byte(active, modulation, weight):
    return (int(bool(active)) << 7) | ((modulation & 3) << 5) | (weight & 0x1F)


def map_fields(byte):
    modulation = (byte >> 5) & 3
    active = bool(byte & 0x80) and modulation != 3
    return active, modulation, byte & 0x1F


# ------------------------------------------------------------------------------
# Constellations
# ------------------------------------------------------------------------------
GRAY_8PSK = {0b000: 0, 0b001: 1, 0b011: 2, 0b010: 3, 0b110: 4, 0b111: 5, 0b101: 6, 0b100: 7}


def map_bits(modulation, bits):
    if modulation == BPSK:
        return complex(1 - 2 * bits[0], 0.0)
    if modulation == QPSK:
        return complex(1 - 2 * bits[0], 1 - 2 * bits[1]) / np.sqrt(2.0)
    index = (bits[0] << 2) | (bits[1] << 1) | bits[2]
    return np.exp(1j * np.pi / 4 * GRAY_8PSK[index])


def _points(modulation):
    count = BITS_PER_TONE[modulation]
    labels = []
    points = []
    for value in range(1 << count):
        bits = [(value >> (count - 1 - index)) & 1 for index in range(count)]
        labels.append(bits)
        points.append(map_bits(modulation, bits))
    return np.array(labels), np.array(points)


CONSTELLATION = {modulation: _points(modulation) for modulation in BITS_PER_TONE}
MIN_DISTANCE_SQUARED = {BPSK: 4.0, QPSK: 2.0, PSK8: 4.0 * np.sin(np.pi / 8) ** 2}


def slice_point(modulation, value):
    labels, points = CONSTELLATION[modulation]
    return points[int(np.argmin(np.abs(points - value)))]


def soft_values(modulation, value, weight):
    """Max-log soft values in -7..+7, positive for bit 0, scaled by weight / 16."""
    labels, points = CONSTELLATION[modulation]
    distance = np.abs(points - value) ** 2
    scale = 7.0 * weight / 16.0 / MIN_DISTANCE_SQUARED[modulation]
    result = []
    for bit in range(labels.shape[1]):
        llr = distance[labels[:, bit] == 1].min() - distance[labels[:, bit] == 0].min()
        result.append(int(np.clip(np.round(llr * scale), -7, 7)))
    return result


# ------------------------------------------------------------------------------
# Frame content
# ------------------------------------------------------------------------------
def bits_per_symbol(tone_map):
    total = 0
    for byte in tone_map:
        active, modulation, _ = map_fields(byte)
        if active:
            total += BITS_PER_TONE[modulation]
    return total


def data_symbols(tone_map, blocks):
    return -(-codes.CODED_BITS * blocks // bits_per_symbol(tone_map))


def training_symbol(tone_map):
    bits = codes.prbs9(2 * TONES)
    symbol = np.zeros(TONES, dtype=complex)
    for position in range(TONES):
        k = SWEEP_BINS[position]
        if map_fields(tone_map[k])[0]:
            symbol[k] = map_bits(QPSK, bits[2 * position:2 * position + 2])
    return symbol


def frame_symbols(tone_map, block_data, rng, codeword_errors=()):
    """Frequency-domain symbols (bin order) of a frame and its arrival bits.

    codeword_errors lists (byte index, xor value) applied to every block's
    codeword after RS encoding, for cases that must show RS corrections.
    """
    arrival_bits = []
    for data in block_data:
        codeword = codes.rs_encode(data)
        for index, value in codeword_errors:
            codeword[index] ^= value
        coded = codes.conv_encode(codes.bytes_to_bits(codeword) + [0] * codes.TAIL_BITS)
        arrival_bits.extend(codes.interleave(coded).tolist())
    count = data_symbols(tone_map, len(block_data))
    padding = count * bits_per_symbol(tone_map) - len(arrival_bits)
    arrival_bits.extend(rng.integers(0, 2, padding).tolist())

    symbols = [training_symbol(tone_map), training_symbol(tone_map)]
    cursor = 0
    for _ in range(count):
        symbol = np.zeros(TONES, dtype=complex)
        for position in range(TONES):
            k = SWEEP_BINS[position]
            active, modulation, _ = map_fields(tone_map[k])
            if not active:
                continue
            width = BITS_PER_TONE[modulation]
            symbol[k] = map_bits(modulation, arrival_bits[cursor:cursor + width])
            cursor += width
        symbols.append(symbol)
    return symbols, arrival_bits


# ------------------------------------------------------------------------------
# Transmitter baseband at 1.2 MSPS
# ------------------------------------------------------------------------------
def window_ramp():
    index = np.arange(OVERLAP)
    return np.sin(np.pi * (index + 0.5) / (2 * OVERLAP)) ** 2


def baseband(symbols, prefix_length=DEFAULT_PREFIX, amplitude=2 * TONE_AMPLITUDE):
    """Overlap-added, windowed symbols; symbol j starts at j * period."""
    period = symbol_period(prefix_length)
    skip = prefix_length - OVERLAP
    length = TONES + prefix_length
    ramp = window_ramp()
    signal = np.zeros(period * len(symbols) + OVERLAP, dtype=complex)
    for index, symbol in enumerate(symbols):
        body = amplitude * TONES * np.fft.ifft(symbol)
        extended = body[(np.arange(length) - skip) % TONES]
        extended[:OVERLAP] *= ramp
        extended[-OVERLAP:] *= ramp[::-1]
        signal[index * period:index * period + length] += extended
    return signal


# ------------------------------------------------------------------------------
# Channel and AFE at 4.8 MSPS
# ------------------------------------------------------------------------------
INTERPOLATION_SPAN = 24


def interpolation_pulse(time):
    # windowed sinc with its cut at 600 kHz, time in AFE samples
    beta = 8.0
    argument = time / UPSAMPLE
    window_position = np.clip(argument / INTERPOLATION_SPAN, -1.0, 1.0)
    window = np.i0(beta * np.sqrt(1.0 - window_position ** 2)) / np.i0(beta)
    return np.sinc(argument) * window * (np.abs(argument) < INTERPOLATION_SPAN)


def evaluate_baseband(signal, origin, times):
    """Continuous baseband at AFE-sample times; signal[0] sits at time origin * 4."""
    position = times / UPSAMPLE - origin
    base = np.floor(position).astype(np.int64)
    result = np.zeros(len(times), dtype=complex)
    for offset in range(-INTERPOLATION_SPAN + 1, INTERPOLATION_SPAN + 1):
        index = base + offset
        valid = (index >= 0) & (index < len(signal))
        pulse = interpolation_pulse((position - index) * UPSAMPLE)
        result[valid] += signal[index[valid]] * pulse[valid]
    return result


def channel_afe(signal, origin, channel, words, rng):
    """AFE words of one phase; origin is the decimated-sample time of signal[0].

    channel keys: taps [(delay in decimated samples, complex gain)], timing (decimated
    samples), ppm, carrier_phase (rad), carrier_hz, wander (rad), wander_hz,
    noise_sigma (decimator output units), gain (AGC code, None for automatic).
    """
    index = np.arange(words, dtype=float)
    ppm = channel.get("ppm", 0.0) * 1e-6
    times = (index - UPSAMPLE * channel.get("timing", 0.0)) * (1.0 + ppm)

    received = np.zeros(words, dtype=complex)
    for delay, gain in channel.get("taps", [(0.0, 1.0)]):
        received += gain * evaluate_baseband(signal, origin, times - UPSAMPLE * delay)

    seconds = index / AFE_RATE
    phase = (np.pi / 4) * times + channel.get("carrier_phase", 0.0)
    phase = phase + 2 * np.pi * channel.get("carrier_hz", 0.0) * seconds
    phase = phase + channel.get("wander", 0.0) * np.sin(2 * np.pi * channel.get("wander_hz", 0.0) * seconds)
    real = np.real(received * np.exp(1j * phase))
    real = real + rng.normal(0.0, channel.get("noise_sigma", 0.0), words)

    # compensated units: the decimator divides by 2^DECIMATOR_SHIFT
    real = real * 2.0 ** DECIMATOR_SHIFT
    gain = channel.get("gain")
    if gain is None:
        peak = max(float(np.max(np.abs(real))), 1.0)
        gain = int(np.clip(np.floor(np.log2(AGC_PEAK * 2.0 ** GAIN_MAX / peak)), 0, GAIN_MAX))
    sample = np.round(real / 2.0 ** (GAIN_MAX - gain))
    sample = np.clip(sample, -(1 << 15), (1 << 15) - 1).astype(np.int64)
    return (gain << 16) | (sample & 0xFFFF), gain


def word_fields(word):
    sample = int(word) & 0xFFFF
    if sample & 0x8000:
        sample -= 0x10000
    gain = min((int(word) >> 16) & 0xF, GAIN_MAX)
    return gain, sample


# ------------------------------------------------------------------------------
# Receiver, decimator
# ------------------------------------------------------------------------------
def decimator_taps(count=None):
    count = DECIMATOR_TAPS if count is None else count
    index = np.arange(count) - (count - 1) / 2.0
    taps = np.sinc(index / UPSAMPLE) * np.kaiser(count, 7.0)
    return taps / taps.sum()


def decimator_delay(count=None):
    """Decimated-sample delay; output m is formed after word 4m + 3."""
    count = DECIMATOR_TAPS if count is None else count
    return ((count - 1) / 2.0 - 3.0) / UPSAMPLE


def decimate(words, taps=None):
    taps = decimator_taps() if taps is None else taps
    words = np.asarray(words, dtype=np.int64)
    sample = words & 0xFFFF
    sample = np.where(sample & 0x8000, sample - 0x10000, sample)
    gain = np.minimum((words >> 16) & 0xF, GAIN_MAX)
    compensated = sample * (1 << (GAIN_MAX - gain))
    mixed = compensated * np.exp(-1j * np.pi * np.arange(len(words)) / 4)
    filtered = np.convolve(mixed, taps)[:len(words)]
    output = filtered[UPSAMPLE - 1::UPSAMPLE] / 2.0 ** DECIMATOR_SHIFT
    limit = (1 << 15) - 1
    real = np.clip(np.round(output.real), -limit - 1, limit)
    imag = np.clip(np.round(output.imag), -limit - 1, limit)
    return real + 1j * imag


def frame_start_time(start_offset):
    """Decimated-sample time of the first transmitted sample of symbol 0."""
    return start_offset + WINDOW_ADVANCE - decimator_delay()


# ------------------------------------------------------------------------------
# Receiver, framing and FFT
# ------------------------------------------------------------------------------
def bitreverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def fft_symbols(decimated, start_offset, symbols, prefix_length=DEFAULT_PREFIX):
    """Tones per symbol, bin order, as DFT / 256 of the framed samples."""
    period = symbol_period(prefix_length)
    skip = prefix_length - OVERLAP
    result = []
    for index in range(symbols):
        first = start_offset + index * period + skip
        window = decimated[first:first + TONES]
        result.append(np.fft.fft(window) / TONES)
    return result


# ------------------------------------------------------------------------------
# Receiver, equalizer, loop and demapper
# ------------------------------------------------------------------------------
def w_to_word(value):
    real = int(np.clip(np.round(value.real * W_ONE), -W_LIMIT, W_LIMIT))
    imag = int(np.clip(np.round(value.imag * W_ONE), -W_LIMIT, W_LIMIT))
    return real, imag


def word_to_w(real, imag):
    return complex(real, imag) / W_ONE


def equalize(tones, tone_map, w_initial, settings, training=None, slope_compensation=True):
    """Sweep every symbol in frequency order.

    Returns the soft-value stream of the data symbols (arrival order), the rotated
    tone values (unit circle 1.0) and the final W.
    settings: kp_shift, ki_shift, lms_train_shift, lms_data_shift.
    """
    training = training_symbol(tone_map) if training is None else training
    kp = 2.0 ** -settings["kp_shift"]
    ki = 2.0 ** -settings["ki_shift"]
    w = np.array(w_initial, dtype=complex)
    phase = 0.0
    slope = 0.0
    slope_sum = 0.0
    soft = []
    rotated_symbols = []
    for symbol_index, y in enumerate(tones):
        is_training = symbol_index < 2
        step = 2.0 ** -(settings["lms_train_shift"] if is_training else settings["lms_data_shift"])
        rotated_symbol = np.zeros(TONES, dtype=complex)
        for position in range(TONES):
            k = SWEEP_BINS[position]
            active, modulation, weight = map_fields(tone_map[k])
            if active:
                rotation = np.exp(-1j * phase)
                value = w[k] * y[k] * rotation / UNIT
                rotated_symbol[k] = value
                if is_training:
                    decision = training[k]
                else:
                    decision = slice_point(modulation, value)
                    soft.extend(soft_values(modulation, value, weight))
                error = np.angle(value * np.conj(decision))
                if y[k] != 0:
                    w[k] += step * (decision - value) * UNIT / (y[k] * rotation)
                if weight < LOOP_WEIGHT:
                    error = 0.0
            else:
                error = 0.0
            if slope_compensation and position == TONES - 1:
                phase += kp * error - slope - 2.0 * slope_sum
                slope += ki * error
                slope_sum = 0.0
            else:
                slope += ki * error
                phase += kp * error + slope
                if position >= TONES // 2:
                    slope_sum += slope
        rotated_symbols.append(rotated_symbol)
    return soft, rotated_symbols, w


# ------------------------------------------------------------------------------
# Receiver, decoding
# ------------------------------------------------------------------------------
def decode_blocks(soft, blocks):
    """Decoded data bytes, corrections and uncorrectable flags per block."""
    results = []
    for block in range(blocks):
        arrival = soft[block * codes.CODED_BITS:(block + 1) * codes.CODED_BITS]
        coded_soft = codes.deinterleave(arrival)
        bits = codes.viterbi_decode(coded_soft)
        codeword = codes.bits_to_bytes(bits[:codes.RS_N * 8].tolist())
        corrected, count, uncorrectable = codes.rs_decode(codeword)
        results.append((corrected[:codes.RS_K], count, uncorrectable))
    return results
