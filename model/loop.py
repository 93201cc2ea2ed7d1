# Loop controller decisions and log records
from dataclasses import dataclass


def ccdf_search(counts, total, probability):
    limit = (total * probability) >> 16
    cumulative = 0
    for index in range(255, -1, -1):
        cumulative += counts[index]
        if cumulative > limit:
            return index
    return 0


@dataclass
class Bounds:
    t_min: int = 4096
    t_max: int = 32767
    g_min: int = 0
    g_max: int = 4095
    t_step_max: int = 256
    g_step: int = 32
    m_target: int = 160
    aclr_limit: int = 0xFFFFFFFF
    jump_shift: int = 2
    aclr_margin: int = 2


@dataclass
class Decision:
    threshold: int
    gain: int
    measured: int
    hold: bool
    aclr_over: bool
    aclr_valid: bool
    skipped: bool
    stepped: bool
    clip_code: int = 0


def power_jump(power, previous, jump_shift):
    if previous == 0:
        return False
    margin = previous >> jump_shift
    return power > previous + margin or power < previous - margin


def decide(threshold, gain, measured, power, previous, stored, valid, bounds, skipped, fresh=(True, True),
           metering=True):
    hold = power_jump(power, previous, bounds.jump_shift)
    aclr_valid = valid[0] and valid[1]

    # Nothing refreshes the stored powers while the meter is off, so no ACLR row may answer to them then.
    # aclr_valid still says whether both channels were measured since the reset.
    aclr_over = metering and aclr_valid and max(stored) > bounds.aclr_limit

    # A channel just under its limit blocks the steps that would raise it again, else the loop cycles
    aclr_near = metering and aclr_valid and max(stored) > bounds.aclr_limit - (bounds.aclr_limit >> bounds.aclr_margin)

    # The larger channel must have been measured since the last step before a step that answers to it, else
    # each measurement drives two steps and the loop jumps across the margin. With the meter off no channel is
    # measured again, so the rule lapses with the other ACLR rows.
    larger = 0 if stored[0] >= stored[1] else 1
    stale = metering and aclr_valid and not fresh[larger]

    # Step rules. A subframe whose P_IN is zero takes no step: without input its histogram is empty, and M = 0
    # would step T up.
    stepped = True
    if skipped or hold or power == 0:
        stepped = False
    elif stale and (aclr_over or measured > bounds.m_target):
        stepped = False
    elif aclr_over:
        threshold = min(threshold + bounds.t_step_max, bounds.t_max)
        gain = max(gain - bounds.g_step, bounds.g_min)
    elif measured > bounds.m_target and not aclr_near:
        step = min((measured - bounds.m_target) << 6, bounds.t_step_max)
        threshold = max(threshold - step, bounds.t_min)
        gain = min(gain + bounds.g_step, bounds.g_max)
    elif measured > bounds.m_target:
        stepped = False
    elif measured < bounds.m_target:
        step = min((bounds.m_target - measured) << 6, bounds.t_step_max)
        threshold = min(threshold + step, bounds.t_max)
    else:
        stepped = False

    return Decision(threshold, gain, measured, hold, aclr_over, aclr_valid, skipped, stepped)


# Clip codes of the final revision
CODE_NONE = 0
CODE_COUNT = 1
CODE_HELD = 2
CODE_UNREACHABLE = 3


@dataclass
class ClipInputs:
    enable: bool = False
    count: int = 0
    threshold: int = 32767
    limit: int = 65535
    step: int = 64
    dropped: int = 0


# Rules of the final table that tests may leave out, to show that each one is needed
FINAL_RULES = frozenset({"held", "count_step", "unreachable", "dead_band", "ceiling", "ceiling_hold", "dropped_hold"})

# Release 1.2 of the final revision adds three gain rules: a count step raises G only up to unity, the CCDF step
# up lowers G while it is above unity, and that step never takes G under unity or G_MIN
UNITY_GAIN = 2048
FINAL_GAIN_RULES = FINAL_RULES | {"count_gain_unity", "gain_return", "return_floor"}
REVISION_RULES = {"final": FINAL_RULES, "final_gain": FINAL_GAIN_RULES}


