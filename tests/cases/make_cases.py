#!/usr/bin/env python3
# Generates the testbench runs of the CFR block from the reference model (python3 tests/cases/make_cases.py)
import argparse
import functools
import math
import pathlib
import sys
from contextlib import contextmanager
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import cfr_model as cm  # noqa: E402
from model.arith import magnitude, pack, unpack  # noqa: E402
from model.loop import UNITY_GAIN, record_fields  # noqa: E402

import re  # noqa: E402

# The generator count is the RTL package's
GENERATORS = int(re.search(r"localparam\s+int\s+GENERATORS\s*=\s*(\d+)",
                           (ROOT / "rtl" / "cfr_pkg.sv").read_text()).group(1))
HERE = pathlib.Path(__file__).resolve().parent
SCRIPT = "tests/cases/make_cases.py"

# Clock periods of the bench. The core period is the generator's --period, and ring_clk rises first
# RING_PHASE_NS after the bench starts.
CLK_NS = 7.5
RING_NS = 40.0
RING_PHASE_NS = 2.9
START_CYCLES = 300
QUIET = 600

# Core stream operations
CORE_HEADER = 0x0
CORE_SAMPLE = 0x1
CORE_IDLE = 0x2
CORE_RESET = 0x3
CORE_STROBE = 0x4
CORE_GIVE = 0x5
CORE_TAKE = 0x6
CORE_END = 0xF

# Ring stream operations
RING_WORD = 0x1
RING_IDLE = 0x2
RING_RESET = 0x3
RING_TAKE = 0x4
RING_GIVE = 0x5
RING_DRAIN = 0x6
RING_END = 0xF

# Ring header fields
READ = 1
WRITE = 2
OK, REFUSED, BUSY, BAD = cm.OK, cm.REFUSED, cm.BUSY, cm.BAD

# Valid gaps of a 122.88 MSPS stream on a 133.33 MHz clock: 20/256 of the cycles are empty
GAP_RADIO = 20

# The node hands a frame to the bridge at the rising ring_clk edge after the ring's token, and the first rising
# clk edge after that one takes the request into its synchronizer. The write lands in the sample-enable cycle
# of the fourth sample after the one accepted at that clk edge. These are the only two latencies that give
# release 1.2's landing, sample 6, at each of the three phases of the clocks at 7.5 ns. The stream restarts at
# the first falling clk edge after the token, so the landing follows the phase of the clocks at the token.
# The bench's edges fall on whole picoseconds, and an edge that meets one of the other clock may count on
# either side of it.
REQUEST_AFTER_TOKEN_PS = 20000
LANDING_AFTER_CAPTURE = 4


