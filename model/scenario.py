# Setup and run functions for scripted model runs
from .arith import tap_word
from .cfr_model import CTRL, GAIN, OK, THRESHOLD, CfrModel, pulse_address

ENABLE = 1
LOOP_ENABLE = 2
COMMIT = 4
METER_ENABLE = 8
CLIP_ENABLE = 16

QUIET = (1000, 0)
GAP = 600


def single_tap(p_i, p_q=0, tap=32):
    return [(p_i, p_q) if k == tap else (0, 0) for k in range(64)]


def load_pulse(model, generator, bank, taps):
    for k, (p_i, p_q) in enumerate(taps):
        status = model.write(pulse_address(generator, bank, k), tap_word(p_i, p_q))
        if status != OK:
            raise RuntimeError(f"pulse write refused with status {status}")


# Bank 1 loaded in every generator, enabled and committed at a first strobe after the clear pass
def armed_model(generators=3, taps=None, threshold=4000, gain=2048, control=ENABLE, revision="base"):
    model = CfrModel(generators, revision=revision)
    for g in range(generators):
        load_pulse(model, g, 1, taps or single_tap(1024))
    model.write(THRESHOLD, threshold)
    model.write(GAIN, gain)
    model.write(CTRL, control | COMMIT)
    model.idle(model.clear_cycles)
    model.strobe()
    model.idle(GAP)
    return model


def run(model, samples):
    return [model.push(i, q) for i, q in samples]


# Outputs in sample order, including the samples still in the pipeline
def run_through(model, samples, flush=52):
    outputs = run(model, list(samples) + [QUIET] * flush)
    return [y for y in outputs if y is not None]
