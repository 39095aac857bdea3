"""Synthetic snapshots for the test vectors and the accuracy sweep."""

import math
import random

FULL_SCALE = 32767


def quantise(value):
    return max(-32768, min(32767, math.floor(value + 0.5)))


def snapshot(sines, amplitudes, snr_db, rng, noise_amplitude=None, phases=None):
    """Plane waves with random phases plus complex Gaussian noise, 24 channels.

    The noise power is set from the weakest source and snr_db, unless
    noise_amplitude (the noise standard deviation of one part) is given.
    snr_db None means no noise. phases, if given, replaces the random phases.
    """
    if phases is None:
        phases = [rng.uniform(-math.pi, math.pi) for _ in sines]
    if noise_amplitude is not None:
        sigma = noise_amplitude
    elif snr_db is None:
        sigma = 0.0
    else:
        sigma = min(amplitudes) / math.sqrt(2 * 10 ** (snr_db / 10))
    channels = []
    for n in range(24):
        re = 0.0
        im = 0.0
        for s, a, phi in zip(sines, amplitudes, phases):
            re += a * math.cos(math.pi * n * s + phi)
            im += a * math.sin(math.pi * n * s + phi)
        if sigma:
            re += rng.gauss(0.0, sigma)
            im += rng.gauss(0.0, sigma)
        channels.append((quantise(re), quantise(im)))
    return channels


def record(tag, count, channels):
    beats = [(tag & 0xFFFF) | ((count & 7) << 16)]
    for b in range(12):
        low = channels[2 * b]
        high = channels[2 * b + 1]
        word = (low[0] & 0xFFFF) | ((low[1] & 0xFFFF) << 16)
        word |= ((high[0] & 0xFFFF) << 32) | ((high[1] & 0xFFFF) << 48)
        beats.append(word)
    return beats


def random_sines(count, rng, limit=0.9, separation=0.12):
    while True:
        sines = sorted(rng.uniform(-limit, limit) for _ in range(count))
        if all(b - a >= separation for a, b in zip(sines, sines[1:])):
            return sines


def random_scene(count, rng, snr_low=10.0, snr_high=40.0, total=None):
    """Random angles and SNR, total amplitude near total (default half scale)."""
    total = FULL_SCALE / 2 if total is None else total
    sines = random_sines(count, rng)
    snr = rng.uniform(snr_low, snr_high)
    weights = [rng.uniform(0.5, 1.0) for _ in range(count)]
    scale = total / (sum(weights) + 3 * 10 ** (-snr / 20))
    amplitudes = [w * scale for w in weights]
    return sines, amplitudes, snr


def sparse_snapshot(rng, most=6):
    """Up to most channels at random full-range values, the others zero."""
    channels = [(0, 0)] * 24
    for _ in range(rng.randint(1, most)):
        channels[rng.randrange(24)] = (rng.randint(-30000, 30000), rng.randint(-30000, 30000))
    return channels