def write_landings(clk_ns, delay_ps=0):
    """Samples of the stream after the token that a write sent by write_ahead can land with, over every phase
    of the clocks that the bench meets. A write whose request comes delay_ps later than write_ahead's lands with
    later samples."""
    half = round(clk_ns * 500)
    period = 2 * half
    ring = round(RING_NS * 1000)
    first_fall = round(RING_PHASE_NS * 1000) + ring // 2
    landings = set()
    for cycle in range(period // math.gcd(period, ring)):
        token = first_fall + cycle * ring
        resumes = [-(-token // period) * period]
        if resumes[0] == token:
            resumes.append(token + period)
        request = token + REQUEST_AFTER_TOKEN_PS + delay_ps
        captures = [(request - half) // period * period + period + half]
        if captures[0] - period == request:
            captures.append(request)
        for resume in resumes:
            for capture in captures:
                landings.add((capture - resume - half) // period + LANDING_AFTER_CAPTURE)
    return tuple(sorted(landings))


# A write sent by write_ahead lands in the sample-enable cycle of one of these samples, in order. The commit
# case in pulse_bank checks the landing from the output.
LANDINGS = write_landings(CLK_NS)


def paced_landings(ring_cycles):
    """Samples that a write sent by write_paced can land with. Its four words follow the idle ring cycles."""
    return write_landings(CLK_NS, (ring_cycles + 4) * round(RING_NS * 1000))


def paced_delay(sample):
    """Idle ring cycles for write_paced that land a write with the given sample of the stream or a later one, with
    as few landings as the clocks allow."""
    first = next(cycles for cycles in range(1000) if paced_landings(cycles)[0] >= sample)
    return min(range(first, first + 3), key=lambda cycles: len(paced_landings(cycles)))

CTRL_ENABLE = 1
CTRL_LOOP = 2
CTRL_COMMIT = 4
CTRL_METER = 8
CTRL_CLIP = 16

REVISIONS = ("base", "final", "final_gain")


def header(op, hop=0, done=0, status=0, reserved=0):
    return (op & 3) << 14 | (done & 1) << 13 | (status & 3) << 11 | (reserved & 31) << 6 | (hop & 63)


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state & 0xFFFFFFFF


@dataclass(frozen=True)
class Variant:
    """Model settings that the bench cannot pin down. Every run must come out the same under each."""
    clear_cycles: int = 256
    sweep_cycles: int = 282
    strobe_shift: int = 0
    wait_factor: float = 1.0
    square_cycles: int = 18
    # Where the clocks allow more than one landing, the index in LANDINGS of each write sent ahead, in turn
    landings: tuple = (0,)


VARIANTS = [
    Variant(),
    Variant(clear_cycles=250, sweep_cycles=262, strobe_shift=-2, wait_factor=0.5, square_cycles=16),
    Variant(clear_cycles=266, sweep_cycles=300, strobe_shift=2, wait_factor=2.0),
]


def landing_variants():
    """Every write sent ahead at the latest landing, and the two alternations with the earliest."""
    if len(LANDINGS) == 1:
        return []
    last = len(LANDINGS) - 1
    return [Variant(landings=choice) for choice in ((last,), (0, last), (last, 0))]


class Run:
    def __init__(self, name, variant, revision="base"):
        self.name = name
        self.variant = variant
        self.revision = revision
        if revision == "base":
            self.model = cm.CfrModel(generators=GENERATORS, clear_cycles=variant.clear_cycles,
                                     sweep_cycles=variant.sweep_cycles)
        else:
            self.model = cm.CfrModel(generators=GENERATORS, clear_cycles=variant.clear_cycles,
                                     sweep_cycles=variant.sweep_cycles, revision=revision,
                                     square_cycles=variant.square_cycles)
        self.model.idle(START_CYCLES)
        self.core = []
        self.ring = []
        self.outputs = []
        self.replies = []
        self.word_addresses = []
        self.token = 0
        self.branches = 0
        self.gap_state = 0x9E3779B9
        self.assert_after = False
        self.release_countdown = None
        self.ring_cycles = 0
        self.wait_cycles = 0
        self.transfers = 0
        self.writes_ahead = 0
        self.block_open = False
        self.stimulus_cycles = START_CYCLES

    # Core cycles
    def _before_cycle(self):
        if self.release_countdown is not None:
            if self.release_countdown == 0:
                self.model.release_reset()
                self.release_countdown = None
            else:
                self.release_countdown -= 1

    def _after_cycle(self):
        if self.assert_after:
            self.model.assert_reset()
            self.assert_after = False

    def _cycle(self, word=None, strobe=False, action=None):
        self.stimulus_cycles += 1
        self._before_cycle()
        if strobe:
            self.model.strobe()
            if word is not None:
                self.model.cycle -= 1
        if action is not None:
            action()
        if word is not None:
            y = self.model.push(*unpack(word))
            if y is not None:
                self.outputs.append(pack(*y))
        elif not strobe:
            self.model.idle(1)
        self._after_cycle()

    def idle(self, cycles):
        if cycles <= 0:
            return
        self.core.append((CORE_IDLE, cycles, 0))
        left = cycles
        while left and (self.assert_after or self.release_countdown is not None):
            self._cycle()
            left -= 1
        if left:
            self.stimulus_cycles += left
            self.model.idle(left)

    def _gap_cycles(self, probability):
        count = 0
        while True:
            self.gap_state = xorshift(self.gap_state)
            if (self.gap_state & 0xFF) < probability:
                count += 1
            else:
                return count

    def samples(self, words, gap=0, strobes=(), spacing=0, actions=None, exact=False):
        """Samples in order, with an idle probability per cycle of gap/256 and strobes at the given positions.
        An action runs on the model in the cycle of its sample, after that cycle's strobe. Strobes marked exact
        are taken by the model in the cycle of their sample, without the variant's shift."""
        strobes = set(strobes)
        actions = actions or {}
        shift = 0 if exact else self.variant.strobe_shift
        model_strobes = {position + shift for position in strobes}
        assert all(0 <= position < len(words) for position in model_strobes)
        for position, word in enumerate(words):
            word &= 0xFFFFFFFF
            if spacing and position:
                self.idle(spacing)
            if gap:
                for _ in range(self._gap_cycles(gap)):
                    self._cycle()
            self.core.append((CORE_SAMPLE, gap | (position in strobes) << 8, word))
            self._cycle(word, strobe=position in model_strobes, action=actions.get(position))

    def strobe(self):
        self.core.append((CORE_STROBE, 0, 0))
        self._cycle(strobe=True)

    def strobe_quiet(self):
        self.idle(QUIET)
        self.strobe()
        self.idle(QUIET)

    # rst_n passes three synchronizer flops, so the sample driven with rst_n going low is still taken, and
    # the first sample taken after the reset is the one driven three cycles after rst_n goes high.
    def reset_core_low(self):
        self.core.append((CORE_RESET, 0, 0))
        self.assert_after = True

    def reset_core_high(self):
        self.core.append((CORE_RESET, 1, 0))
        self.release_countdown = 3

    # Ring stream
    def _word(self, value, sof=False, reply=None, address=None):
        self.ring.append((RING_WORD, int(sof), value & 0xFFFF))
        self.replies.append(reply if reply is not None else (value & 0xFFFF, None, 0))
        self.word_addresses.append(address)
        self.ring_cycles += 1

    def ring_idle(self, cycles):
        if cycles > 0:
            self.ring.append((RING_IDLE, cycles, 0))
            self.ring_cycles += cycles

    def ring_reset(self, value, late=False):
        self.ring.append((RING_RESET, value | int(late) << 1, 0))

    def new_branch(self):
        self.branches += 1
        assert self.branches < 64
        return self.branches

    def _send(self, words, replies, spacing):
        for index, (word, reply) in enumerate(zip(words, replies)):
            self._word(word, sof=index == 0, reply=reply, address=words[1])
        self.ring_idle(spacing)

    # Tokens between the streams
    def core_signal(self):
        self.token += 1
        self.core.append((CORE_GIVE, self.token, 0))
        return self.token

    def ring_signal(self):
        self.token += 1
        self.ring.append((RING_GIVE, self.token, 0))
        return self.token

    def core_wait(self, token):
        self.core.append((CORE_TAKE, token, 0))

    def ring_wait(self, token):
        self.ring.append((RING_TAKE, token, 0))

    @contextmanager
    def ring_block(self, quiet=False, busy_ok=False):
        """Ring accesses while the sample stream waits in a gap."""
        if quiet:
            self.idle(QUIET)
        if not busy_ok:
            model = self.model
            assert model.cycle >= model.sweep_end and model.cycle >= model.clear_end, \
                f"{self.name}: ring block while a sweep or clear pass runs"
            assert model.decision is None
        self.ring_wait(self.core_signal())
        start = self.ring_cycles
        self.block_open = True
        yield
        self.block_open = False
        self.ring.append((RING_DRAIN, 0, 0))
        self.core_wait(self.ring_signal())
        cycles = self.ring_cycles - start + 16
        self.wait_cycles += int(cycles * RING_NS / CLK_NS)
        self.model.idle(int(cycles * RING_NS / CLK_NS * self.variant.wait_factor))
        if quiet:
            self.idle(QUIET)

    @contextmanager
    def ring_alongside(self):
        """Ring accesses that do not depend on the samples, while the sample stream goes on."""
        self.ring_wait(self.core_signal())
        start = self.ring_cycles
        self.block_open = True
        yield
        self.block_open = False
        self.ring.append((RING_DRAIN, 0, 0))
        self.core_wait(self.ring_signal())
        self.wait_cycles += int((self.ring_cycles - start) * RING_NS / CLK_NS)

    # Frames executed by this node
    @staticmethod
    def _either(first, second, branch):
        """Reply words where the bench accepts one of two outcomes, the same one for every word of a branch."""
        return [(a, b if b != a else None, branch if b != a else 0) for a, b in zip(first, second)]

    def _reply(self, words, status, data=None):
        head, address, high, low = words
        reply_head = (head & ~(3 << 11)) | 1 << 13 | status << 11
        if (head >> 14) == READ:
            value = data if status == OK else 0
            high = value >> 16 & 0xFFFF
            low = value & 0xFFFF
        return [reply_head, address, high, low]

    def read(self, address, expect=None, reserved=0, spacing=8):
        """A read executed here, expected from the model unless expect gives a value or (value, other, branch)."""
        assert self.block_open or expect is not None
        words = [header(READ, reserved=reserved), address, 0, 0]
        if expect is None:
            status, value = self.model.read(address)
            assert value is not None, f"{self.name}: read of {address:#x} has no defined value"
            reply = self._reply(words, status, value)
            replies = [(word, None, 0) for word in reply]
        else:
            if isinstance(expect, tuple):
                value, other, branch = expect
            else:
                value, other, branch = expect, None, 0
            first = self._reply(words, OK, value)
            if other is None:
                replies = [(word, None, 0) for word in first]
            else:
                replies = self._either(first, self._reply(words, OK, other), branch)
        self.transfers += 1
        self._send(words, replies, spacing)
        return replies

    def write(self, address, value, reserved=0, spacing=8):
        assert self.block_open
        words = [header(WRITE, reserved=reserved), address, value >> 16 & 0xFFFF, value & 0xFFFF]
        status = self.model.write(address, value)
        reply = self._reply(words, status)
        self.transfers += 1
        self._send(words, [(word, None, 0) for word in reply], spacing)
        return status

    def write_ahead(self, address, value):
        """A write frame sent while the sample stream waits, which goes on in the cycle after the ring's last
        word. The write lands with one of the samples in LANDINGS, the one that the variant picks, so the caller
        applies the returned action to the model in the cycle of the returned sample."""
        words = [header(WRITE), address, value >> 16 & 0xFFFF, value & 0xFFFF]
        self.ring_wait(self.core_signal())
        self._send(words, [(word, None, 0) for word in self._reply(words, OK)], 0)
        self.transfers += 1
        self.core_wait(self.ring_signal())
        self.ring.append((RING_DRAIN, 0, 0))
        cycles = int(6 * RING_NS / CLK_NS)
        self.wait_cycles += cycles
        self.model.idle(int(cycles * self.variant.wait_factor))

        def land():
            assert self.model.write(address, value) == OK, f"{self.name}: write of {address:#x} not executed"
        choices = self.variant.landings
        landing = LANDINGS[choices[self.writes_ahead % len(choices)]]
        self.writes_ahead += 1
        return landing, land

    def write_paced(self, address, value, ring_cycles):
        """A write frame that the ring sends ring_cycles after its token has restarted the sample stream, which
        goes on meanwhile. Like write_ahead, it returns the sample of the stream that the write lands with and the
        action that the caller applies to the model there."""
        words = [header(WRITE), address, value >> 16 & 0xFFFF, value & 0xFFFF]
        self.ring_wait(self.core_signal())
        self.core_wait(self.ring_signal())
        self.ring_idle(ring_cycles)
        self._send(words, [(word, None, 0) for word in self._reply(words, OK)], 0)
        self.transfers += 1
        self.ring.append((RING_DRAIN, 0, 0))
        cycles = int(2 * RING_NS / CLK_NS)
        self.wait_cycles += cycles
        self.model.idle(int(cycles * self.variant.wait_factor))
        landings = paced_landings(ring_cycles)

        def land():
            assert self.model.write(address, value) == OK, f"{self.name}: write of {address:#x} not executed"
        choices = self.variant.landings
        landing = landings[min(choices[self.writes_ahead % len(choices)], len(landings) - 1)]
        self.writes_ahead += 1
        return landing, land

    def write_unsure(self, address, value, other_status, spacing=8):
        """A write that is either executed (OK) or not (other_status), which the bench cannot know beforehand."""
        words = [header(WRITE), address, value >> 16 & 0xFFFF, value & 0xFFFF]
        branch = self.new_branch()
        replies = self._either(self._reply(words, OK), self._reply(words, other_status), branch)
        self.transfers += 1
        self._send(words, replies, spacing)
        return branch

    def read_unsure(self, address, value, other_status, spacing=8):
        """A read that is either executed (OK and value) or not (other_status and no data)."""
        words = [header(READ), address, 0, 0]
        branch = self.new_branch()
        replies = self._either(self._reply(words, OK, value), self._reply(words, other_status), branch)
        self.transfers += 1
        self._send(words, replies, spacing)
        return branch

    def raw_frame(self, words, reply, spacing=0, sof=True):
        for index, (word, answer) in enumerate(zip(words, reply)):
            self._word(word, sof=sof and index == 0, reply=(answer, None, 0),
                       address=words[1] if sof and len(words) == 4 else None)
        self.ring_idle(spacing)

    def frame(self, words, spacing=8):
        """Any frame, with the node's reply worked out here and the model running it when it is for this node."""
        head, address, high, low = words
        op = head >> 14
        done = head >> 13 & 1
        hop = head & 63
        if done:
            reply = list(words)
        elif hop:
            reply = [head - 1, address, high, low]
        else:
            assert self.block_open
            if op == READ:
                status, value = self.model.read(address)
                reply = self._reply(words, status, value)
            elif op == WRITE:
                status = self.model.write(address, high << 16 | low)
                reply = self._reply(words, status)
            else:
                reply = self._reply(words, BAD)
            self.transfers += 1
        self.raw_frame(words, reply, spacing)
        return reply

    # Pulse tables
    def load_pulses(self, bank, shapes, generators=None):
        for generator in generators if generators is not None else range(GENERATORS):
            for tap, (p_i, p_q) in enumerate(shapes[generator]):
                status = self.write(cm.pulse_address(generator, bank, tap), (p_q & 0xFFF) << 16 | (p_i & 0xFFF))
                assert status == OK

    def read_log(self, records):
        for record in records:
            for half in range(2):
                self.read(cm.log_address(record, half))

    # Output files
    def finish(self):
        estimate = self.stimulus_cycles + self.wait_cycles
        watchdog = (2 * estimate + 20000) // 1024 + 1
        self.core.append((CORE_END, 0, 0))
        self.ring.append((RING_END, 0, 0))
        core = [(CORE_HEADER, watchdog, len(self.outputs))] + self.core
        ring = [(CORE_HEADER, 1, len(self.replies))] + self.ring
        return {
            "core": [op << 60 | arg << 32 | data for op, arg, data in core],
            "ring": [op << 60 | arg << 32 | data for op, arg, data in ring],
            "output": list(self.outputs),
            "reply": [(1 << 63 if other is not None else 0) | branch << 56 | (other or 0) << 32 | word
                      for word, other, branch in self.replies],
            "cycles": estimate,
            "addresses": list(self.word_addresses),
        }


#----------------------------------------------------------------------------------------------------------------
# Signals and pulses
#----------------------------------------------------------------------------------------------------------------

def q11(value):
    return max(-2048, min(2047, int(round(value))))


def pulse_shape(scale=1.0, angle=0.0, width=0.7):
    """Windowed sinc, tap 32 at the peak, rotated by angle and scaled (Q1.11)."""
    taps = []
    for tap in range(64):
        offset = tap - 32
        window = 0.5 + 0.5 * math.cos(math.pi * offset / 33)
        value = width * (math.sin(math.pi * width * offset) / (math.pi * width * offset) if offset else 1.0)
        value = value / width * window * scale * 2047
        taps.append((q11(value * math.cos(angle)), q11(value * math.sin(angle))))
    return taps


def shape_set(bank):
    """Distinct pulses per generator and bank, so that a wrong choice shows in the output."""
    angles = [0.0, 0.5, -0.7, 1.1]
    scales = [1.0, 0.8, 0.9, 0.7] if bank else [0.6, 0.75, 0.85, 0.95]
    return [pulse_shape(scales[g], angles[g] + (0.3 if bank == 0 else 0.0)) for g in range(GENERATORS)]


def ofdm(rng, count, rms, band=0.6):
    """Band-limited complex noise like an OFDM symbol stream, as packed words."""
    size = 1 << max(10, (count - 1).bit_length())
    spectrum = np.zeros(size, dtype=complex)
    used = int(size * band / 2)
    spectrum[1:used] = rng.standard_normal(used - 1) + 1j * rng.standard_normal(used - 1)
    spectrum[-used:] = rng.standard_normal(used) + 1j * rng.standard_normal(used)
    signal = np.fft.ifft(spectrum)[:count]
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    return complex_words(signal)


def complex_words(signal):
    words = []
    for value in signal:
        i = int(max(-32768, min(32767, round(value.real))))
        q = int(max(-32768, min(32767, round(value.imag))))
        words.append(pack(i, q))
    return words


def constant_words(mag, count, rng=None):
    """Samples of one magnitude at random phases."""
    words = []
    for _ in range(count):
        angle = rng.uniform(0, 2 * math.pi) if rng is not None else 0.3
        words.append(pack(int(mag * math.cos(angle)), int(mag * math.sin(angle))))
    return words


def word_bin(word):
    return min(magnitude(*unpack(word)) >> 7, 255)


def in_bin(target, count, rng):
    """Samples whose histogram bin is target."""
    words = []
    while len(words) < count:
        mag = target * 128 + rng.integers(8, 120)
        angle = rng.uniform(0, 2 * math.pi)
        word = pack(int(mag * math.cos(angle)), int(mag * math.sin(angle)))
        if word_bin(word) == target:
            words.append(word)
    return words


def configure(run, values):
    for address, value in values:
        assert run.write(address, value) == OK


#----------------------------------------------------------------------------------------------------------------
# Runs
#----------------------------------------------------------------------------------------------------------------

def setup_cancellation(run, control, threshold=None, gain=None, extra=()):
    """Pulses into bank 1, commit, and the strobe that makes them active."""
    with run.ring_block():
        run.load_pulses(1, shape_set(1))
        values = []
        if threshold is not None:
            values.append((cm.THRESHOLD, threshold))
        if gain is not None:
            values.append((cm.GAIN, gain))
        values.extend(extra)
        values.append((cm.CTRL, control | CTRL_COMMIT))
        configure(run, values)
    run.strobe_quiet()
    with run.ring_block():
        run.read(cm.STATUS)


def run_workload(run):
    rng = np.random.default_rng(11)
    setup_cancellation(run, CTRL_ENABLE | CTRL_LOOP | CTRL_METER, threshold=15000,
                       extra=[(cm.M_TARGET, 150), (cm.CCDF_PROB, 30)])
    for _ in range(3):
        run.samples(ofdm(rng, 5000, 6000))
        run.strobe_quiet()
    with run.ring_block():
        for address in (cm.THRESHOLD, cm.GAIN, cm.PEAKS, cm.PEAKS_DROPPED, cm.P_IN, cm.P_LOWER, cm.P_UPPER,
                        cm.MEASURED, cm.STATUS):
            run.read(address)
        run.read_log(range(4))


def run_gaps(run):
    rng = np.random.default_rng(12)
    setup_cancellation(run, CTRL_ENABLE | CTRL_LOOP | CTRL_METER, threshold=14000, extra=[(cm.M_TARGET, 150)])
    run.samples(ofdm(rng, 3000, 6000), gap=GAP_RADIO)
    run.strobe_quiet()
    run.samples(ofdm(rng, 2000, 6000), gap=GAP_RADIO)
    with run.ring_block(quiet=True):
        configure(run, [(cm.THRESHOLD, 12000), (cm.GAIN, 2600)])
    # Dense gaps, then one empty cycle after every sample
    run.samples(ofdm(rng, 1500, 6000), gap=128)
    run.samples(ofdm(rng, 600, 6000), spacing=1)
    run.samples(ofdm(rng, 1500, 6000), gap=GAP_RADIO)
    run.strobe_quiet()
    with run.ring_block():
        for address in (cm.THRESHOLD, cm.GAIN, cm.PEAKS, cm.PEAKS_DROPPED, cm.P_IN, cm.MEASURED):
            run.read(address)
        run.read_log(range(3))


def run_peaks(run):
    rng = np.random.default_rng(13)
    threshold = 8000
    setup_cancellation(run, CTRL_ENABLE | CTRL_METER, threshold=threshold, gain=2048)

    def quiet(count):
        return constant_words(1500, count, rng)

    def peak(mag, angle=0.4):
        return pack(int(mag * math.cos(angle)), int(mag * math.sin(angle)))

    stream = quiet(200)
    # One peak, then more peaks in one window than there are generators
    stream += [peak(20000)] + quiet(199)
    for index in range(GENERATORS + 2):
        stream += [peak(15000 + 1000 * index, 0.2 * index)] + quiet(9)
    stream += quiet(200)
    # A peak exactly 64 samples after another, and one 63 after
    stream += [peak(18000)] + quiet(62) + [peak(17000, 1.0)] + [peak(16000, -1.0)] + [peak(16500, 2.0)]
    stream += quiet(200)
    # Plateaus of two and three samples at different phases, then a rising edge into a peak
    stream += [peak(14000, 0.1), peak(14000, 0.9)] + quiet(100)
    stream += [peak(13000, 0.1), peak(13000, 1.5), peak(13000, -2.0)] + quiet(100)
    stream += [peak(11000), peak(12000), peak(12500), peak(12000)] + quiet(100)
    # Magnitude exactly at the threshold is no peak, one above is
    stream += [pack(threshold, 0)] + quiet(100) + [pack(threshold + 1, 0)] + quiet(100)
    # Two peaks two samples apart
    stream += [peak(16000), peak(9000), peak(15000, 2.5)] + quiet(200)
    # A burst of peaks every third sample
    for index in range(12):
        stream += [peak(12000 + 500 * index, 0.3 * index), pack(2000, 0), pack(1000, 0)]
    stream += quiet(300)
    run.samples(stream)
    run.samples(ofdm(rng, 2000, 7000), gap=GAP_RADIO)
    run.strobe_quiet()
    # More than 255 peaks dropped in one subframe, so the count in the log saturates
    stream = []
    for index in range(600):
        stream += [peak(12000 + 17 * (index % 100), 0.1 * index), pack(1500, 0)]
    run.samples(stream + quiet(100))
    run.strobe_quiet()
    with run.ring_block():
        for address in (cm.PEAKS, cm.PEAKS_DROPPED, cm.MEASURED):
            run.read(address)
        run.read_log(range(3))
    assert record_fields(run.model.records[-1])["dropped"] == 255

    # Small peaks between zeros, where the normalization shifts by up to 16. With T = 0 the leading one of m
    # takes every position, and with T = 90 the ratio spreads over its range for magnitudes of 100 to 1000.
    def isolated(magnitudes):
        stream = []
        for index, mag in enumerate(magnitudes):
            angle = 0.7 + 0.05 * (index % 4)
            stream += [pack(round(mag * math.cos(angle)), round(mag * math.sin(angle)))] + [pack(0, 0)] * 69
        return stream

    with run.ring_block(quiet=True):
        configure(run, [(cm.THRESHOLD, 0)])
    small = [1, 2, 3] + [(1 << bit) + (1 << bit >> 2) + bit for bit in range(2, 16)]
    run.samples([pack(0, 0)] * 60 + isolated(small))
    with run.ring_block(quiet=True):
        configure(run, [(cm.THRESHOLD, 90)])
    run.samples(isolated([100, 128, 131, 150, 180, 200, 255, 256, 300, 511, 512, 1000]))
    run.strobe_quiet()
    with run.ring_block():
        for address in (cm.PEAKS, cm.PEAKS_DROPPED, cm.P_IN):
            run.read(address)


def run_saturation(run):
    rng = np.random.default_rng(14)
    full = [[(2047, 0)] * 64 for _ in range(GENERATORS)]
    full[1] = [(-2048, 2047)] * 64
    with run.ring_block():
        run.load_pulses(1, full)
        configure(run, [(cm.THRESHOLD, 0), (cm.GAIN, 4095), (cm.CTRL, CTRL_ENABLE | CTRL_METER | CTRL_COMMIT)])
    run.strobe_quiet()
    corners = [pack(32767, 32767), pack(-32768, -32768), pack(-32768, 32767), pack(32767, -32768),
               pack(-32768, 0), pack(0, -32768), pack(32767, 0), pack(0, 32767)]
    stream = []
    for corner in corners:
        stream += [pack(100, 100)] * 20 + [corner] + [pack(-100, 50)] * 80
    # Dense full-scale peaks that load every generator at once
    for index in range(60):
        stream.append(corners[index % len(corners)] if index % 2 == 0 else pack(0, 0))
    stream += complex_words(rng.uniform(-1, 1, 800) * 32767 + 1j * rng.uniform(-1, 1, 800) * 32767)
    stream += [pack(0, 0)] * 100
    run.samples(stream)
    # Threshold at the top of the range, where only the largest magnitudes qualify
    with run.ring_block(quiet=True):
        configure(run, [(cm.THRESHOLD, 45000), (cm.GAIN, 1)])
    run.samples(corners * 20 + [pack(0, 0)] * 100)
    run.strobe_quiet()
    with run.ring_block():
        for address in (cm.PEAKS, cm.PEAKS_DROPPED, cm.P_IN, cm.MEASURED):
            run.read(address)
        run.read_log(range(2))


def run_ring(run):
    rng = np.random.default_rng(15)
    with run.ring_block():
        # Identity and reset values
        for address in [cm.ID, cm.CTRL, cm.STATUS] + list(cm.FIELDS) + list(range(cm.PEAKS, cm.MEASURED + 1)):
            run.read(address)
        # Field widths, all ones written and read back
        for address in cm.FIELDS:
            run.write(address, 0xFFFFFFFF)
            run.read(address)
        for address in cm.FIELDS:
            run.write(address, cm.FIELDS[address][0])
        # Read-only and unmapped addresses
        for address in (cm.ID, cm.PEAKS, cm.PEAKS_DROPPED, cm.P_IN, cm.P_LOWER, cm.P_UPPER, cm.MEASURED,
                        0x0017, 0x00FF, 0x0FFF, cm.pulse_address(GENERATORS, 0, 0) if GENERATORS < 4 else 0x1200,
                        cm.LOG_BASE, cm.LOG_BASE + 127, cm.LOG_BASE + 128, 0x3000, 0xFFFF):
            run.write(address, 0x12345678)
        for address in (0x0017, 0x00FF, 0x0FFF, 0x1200, cm.LOG_BASE + 128, 0x3000, 0xFFFF):
            run.read(address)
        # Pulse words in every generator and bank
        for generator in range(GENERATORS):
            for bank in range(2):
                for tap in (0, 1, 31, 32, 62, 63):
                    address = cm.pulse_address(generator, bank, tap)
                    run.write(address, int(rng.integers(0, 1 << 32)))
                    run.read(address)
        # Operations 00 and 11 execute nothing, and reserved bits pass unchanged
        run.frame([header(0, reserved=21), cm.THRESHOLD, 0x0000, 0x1111])
        run.frame([header(3, reserved=10), cm.THRESHOLD, 0x0000, 0x2222])
        run.read(cm.THRESHOLD, reserved=31)
        run.write(cm.T_MIN, 5000, reserved=17)
        run.read(cm.T_MIN)
        # Frames for later nodes lose one hop and done frames pass unchanged, back to back
        for hop in (1, 2, 33, 63):
            run.frame([header(READ, hop=hop, reserved=hop & 31), cm.ID, 0xAAAA, 0x5555], spacing=0)
            run.frame([header(WRITE, hop=hop), cm.THRESHOLD, 0x0000, 0x0100], spacing=0)
        for status in range(4):
            run.frame([header(WRITE, hop=0, done=1, status=status), cm.THRESHOLD, 0x0000, 0x0200], spacing=0)
            run.frame([header(READ, hop=5, done=1, status=status), cm.ID, 0x1234, 0x5678], spacing=0)
        run.frame([header(0, hop=3, status=2), cm.ID, 0xBEEF, 0xCAFE], spacing=0)
        run.ring_idle(12)
        run.read(cm.THRESHOLD)
        # A write frame for this node between frames for other nodes
        run.frame([header(READ, hop=4), cm.ID, 0, 0], spacing=0)
        run.frame([header(WRITE), cm.G_STEP, 0, 77], spacing=0)
        run.frame([header(WRITE, hop=1), cm.G_STEP, 0, 99], spacing=8)
        run.read(cm.G_STEP)

    # A read straight behind a write to this node is answered BUSY and not executed, or executed after the write
    for pair in range(4):
        with run.ring_block():
            value = 0x1000 + 0x111 * pair
            run.write(cm.T_STEP_MAX, value, spacing=pair)
            run.read_unsure(cm.T_STEP_MAX, value, BUSY)
            run.read(cm.T_STEP_MAX)

    # A write straight behind a write that is answered BUSY leaves the register as it was
    for pair in range(4):
        with run.ring_block():
            run.write(cm.G_STEP, 0x40 + pair, spacing=0)
            before = run.model.read(cm.T_MIN)[1]
            branch = run.write_unsure(cm.T_MIN, 0x2000 + pair, BUSY, spacing=8)
            run.read(cm.T_MIN, expect=(0x2000 + pair, before, branch))
            run.read(cm.G_STEP)
            run.write(cm.T_MIN, 4096)

    # STATUS write-one-to-clear with nothing set, and CTRL commit read back as pending
    with run.ring_block():
        run.write(cm.STATUS, 0xFFFFFFFF)
        run.read(cm.STATUS)
        run.write(cm.CTRL, CTRL_COMMIT)
        run.read(cm.CTRL)
        run.read(cm.STATUS)
    run.strobe_quiet()
    with run.ring_block():
        run.read(cm.STATUS)
        run.read(cm.CTRL)
        run.read(cm.MEASURED)
        run.read_log(range(1))
    run.samples(ofdm(rng, 300, 3000))


def run_pulse_bank(run):
    rng = np.random.default_rng(16)
    setup_cancellation(run, CTRL_ENABLE | CTRL_METER, threshold=10000, gain=2048)

    # Ring reads of the pulse tables while pulses play, in valid gaps
    addresses = [cm.pulse_address(g, 1, tap) for g in range(GENERATORS) for tap in range(0, 64, 3)]
    with run.ring_alongside():
        for address in addresses * 2:
            run.read(address)
        stream = []
        for _ in range(40):
            stream += ofdm(rng, 150, 7000)
        run.samples(stream, gap=128)
        run.samples(ofdm(rng, 1000, 7000), spacing=1)

    # Stop in the middle of pulses. A write to a held bank is refused, one to the other bank goes through.
    stream = constant_words(2000, 100, rng) + [pack(20000, 0)] + constant_words(2000, 5, rng) + \
        [pack(0, 19000)] + constant_words(2000, 5, rng) + [pack(-18000, 0)] + constant_words(2000, 20, rng)
    run.samples(stream)
    held = [g for g in range(GENERATORS) if run.model._holds(g, 1)]
    assert held, "no generator holds bank 1 at the stop"
    with run.ring_block():
        run.read(cm.STATUS)
        for generator in range(GENERATORS):
            address = cm.pulse_address(generator, 1, 40)
            run.write(address, 0x00100010)
            run.read(address)
            run.write(cm.pulse_address(generator, 0, 40), 0x00200020)
        run.load_pulses(0, shape_set(0))
        run.write(cm.CTRL, CTRL_ENABLE | CTRL_METER | CTRL_COMMIT)
        run.read(cm.STATUS)

    # Commit takes effect with pulses in flight, which finish on bank 1 while new peaks take bank 0
    run.strobe_quiet()
    assert any(run.model._holds(g, 1) for g in range(GENERATORS))
    with run.ring_block():
        run.read(cm.STATUS)
        run.write(cm.pulse_address(0, 1, 5), 0x00300030)
    stream = constant_words(2000, 30, rng) + [pack(0, -21000)] + constant_words(2000, 3, rng) + \
        [pack(17000, 17000)] + constant_words(2000, 120, rng)
    run.samples(stream)
    with run.ring_block():
        run.write(cm.pulse_address(0, 1, 5), 0x00300030)
        run.read(cm.pulse_address(0, 1, 5))
    run.samples(ofdm(rng, 2000, 7000), gap=GAP_RADIO)
    run.strobe_quiet()
    with run.ring_block():
        for address in (cm.STATUS, cm.PEAKS, cm.PEAKS_DROPPED):
            run.read(address)
        run.read_log(range(3))

    # Commit landing one cycle before, in, and one cycle after the cycle of an accepted strobe. The CTRL write
    # that commits also turns cancellation on, and the first sample that it covers is the one three before its
    # landing sample. Two peaks straddle that sample, one before it and one on it or after it, so the output
    # shows that the write landed where the model put it. Their pulses start after the strobe, on the bank
    # that the strobe left.
    #
    # Where the clocks allow two landings, the strobe comes one sample after the later one, with the earlier
    # one or one sample before the earlier one, and the peaks straddle both, so that either landing gives the
    # same output. A strobe then meets the commit in its own cycle only where the write takes the earlier one.
    def peak(mag, angle):
        return pack(int(mag * math.cos(angle)), int(mag * math.sin(angle)))

    earliest = LANDINGS[0]
    latest = LANDINGS[-1]
    for offset in (-1, 0, 1):
        strobe = latest - offset if offset < 0 else earliest - offset
        for late in (0, 1):
            with run.ring_block(quiet=True):
                run.write(cm.CTRL, CTRL_METER)
            bank = run.model.bank_sel
            decisions = len(run.model.records)
            run.samples(constant_words(1500, 100, rng))
            landing, land = run.write_ahead(cm.CTRL, CTRL_ENABLE | CTRL_METER | CTRL_COMMIT)
            words = constant_words(1500, 200, rng)
            words[earliest - 5 + late] = peak(15000, 0.4 + offset)
            words[latest - 3 + late] = peak(16000, -0.3 * offset)
            run.samples(words, strobes=[strobe], actions={landing: land}, exact=True)
            taken = run.model.bank_sel != bank
            assert taken == (offset < 0) and run.model.commit_pending == (offset >= 0)
            with run.ring_block(quiet=True):
                run.read(cm.STATUS)
                run.read(cm.PEAKS)
            assert len(run.model.records) == decisions + 1
            run.strobe_quiet()
            assert run.model.bank_sel != bank and not run.model.commit_pending
            with run.ring_block():
                run.read(cm.STATUS)
                run.read(cm.CTRL)


def run_histogram(run):
    rng = np.random.default_rng(17)
    # N of about 2,000 gives a CCDF limit of 10 counts, well above the few samples at a boundary
    with run.ring_block():
        configure(run, [(cm.CCDF_PROB, 330), (cm.CTRL, CTRL_METER)])
    run.strobe_quiet()

    def subframe_with_straddle(spacing):
        # Top bin up to and across the strobe and a low bin after it, with y 52 samples behind x. The sweep
        # starts at the top bin, so a write of the old bank still in flight would land after the sweep has read
        # and cleared it.
        words = in_bin(20, 1500, rng) + in_bin(255, 300, rng) + in_bin(20, 400, rng)
        position = 1500 + 300 - 4 + 52
        before = words[:position]
        after = words[position:]
        run.samples(before[:-6])
        run.samples(before[-6:] + after[:6], strobes=[6], spacing=spacing)
        run.samples(after[6:])

    # Back to back, then one empty cycle apart
    subframe_with_straddle(0)
    run.samples(in_bin(30, 2000, rng))
    run.strobe_quiet()
    run.samples(in_bin(25, 2000, rng))
    run.strobe_quiet()
    subframe_with_straddle(1)
    run.samples(in_bin(30, 2000, rng))
    run.strobe_quiet()
    run.samples(in_bin(25, 2000, rng))
    run.strobe_quiet()

    # A strobe during the sweep is ignored and flagged
    run.samples(in_bin(100, 1000, rng) + in_bin(40, 1000, rng))
    run.idle(QUIET)
    run.strobe()
    run.idle(40)
    run.strobe()
    run.idle(QUIET)
    with run.ring_block():
        run.read(cm.STATUS)
        run.read(cm.MEASURED)
        run.write(cm.STATUS, 0x8)
        run.read(cm.STATUS)
    # Same in traffic: the second strobe 30 samples after the first
    words = in_bin(150, 800, rng) + in_bin(60, 1200, rng)
    run.samples(words, strobes=[1000, 1030])
    run.samples(in_bin(45, 1500, rng))
    run.strobe_quiet()
    with run.ring_block():
        run.read(cm.STATUS)
        run.read(cm.MEASURED)
        run.read_log(range(len(run.model.records)))

    # Strobes without samples until the log wraps, none of them during a sweep
    for _ in range(66 - len(run.model.records)):
        run.strobe()
        run.idle(400)
    run.samples(in_bin(70, 300, rng))
    run.strobe_quiet()
    assert len(run.model.records) > 66
    with run.ring_block():
        run.read(cm.STATUS)
        run.read(cm.MEASURED)
        run.read_log([0, 1, 2, 62, 63])


def run_loop_aclr(run):
    # Tones at -20 MHz and +20 MHz over a quiet in-band signal, steady from one subframe to the next
    rng = np.random.default_rng(18)
    length = 1536
    frequency = 0x29AB / 65536
    base = ofdm(rng, length, 2500, band=0.12)
    n = np.arange(length)

    def signal(lower, upper):
        tones = lower * np.exp(-2j * np.pi * frequency * n) + upper * np.exp(2j * np.pi * frequency * n)
        values = np.array([complex(*unpack(word)) for word in base]) + tones
        return complex_words(values)

    # Measure both channels with the model and set the weaker tone so that they lie 4 dB apart, then put the
    # limit in the middle
    def measure(lower, upper):
        probe = cm.CfrModel(generators=GENERATORS)
        probe.idle(START_CYCLES)
        probe.write(cm.CTRL, CTRL_METER)
        words = signal(lower, upper)
        for _ in range(2):
            for word in words:
                probe.push(*unpack(word))
            probe.idle(QUIET)
            probe.strobe()
            probe.idle(QUIET)
        return words, probe.meter.stored

    def calibrate(strong_channel):
        amplitudes = [1500.0, 1500.0]
        weak = 1 - strong_channel
        amplitudes[weak] *= 10 ** (-4 / 20)
        for _ in range(6):
            words, powers = measure(*amplitudes)
            apart = 10 * math.log10(powers[strong_channel] / powers[weak])
            amplitudes[weak] *= 10 ** ((apart - 4) / 20)
        limit = int(math.sqrt(powers[0] * powers[1]))
        over = 10 * math.log10(powers[strong_channel] / limit)
        under = 10 * math.log10(limit / powers[weak])
        assert 1.9 < over < 2.1 and 1.9 < under < 2.1, (powers, limit, over, under)
        return words, powers, limit

    words, powers, limit = calibrate(0)

    with run.ring_block():
        configure(run, [(cm.THRESHOLD, 8000), (cm.T_MAX, 9000), (cm.T_STEP_MAX, 256), (cm.GAIN, 2048),
                        (cm.G_MIN, 1800), (cm.G_STEP, 64), (cm.M_TARGET, 10), (cm.CCDF_PROB, 300),
                        (cm.ACLR_LIMIT, limit), (cm.CTRL, CTRL_LOOP | CTRL_METER)])
    for _ in range(9):
        run.samples(words)
        run.strobe_quiet()
    with run.ring_block():
        for address in (cm.THRESHOLD, cm.GAIN, cm.P_LOWER, cm.P_UPPER, cm.P_IN, cm.MEASURED):
            run.read(address)
        run.read_log(range(9))

    # The loop steps up on every decision and then stays at its bounds
    fields = [record_fields(record) for record in run.model.records]
    thresholds = [field["threshold"] for field in fields]
    assert all(field["measured"] > 10 for field in fields[1:]), fields
    assert all(field["aclr_over"] for field in fields[1:]), fields
    assert thresholds[-3:] == [9000] * 3 and all(b >= a for a, b in zip(thresholds, thresholds[1:])), thresholds
    assert [field["gain"] for field in fields][-2:] == [1800, 1800], fields

    # Both channels below the limit but the lower one within the margin, so no step down although M is above
    # its target. With a narrower margin the loop steps down again.
    settled = len(run.model.records)
    with run.ring_block(quiet=True):
        configure(run, [(cm.ACLR_LIMIT, int(powers[0] * 10 ** 0.1))])
    for _ in range(3):
        run.samples(words)
        run.strobe_quiet()
    with run.ring_block(quiet=True):
        configure(run, [(cm.ACLR_MARGIN, 4)])
        run.read(cm.ACLR_MARGIN)
    for _ in range(3):
        run.samples(words)
        run.strobe_quiet()
    with run.ring_block():
        for address in (cm.THRESHOLD, cm.GAIN):
            run.read(address)
        run.read_log(range(settled, len(run.model.records)))
    fields = [record_fields(record) for record in run.model.records[settled:]]
    assert all(not field["aclr_over"] and field["threshold"] == 9000 for field in fields[:3]), fields
    # A step waits for a new measurement of the larger channel, so the loop steps in every other subframe
    assert [field["threshold"] for field in fields[3:]] == [8744, 8744, 8488], fields

    # The other way round, upper channel 2 dB over and lower 2 dB under
    words, powers, limit = calibrate(1)
    settled = len(run.model.records)
    with run.ring_block(quiet=True):
        configure(run, [(cm.ACLR_LIMIT, limit), (cm.ACLR_MARGIN, 2)])
    for _ in range(6):
        run.samples(words)
        run.strobe_quiet()
    with run.ring_block():
        for address in (cm.THRESHOLD, cm.GAIN, cm.P_LOWER, cm.P_UPPER):
            run.read(address)
        run.read_log(range(settled, len(run.model.records)))
    fields = [record_fields(record) for record in run.model.records[settled:]]
    thresholds = [field["threshold"] for field in fields]
    assert all(field["aclr_over"] for field in fields[1:]), fields
    assert thresholds[-2:] == [9000] * 2 and all(b >= a for a, b in zip(thresholds, thresholds[1:])), thresholds

    # A whole block of 16 output samples that ends a few samples before a strobe in traffic belongs to the
    # finished channel, and the next channel gets none of it. The block is a tone between zeros, so that
    # the outcome does not hang on the strobe's exact sample.
    with run.ring_block(quiet=True):
        configure(run, [(cm.CTRL, CTRL_METER)])
    tone = complex_words(12000 * np.cos(2 * np.pi * frequency * np.arange(16)) + 0j)
    # The tone fills the fifth block after a quiet strobe, and leaves the meter with input sample `last`
    lead = 4 * 16 - cm.OUTPUT_DELAY
    last = lead + 15 + cm.OUTPUT_DELAY
    for ahead in (3, 5, 7, 8, 9):
        run.samples([pack(0, 0)] * 64)
        run.strobe_quiet()
        finished = run.model.meter.channel
        run.samples([pack(0, 0)] * lead + tone + [pack(0, 0)] * (cm.OUTPUT_DELAY + 64), strobes=[last + ahead])
        run.strobe_quiet()
        assert run.model.meter.stored[finished] > 1000 and run.model.meter.stored[1 - finished] == 0
        with run.ring_block():
            run.read(cm.P_LOWER)
            run.read(cm.P_UPPER)


def run_loop_steps(run):
    rng = np.random.default_rng(19)
    with run.ring_block():
        configure(run, [(cm.THRESHOLD, 20000), (cm.T_MIN, 19200), (cm.T_MAX, 21000), (cm.T_STEP_MAX, 500),
                        (cm.GAIN, 4000), (cm.G_MAX, 4050), (cm.G_STEP, 40), (cm.M_TARGET, 120),
                        (cm.CCDF_PROB, 200), (cm.JUMP_SHIFT, 2), (cm.CTRL, CTRL_LOOP)])
    plan = [9000, 9000, 9000, 6000, 6000, 5600, 14000, 14000, 5600, 5800, 5700]
    for rms in plan:
        run.samples(ofdm(rng, 1500, rms))
        run.strobe_quiet()
    with run.ring_block():
        for address in (cm.THRESHOLD, cm.GAIN, cm.P_IN, cm.MEASURED):
            run.read(address)
        run.read_log(range(len(plan)))
    # Loop off, decisions skipped and logged so
    with run.ring_block(quiet=True):
        run.write(cm.CTRL, 0)
    run.samples(ofdm(rng, 1500, 9000))
    run.strobe_quiet()
    with run.ring_block():
        run.read_log([len(plan)])
        run.read(cm.THRESHOLD)

    fields = [record_fields(record) for record in run.model.records]
    kinds = set()
    for before, after in zip(fields, fields[1:]):
        if after["skipped"]:
            kinds.add("skipped")
        elif after["hold"]:
            kinds.add("hold")
        elif after["threshold"] < before["threshold"]:
            kinds.add("down" if after["threshold"] > 19200 else "down to T_MIN")
        elif after["threshold"] > before["threshold"]:
            kinds.add("up")
        if after["gain"] == 4050:
            kinds.add("G_MAX")
    assert {"hold", "down", "down to T_MIN", "up", "G_MAX", "skipped"} <= kinds, (kinds, fields)


def run_core_reset(run):
    rng = np.random.default_rng(20)
    setup_cancellation(run, CTRL_ENABLE | CTRL_LOOP | CTRL_METER, threshold=12000, extra=[(cm.CCDF_PROB, 7)])
    run.samples(ofdm(rng, 1500, 7000))
    run.strobe_quiet()
    # High bins fill the active histogram bank just before the reset
    high = in_bin(220, 700, rng)
    run.samples(ofdm(rng, 600, 7000) + high)

    # Reset in mid-traffic, samples through the reset and from the first cycle after it
    words = ofdm(rng, 120, 7000)
    run.samples(words[:60])
    run.reset_core_low()
    run.samples(words[60:])
    with run.ring_block(busy_ok=True):
        for address in (cm.ID, cm.THRESHOLD):
            run.read(address)
        run.write(cm.THRESHOLD, 0x1111)
        run.write(cm.pulse_address(0, 1, 3), 0x00400040)
    run.samples(constant_words(3000, 30, rng))
    run.reset_core_high()
    low = [word for word in ofdm(rng, 3000, 3000) if word_bin(word) < 60][:2000]
    run.samples(low)

    # After the reset allocation stays blocked until a commit takes effect, although enable is set
    with run.ring_block(quiet=True):
        for address in (cm.ID, cm.THRESHOLD, cm.GAIN, cm.CTRL, cm.STATUS, cm.PEAKS, cm.MEASURED,
                        cm.pulse_address(0, 1, 3)):
            run.read(address)
        run.write(cm.CTRL, CTRL_ENABLE | CTRL_LOOP | CTRL_METER)
    run.samples([word for word in ofdm(rng, 2000, 6000) if word_bin(word) < 60][:1200] +
                [pack(25000, 0)] + [pack(200, 100)] * 100)
    run.strobe_quiet()
    with run.ring_block():
        for address in (cm.PEAKS, cm.STATUS, cm.MEASURED, cm.THRESHOLD, cm.GAIN):
            run.read(address)
        run.read_log(range(1))
        run.write(cm.CTRL, CTRL_ENABLE | CTRL_LOOP | CTRL_METER | CTRL_COMMIT)
    run.samples(ofdm(rng, 1500, 6000))
    run.strobe_quiet()
    run.samples(ofdm(rng, 1500, 6000))
    run.strobe_quiet()
    with run.ring_block():
        for address in (cm.PEAKS, cm.STATUS, cm.MEASURED):
            run.read(address)
        run.read_log(range(3))

    # A reset after an odd number of transfers must not repeat the last one
    with run.ring_block(quiet=True):
        if run.transfers % 2 == 1:
            run.read(cm.ID)
        run.write(cm.THRESHOLD, 0x1234)
        assert run.transfers % 2 == 1
    run.reset_core_low()
    run.idle(40)
    run.reset_core_high()
    run.idle(QUIET)
    with run.ring_block():
        run.read(cm.THRESHOLD)
        run.read(cm.STATUS)
        if run.transfers % 2 == 1:
            run.read(cm.ID)
        run.write(cm.CTRL, CTRL_METER | CTRL_COMMIT)
        assert run.transfers % 2 == 1
    run.reset_core_low()
    run.idle(40)
    run.reset_core_high()
    run.idle(QUIET)
    with run.ring_block():
        run.read(cm.STATUS)
        run.read(cm.CTRL)

    # Writes launched around the end of a reset are refused or executed, never half
    for offset in range(8):
        run.reset_core_low()
        run.idle(30)
        run.ring_wait(run.core_signal())
        run.ring_idle(offset // 2)
        branch = run.write_unsure(cm.T_MIN, 0x3000 + offset, REFUSED, spacing=0)
        run.core_wait(run.ring_signal())
        run.idle(2 * offset)
        run.reset_core_high()
        run.idle(QUIET)
        with run.ring_block():
            run.read(cm.T_MIN, expect=(0x3000 + offset, 4096, branch))
            run.read(cm.T_MAX)
            run.write(cm.T_MIN, 4096)
    run.samples(ofdm(rng, 200, 3000))

    # The input register still holds a large sample dropped in the reset, which must not count in the input
    # power. Samples go on from the first cycle after the reset.
    large = pack(-30000, 0)
    run.reset_core_low()
    run.samples([large] * 40)
    run.reset_core_high()
    run.samples([large] * 3 + ofdm(rng, 1500, 3000))
    run.strobe_quiet()
    with run.ring_block():
        for address in (cm.P_IN, cm.STATUS, cm.MEASURED):
            run.read(address)

    # Four-cycle core reset inside a ring reset, after an odd number of transfers, ending once before the ring
    # reset and once after it. A reset lasts here from its clearing edge to its releasing edge. The core reset
    # starts two cycles after the ring's token, so its edges fall 36 to 41 ns and 66 to 71 ns after the token at
    # any phase of the clocks. A ring reset released one ring cycle before the token ends 60 ns after it.
    # Both orders reset the bridge, so the transfer count starts again, and a read and a write must then each
    # be executed once.
    for core_first in (True, False):
        with run.ring_block(quiet=True):
            if run.transfers % 2 == 1:
                run.read(cm.ID)
            run.write(cm.THRESHOLD, 0x1234)
            assert run.transfers % 2 == 1
        run.ring_wait(run.core_signal())
        run.ring_reset(0)
        if core_first:
            run.ring_idle(2)
            run.core_wait(run.ring_signal())
        else:
            run.ring_idle(8)
            run.ring_reset(1)
            run.ring_idle(1)
            run.core_wait(run.ring_signal())
        run.idle(2)
        run.reset_core_low()
        run.idle(4)
        run.reset_core_high()
        if core_first:
            run.ring_wait(run.core_signal())
            run.ring_reset(1)
        run.transfers = 0
        run.idle(QUIET)
        with run.ring_block():
            run.read(cm.THRESHOLD)
            run.write(cm.T_MIN, 0x2400 + core_first)
            run.read(cm.T_MIN)
            run.read(cm.THRESHOLD)


def run_ring_reset(run):
    rng = np.random.default_rng(21)
    with run.ring_block():
        run.write(cm.CTRL, CTRL_LOOP | CTRL_METER)

    # Core traffic goes on while the ring side is reset with a read in flight
    with run.ring_alongside():
        for index in range(6):
            run.frame([header(READ, hop=2), cm.ID, 0, 0], spacing=0)
            run.read(cm.ID if index % 2 else cm.T_MAX)
        run.frame([header(READ), cm.T_MAX, 0, 0], spacing=0)
        run.ring_idle(1)
        run.ring_reset(0)
        run.ring_idle(10)
        run.ring_reset(1)
        # Words that are not a frame start are dropped after the reset
        run.ring_idle(2)
        run.raw_frame([0x1234, 0x5678, 0x9ABC], [0x1234, 0x5678, 0x9ABC], sof=False)
        run.read(cm.ID)
        for index in range(4):
            run.frame([header(READ, hop=1), cm.ID, 0, 0], spacing=0)
            run.read(cm.T_MAX)
        run.samples(ofdm(rng, 6000, 5000), gap=GAP_RADIO)

    # A ring reset whose first word is a frame start in the first cycle after it ends
    with run.ring_block():
        run.read(cm.ID)
        run.ring_reset(0)
        run.ring_idle(9)
        run.ring_reset(1)
        run.ring_idle(3)
        run.read(cm.T_MAX)
        run.read(cm.ID)

    # A write whose request was launched before the ring reset reached the node is executed
    for delay in (3, 4, 6):
        with run.ring_block():
            value = 0x200 + delay
            words = [header(WRITE), cm.G_STEP, 0, value]
            status = run.model.write(cm.G_STEP, value)
            for index, reply in enumerate(run._reply(words, status)):
                run._word(words[index], sof=index == 0, reply=(reply, None, 0))
            run.transfers += 1
            run.ring_idle(delay)
            run.ring_reset(0, late=True)
            run.ring_idle(12)
            run.ring_reset(1)
            run.ring_idle(3)
            run.read(cm.G_STEP)
            run.read(cm.T_MIN)

    # A ring reset after an odd number of transfers must not repeat the last one
    with run.ring_block(quiet=True):
        if run.transfers % 2 == 1:
            run.read(cm.ID)
        run.write(cm.CTRL, CTRL_LOOP | CTRL_METER | CTRL_COMMIT)
    run.strobe_quiet()
    with run.ring_block():
        run.ring_reset(0)
        run.ring_idle(10)
        run.ring_reset(1)
        run.ring_idle(3)
        run.read(cm.STATUS)
        run.read(cm.CTRL)
    run.samples(ofdm(rng, 1500, 5000))
    run.strobe_quiet()
    with run.ring_block():
        run.read(cm.STATUS)
        run.read(cm.MEASURED)
        run.read_log(range(2))

    # Ring reset falling just before the edge that takes a write into the bridge. The write is executed as
    # sent or not at all. The reset falls before the edge that samples word `offset` of the frame, or
    # `offset - 3` cycles after the last word.
    for offset in range(6):
        with run.ring_block():
            before = run.model.read(cm.G_STEP)[1]
            value = 0x100 + offset
            words = [header(WRITE), cm.G_STEP, 0, value]
            branch = run.new_branch()
            for index in range(4):
                if index == offset:
                    run.ring_reset(0, late=True)
                run._word(words[index], sof=index == 0)
            if offset > 3:
                run.ring_idle(offset - 4)
                run.ring_reset(0, late=True)
            run.ring_idle(12)
            run.ring_reset(1)
            run.ring_idle(3 + offset % 2)
            run.read(cm.G_STEP, expect=(value, before, branch))
            for address in (cm.THRESHOLD, cm.GAIN, cm.T_MIN, cm.T_MAX, cm.G_MIN, cm.G_MAX, cm.T_STEP_MAX):
                run.read(address)
            run.write(cm.G_STEP, 32)


def run_reset_write(run):
    rng = np.random.default_rng(22)
    generator = 1
    target = cm.pulse_address(generator, 1, 37)
    watched = [cm.pulse_address(g, bank, tap) for g in range(GENERATORS) for bank in range(2) for tap in (0, 1)]
    watched += [cm.pulse_address(generator, 1, tap) for tap in (36, 38, 5)] + \
        [cm.pulse_address(generator, 0, 37)]
    with run.ring_block():
        for index, address in enumerate(watched + [target]):
            run.write(address, 0x00A000A0 + index)

    # Core reset falling at steps through a pulse-table write
    for offset in range(12):
        previous = run.model.read(target)[1]
        value = 0x01000100 + offset
        run.ring_wait(run.core_signal())
        run.write_unsure(target, value, REFUSED, spacing=0)
        branch = run.branches
        launched = run.ring_signal()
        run.ring.append((RING_DRAIN, 0, 0))
        drained = run.ring_signal()
        run.core_wait(launched)
        run.idle(2 * offset)
        run.reset_core_low()
        run.idle(30)
        run.reset_core_high()
        run.idle(QUIET)
        run.core_wait(drained)
        with run.ring_block():
            run.read(target, expect=(value, previous, branch))
            for address in watched:
                run.read(address)
            run.write(target, value)
    run.samples(ofdm(rng, 300, 3000))


RUNS = {
    "workload": run_workload,
    "gaps": run_gaps,
    "peaks": run_peaks,
    "saturation": run_saturation,
    "ring": run_ring,
    "pulse_bank": run_pulse_bank,
    "histogram": run_histogram,
    "loop_aclr": run_loop_aclr,
    "loop_steps": run_loop_steps,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "reset_write": run_reset_write,
}


#----------------------------------------------------------------------------------------------------------------
# Final revision: polar clipper, clip count and the loop's third input
#----------------------------------------------------------------------------------------------------------------

CLIP_RESET = 32767
CLIP_LIMIT_RESET = 65535
CLIP_STEP_RESET = 64
CODE_NONE, CODE_COUNT, CODE_HELD, CODE_UNREACHABLE = range(4)
STATUS_CLIP_HOLD = 1 << 6
STATUS_UNREACHABLE = 1 << 7
UNMAPPED_AFTER_CLIP = 0x001B

# The clipper's first stage takes y[n] at the sample enable of x[n + CLIP_ENTRY]
CLIP_ENTRY = cm.OUTPUT_DELAY - 5


# The clipper's arithmetic written out apart from the model, so that the model's output is checked against a
# second implementation of the same rules
def rsqrt_tables():
    bases = []
    slopes = []
    for index in range(64):
        octave = index >> 5
        j = index & 31
        x0 = 2 ** octave * (1 + j / 32)
        x1 = 2 ** octave * (1 + (j + 1) / 32)
        g0 = x0 ** -0.5
        g1 = x1 ** -0.5
        chord = (g1 - g0) / (x1 - x0)
        touch = (0.5 / -chord) ** (2 / 3)
        excess_above = g0 + chord * (touch - x0) - touch ** -0.5
        bases.append(math.floor((g0 - excess_above) * 4096))
        slopes.append(math.ceil((g0 - g1) * 4096))
    return bases, slopes


RSQRT_BASE, RSQRT_SLOPE = rsqrt_tables()


def clip_segment(square):
    pairs = (32 - square.bit_length()) // 2
    normalized = square << 2 * pairs
    if normalized >> 31:
        return pairs, 32 | normalized >> 26 & 31, normalized >> 20 & 63
    return pairs, normalized >> 25 & 31, normalized >> 19 & 63


@functools.lru_cache(maxsize=None)
def clip_sample(i, q, threshold, enable):
    a = abs(i)
    b = abs(q)
    square = a * a + b * b
    if not (enable and square > threshold * threshold):
        return i, q, False
    pairs, index, frac = clip_segment(square)
    ratio = RSQRT_BASE[index] - ((RSQRT_SLOPE[index] * (frac + 1) + 63) >> 6)
    shift = 16 - threshold.bit_length()
    mantissa = ((threshold << shift) & 0xFFFF) >> 4
    scale = mantissa * ratio >> 12
    mag_i = ((a << pairs) >> 4) * scale >> (7 + shift)
    mag_q = ((b << pairs) >> 4) * scale >> (7 + shift)
    return -mag_i if i < 0 else mag_i, -mag_q if q < 0 else mag_q, True


class ClipLedger:
    """Inputs and clipper settings of a stretch without cancellation and without a core reset, from which the
    outputs and clip counts follow by the clipper's arithmetic alone."""

    def __init__(self, run):
        self.run = run
        self.inputs = []
        self.first_output = len(run.outputs)
        self.settings = [(0, False, CLIP_RESET)]
        self.boundaries = []

    def set(self, enable=None, threshold=None, landing=0):
        _, old_enable, old_threshold = self.settings[-1]
        self.settings.append((len(self.inputs) + landing, old_enable if enable is None else enable,
                              old_threshold if threshold is None else threshold))

    def setting(self, push):
        chosen = self.settings[0]
        for entry in self.settings:
            if entry[0] <= push:
                chosen = entry
        return chosen[1], chosen[2]

    def samples(self, words, **options):
        self.inputs.extend(word & 0xFFFFFFFF for word in words)
        self.run.samples(words, **options)

    def strobe_quiet(self):
        self.boundaries.append(len(self.inputs))
        self.run.strobe_quiet()

    def expected(self, n):
        enable, threshold = self.setting(n + CLIP_ENTRY)
        return clip_sample(*unpack(self.inputs[n]), threshold, enable)

    def flush(self):
        """Zeros until every sample so far has entered the clipper, so that a new setting misses them all."""
        self.samples([pack(0, 0)] * (CLIP_ENTRY + 1))

    def taken_at(self, word, enable, threshold):
        word &= 0xFFFFFFFF
        return any(self.inputs[n] == word and self.setting(n + CLIP_ENTRY) == (enable, threshold)
                   for n in range(len(self.inputs)))

    def check(self):
        outputs = self.run.outputs[self.first_output:]
        for n, word in enumerate(outputs):
            i, q, _ = self.expected(n)
            assert word == pack(i, q), \
                f"{self.run.name}: output {n} is {word:08x} in the model, {pack(i, q):08x} by the arithmetic here"
        return len(outputs)

    def clipped(self, start, end):
        """Clipped output samples that leave with the input samples start to end - 1."""
        first = max(0, start - cm.OUTPUT_DELAY)
        last = min(len(self.inputs), end) - cm.OUTPUT_DELAY
        return sum(self.expected(n)[2] for n in range(first, max(first, last)))

    def subframe_count(self, number):
        """Clips counted in the subframe that the numbered quiet strobe of this ledger closed."""
        start = self.boundaries[number - 1] if number else 0
        return min(self.clipped(start, self.boundaries[number]), 65535)


def read_final(run, addresses):
    for address in addresses:
        run.read(address)


def model_value(run, address):
    status, value = run.model.read(address)
    assert status == OK, f"{run.name}: {address:#x} not readable"
    return value


def polar(magnitude_value, angle):
    i = max(-32768, min(32767, round(magnitude_value * math.cos(angle))))
    q = max(-32768, min(32767, round(magnitude_value * math.sin(angle))))
    return pack(i, q)


def around(threshold, count, rng):
    """Samples in random directions just under, at, just over and far over a threshold."""
    words = []
    for _ in range(count):
        offset = rng.choice([-2.0, -1.0, 0.0, 0.5, 1.0, 2.0, 0.01 * threshold, 0.2 * threshold + 3])
        words.append(polar(threshold + offset, rng.uniform(-math.pi, math.pi)))
    return words


def log_spread(low, high, count, rng):
    """Samples whose magnitudes are spread evenly on a log scale, in random directions."""
    return [polar(math.exp(rng.uniform(math.log(low), math.log(high))), rng.uniform(-math.pi, math.pi))
            for _ in range(count)]


FULL_SCALE = [pack(32767, 32767), pack(-32768, -32768), pack(-32768, 32767), pack(32767, -32768),
              pack(-32768, 0), pack(0, -32768), pack(32767, 0), pack(0, 32767), pack(-32767, 0), pack(0, -32767)]


def quadrants(i, q):
    return [pack(i, q), pack(-i, q), pack(-i, -q), pack(i, -q), pack(q, i), pack(-q, i), pack(-q, -i), pack(q, -i)]


def run_clip_threshold(run):
    rng = np.random.default_rng(31)
    ledger = ClipLedger(run)

    def setting(threshold=None, enable=None, reads=True, flush=True):
        if flush:
            ledger.flush()
        with run.ring_block():
            if threshold is not None:
                assert run.write(cm.CLIP_T, threshold) == OK
            if enable is not None:
                assert run.write(cm.CTRL, CTRL_CLIP if enable else 0) == OK
            if reads:
                read_final(run, (cm.CLIP_T, cm.CTRL))
        ledger.set(enable=enable, threshold=threshold)

    # Reset threshold, where -32768 on an axis is just over and 32767 on an axis is on it
    with run.ring_block():
        read_final(run, (cm.CLIP_T, cm.CTRL, cm.STATUS))
    ledger.samples(FULL_SCALE + around(CLIP_RESET, 20, rng))
    setting(enable=True)
    ledger.samples(FULL_SCALE + around(CLIP_RESET, 40, rng))

    # The axes and just off them, on and over the threshold, and a far-over sample in each quadrant
    setting(threshold=16000)
    words = [pack(16575, 0), pack(-16575, 0), pack(0, 16575), pack(0, -16575)]
    words += quadrants(16000, 0) + quadrants(16001, 0) + quadrants(16000, 1) + quadrants(16000, 2)
    ledger.samples(words + FULL_SCALE + around(16000, 60, rng))

    # On the threshold and one step over it off the axes, in every quadrant
    setting(threshold=20000)
    words = quadrants(15000, 20000) + quadrants(12000, 16000) + quadrants(12000, 16001)
    ledger.samples(words + FULL_SCALE + around(20000, 60, rng))
    setting(threshold=25000)
    words = quadrants(15000, 20000) + quadrants(7000, 24000) + quadrants(7000, 24001) + quadrants(15001, 20000)
    ledger.samples(words + FULL_SCALE + around(25000, 40, rng))

    # Ends of the range: everything but zero clips to zero, and nothing clips
    setting(threshold=0)
    words = [pack(0, 0), pack(1, 0), pack(0, 1), pack(-1, 0), pack(0, -1), pack(1, -1), pack(0, 0)]
    ledger.samples(words + FULL_SCALE + log_spread(1, 40000, 30, rng))
    setting(threshold=65535)
    ledger.samples(FULL_SCALE + log_spread(1000, 46000, 30, rng))
    setting(threshold=1)
    words = quadrants(1, 0) + quadrants(1, 1) + quadrants(2, 0) + quadrants(3, 4)
    ledger.samples(words + FULL_SCALE + log_spread(1, 100, 20, rng))

    # Every shift of the threshold's mantissa, and the squares on either side of full scale
    for threshold in (2, 3, 5, 9, 17, 33, 100, 255, 256, 511, 1000, 2047, 2048, 4097, 8191, 12345, 16384,
                      24000, 32768, 40000, 46340, 46341, 50000):
        setting(threshold=threshold, reads=False)
        ledger.samples(around(threshold, 24, rng) + log_spread(max(1, threshold // 2), 46000, 12, rng) +
                       FULL_SCALE[:2])

    # Clipping off with a low threshold leaves every sample as it is
    setting(threshold=1000, enable=False)
    ledger.samples(around(1000, 30, rng) + FULL_SCALE)

    # Settings changed while samples wait in the clipper's stages: those take the settings of their entry
    setting(threshold=8000, enable=True)
    for threshold, enable in ((3000, None), (None, False), (None, True), (12000, None), (500, None)):
        ledger.samples(log_spread(2000, 40000, 120, rng))
        setting(threshold=threshold, enable=enable, reads=False, flush=False)

    # Every segment of the reciprocal square root, and noise like a signal
    ledger.samples(log_spread(520, 46000, 1500, rng))
    setting(threshold=9000, reads=False)
    ledger.samples(ofdm(rng, 1000, 5000))
    ledger.samples([pack(0, 0)] * 60)
    ledger.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT, cm.CLIP_T, cm.CTRL, cm.STATUS))

    checked = ledger.check()
    assert model_value(run, cm.CLIP_COUNT) == ledger.subframe_count(0)
    named = [(pack(-32768, 0), CLIP_RESET), (pack(32767, 0), CLIP_RESET), (pack(16575, 0), 16000),
             (pack(0, -16000), 16000), (pack(0, -16001), 16000), (pack(-16000, 1), 16000),
             (pack(15000, 20000), 20000), (pack(-12000, -16000), 20000), (pack(-12000, 16001), 20000),
             (pack(-7000, -24000), 25000), (pack(1, 0), 0), (pack(-32768, -32768), 65535),
             (pack(-32768, -32768), 46340), (pack(-32768, -32768), 46341), (pack(-1, -1), 1)]
    for word, threshold in named:
        assert ledger.taken_at(word, True, threshold), (hex(word), threshold)
    assert ledger.taken_at(pack(32767, 32767), False, 1000)
    segments = set()
    for n in range(checked):
        i, q = unpack(ledger.inputs[n])
        if ledger.expected(n)[2]:
            segments.add(clip_segment(i * i + q * q)[1])
    assert segments == set(range(64)), sorted(set(range(64)) - segments)


def run_clip_count(run):
    rng = np.random.default_rng(32)
    ledger = ClipLedger(run)

    # Identity, reset values, field widths, read-only and unmapped addresses of the final's registers
    with run.ring_block():
        read_final(run, (cm.ID, cm.CTRL, cm.STATUS, cm.CLIP_T, cm.CLIP_LIMIT, cm.CLIP_STEP, cm.CLIP_COUNT,
                         UNMAPPED_AFTER_CLIP))
        for address in (cm.CLIP_T, cm.CLIP_LIMIT, cm.CLIP_STEP):
            assert run.write(address, 0xFFFFFFFF) == OK
            run.read(address)
        for address, value in ((cm.CLIP_LIMIT, 0xABCD1234), (cm.CLIP_STEP, 0x00005A5A)):
            assert run.write(address, value) == OK
            run.read(address)
        for address, value in ((cm.CLIP_T, CLIP_RESET), (cm.CLIP_LIMIT, CLIP_LIMIT_RESET),
                               (cm.CLIP_STEP, CLIP_STEP_RESET)):
            assert run.write(address, value) == OK
        for address in (cm.CLIP_COUNT, UNMAPPED_AFTER_CLIP, cm.ID):
            assert run.write(address, 0x12345678) == BAD
        read_final(run, (cm.CLIP_COUNT, UNMAPPED_AFTER_CLIP, cm.CLIP_T, cm.CLIP_LIMIT, cm.CLIP_STEP))
        assert run.write(cm.CTRL, 0xFFFFFFE0 | CTRL_CLIP) == OK
        run.read(cm.CTRL)
        assert run.write(cm.STATUS, 0xFFFFFFFF) == OK
        run.read(cm.STATUS)
        assert run.write(cm.CTRL, 0) == OK
        run.read(cm.CTRL)

        # Frames whose words do not arrive on consecutive cycles
        for gap_after in range(3):
            gapped_frame(run, [header(WRITE), cm.CLIP_LIMIT, 0x0000, 0x0100 + gap_after], gap_after)
            run.read(cm.CLIP_LIMIT)
        gapped_frame(run, [header(READ), cm.CLIP_T, 0, 0], 1)
        gapped_frame(run, [header(WRITE), cm.CTRL, 0x0000, CTRL_CLIP], 2)
        read_final(run, (cm.CTRL, cm.CLIP_T))

    # With clipping off nothing counts
    with run.ring_block():
        assert run.write(cm.CLIP_T, 5000) == OK
    ledger.set(threshold=5000)
    ledger.samples(log_spread(1000, 30000, 800, rng))
    ledger.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT, cm.STATUS))
        run.write(cm.CTRL, CTRL_CLIP)
        run.read(cm.CTRL)

        # A log read after an access that was refused as BAD, and reads of all ones at every spacing of the
        # two clocks
        assert run.write(cm.CLIP_COUNT, 1) == BAD
        run.read_log([0])
        for spacing in range(8, 20):
            run.read(cm.ACLR_LIMIT, spacing=spacing)
            run.read(UNMAPPED_AFTER_CLIP, spacing=spacing)
            run.read(cm.log_address(0, 1), spacing=spacing)
    ledger.set(enable=True)

    # A count latched at a strobe in traffic. Clipped samples leave up to five samples before the strobe's
    # and from five samples after it, so that the subframe of each does not hang on the strobe's exact cycle.
    small = [polar(2000, angle) for angle in rng.uniform(-math.pi, math.pi, 1200)]
    large = {100 + 7 * k for k in range(37)} | {600 - 5, 600 - 6, 600 + 5, 600 + 6, 600 + 20}
    words = [polar(9000 + 30 * (n % 50), 0.1 * n) if n + cm.OUTPUT_DELAY in large else small[n]
             for n in range(1200)]
    start = len(ledger.inputs)
    ledger.samples(words, strobes=[600])
    ledger.boundaries.append(start + 600)
    # The count is latched and does not move between strobes
    with run.ring_block(quiet=True):
        read_final(run, (cm.CLIP_COUNT,))
    assert model_value(run, cm.CLIP_COUNT) == ledger.subframe_count(len(ledger.boundaries) - 1)
    ledger.samples(log_spread(5000, 7000, 50, rng) + small[:60])
    ledger.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT,))
        run.read_log(range(len(run.model.records)))
    assert model_value(run, cm.CLIP_COUNT) == ledger.subframe_count(len(ledger.boundaries) - 1)

    # More than 255 clips in a subframe: the count goes on, the log's field saturates
    ledger.samples(log_spread(5100, 40000, 300, rng) + small[:60])
    ledger.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT,))
        run.read_log([len(run.model.records) - 1])
    assert model_value(run, cm.CLIP_COUNT) == 300

    # More than 65535 clips in a subframe: the count saturates, and the next subframe starts from zero
    over = [pack(20000, 0), pack(0, -20000), pack(-14000, 14000), pack(-32768, -32768), pack(6000, -5000)]
    ledger.samples(over * 13108 + small[:60])
    ledger.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT,))
        run.read_log([len(run.model.records) - 1])
    assert model_value(run, cm.CLIP_COUNT) == 65535
    ledger.samples(over[:3] + small[:60])
    ledger.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT, cm.STATUS))
        run.read_log([len(run.model.records) - 1])
    assert model_value(run, cm.CLIP_COUNT) == 3

    ledger.check()
    for number in range(len(ledger.boundaries)):
        record = record_fields(run.model.records[number], "final")
        assert record["clipped"] == min(ledger.subframe_count(number), 255), (number, record)


