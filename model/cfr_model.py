# Sample-level reference model of the CFR block
from dataclasses import dataclass

from .arith import contribution, excess, histogram_bin, magnitude, sat16, saturate, tap_value
from .clipper import RESET_THRESHOLD, clip
from .loop import (CODE_HELD, CODE_NONE, CODE_UNREACHABLE, REVISION_RULES, Bounds, ClipInputs, ccdf_search,
                   decide, decide_final, pack_final_record, pack_record)
from .meter import AclrMeter

# Ring statuses
OK = 0
REFUSED = 1
BUSY = 2
BAD = 3

# Register addresses
ID = 0x0000
CTRL = 0x0001
STATUS = 0x0002
THRESHOLD = 0x0003
GAIN = 0x0004
T_MIN = 0x0005
T_MAX = 0x0006
G_MIN = 0x0007
G_MAX = 0x0008
T_STEP_MAX = 0x0009
G_STEP = 0x000A
CCDF_PROB = 0x000B
M_TARGET = 0x000C
ACLR_LIMIT = 0x000D
JUMP_SHIFT = 0x000E
NCO_FREQ = 0x000F
PEAKS = 0x0010
PEAKS_DROPPED = 0x0011
P_IN = 0x0012
P_LOWER = 0x0013
P_UPPER = 0x0014
MEASURED = 0x0015
ACLR_MARGIN = 0x0016
CLIP_T = 0x0017
CLIP_LIMIT = 0x0018
CLIP_STEP = 0x0019
CLIP_COUNT = 0x001A
PULSE_BASE = 0x1000
LOG_BASE = 0x2000

ID_VALUE = 0x43465201
FINAL_ID_VALUE = 0x43465202
FINAL_GAIN_ID_VALUE = 0x43465203
UNMAPPED = object()
REVISIONS = ("base", "final", "final_gain")
ID_VALUES = {"base": ID_VALUE, "final": FINAL_ID_VALUE, "final_gain": FINAL_GAIN_ID_VALUE}

# Read-write registers with reset value and field width
FIELDS = {
    THRESHOLD: (16384, 16),
    GAIN: (2048, 12),
    T_MIN: (4096, 16),
    T_MAX: (32767, 16),
    G_MIN: (0, 12),
    G_MAX: (4095, 12),
    T_STEP_MAX: (256, 16),
    G_STEP: (32, 12),
    CCDF_PROB: (7, 16),
    M_TARGET: (160, 8),
    ACLR_LIMIT: (0xFFFFFFFF, 32),
    JUMP_SHIFT: (2, 4),
    NCO_FREQ: (0x29AB, 16),
    ACLR_MARGIN: (2, 4),
}

FINAL_FIELDS = {
    **FIELDS,
    CLIP_T: (RESET_THRESHOLD, 16),
    CLIP_LIMIT: (65535, 16),
    CLIP_STEP: (64, 16),
}

PULSE_TAPS = 64
PULSE_HALF = 32
LOG_RECORDS = 64
HISTOGRAM_BINS = 256

# Pipeline offsets in samples. The sample enable of x[k] does the following at once:
# takes T, G, enable and pulses_valid for x[k-3] and adds x[k-3] to P_IN, allocates the peak
# x[k-8], starts the generator given x[k-9] (bank latch, first tap read), reads the taps for
# y[k-41] and loads y[k-52] into the output register. So in a gap after x[m] was accepted,
# the next sample enable serves x[m-2], x[m-7], x[m-8], y[m-40] and y[m-51] at those steps.
CAPTURE_DELAY = 3
ALLOCATE_DELAY = CAPTURE_DELAY + 2 + 3
START_DELAY = ALLOCATE_DELAY + 1

# Pulse read, multiply, sum, five plain clipper stages, half pulse. The input register's
# acceptance cycle and the transfer cycle make up the rest of the 54.
OUTPUT_DELAY = START_DELAY + 2 + 2 + 2 + 5 + PULSE_HALF
SAMPLE_DELAY = OUTPUT_DELAY + 2

# The clipper's first stage takes y[k-47] at the sample enable of x[k], with the enable and the
# threshold pair of that cycle. A new CLIP_T reaches the pair once its square is done.
CLIP_STAGES = 5
CLIP_ENTRY_DELAY = OUTPUT_DELAY - CLIP_STAGES
SQUARE_CYCLES = 18


def pulse_address(generator, bank, tap):
    return PULSE_BASE + generator * 0x80 + bank * 0x40 + tap


def log_address(record, half):
    return LOG_BASE + 2 * record + half


