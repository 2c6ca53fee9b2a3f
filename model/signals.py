"""Test signals for the reference model: beat tones, noise, pulsed interference."""

import numpy as np

import ims_model as model


def quantize(samples):
    return np.clip(np.round(samples), -32768, 32767).astype(np.int64)


def to_pairs(values):
    return np.stack([values.real, values.imag], axis=-1)


def noise(rng, level, count=model.SAMPLES, channels=model.CHANNELS):
    """Complex Gaussian noise of `level` LSB rms (level / sqrt(2) in each of I and Q)."""
    spread = level / np.sqrt(2)
    return spread * (rng.standard_normal((count, channels)) + 1j * rng.standard_normal((count, channels)))


def tone(frequency, amplitude, rng, count=model.SAMPLES, channels=model.CHANNELS):
    """Beat tone at `frequency` cycles per sample, its phase stepping across the channels."""
    n = np.arange(count)[:, None]
    step = rng.uniform(-np.pi, np.pi)
    start = rng.uniform(-np.pi, np.pi)
    phase = start + step * np.arange(channels)[None, :]
    return amplitude * np.exp(1j * (2 * np.pi * frequency * n + phase))


def bursts(rng, count, amplitude_range=(3000, 120000), length_range=(16, 64),
           samples=model.SAMPLES, channels=model.CHANNELS):
    """Short chirp-like bursts of another radar sweeping through the band."""
    signal = np.zeros((samples, channels), dtype=complex)
    for _ in range(count):
        length = int(rng.integers(*length_range))
        start = int(rng.integers(0, samples - length))
        amplitude = rng.uniform(*amplitude_range)
        low, high = sorted(rng.uniform(-0.5, 0.5, 2))
        if rng.random() < 0.5:
            low, high = high, low
        t = np.arange(length)
        frequency = low + (high - low) * t / length
        phase = 2 * np.pi * np.cumsum(frequency) + rng.uniform(-np.pi, np.pi)

        # short ramps so the burst is not one rectangular step
        envelope = np.minimum(1.0, np.minimum(t + 1, length - t) / 4.0)

        step = rng.uniform(-np.pi, np.pi)
        steering = np.exp(1j * step * np.arange(channels))
        signal[start:start + length] += (amplitude * envelope * np.exp(1j * phase))[:, None] * steering[None, :]
    return signal


def beat_signal(rng, noise_level, tone_count, burst_count, **burst_options):
    """One chirp of all channels as (samples, channels, 2) integers."""
    signal = noise(rng, noise_level)
    for _ in range(tone_count):
        signal = signal + tone(rng.uniform(-0.45, 0.45), rng.uniform(300, 6000), rng)
    if burst_count:
        signal = signal + bursts(rng, burst_count, **burst_options)
    return quantize(to_pairs(signal))


def square_wave(bin_index=5, length=64, samples=model.SAMPLES):
    """Full-scale tone at a bin centre clipped to 16 bits (a quadrature square wave)."""
    phase = (bin_index * np.arange(samples)) % length
    quarter = length // 4
    inphase = np.where((phase < quarter) | (phase > 3 * quarter), 32767,
                       np.where((phase == quarter) | (phase == 3 * quarter), 0, -32768))
    quadrature = np.where((phase > 0) & (phase < 2 * quarter), 32767,
                          np.where(phase % (2 * quarter) == 0, 0, -32768))
    return np.stack([inphase, quadrature], axis=-1)


def chirp_words(samples):
    """Interleave (samples, channels, 2) into the 2048 input words of a chirp."""
    return model.pack_words(np.asarray(samples).reshape(-1, 2))