def gapped_frame(run, words, gap_after):
    """A frame for this node with an idle ring cycle after one of its words, which leaves with BAD and is not
    executed."""
    reply = run._reply(words, BAD)
    for index, (word, answer) in enumerate(zip(words, reply)):
        run._word(word, sof=index == 0, reply=(answer, None, 0), address=words[1])
        if index == gap_after:
            run.ring_idle(1)
    run.ring_idle(12)


def final_fields(run, first=0):
    return [record_fields(record, "final") for record in run.model.records[first:]]


def run_loop_clip(run):
    rng = np.random.default_rng(33)

    # The count over its limit steps T down although the CCDF wants it up, and the loop stays where the count
    # lies between half the limit and the limit, below the ceiling that CLIP_T sets
    block = ofdm(rng, 1500, 6000)
    limit = 3
    setup_cancellation(run, CTRL_ENABLE | CTRL_LOOP | CTRL_CLIP, threshold=13000, gain=2048,
                       extra=[(cm.CLIP_T, 12800), (cm.CLIP_LIMIT, limit), (cm.CLIP_STEP, 500), (cm.M_TARGET, 90),
                              (cm.CCDF_PROB, 1500), (cm.T_STEP_MAX, 400), (cm.G_STEP, 16)])
    first = len(run.model.records)
    for _ in range(5):
        run.samples(block)
        run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.THRESHOLD, cm.GAIN, cm.CLIP_COUNT, cm.STATUS, cm.MEASURED))
        run.read_log(range(first, len(run.model.records)))
    fields = final_fields(run, first)
    codes = [field["clip_code"] for field in fields]
    thresholds = [field["threshold"] for field in fields]
    assert codes[:1] == [CODE_COUNT] and thresholds[:1] == [12500], fields
    assert all(code == CODE_NONE for code in codes[1:]) and set(thresholds[1:]) == {12500}, fields
    assert all(limit >> 1 < field["clipped"] <= limit and field["measured"] < 90 for field in fields[1:]), fields

    # A count-driven step at M = M_TARGET is exactly CLIP_STEP, and the last one stops at T_MIN
    target = 90
    steady = in_bin(target, 1000, rng)
    over = [polar(16000 + 100 * k, 0.3 * k) for k in range(40)]
    words = []
    for k, word in enumerate(steady):
        words.append(word)
        if k % 23 == 5 and over:
            words.append(over.pop())
    with run.ring_block(quiet=True):
        configure(run, [(cm.CTRL, CTRL_LOOP | CTRL_CLIP), (cm.CCDF_PROB, 3000), (cm.CLIP_T, 14000),
                        (cm.CLIP_LIMIT, 25), (cm.CLIP_STEP, 321), (cm.THRESHOLD, 11000), (cm.T_MIN, 10000)])
    first = len(run.model.records)
    for _ in range(5):
        run.samples(words)
        run.strobe_quiet()
        with run.ring_block():
            read_final(run, (cm.STATUS, cm.THRESHOLD, cm.GAIN, cm.CLIP_COUNT))
    with run.ring_block():
        run.read_log(range(first, len(run.model.records)))
    fields = final_fields(run, first)
    assert fields[0]["hold"] and all(field["measured"] == target for field in fields), fields
    assert [field["threshold"] for field in fields[1:]] == [10679, 10358, 10037, 10000], fields
    assert all(field["clip_code"] == CODE_COUNT and field["clipped"] > 25 for field in fields[1:]), fields
    gains = [field["gain"] for field in fields]
    if run.revision == "final":
        assert gains[1:] == [gains[0] + 16 * k for k in range(1, 5)], fields
    else:
        # Release 1.2 raises G on a count step only up to unity, and G stands above it here
        assert gains[0] > UNITY_GAIN and gains[1:] == [gains[0]] * 4, fields

    # A clipping threshold whose bin lies under the target: no step, code UNREACHABLE. One more and the CCDF
    # has its way again.
    plain = log_spread(3000, 12400, 800, rng)
    with run.ring_block(quiet=True):
        configure(run, [(cm.THRESHOLD, 9000), (cm.M_TARGET, 100), (cm.CLIP_LIMIT, CLIP_LIMIT_RESET),
                        (cm.CLIP_STEP, CLIP_STEP_RESET), (cm.T_STEP_MAX, 256), (cm.CCDF_PROB, 7)])
    first = len(run.model.records)
    for threshold in (12799, 12799, 12800, 12800, 12799):
        with run.ring_block(quiet=True):
            configure(run, [(cm.CLIP_T, threshold)])
        run.samples(plain)
        run.strobe_quiet()
        with run.ring_block():
            read_final(run, (cm.STATUS, cm.THRESHOLD, cm.MEASURED))
    with run.ring_block():
        run.read_log(range(first, len(run.model.records)))
    fields = final_fields(run, first)
    codes = [field["clip_code"] for field in fields[1:]]
    assert codes[0] == codes[3] == CODE_UNREACHABLE and codes[1] == codes[2] == CODE_NONE, fields
    assert fields[1]["threshold"] == fields[0]["threshold"] and fields[4]["threshold"] == fields[3]["threshold"], \
        fields
    assert fields[3]["threshold"] > fields[1]["threshold"], fields

    # ACLR and count both over: T and G held, STATUS.clip_hold and the log's code say so
    with run.ring_block(quiet=True):
        configure(run, [(cm.ACLR_LIMIT, 0), (cm.CTRL, CTRL_LOOP | CTRL_CLIP | CTRL_METER), (cm.CLIP_LIMIT, 10),
                        (cm.CLIP_T, 12000), (cm.M_TARGET, 90), (cm.CCDF_PROB, 1500)])
    first = len(run.model.records)
    for _ in range(3):
        run.samples(block)
        run.strobe_quiet()
        with run.ring_block():
            read_final(run, (cm.STATUS, cm.THRESHOLD, cm.GAIN))
    with run.ring_block():
        run.read_log(range(first, len(run.model.records)))
    fields = final_fields(run, first)
    codes = [field["clip_code"] for field in fields]
    assert fields[0]["hold"] and codes[1:] == [CODE_HELD] * 2, fields
    assert all(field["threshold"] == fields[0]["threshold"] and field["gain"] == fields[0]["gain"]
               and field["aclr_over"] and field["clipped"] > 10 for field in fields[1:]), fields
    assert model_value(run, cm.STATUS) & STATUS_CLIP_HOLD

    # ACLR over alone steps T up, no higher than the clipping threshold, and clears the flag. With T there the
    # loop holds.
    with run.ring_block(quiet=True):
        configure(run, [(cm.CLIP_LIMIT, CLIP_LIMIT_RESET), (cm.THRESHOLD, 11000), (cm.T_STEP_MAX, 2000)])
    first = len(run.model.records)
    for _ in range(2):
        run.samples(block)
        run.strobe_quiet()
        with run.ring_block():
            read_final(run, (cm.STATUS, cm.THRESHOLD, cm.GAIN))
    with run.ring_block():
        run.read_log(range(first, len(run.model.records)))
    fields = final_fields(run, first)
    assert fields[0]["aclr_over"] and fields[0]["threshold"] == 12000 and fields[0]["clip_code"] == CODE_NONE, \
        fields
    assert fields[1]["aclr_over"] and fields[1]["threshold"] == 12000 and fields[1]["clip_code"] == CODE_HELD, \
        fields
    assert fields[1]["gain"] == fields[0]["gain"], fields

    # ACLR just under its limit with the count over: held
    stored = max(model_value(run, cm.P_LOWER), model_value(run, cm.P_UPPER))
    with run.ring_block(quiet=True):
        configure(run, [(cm.ACLR_LIMIT, stored + stored // 20), (cm.CLIP_LIMIT, 10), (cm.THRESHOLD, 10000)])
    first = len(run.model.records)
    for _ in range(2):
        run.samples(block)
        run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.STATUS, cm.THRESHOLD, cm.GAIN, cm.P_LOWER, cm.P_UPPER))
        run.read_log(range(first, len(run.model.records)))
    fields = final_fields(run, first)
    assert all(not field["aclr_over"] and field["clip_code"] == CODE_HELD and field["threshold"] == 10000
               for field in fields), fields

    # Count over while peaks are dropped: held. Once no peak is dropped the count steps T down.
    with run.ring_block(quiet=True):
        configure(run, [(cm.ACLR_LIMIT, 0xFFFFFFFF), (cm.CTRL, CTRL_ENABLE | CTRL_LOOP | CTRL_CLIP | CTRL_METER),
                        (cm.THRESHOLD, 4000), (cm.CLIP_T, 8000), (cm.CLIP_STEP, 200)])
    first = len(run.model.records)
    for threshold in (4000, 4000, 20000, 20000):
        if threshold != run.model.read(cm.THRESHOLD)[1]:
            with run.ring_block(quiet=True):
                configure(run, [(cm.THRESHOLD, threshold)])
        run.samples(block)
        run.strobe_quiet()
        with run.ring_block():
            read_final(run, (cm.STATUS, cm.THRESHOLD, cm.GAIN, cm.PEAKS_DROPPED))
    with run.ring_block():
        run.read_log(range(first, len(run.model.records)))
    fields = final_fields(run, first)
    assert [field["clip_code"] for field in fields] == [CODE_HELD, CODE_HELD, CODE_HELD, CODE_COUNT], fields
    assert fields[0]["dropped"] and fields[1]["dropped"] and not fields[3]["dropped"], fields
    assert fields[3]["threshold"] == 20000 - 200, fields

    # Input power at the jump margin and one past it, down and up. Full-scale and 1024 samples on the axis add
    # 1023 and 1 to P_IN, and trailing zeros keep the three samples that count late out of the sum.
    with run.ring_block(quiet=True):
        configure(run, [(cm.CTRL, CTRL_CLIP), (cm.JUMP_SHIFT, 2)])
    first = len(run.model.records)
    for power in (20000, 20000, 15000, 11249, 14061, 17577):
        full, unit = divmod(power, 1023)
        run.samples([pack(32767, 0)] * full + [pack(1024, 0)] * unit + [pack(0, 0)] * 8)
        run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.P_IN,))
        run.read_log(range(first, len(run.model.records)))
    assert model_value(run, cm.P_IN) == 17577
    assert [field["hold"] for field in final_fields(run, first)[2:]] == [False, True, False, True]

    # The meter off in traffic holds its phase, so the powers measured once it is on again are the model's
    words = ofdm(rng, 1500, 6000)
    run.samples(words)
    run.strobe_quiet()
    with run.ring_block(quiet=True):
        configure(run, [(cm.CTRL, CTRL_CLIP | CTRL_METER)])
    for _ in range(2):
        run.samples(words)
        run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.P_LOWER, cm.P_UPPER))

    # The upper channel the larger and over the limit: each ACLR step waits for a new measurement of it
    frequency = 0x29AB / 65536
    tone = 2500 * np.exp(2j * np.pi * frequency * np.arange(800))
    words = complex_words(np.array([complex(*unpack(word)) for word in ofdm(rng, 800, 3000)]) + tone)
    with run.ring_block(quiet=True):
        configure(run, [(cm.CTRL, CTRL_LOOP | CTRL_METER), (cm.THRESHOLD, 9000), (cm.T_MAX, 20000),
                        (cm.T_STEP_MAX, 100), (cm.ACLR_LIMIT, 0)])
    first = len(run.model.records)
    for _ in range(7):
        run.samples(words)
        run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.THRESHOLD, cm.P_LOWER, cm.P_UPPER))
        run.read_log(range(first, len(run.model.records)))
    assert model_value(run, cm.P_UPPER) > model_value(run, cm.P_LOWER)
    thresholds = [field["threshold"] for field in final_fields(run, first - 1)]
    steps = [after > before for before, after in zip(thresholds, thresholds[1:])]
    assert sum(steps) >= 3 and not any(a and b for a, b in zip(steps, steps[1:])), thresholds

    # Peaks of one and two LSB at T = 0 and the largest gain, where the excess of a negative component is -2
    with run.ring_block(quiet=True):
        configure(run, [(cm.CTRL, CTRL_ENABLE), (cm.THRESHOLD, 0), (cm.GAIN, 4095)])
    stream = [pack(0, 0)] * 60
    for i, q in ((-1, 0), (0, -1), (-1, -1), (1, -1), (-1, 1), (-2, 0), (0, -2), (-2, -1), (1, 0), (0, 1)):
        stream += [pack(i, q)] + [pack(0, 0)] * 69
    run.samples(stream)
    assert any(word != pack(0, 0) and word not in stream for word in run.outputs[-700:])