def decide_final(threshold, gain, measured, power, previous, stored, valid, bounds, skipped, clip,
                 fresh=(True, True), rules=FINAL_RULES, metering=True):
    hold = power_jump(power, previous, bounds.jump_shift)
    aclr_valid = valid[0] and valid[1]

    # ACLR terms, all false with the meter off
    aclr_over = metering and aclr_valid and max(stored) > bounds.aclr_limit
    aclr_near = metering and aclr_valid and max(stored) > bounds.aclr_limit - (bounds.aclr_limit >> bounds.aclr_margin)
    larger = 0 if stored[0] >= stored[1] else 1
    stale = metering and aclr_valid and not fresh[larger]

    # Clip count and threshold terms, all false with the clipper off
    clip_over = clip.enable and clip.count > clip.limit
    clip_near = clip.enable and clip.count > clip.limit >> 1
    unreachable = clip.enable and (clip.threshold >> 7) < bounds.m_target
    above = measured > bounds.m_target
    below = measured < bounds.m_target
    down_wanted = clip_over or (above and not unreachable)
    upper = bounds.t_max
    if clip.enable and "ceiling" in rules:
        upper = min(bounds.t_max, clip.threshold)
    at_ceiling = clip.enable and "ceiling_hold" in rules and threshold >= min(bounds.t_max, clip.threshold)

    # Step rules, first that holds
    code = CODE_NONE
    stepped = True
    if skipped or hold or power == 0:
        stepped = False
    elif aclr_over and ((clip_over and "held" in rules) or at_ceiling):
        stepped = False
        code = CODE_HELD
    elif stale and (aclr_over or down_wanted):
        stepped = False
    elif aclr_over:
        threshold = min(threshold + bounds.t_step_max, upper)
        gain = max(gain - bounds.g_step, bounds.g_min)
    elif aclr_near and down_wanted:
        stepped = False
        if clip_over:
            code = CODE_HELD
    elif clip_over and clip.dropped and "dropped_hold" in rules:
        stepped = False
        code = CODE_HELD
    elif clip_over and "count_step" in rules:
        threshold = max(threshold - clip.step, bounds.t_min)
        if gain <= UNITY_GAIN or "count_gain_unity" not in rules:
            gain = min(gain + bounds.g_step, bounds.g_max)
        code = CODE_COUNT
    elif unreachable and "unreachable" in rules:
        stepped = False
        code = CODE_UNREACHABLE
    elif above:
        step = min((measured - bounds.m_target) << 6, bounds.t_step_max)
        threshold = max(threshold - step, bounds.t_min)
        gain = min(gain + bounds.g_step, bounds.g_max)
    elif below and clip_near and "dead_band" in rules:
        stepped = False
    elif below:
        step = min((bounds.m_target - measured) << 6, bounds.t_step_max)
        threshold = min(threshold + step, upper)
        if "gain_return" in rules and gain > UNITY_GAIN:
            gain = return_gain(gain, bounds, "return_floor" in rules)
    else:
        stepped = False

    return Decision(threshold, gain, measured, hold, aclr_over, aclr_valid, skipped, stepped, code)


# A step that would end under unity or under G_MIN leaves G where it is. Without that floor a G_MIN above unity
# turns the step down into a step up.
def return_gain(gain, bounds, floor=True):
    lowered = gain - bounds.g_step
    if not floor:
        return max(lowered, bounds.g_min)
    if lowered < UNITY_GAIN or lowered < bounds.g_min:
        return gain
    return lowered


# Log record layout
def pack_record(decision, dropped, number):
    return ((decision.threshold & 0xFFFF) << 48
            | (decision.gain & 0xFFF) << 36
            | (decision.measured & 0xFF) << 28
            | int(decision.hold) << 27
            | int(decision.aclr_over) << 26
            | int(decision.aclr_valid) << 25
            | int(decision.skipped) << 24
            | (dropped & 0xFF) << 16
            | (number & 0xFFFF))


# The final revision gives the low 16 bits to the clip count, the clip code and the record's address
def pack_final_record(decision, dropped, clipped, number):
    return ((decision.threshold & 0xFFFF) << 48
            | (decision.gain & 0xFFF) << 36
            | (decision.measured & 0xFF) << 28
            | int(decision.hold) << 27
            | int(decision.aclr_over) << 26
            | int(decision.aclr_valid) << 25
            | int(decision.skipped) << 24
            | (dropped & 0xFF) << 16
            | min(clipped, 255) << 8
            | (decision.clip_code & 3) << 6
            | (number & 0x3F))


def record_fields(record, revision="base"):
    fields = {
        "threshold": record >> 48 & 0xFFFF,
        "gain": record >> 36 & 0xFFF,
        "measured": record >> 28 & 0xFF,
        "hold": bool(record >> 27 & 1),
        "aclr_over": bool(record >> 26 & 1),
        "aclr_valid": bool(record >> 25 & 1),
        "skipped": bool(record >> 24 & 1),
        "dropped": record >> 16 & 0xFF,
        "number": record & 0xFFFF,
    }
    if revision in ("final", "final_gain"):
        fields["clipped"] = record >> 8 & 0xFF
        fields["clip_code"] = record >> 6 & 3
        fields["number"] = record & 0x3F
    return fields
