# Adjacent-channel power meter on the output samples
from .arith import cos_sin, saturate

LOWER = 0
UPPER = 1
DUMP_LENGTH = 16


class AclrMeter:
    def __init__(self):
        self.phase = 0
        self.channel = LOWER
        self.count = 0
        self.acc_i = 0
        self.acc_q = 0
        self.power = 0
        self.stored = [0, 0]
        self.valid = [False, False]
        self.fresh = [False, False]

    def sample(self, y_i, y_q, frequency):
        cos, sin = cos_sin(self.phase)
        if self.channel == LOWER:
            sin = -sin

        # Only the top 12 bits of each sample reach the mixer
        y_i = (y_i >> 4) << 4
        y_q = (y_q >> 4) << 4
        self.acc_i += (y_i * cos + y_q * sin) >> 11
        self.acc_q += (y_q * cos - y_i * sin) >> 11
        self.phase = (self.phase + frequency) & 0xFFFF

        # Integrate and dump
        self.count += 1
        if self.count == DUMP_LENGTH:
            dump = ((self.acc_i >> 4) ** 2 + (self.acc_q >> 4) ** 2) >> 12
            self.power = saturate(self.power + dump, 32)
            self.count = 0
            self.acc_i = 0
            self.acc_q = 0

    # A disabled meter stores nothing at the strobe, so that a channel it never measured is not
    # taken as valid, but the channel still alternates with every accepted strobe.
    def strobe(self, enabled):
        if enabled:
            self.stored[self.channel] = self.power
            self.valid[self.channel] = True
            self.fresh[self.channel] = True
        self.channel ^= 1
        self.count = 0
        self.acc_i = 0
        self.acc_q = 0
        self.power = 0