def run_clip_reset(run):
    rng = np.random.default_rng(34)
    with run.ring_block():
        configure(run, [(cm.CLIP_T, 9000), (cm.CLIP_LIMIT, 500), (cm.CLIP_STEP, 100),
                        (cm.CTRL, CTRL_CLIP | CTRL_LOOP | CTRL_METER)])
    run.samples(ofdm(rng, 1500, 6000))
    run.strobe_quiet()
    run.samples(ofdm(rng, 1500, 6000))
    run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT, cm.CLIP_T, cm.CTRL, cm.STATUS))

    # Core reset in mid-traffic with clipping on, samples through it and from the first cycle after it
    words = ofdm(rng, 400, 6000)
    run.samples(words[:100])
    run.reset_core_low()
    run.samples(words[100:])
    with run.ring_block(busy_ok=True):
        read_final(run, (cm.CLIP_T, cm.CLIP_COUNT))
        run.write(cm.CLIP_T, 1234)
    run.samples(ofdm(rng, 40, 6000))
    run.reset_core_high()
    run.samples(ofdm(rng, 1000, 9000))
    with run.ring_block(quiet=True):
        read_final(run, (cm.ID, cm.CTRL, cm.STATUS, cm.CLIP_T, cm.CLIP_LIMIT, cm.CLIP_STEP, cm.CLIP_COUNT))

    # Clipping switched on in the clear pass after a reset: those clips leave before the pass ends and are not
    # counted, the later ones are, and the first strobe latches the partial count
    run.reset_core_low()
    run.idle(30)
    run.reset_core_high()
    run.idle(3)
    ledger = ClipLedger(run)
    quiet = [polar(3000, angle) for angle in rng.uniform(-math.pi, math.pi, 400)]
    ledger.samples(quiet[:20])
    landing, land = run.write_ahead(cm.CTRL, CTRL_CLIP | CTRL_METER)
    loud = [polar(33000 + 40 * (k % 90), 0.3 + 0.009 * k) for k in range(200)]
    words = quiet[20:26] + quiet[26:30] + loud[:100] + quiet[30:100] + loud[100:200] + quiet[100:160]
    ledger.set(enable=True, landing=landing)
    ledger.samples(words, actions={landing: land}, exact=True)
    run.idle(QUIET)
    run.strobe()
    ledger.boundaries.append(len(ledger.inputs))
    run.idle(QUIET)
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT, cm.CTRL, cm.STATUS))
        run.read_log([0])
    ledger.check()
    counted = ledger.clipped(26 + 4 + 100 + 70, len(ledger.inputs))
    assert counted == 100 and model_value(run, cm.CLIP_COUNT) == counted, (counted, model_value(run, cm.CLIP_COUNT))

    # Writes of CLIP_T launched around the end of a reset, whose release moves by one cycle at a time, so that
    # one of them arrives in the first cycle after the reset ends. Each is refused or executed, never half.
    for offset in range(8):
        run.reset_core_low()
        run.idle(30)
        run.ring_wait(run.core_signal())
        branch = run.write_unsure(cm.CLIP_T, 0x1100 + offset, REFUSED, spacing=0)
        run.core_wait(run.ring_signal())
        run.idle(offset)
        run.reset_core_high()
        run.idle(QUIET)
        with run.ring_block():
            run.read(cm.CLIP_T, expect=(0x1100 + offset, CLIP_RESET, branch))
            run.read(cm.CLIP_COUNT)
            assert run.write(cm.CLIP_T, CLIP_RESET) == OK

    # Ring reset alone in mid-traffic with clipping on: the core keeps its settings and its count
    with run.ring_block():
        configure(run, [(cm.CLIP_T, 9000), (cm.CTRL, CTRL_CLIP | CTRL_LOOP | CTRL_METER)])
    run.samples(ofdm(rng, 1500, 6000))
    run.strobe_quiet()
    with run.ring_alongside():
        for index in range(4):
            run.read(cm.CLIP_T if index % 2 else cm.CTRL)
        run.frame([header(READ), cm.CLIP_T, 0, 0], spacing=0)
        run.ring_idle(1)
        run.ring_reset(0)
        run.ring_idle(10)
        run.ring_reset(1)
        run.ring_idle(3)
        run.read(cm.CLIP_T)
        run.read(cm.CTRL)
        run.samples(ofdm(rng, 1500, 6000), gap=GAP_RADIO)
    run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.CLIP_COUNT, cm.CLIP_T, cm.CTRL, cm.STATUS))
        run.read_log(range(2))


