import numpy as np

ROLLOFF = 0.5                       # root-raised-cosine roll-off
SNR_DB = 15.0                       # signal to noise over the sampled band
LEVELS = np.array([-3, -1, 1, 3])


def rrc_response(freq, rolloff=ROLLOFF, symbol_rate=0.5):
    """Root-raised-cosine amplitude response, frequency in cycles per sample."""
    freq = np.abs(freq) / symbol_rate
    low = (1 - rolloff) / 2
    high = (1 + rolloff) / 2
    edge = np.cos(np.pi / (2 * rolloff) * (freq - low)) if rolloff > 0 else np.zeros_like(freq)
    return np.where(freq <= low, 1.0, np.where(freq <= high, edge, 0.0))


def qam16_window(skew, seed, beats=2048, snr_db=SNR_DB, rolloff=ROLLOFF, timing=0.0):
    """I and Q samples of 16-QAM at two samples per symbol, Q arriving skew samples late.

    Both lanes are shifted by timing samples against the symbol instants. The fractional
    delays are applied in the frequency domain on a circular block twice the window's length.
    """
    rng = np.random.default_rng(seed)
    length = 2 * beats
    block = max(4 * length, 8192)
    symbols = rng.choice(LEVELS, size=(2, block // 2))

    # shaping and delays
    upsampled = np.zeros((2, block))
    upsampled[:, 0::2] = symbols
    freq = np.fft.rfftfreq(block)
    spectrum = np.fft.rfft(upsampled, axis=1) * rrc_response(freq, rolloff)
    spectrum *= np.exp(-2j * np.pi * freq * timing)
    spectrum[1] *= np.exp(-2j * np.pi * freq * skew)
    lanes = np.fft.irfft(spectrum, n=block, axis=1)

    # noise over the sampled band
    power = np.mean(np.sum(lanes**2, axis=0))
    sigma = np.sqrt(power / 2 / 10 ** (snr_db / 10))
    lanes = lanes + rng.normal(0.0, sigma, size=lanes.shape)

    # full scale
    start = block // 4
    window = lanes[:, start:start + length]
    window = window * (127.0 / np.max(np.abs(window)))
    window = np.clip(np.round(window), -128, 127).astype(np.int64)
    return window[0], window[1]
