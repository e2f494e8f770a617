# PAM4 channel for the reference model

import numpy as np

from mlse_model import LEVELS

LEVEL_VALUES = np.array(LEVELS)


class Channel:
    """Three taps and the nonlinear table on random PAM4 symbols, with optional Gaussian noise.

    The symbol history carries over from one call to the next, so consecutive words form one stream.
    """

    def __init__(self, h0, h1=0, h2=0, nl=None, sigma=0.0, seed=0):
        self.h0 = h0
        self.h1 = h1
        self.h2 = h2
        self.nl = np.array(nl if nl is not None else [0] * 16)
        self.sigma = sigma
        self.rng = np.random.default_rng(seed)
        self.history = self.rng.integers(0, 4, size=2)

    def symbols(self, count):
        return self.rng.integers(0, 4, size=count)

    def samples(self, symbols):
        """Received 8-bit samples for the given level indices, continuing the stream."""
        symbols = np.asarray(symbols)
        padded = np.concatenate([self.history, symbols])
        current = padded[2:]
        previous = padded[1:-1]
        before = padded[:-2]
        value = (self.h0 * LEVEL_VALUES[current] + self.h1 * LEVEL_VALUES[previous]
                 + self.h2 * LEVEL_VALUES[before] + self.nl[4 * current + previous]).astype(float)
        if self.sigma > 0:
            value += self.rng.normal(0.0, self.sigma, size=value.shape)
        self.history = padded[-2:]
        return np.clip(np.rint(value), -128, 127).astype(int)

    def transmit(self, count):
        symbols = self.symbols(count)
        return symbols, self.samples(symbols)