#----------------------------------------------------------------------------------------------------------------
# Release 1.2 of the final revision: the loop's gain rules and the identifier
#----------------------------------------------------------------------------------------------------------------

# Every subframe below runs with cancellation off, so the clip count follows the subframe's pattern and not T. A
# heavy subframe clips 40 samples, over CLIP_LIMIT, and takes a count step. A light one clips 3, at most half the
# limit, and with M under the target takes the CCDF step up.
def run_loop_gain(run):
    rng = np.random.default_rng(35)
    target = 100
    with run.ring_block():
        read_final(run, (cm.ID, cm.CTRL, cm.GAIN, cm.G_MIN, cm.G_STEP))
    assert model_value(run, cm.ID) == cm.FINAL_GAIN_ID_VALUE

    # Loud samples stay clear of the subframe's last 100, which leave after its strobe
    below = in_bin(target - 10, 1200, rng)
    loud = [polar(16000 + 100 * k, 0.3 * k) for k in range(40)]
    heavy = list(below)
    for k, word in enumerate(loud):
        heavy.insert(100 + 25 * k, word)
    light = below[:500] + loud[:3] + below[500:]
    above = in_bin(target + 5, 1200, rng)
    subframes = {"heavy": heavy, "light": light, "above": above}

    def play(names, settings=()):
        if settings:
            with run.ring_block():
                configure(run, settings)
        first = len(run.model.records)
        for name in names:
            run.samples(subframes[name])
            run.strobe_quiet()
            with run.ring_block():
                read_final(run, (cm.GAIN, cm.THRESHOLD, cm.CLIP_COUNT))
        fields = final_fields(run, first)
        with run.ring_block():
            run.read_log([field["number"] for field in fields])
        codes = {"heavy": CODE_COUNT, "light": CODE_NONE, "above": CODE_NONE}
        for name, field in zip(names, fields):
            assert field["clip_code"] == codes[name] and not field["hold"], (name, fields)
        return [field["gain"] for field in fields], [field["threshold"] for field in fields]

    # The first strobe after the power-up reset takes no step
    with run.ring_block():
        configure(run, [(cm.CTRL, CTRL_LOOP | CTRL_CLIP), (cm.M_TARGET, target), (cm.CCDF_PROB, 3000),
                        (cm.CLIP_T, 14000), (cm.CLIP_LIMIT, 20), (cm.THRESHOLD, 10000), (cm.GAIN, 2048)])
    run.samples(light)
    run.strobe_quiet()
    assert record_fields(run.model.records[-1], "final")["skipped"]

    # Four count steps to one CCDF step up, three times: G goes no further than one step over unity and comes
    # back at each step up, where the final's rule ends at 2432
    gains, thresholds = play(["heavy"] * 4 + ["light"] + ["heavy"] * 4 + ["light"] + ["heavy"] * 4 + ["light"])
    assert gains == ([2080] * 4 + [2048]) * 3, gains
    assert thresholds[:5] == [9936, 9872, 9808, 9744, 10000] and thresholds[-1] == 10000, thresholds

    # G_MIN above unity: a step up never raises G, and lowers it only while it stays at or over G_MIN
    gains, _ = play(["light"] * 2, [(cm.G_MIN, 2400), (cm.GAIN, 2080)])
    assert gains == [2080, 2080], gains
    gains, _ = play(["light"] * 4 + ["heavy"], [(cm.GAIN, 2500)])
    assert gains == [2468, 2436, 2404, 2404, 2404], gains

    # G_STEP larger than G's distance to unity: no step under unity, and a count step at unity goes one whole
    # step over it
    gains, _ = play(["light"], [(cm.G_MIN, 0), (cm.G_STEP, 512), (cm.GAIN, 2100)])
    assert gains == [2100], gains
    gains, _ = play(["heavy", "heavy", "light", "light"], [(cm.GAIN, 2048)])
    assert gains == [2560, 2560, 2048, 2048], gains
    gains, _ = play(["light", "light"], [(cm.GAIN, 3000)])
    assert gains == [2488, 2488], gains

    # Clipper off: the CCDF step up still returns G, as everywhere else the base's table holds
    gains, thresholds = play(["light", "light"], [(cm.CTRL, CTRL_LOOP), (cm.G_STEP, 32), (cm.GAIN, 2080),
                                                   (cm.THRESHOLD, 20000)])
    assert gains == [2048, 2048] and thresholds == [20256, 20512], (gains, thresholds)

    # The CCDF step down still raises G, above unity as well, and clamps at G_MAX
    run.samples(above)
    run.strobe_quiet()
    assert record_fields(run.model.records[-1], "final")["hold"]
    gains, thresholds = play(["above", "above"], [(cm.CTRL, CTRL_LOOP | CTRL_CLIP), (cm.GAIN, 3000),
                                                  (cm.G_MAX, 3040)])
    assert gains == [3032, 3040] and thresholds == [20256, 20000], (gains, thresholds)
    with run.ring_block():
        read_final(run, (cm.ID, cm.STATUS, cm.MEASURED))