@dataclass
class Pulse:
    peak: int
    generator: int | None
    excess: tuple
    bank: int | None = None
    taps: list | None = None


class CfrModel:
    def __init__(self, generators=2, clear_cycles=256, sweep_cycles=282, revision="base",
                 square_cycles=SQUARE_CYCLES):
        if not 2 <= generators <= 4:
            raise ValueError("generators must be 2 to 4")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {REVISIONS}")
        self.generators = generators
        self.revision = revision
        self.final = revision != "base"
        self.fields = FINAL_FIELDS if self.final else FIELDS
        self.id_value = ID_VALUES[revision]
        self.rules = REVISION_RULES.get(revision)

        # Only samples within this many cycles of a CLIP_T change depend on it
        self.square_cycles = square_cycles

        # Only strobes and output samples within a few cycles of the end of the clear pass or of
        # a sweep depend on these two lengths, which must match the RTL's
        self.clear_cycles = clear_cycles
        self.sweep_cycles = sweep_cycles
        self.cycle = 0

        # Memories keep their contents through a core reset
        self.pulse_tables = [[[None] * PULSE_TAPS for bank in range(2)] for g in range(generators)]
        self.log = [None] * LOG_RECORDS
        self.records = []
        self.reset_core()

    # Core reset
    def assert_reset(self):
        self.in_reset = True
        self.registers = {address: reset for address, (reset, bits) in self.fields.items()}
        self.enable = False
        self.clip_enable = False
        self.loop_enable = False
        self.meter_enable = False
        self.commit_pending = False
        self.bank_sel = 0
        self.pulses_valid = False
        self.strobe_missed = False

        # Sample pipeline
        self.sample_index = 0
        self.inputs = {}
        self.mags = {}
        self.candidates = {}
        self.pending = {}
        self.active = []
        self.last_peak = [None] * self.generators
        self.held = [None] * self.generators
        self.allocations = []

        # Counters
        self.peaks = 0
        self.dropped = 0
        self.dropped_in_subframe = 0
        self.power_sum = 0
        self.power = 0
        self.power_previous = 0
        self.sample_count = 0

        # Histogram, meter and loop
        self.banks = [[0] * HISTOGRAM_BINS, [0] * HISTOGRAM_BINS]
        self.active_bank = 0
        self.meter = AclrMeter()
        self.subframe = 0
        self.first_strobe = True
        self.sweep_end = 0
        self.step_cycle = None
        self.decision = None
        self.measured = 0
        self.measured_number = 0
        self.clear_end = 0

        # Clipper and clip count
        self.clip_pair = (RESET_THRESHOLD, RESET_THRESHOLD ** 2)
        self.square_pending = None
        self.clip_entries = {}
        self.clip_counter = 0
        self.clip_count = 0
        self.clip_code = CODE_NONE

    def release_reset(self):
        self.in_reset = False
        self.clear_end = self.cycle + self.clear_cycles

    def reset_core(self):
        self.assert_reset()
        self.release_reset()

    # Time
    def idle(self, cycles=1):
        self.cycle += cycles
        self._settle()

    def push(self, i, q):
        self._settle()
        cycle = self.cycle
        self.cycle += 1
        if self.in_reset:
            return None

        k = self.sample_index
        self.sample_index += 1
        self.inputs[k] = (i, q)
        self.mags[k] = magnitude(i, q)
        self.mags.pop(k - 8, None)

        if k >= CAPTURE_DELAY:
            self._detect(k - CAPTURE_DELAY)

        candidate = self.candidates.pop(k - ALLOCATE_DELAY, None)
        if candidate is not None:
            self._allocate(k - ALLOCATE_DELAY, candidate)

        pulse = self.pending.pop(k - START_DELAY, None)
        if pulse is not None:
            self._start(pulse)

        if self.final and k >= CLIP_ENTRY_DELAY:
            self.clip_entries[k - CLIP_ENTRY_DELAY] = (self.clip_enable, *self._threshold_pair(cycle))

        # Output is held low after a reset until it carries y[0]
        if k < OUTPUT_DELAY:
            return None
        n = k - OUTPUT_DELAY
        y = self._output(n)
        clipped = False
        if self.final:
            enable, threshold, square = self.clip_entries.pop(n)
            *y, clipped = clip(*y, threshold, square, enable)
            y = tuple(y)
        self._observe(y, cycle, clipped)
        return y

    # Working threshold and square of the clipper
    def _threshold_pair(self, cycle):
        if self.square_pending is not None and cycle >= self.square_pending[1]:
            threshold = self.square_pending[0]
            self.clip_pair = (threshold, threshold * threshold)
            self.square_pending = None
        return self.clip_pair

    # Peak detector
    def _detect(self, n):
        mag = self.mags[n]
        self.power_sum = saturate(self.power_sum + (mag * mag >> 20), 32)

        threshold = self.registers[THRESHOLD]
        gain = self.registers[GAIN]
        if not (self.enable and self.pulses_valid):
            return
        previous = self.mags.get(n - 1, 0)
        following = self.mags[n + 1]
        if mag > threshold and mag >= previous and mag > following:
            i, q = self.inputs[n]
            self.candidates[n] = excess(i, q, mag, threshold, gain)

    # Allocator
    def _allocate(self, n, scaled_excess):
        self.peaks = saturate(self.peaks + 1, 32)
        for g in range(self.generators):
            last = self.last_peak[g]
            if last is None or n >= last + PULSE_TAPS:
                self.last_peak[g] = n
                pulse = Pulse(n, g, scaled_excess)
                self.pending[n] = pulse
                self.allocations.append(pulse)
                return
        self.dropped = saturate(self.dropped + 1, 32)
        self.dropped_in_subframe = saturate(self.dropped_in_subframe + 1, 8)
        self.allocations.append(Pulse(n, None, scaled_excess))

    # Generators
    # Taps are taken at the start. This equals reading them tap by tap, because a write to a
    # bank that a busy generator holds is refused.
    def _start(self, pulse):
        pulse.bank = self.bank_sel
        table = self.pulse_tables[pulse.generator][pulse.bank]
        if None in table:
            raise ValueError(f"generator {pulse.generator} plays unwritten taps of bank {pulse.bank}")
        pulse.taps = [tap_value(word) for word in table]
        self.held[pulse.generator] = pulse
        self.active.append(pulse)

    # A generator is busy from its start until its last tap has been played
    def _holds(self, generator, bank):
        pulse = self.held[generator]
        if pulse is None or pulse.bank != bank:
            return False
        played = self.sample_index - pulse.peak - START_DELAY
        return played < PULSE_TAPS

    # Sum and subtract
    def _output(self, n):
        x_i, x_q = self.inputs.pop(n)
        sum_i = 0
        sum_q = 0
        for pulse in self.active:
            tap = n - pulse.peak + PULSE_HALF
            if 0 <= tap < PULSE_TAPS:
                c_i, c_q = contribution(*pulse.excess, *pulse.taps[tap])
                sum_i += c_i
                sum_q += c_q
        self.active = [pulse for pulse in self.active if pulse.peak + PULSE_HALF - 1 > n]
        return sat16(x_i - sum_i), sat16(x_q - sum_q)

    # Histogram, sample counter, clip counter and meter on output transfers. A transfer whose
    # sample was accepted before the clear pass ended is not counted, in the histogram, in N or
    # as a clip.
    def _observe(self, y, cycle, clipped=False):
        if cycle >= self.clear_end:
            counts = self.banks[self.active_bank]
            index = histogram_bin(*y)
            counts[index] = saturate(counts[index] + 1, 32)
            self.sample_count = saturate(self.sample_count + 1, 32)
            self.clip_counter = saturate(self.clip_counter + clipped, 16)
        if self.meter_enable:
            self.meter.sample(*y, self.registers[NCO_FREQ])

    # Subframe strobe
    def strobe(self):
        self._settle()
        cycle = self.cycle
        self.cycle += 1
        if self.in_reset:
            return False
        if cycle < self.clear_end or cycle < self.sweep_end:
            self.strobe_missed = True
            return False

        swept = self.active_bank
        self.active_bank ^= 1
        total = self.sample_count
        self.sample_count = 0
        self.meter.strobe(self.meter_enable)
        self.power_previous = self.power
        self.power = self.power_sum
        self.power_sum = 0
        dropped = self.dropped_in_subframe
        self.dropped_in_subframe = 0
        self.clip_count = self.clip_counter
        self.clip_counter = 0

        if self.commit_pending:
            self.bank_sel ^= 1
            self.pulses_valid = True
            self.commit_pending = False

        self.decision = (swept, total, dropped, self.clip_count, self.subframe, self.first_strobe)
        self.first_strobe = False
        self.subframe = (self.subframe + 1) & 0xFFFF
        self.sweep_end = cycle + self.sweep_cycles
        self._settle()
        return True

    # The decision takes effect when the sweep ends and uses the registers of that cycle
    def _settle(self):
        if self.decision is None or self.cycle < self.sweep_end:
            return
        swept, total, dropped, clipped, number, first = self.decision
        self.decision = None

        registers = self.registers
        measured = ccdf_search(self.banks[swept], total, registers[CCDF_PROB])
        self.banks[swept] = [0] * HISTOGRAM_BINS
        bounds = Bounds(registers[T_MIN], registers[T_MAX], registers[G_MIN], registers[G_MAX],
                        registers[T_STEP_MAX], registers[G_STEP], registers[M_TARGET],
                        registers[ACLR_LIMIT], registers[JUMP_SHIFT],
                        registers[ACLR_MARGIN])
        skipped = first or not self.loop_enable
        if self.final:
            inputs = ClipInputs(self.clip_enable, clipped, registers[CLIP_T], registers[CLIP_LIMIT],
                                registers[CLIP_STEP], dropped)
            result = decide_final(registers[THRESHOLD], registers[GAIN], measured, self.power,
                                  self.power_previous, self.meter.stored, self.meter.valid, bounds,
                                  skipped, inputs, self.meter.fresh, self.rules, self.meter_enable)
            self.clip_code = result.clip_code
            record = pack_final_record(result, dropped, clipped, number)
        else:
            result = decide(registers[THRESHOLD], registers[GAIN], measured, self.power,
                            self.power_previous, self.meter.stored, self.meter.valid, bounds, skipped,
                            self.meter.fresh, self.meter_enable)
            record = pack_record(result, dropped, number)
        registers[THRESHOLD] = result.threshold
        registers[GAIN] = result.gain
        if result.stepped:
            self.meter.fresh = [False, False]
            self.step_cycle = self.sweep_end

        self.log[number % LOG_RECORDS] = record
        self.records.append(record)
        self.measured = measured
        self.measured_number = number

    # Register access
    def read(self, address):
        self._settle()
        if self.in_reset:
            return REFUSED, 0
        value = self._register_value(address)
        if value is UNMAPPED:
            return BAD, 0
        return OK, value

    def _register_value(self, address):
        if address in self.fields:
            return self.registers[address]
        if PULSE_BASE <= address < PULSE_BASE + self.generators * 0x80:
            offset = address - PULSE_BASE
            return self.pulse_tables[offset >> 7][offset >> 6 & 1][offset & 63]
        if LOG_BASE <= address < LOG_BASE + 2 * LOG_RECORDS:
            record = self.log[(address - LOG_BASE) >> 1]
            if record is None:
                return None
            return record >> 32 if address & 1 else record & 0xFFFFFFFF
        values = {
            ID: self.id_value,
            CTRL: (self.enable | self.loop_enable << 1 | self.commit_pending << 2
                   | self.meter_enable << 3 | self.clip_enable << 4),
            STATUS: (self.bank_sel | self.pulses_valid << 1 | self.commit_pending << 2
                     | self.strobe_missed << 3 | (self.cycle < self.sweep_end) << 4
                     | (self.cycle < self.clear_end) << 5 | (self.clip_code == CODE_HELD) << 6
                     | (self.clip_code == CODE_UNREACHABLE) << 7),
            PEAKS: self.peaks,
            PEAKS_DROPPED: self.dropped,
            P_IN: self.power,
            P_LOWER: self.meter.stored[0],
            P_UPPER: self.meter.stored[1],
            MEASURED: self.measured | self.measured_number << 16,
        }
        if self.final:
            values[CLIP_COUNT] = self.clip_count
        return values.get(address, UNMAPPED)

    def write(self, address, value):
        self._settle()
        if self.in_reset:
            return REFUSED
        value &= 0xFFFFFFFF
        if address in self.fields:
            value &= (1 << self.fields[address][1]) - 1

            # The step is written in the cycle in which the sweep ends, and a ring write in that cycle is lost
            if address in (THRESHOLD, GAIN) and self.cycle == self.step_cycle:
                return OK
            if address == CLIP_T and value != self.registers[CLIP_T]:
                self._threshold_pair(self.cycle)
                self.square_pending = (value, self.cycle + self.square_cycles)
            self.registers[address] = value
            return OK
        if address == CTRL:
            self.enable = bool(value & 1)
            self.loop_enable = bool(value & 2)
            self.meter_enable = bool(value & 8)
            self.clip_enable = self.final and bool(value & 16)
            if value & 4:
                self.commit_pending = True
            return OK
        if address == STATUS:
            if value & 8:
                self.strobe_missed = False
            return OK
        if PULSE_BASE <= address < PULSE_BASE + self.generators * 0x80:
            offset = address - PULSE_BASE
            generator = offset >> 7
            bank = offset >> 6 & 1
            if self._holds(generator, bank):
                return REFUSED
            self.pulse_tables[generator][bank][offset & 63] = value & 0x0FFF0FFF
            return OK
        return BAD
