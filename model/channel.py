import numpy as np

SYMBOLS = 32
LSB_PER_LEVEL = 8
AMPLITUDE = ((-3, -1, 1, 3), (-3, -3, 3, 3))
SPAN = 8


def raised_cosine(t, rolloff=1.0):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * rolloff * t) / safe
    return np.where(singular, np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)), value)


class Channel:
    def __init__(self, mode, cursors, noise_lsb, skew_ui, words, seed, rolloff=1.0):
        self.mode = mode
        self.cursors = dict(cursors)
        self.noise_lsb = noise_lsb
        self.skew_ui = skew_ui
        self.rolloff = rolloff
        self.rng = np.random.default_rng(seed)
        self.guard = SPAN + 1
        count = SYMBOLS * words + 2 * self.guard
        if mode:
            self.indices = 2 * self.rng.integers(0, 2, count)
        else:
            self.indices = self.rng.integers(0, 4, count)
        self.amplitude = LSB_PER_LEVEL * np.asarray(AMPLITUDE[mode])[self.indices]
        self.noise = self.rng.normal(0.0, noise_lsb, SYMBOLS * words)
        offsets = np.arange(SYMBOLS)[:, None] - np.arange(-SPAN, SPAN + 1)[None, :]
        self.window = offsets + self.guard
        self.code = 0
        self.phase_steps = 0

    def pulse(self, t):
        return sum(h * raised_cosine(np.asarray(t) - m, self.rolloff) for m, h in self.cursors.items())

    # the interpolator turns without a seam: a wrap of the code moves the sampling instant on by one step, and
    # the sample stream then drops or repeats a symbol as a real rotating interpolator does
    def follow_code(self, code):
        self.phase_steps += (code - self.code + 64) % 128 - 64
        self.code = code

    def sampled_pulse(self):
        return self.pulse(np.arange(-SPAN, SPAN + 1) + self.skew_ui + self.phase_steps / 128.0)

    def transmitted(self, word):
        return [int(d) for d in self.indices[self.guard + SYMBOLS * word: self.guard + SYMBOLS * (word + 1)]]

    def analog_word(self, word):
        symbols = self.amplitude[self.window + SYMBOLS * word]
        return symbols @ self.sampled_pulse() + self.noise[SYMBOLS * word: SYMBOLS * (word + 1)]

    def word(self, word, code):
        self.follow_code(code)
        analog = self.analog_word(word)
        samples = np.clip(np.floor(analog + 0.5), -32, 31).astype(int)
        # margin sampler at the reset point (phase 0, offset 0, step 8): threshold -128 y units, -32 LSB
        margin = 0
        for k in np.nonzero(analog >= -32.0)[0]:
            margin |= 1 << int(k)
        return [int(x) for x in samples], margin