# Runs of the base revision played back to back with both resets between them, as at power-up, so that the
# final's runs stay within the sign-off's twelve
def power_up(run):
    run.idle(QUIET)
    run.reset_core_low()
    run.ring_wait(run.core_signal())
    run.ring_reset(0)
    run.ring_idle(10)
    run.ring_reset(1)
    run.ring_idle(2)
    run.core_wait(run.ring_signal())
    run.reset_core_high()
    run.transfers = 0
    run.idle(START_CYCLES)


def in_turn(*parts):
    def run_parts(run):
        for index, part in enumerate(parts):
            if index:
                power_up(run)
            (RUNS[part] if isinstance(part, str) else part)(run)
    return run_parts


FINAL_RUNS = {
    "workload": run_workload,
    "loop_steps_and_gaps": in_turn("loop_steps", "gaps"),
    "peaks_and_saturation": in_turn("peaks", "saturation"),
    "ring_and_ring_reset": in_turn("ring", "ring_reset"),
    "pulse_bank": run_pulse_bank,
    "histogram": run_histogram,
    "loop_aclr": run_loop_aclr,
    "core_reset_and_reset_write": in_turn("core_reset", "reset_write"),
    "clip_threshold": run_clip_threshold,
    "clip_count": run_clip_count,
    "loop_clip": run_loop_clip,
    "clip_reset": run_clip_reset,
}

# Release 1.2 runs every run of the final, on its own model, and its loop cases behind the final's loop case
FINAL_GAIN_RUNS = {**FINAL_RUNS, "loop_clip_and_loop_gain": in_turn(run_loop_clip, run_loop_gain)}
del FINAL_GAIN_RUNS["loop_clip"]


#----------------------------------------------------------------------------------------------------------------
# The loop at its edges: the strobe's cycle, the step's cycle, the meter switched off and subframes without input
#----------------------------------------------------------------------------------------------------------------

# The loop writes its step 282 cycles after the cycle of the strobe that it accepts
STEP_CYCLES = 282


def power_sample(bits):
    """A sample on the I axis that adds 2^bits to P_IN."""
    return pack(math.isqrt((1 << (20 + bits)) - 1) + 1, 0)


def record_numbers(run, first):
    return [record_fields(record, run.revision)["number"] % cm.LOG_RECORDS for record in run.model.records[first:]]


def run_strobe_power(run):
    # Samples that add 1, 2, 4 to 512 to P_IN with a valid in every cycle. x[n] counts in the subframe that the
    # strobe ends when x[n + 3] is accepted before the strobe's cycle.
    with run.ring_block():
        configure(run, [(cm.CTRL, CTRL_LOOP)])
    words = [power_sample(bits) for bits in range(10)] + [pack(0, 0)] * 60
    for strobe in (7, 8, 9):
        run.samples(words, strobes=[strobe], exact=True)
        with run.ring_block(quiet=True):
            run.read(cm.P_IN)
        closed = (1 << (strobe - 3)) - 1
        assert model_value(run, cm.P_IN) == closed, (strobe, model_value(run, cm.P_IN))
        run.strobe_quiet()
        with run.ring_block():
            run.read(cm.P_IN)
        assert model_value(run, cm.P_IN) == 1023 - closed


def run_strobe_drop(run):
    # Three peaks two samples apart, of which the two generators take the first two. The third, x[44], is dropped
    # at the sample enable of x[52], and counts in the subframe that a strobe ends only when x[52] is accepted
    # before the strobe's cycle.
    rng = np.random.default_rng(36)
    setup_cancellation(run, CTRL_ENABLE, threshold=10000)
    for strobe in (51, 52, 53):
        words = constant_words(700, 160, rng)
        for position, mag in ((40, 20000), (42, 21000), (44, 22000)):
            words[position] = pack(mag, 0)
        first = len(run.model.records)
        dropped = model_value(run, cm.PEAKS_DROPPED)
        run.samples(words, strobes=[strobe], exact=True)
        run.strobe_quiet()
        with run.ring_block():
            run.read(cm.PEAKS_DROPPED)
            run.read_log(record_numbers(run, first))
        counts = [record_fields(record, run.revision)["dropped"] for record in run.model.records[first:]]
        assert model_value(run, cm.PEAKS_DROPPED) == dropped + 1
        assert counts == ([1, 0] if strobe > 52 else [0, 1]), (strobe, counts)


def run_step_write(run):
    # Ring writes of THRESHOLD and GAIN landing one and two cycles before a step and in its cycle. The step starts
    # from the register as it stands in the cycle before it, and the log records what the step leaves there. A
    # write in the step's own cycle is lost. Every subframe holds about 300 samples of bin 23, so P_IN never jumps.
    # The writes are placed against the step, so the model takes its cycle from the specification and not from the
    # variant
    sweep_cycles = run.model.sweep_cycles
    run.model.sweep_cycles = STEP_CYCLES
    block = [pack(3000, 0)] * 300
    delay = paced_delay(len(block) + STEP_CYCLES)
    latest = paced_landings(delay)[-1]

    # Where the clocks allow two landings, the later one comes a cycle before the step and the earlier two
    aheads = (2, 1, 0) if len(paced_landings(delay)) == 1 else (1,)

    def place(address, value, ahead, target):
        with run.ring_block():
            configure(run, [(cm.M_TARGET, target), (cm.THRESHOLD, 15000), (cm.GAIN, 1500)])
        landing, land = run.write_paced(address, value, delay)
        first = len(run.model.records)
        run.samples([pack(3000, 0)] * (latest + 20), strobes=[latest + ahead - STEP_CYCLES], actions={landing: land},
                    exact=True)
        with run.ring_block(quiet=True):
            read_final(run, (cm.THRESHOLD, cm.GAIN))
            run.read_log(record_numbers(run, first))
        fields = record_fields(run.model.records[first], run.revision)
        assert not fields["hold"] and (fields["threshold"], fields["gain"]) == \
            (model_value(run, cm.THRESHOLD), model_value(run, cm.GAIN)), fields
        run.strobe_quiet()
        return fields

    # Each write meets T at 15000 and G at 1500. With M below its target T steps up by T_STEP_MAX.
    with run.ring_block():
        configure(run, [(cm.M_TARGET, 200), (cm.CTRL, CTRL_LOOP)])
    for _ in range(2):
        run.samples(block)
        run.strobe_quiet()
    for ahead in aheads:
        fields = place(cm.THRESHOLD, 10371 + 16 * ahead, ahead, 200)
        assert fields["threshold"] == (10627 + 16 * ahead if ahead else 15256), (ahead, fields)

    # M above its target: T down, G up by G_STEP
    for ahead in aheads:
        fields = place(cm.GAIN, 1184 + 16 * ahead, ahead, 10)
        assert fields["gain"] == (1216 + 16 * ahead if ahead else 1532), (ahead, fields)

    # M at its target: no step, and the register and the record keep the write
    fields = place(cm.THRESHOLD, 10387, 1, 23)
    assert fields["threshold"] == 10387, fields
    run.model.sweep_cycles = sweep_cycles


def run_meter_off(run):
    # Both channels measured, then the meter off: T steps down on the CCDF with the stored powers, as it does with
    # the meter off since the reset. CCDF_PROB 0 makes M the top bin, and with JUMP_SHIFT 0 only a power more than
    # twice the last one holds.
    rng = np.random.default_rng(37)
    with run.ring_block():
        configure(run, [(cm.CCDF_PROB, 0), (cm.M_TARGET, 120), (cm.JUMP_SHIFT, 0), (cm.CTRL, CTRL_LOOP | CTRL_METER)])
    first = len(run.model.records)
    low = in_bin(100, 600, rng)
    for _ in range(4):
        run.samples(low)
        run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.P_LOWER, cm.P_UPPER, cm.THRESHOLD))
        configure(run, [(cm.CTRL, CTRL_LOOP)])
    high = in_bin(150, 600, rng)
    for _ in range(6):
        run.samples(high)
        run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.THRESHOLD, cm.GAIN, cm.CTRL))
        run.read_log(record_numbers(run, first))
    fields = [record_fields(record, run.revision) for record in run.model.records[first:]]
    assert all(field["aclr_valid"] for field in fields[2:]) and fields[4]["hold"], fields
    assert [field["threshold"] for field in fields] == [16384, 16640, 16896, 17152, 17152, 16896, 16640, 16384,
                                                        16128, 15872], fields


def run_idle_pause(run):
    # Traffic whose top bin is M_TARGET, then strobes without input samples, then the same traffic. The first
    # idle decision holds on the jump in P_IN, and the others find no input power. T and G never move.
    rng = np.random.default_rng(38)
    with run.ring_block():
        configure(run, [(cm.CCDF_PROB, 0), (cm.M_TARGET, 120), (cm.JUMP_SHIFT, 2), (cm.CTRL, CTRL_LOOP)])
    first = len(run.model.records)
    traffic = in_bin(120, 600, rng)
    for _ in range(2):
        run.samples(traffic)
        run.strobe_quiet()
    for _ in range(8):
        run.strobe()
        run.idle(400)
    with run.ring_block():
        read_final(run, (cm.THRESHOLD, cm.GAIN, cm.P_IN, cm.MEASURED))
    for _ in range(2):
        run.samples(traffic)
        run.strobe_quiet()
    with run.ring_block():
        read_final(run, (cm.THRESHOLD, cm.GAIN, cm.P_IN))
        run.read_log(record_numbers(run, first))
    fields = [record_fields(record, run.revision) for record in run.model.records[first:]]
    assert [field["hold"] for field in fields] == [False, False, True] + [False] * 9, fields
    assert all((field["threshold"], field["gain"]) == (16384, 2048) for field in fields), fields


def near_axis(i_low, i_high, count, rng):
    """Samples with I in [i_low, i_high] and Q in [-200, 200]."""
    return [pack(int(rng.integers(i_low, i_high + 1)), int(rng.integers(-200, 201))) for _ in range(count)]


def short_subframe(run, words):
    run.samples(words)
    run.idle(700 - len(words))
    run.strobe()


def measure_channels(run):
    """Four subframes at M = 100 with the meter on and M_TARGET 120, so that T steps up and both channels are
    stored. CCDF_PROB 0 makes M the top bin, and with JUMP_SHIFT 0 only a power more than twice the last one, or
    zero, holds. Returns the larger stored power."""
    rng = np.random.default_rng(39)
    with run.ring_block():
        configure(run, [(cm.CCDF_PROB, 0), (cm.M_TARGET, 120), (cm.JUMP_SHIFT, 0), (cm.CTRL, CTRL_LOOP | CTRL_METER)])
    for _ in range(4):
        short_subframe(run, near_axis(12750, 12850, 600, rng))
    with run.ring_block(quiet=True):
        read_final(run, (cm.P_LOWER, cm.P_UPPER, cm.THRESHOLD))
    return max(model_value(run, cm.P_LOWER), model_value(run, cm.P_UPPER))


def loop_fields(run, first):
    with run.ring_block(quiet=True):
        read_final(run, (cm.THRESHOLD, cm.GAIN, cm.P_LOWER, cm.P_UPPER))
        run.read_log(record_numbers(run, first))
    return [record_fields(record, run.revision) for record in run.model.records[first:]]


def run_meter_off_margin(run):
    # The meter off with the stored power within the ACLR margin. The stored powers are stale, so the margin must
    # not hold back the CCDF's steps down. The first decision at M = 150 holds on the jump in P_IN.
    rng = np.random.default_rng(40)
    first = len(run.model.records)
    stored = measure_channels(run)
    limit = stored + (stored >> 3)
    assert limit - (limit >> 2) < stored <= limit, stored
    with run.ring_block():
        configure(run, [(cm.ACLR_LIMIT, limit), (cm.CTRL, CTRL_LOOP)])
    for _ in range(12):
        short_subframe(run, near_axis(19150, 19250, 600, rng))
    fields = loop_fields(run, first)
    assert [field["measured"] for field in fields] == [100] * 4 + [150] * 12, fields
    assert all(field["aclr_valid"] for field in fields[1:]) and not any(field["aclr_over"] for field in fields)
    assert [field["hold"] for field in fields] == [False] * 4 + [True] + [False] * 11, fields
    assert [(field["threshold"], field["gain"]) for field in fields[3:]] == \
        [(17152, 2048)] * 2 + [(17152 - 256 * step, 2048 + 32 * step) for step in range(1, 12)], fields


def run_meter_off_limit(run):
    # The meter off with the stored power over ACLR_LIMIT, and M at M_TARGET: no ACLR step and no CCDF step. One
    # sample in ten lies in bin 120 and the others in bin 60, so M is 120. P_IN falls to about half, which is no
    # jump with JUMP_SHIFT 0, so the first of these decisions does not hold.
    first = len(run.model.records)
    stored = measure_channels(run)
    with run.ring_block():
        configure(run, [(cm.ACLR_LIMIT, stored - 1), (cm.CTRL, CTRL_LOOP)])
    words = [pack(15424 if index % 10 == 0 else 7744, 0) for index in range(600)]
    for _ in range(13):
        short_subframe(run, words)
    fields = loop_fields(run, first)
    assert max(model_value(run, cm.P_LOWER), model_value(run, cm.P_UPPER)) == stored
    assert [field["measured"] for field in fields] == [100] * 4 + [120] * 13, fields
    assert all(field["aclr_valid"] for field in fields[1:]) and not any(field["aclr_over"] for field in fields)
    assert not any(field["hold"] for field in fields[4:]), fields
    assert all((field["threshold"], field["gain"]) == (17152, 2048) for field in fields[3:]), fields


run_loop_edges = in_turn(run_strobe_power, run_strobe_drop, run_step_write, run_meter_off, run_idle_pause,
                         run_meter_off_margin, run_meter_off_limit)

# The base's runs and those of releases 2.1 and 3.0 hold the loop's edges behind a short run, so that each
# bench stays within the sign-off's twelve runs. Release 1.2 as released, and release 1.1, have none of them.
RUNS["reset_write_and_loop_edges"] = in_turn("reset_write", run_loop_edges)
LATER_GAIN_RUNS = {"clip_reset_and_loop_edges": in_turn(run_clip_reset, run_loop_edges)}
RUN_TABLES = {"base": RUNS, "final": FINAL_RUNS, "final_gain": FINAL_GAIN_RUNS}


def run_table(revision):
    """Runs that can be named for a revision: its own, and on release 1.2's function those of later releases."""
    return {**RUN_TABLES[revision], **(LATER_GAIN_RUNS if revision == "final_gain" else {})}


def build(name, variant, revision="base", table=None):
    run = Run(name, variant, revision)
    (table or run_table(revision))[name](run)
    return run.finish()


def compare(name, first, other, variant):
    for key in ("core", "ring"):
        assert first[key] == other[key], f"{name}: the stimulus depends on the model settings"
    for key in ("output", "reply"):
        if first[key] != other[key]:
            index = next(i for i, (a, b) in enumerate(zip(first[key], other[key])) if a != b) \
                if len(first[key]) == len(other[key]) else min(len(first[key]), len(other[key]))
            raise SystemExit(f"{name}: {key} entry {index} changes under {variant}; the case is not robust")


def address_kind(address):
    if address == cm.ID:
        return "ID"
    if address is not None and cm.LOG_BASE <= address < cm.LOG_BASE + 2 * cm.LOG_RECORDS:
        return "log"
    if address is not None and cm.CLIP_T <= address <= cm.CLIP_COUNT:
        return f"{address:#06x}"
    return None


def compare_revisions(name):
    """A base run on the final revision with the clipper off gives the base's output samples, and ring replies
    that differ only for the identifier, the log and the addresses that the final maps."""
    base = build(name, VARIANTS[0], "base")
    final = build(name, VARIANTS[0], "final", RUNS)
    for key in ("core", "ring", "output"):
        if base[key] != final[key]:
            raise SystemExit(f"{name}: {key} differs between the revisions")
    kinds = {}
    for index, (first, other) in enumerate(zip(base["reply"], final["reply"])):
        if first != other:
            kind = address_kind(final["addresses"][index])
            if kind is None:
                raise SystemExit(f"{name}: ring word {index} differs between the revisions")
            kinds[kind] = kinds.get(kind, 0) + 1
    return kinds


def compare_releases(name):
    """A run of the final on release 1.2 has the final's stimulus. Only the gain rules may change its output samples
    and ring replies."""
    final = build(name, VARIANTS[0], "final")
    gain = build(name, VARIANTS[0], "final_gain", FINAL_RUNS)
    for key in ("core", "ring"):
        if final[key] != gain[key]:
            raise SystemExit(f"{name}: {key} differs between the releases")
    changed = sum(first != other for first, other in zip(final["output"], gain["output"]))
    kinds = {}
    for index, (first, other) in enumerate(zip(final["reply"], gain["reply"])):
        if first != other:
            address = gain["addresses"][index]
            if address is None:
                raise SystemExit(f"{name}: ring word {index} outside a frame differs between the releases")
            kind = address_kind(address) or f"{address:#06x}"
            kinds[kind] = kinds.get(kind, 0) + 1
    return changed, len(gain["output"]), kinds


def write_file(path, words, width, command=SCRIPT):
    lines = [f"// Generated by {command} from the reference model; do not edit."]
    lines += [f"{word:0{width}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


# Release 3.1 runs release 1.2's cases at a clk period of 6.666 ns, made into tests/cases/final_fast with
# --revision final_gain --period 6.666 --out tests/cases/final_fast, and the runs of LATER_GAIN_RUNS, named after
# the same options. Release 2.2's own runs are named after --revision final_gain --out tests/cases/final_power.
def main():
    global CLK_NS, LANDINGS
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    parser.add_argument("--period", type=float, default=CLK_NS, metavar="NS", help="clk period of the bench")
    parser.add_argument("--landings", type=int, nargs="+", metavar="SAMPLE",
                        help="landings of a write sent ahead, in place of those that the clocks allow")
    parser.add_argument("--quick", action="store_true", help="skip the model variants")
    parser.add_argument("--out", type=pathlib.Path, help="folder for the run folders")
    arguments = parser.parse_args()
    revision = arguments.revision
    runs = arguments.runs or list(RUN_TABLES[revision])
    unknown = [name for name in runs if name not in run_table(revision)]
    if unknown:
        parser.error(f"no run {', '.join(unknown)} for the {revision} revision")
    command = SCRIPT if revision == "base" else f"{SCRIPT} --revision {revision}"
    if arguments.period != CLK_NS:
        if arguments.out is None:
            parser.error("--period needs --out")
        command += f" --period {arguments.period:g}"
    CLK_NS = arguments.period
    LANDINGS = write_landings(CLK_NS)
    if arguments.landings:
        LANDINGS = tuple(sorted(set(arguments.landings)))
        command += " --landings " + " ".join(str(landing) for landing in LANDINGS)
    print(f"clk {CLK_NS:g} ns, ring_clk {RING_NS:g} ns: writes sent ahead land with sample "
          + " or ".join(str(landing) for landing in LANDINGS))
    out = arguments.out or (HERE if revision == "base" else HERE / revision)
    variants = VARIANTS + landing_variants()
    if revision == "final" and not arguments.quick and not arguments.runs:
        for name in RUNS:
            kinds = compare_revisions(name)
            print(f"{name} on the final: output samples as the base's, ring words changed: "
                  + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
    if revision == "final_gain" and not arguments.quick and not arguments.runs:
        for name in FINAL_RUNS:
            changed, total, kinds = compare_releases(name)
            print(f"{name} on release 1.2: {changed} of {total} output samples changed, ring words changed: "
                  + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
    for name in runs:
        result = build(name, variants[0], revision)
        if not arguments.quick:
            for variant in variants[1:]:
                compare(name, result, build(name, variant, revision), variant)
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        write_file(folder / "core.hex", result["core"], 16, command)
        write_file(folder / "ring.hex", result["ring"], 16, command)
        write_file(folder / "output.hex", result["output"], 8, command)
        write_file(folder / "reply.hex", result["reply"], 16, command)
        print(f"{name}: {len(result['output'])} output samples, {len(result['reply'])} ring words, "
              f"about {result['cycles']} core cycles")


if __name__ == "__main__":
    main()
