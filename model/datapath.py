"""Bit-exact reference model of the channel datapath, dgm_chan."""

import argparse
import random
from dataclasses import dataclass, replace
from pathlib import Path

# latency from the ingress register to mrg_data inside dgm_chan
CHAN_LATENCY = 10
# cycles from the ingress register to the pair output register
PAIR_LATENCY = 7
# cycles outside dgm_chan on each side (top input and ingress, egress and top output)
OUTSIDE_BEFORE = 2
OUTSIDE_AFTER = 2
TOP_LATENCY = OUTSIDE_BEFORE + CHAN_LATENCY + OUTSIDE_AFTER

MAX_DELAY = 15
TAPS = 4

# cycle, counted from the ingress register, in which the logic of a stage
# samples a register input for the sample that was in the ingress register
# in cycle 0
SAMPLE_CYCLE = {
    "int_delay": 0,
    "coef": 0,
    "setting_change": 0,
    "ovl_lo": 5,
    "ovl_hi": 5,
    "gain": 6,
    "offset": 6,
    "xf_scale": 6,
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def coefficients(coef):
    """Split a 48-bit row {c3, c2, c1, c0} into signed integers [c0, c1, c2, c3]."""
    return [to_signed(coef >> (12 * i), 12) for i in range(TAPS)]


def aligned_lg(taps, coef):
    """Fractional-delay filter output, Q13.2 in LG units, saturated to 16 bits."""
    c = coefficients(coef)
    total = sum(c[i] * taps[i] for i in range(TAPS))
    return clamp((total + 128) >> 8, -32768, 32767)


def corrected_lg(aligned, gain, offset):
    """Gain and offset correction, Q.4 in HG units, full width."""
    return (aligned * gain + (to_signed(offset, 16) << 10) + 512) >> 10


def crossfade_weight(hg, ovl_lo, ovl_hi, xf_scale):
    if hg <= ovl_lo:
        return 0
    if hg >= ovl_hi:
        return 256
    return min(256, ((hg - ovl_lo) * xf_scale) >> 8)


def overlap(hg, ovl_lo, ovl_hi):
    return int(ovl_lo <= hg <= ovl_hi)


def merged(hg, taps, coef, gain, offset, ovl_lo, ovl_hi, xf_scale):
    """One merged sample.

    taps is [x0, x1, x2, x3], x0 the LG sample at the integer delay and x3
    the oldest.  Returns (merged, overlap flag, aligned LG).
    """
    aligned = aligned_lg(taps, coef)
    corrected = corrected_lg(aligned, gain, offset)
    weight = crossfade_weight(hg, ovl_lo, ovl_hi, xf_scale)
    blend = (hg << 4) * (256 - weight) + corrected * weight
    result = clamp((blend + 2048) >> 12, 0, 65535)
    return result, overlap(hg, ovl_lo, ovl_hi), aligned


@dataclass
class ChanInputs:
    """Values at the inputs of dgm_chan in one cycle."""
    enable: int = 1
    hg_valid: int = 0
    hg_data: int = 0
    lg_valid: int = 0
    lg_data: int = 0
    int_delay: int = 0
    coef: int = 0
    setting_change: int = 0
    gain: int = 0x1000
    offset: int = 0
    ovl_lo: int = 0
    ovl_hi: int = 0
    xf_scale: int = 0


@dataclass
class ChanOutputs:
    """Values at the outputs of dgm_chan in one cycle (data is 0 when its valid is 0)."""
    mrg_valid: int = 0
    mrg_data: int = 0
    pair_valid: int = 0
    pair_hg: int = 0
    pair_lg: int = 0


def run_channel(cycles):
    """Cycle-level model of dgm_chan from the release of reset.

    cycles[t] holds the inputs in cycle t.  The sample in the ingress register
    in cycle t leaves on mrg_data in cycle t + 10, and its pair in cycle t + 7.
    It is valid when hg_valid was set in cycle t, lg_valid was set in cycles
    t - D to t - D - 3 (D = int_delay in cycle t), and enable was set in every
    cycle from t - D - 3 to the cycle before it leaves.  Cycles before 0 are
    in reset, where every valid bit is clear.
    """
    count = len(cycles)
    outputs = [ChanOutputs() for _ in range(count)]

    # enabled_run[t]: number of consecutive enabled cycles ending at t
    enabled_run = []
    run = 0
    for t in range(count):
        run = run + 1 if cycles[t].enable else 0
        enabled_run.append(run)

    def enabled_through(first, last):
        return first >= 0 and last < count and enabled_run[last] >= last - first + 1

    for t in range(count):
        now = cycles[t]
        if not now.hg_valid:
            continue
        delay = now.int_delay
        oldest = t - delay - (TAPS - 1)
        if oldest < 0:
            continue
        tap_cycles = [t - delay - j for j in range(TAPS)]
        if not all(cycles[c].lg_valid for c in tap_cycles):
            continue
        taps = [cycles[c].lg_data for c in tap_cycles]

        pair_cycle = t + PAIR_LATENCY
        out_cycle = t + CHAN_LATENCY
        at = {name: cycles[min(t + lag, count - 1)] for name, lag in SAMPLE_CYCLE.items()}
        value, flag, aligned = merged(
            now.hg_data, taps, now.coef,
            at["gain"].gain, at["offset"].offset,
            at["ovl_lo"].ovl_lo, at["ovl_hi"].ovl_hi, at["xf_scale"].xf_scale)

        if pair_cycle >= count:
            continue
        if flag and not now.setting_change and enabled_through(oldest, pair_cycle - 1):
            outputs[pair_cycle].pair_valid = 1
            outputs[pair_cycle].pair_hg = now.hg_data
            outputs[pair_cycle].pair_lg = aligned & 0xFFFF
        if out_cycle < count and enabled_through(oldest, out_cycle - 1):
            outputs[out_cycle].mrg_valid = 1
            outputs[out_cycle].mrg_data = value
    return outputs


def run_top(cycles):
    """The same channel seen at the top-level pins.

    The sample fields of cycles[n] are the ADC pins in cycle n; the enable and
    register fields are as seen by dgm_chan in cycle n.  Returns the merged
    outputs at the mrg_data and mrg_valid pins, 14 cycles after the ADC pins.
    """
    sample_fields = ("hg_valid", "hg_data", "lg_valid", "lg_data")
    shifted = []
    for n, now in enumerate(cycles):
        source = n - OUTSIDE_BEFORE
        values = {name: getattr(cycles[source], name) if source >= 0 else 0 for name in sample_fields}
        shifted.append(replace(now, **values))
    inner = run_channel(shifted)
    outputs = []
    for n in range(len(cycles)):
        source = n - OUTSIDE_AFTER
        outputs.append(replace(inner[source]) if source >= 0 else ChanOutputs())
    return outputs


# vector files

FIELDS = (
    ("enable", 1), ("hg_valid", 1), ("hg_data", 3), ("lg_valid", 1), ("lg_data", 3),
    ("int_delay", 1), ("coef", 12), ("setting_change", 1), ("gain", 4), ("offset", 4),
    ("ovl_lo", 3), ("ovl_hi", 3), ("xf_scale", 4),
    ("mrg_valid", 1), ("mrg_data", 4), ("pair_valid", 1), ("pair_hg", 3), ("pair_lg", 4),
)


def write_vectors(path, name, cycles, seed):
    outputs = run_channel(cycles)
    lines = [f"// generated by model/datapath.py (case {name}, seed {seed}); do not edit",
             f"{len(cycles):x}"]
    for now, out in zip(cycles, outputs):
        words = []
        for field_name, digits in FIELDS:
            source = out if hasattr(out, field_name) else now
            words.append(f"{getattr(source, field_name):0{digits}x}")
        lines.append(" ".join(words))
    Path(path).write_text("\n".join(lines) + "\n")
    return outputs


def coef_row(values):
    row = 0
    for i, value in enumerate(values):
        row |= (value & 0xFFF) << (12 * i)
    return row


def random_coef(rng, extreme=False):
    if extreme:
        values = [rng.choice((-2048, 2047, -1024, 1023, 0)) for _ in range(TAPS)]
    else:
        values = [rng.randint(-2048, 2047) for _ in range(TAPS)]
    return coef_row(values)


class Stimulus:
    """Builds a cycle list with registers that hold until changed."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.regs = ChanInputs()
        self.pending_change = False

    def settings(self, int_delay=None, coef=None):
        change = {}
        if int_delay is not None:
            change["int_delay"] = int_delay
        if coef is not None:
            change["coef"] = coef
        self.regs = replace(self.regs, **change)
        self.pending_change = True

    def registers(self, **values):
        self.regs = replace(self.regs, **values)

    def run(self, count, hg=None, lg=None, hg_gap=0.0, lg_gap=0.0, enable=1):
        rng = self.rng
        for _ in range(count):
            hg_value = hg() if hg else rng.randint(0, 4095)
            lg_value = lg() if lg else rng.randint(0, 4095)
            change = int(self.pending_change)
            self.pending_change = False
            self.cycles.append(replace(
                self.regs, enable=enable, setting_change=change,
                hg_valid=int(rng.random() >= hg_gap), hg_data=hg_value,
                lg_valid=int(rng.random() >= lg_gap), lg_data=lg_value))


def directed_case(rng):
    stim = Stimulus(rng)
    unity = coef_row([1024, 0, 0, 0])
    stim.registers(gain=0x1000, offset=0, ovl_lo=1000, ovl_hi=3000, xf_scale=128)
    stim.settings(int_delay=0, coef=unity)
    stim.run(40)

    # delay 0 and 15 with a ramp, so each tap is visible
    ramp = iter(range(100000))
    stim.settings(int_delay=15, coef=coef_row([512, 256, 128, 64]))
    stim.run(40, lg=lambda: next(ramp) % 4096)
    stim.settings(int_delay=0, coef=coef_row([64, 128, 256, 512]))
    stim.run(30, lg=lambda: next(ramp) % 4096)

    # negative coefficients and aligned saturation at both ends
    stim.settings(int_delay=3, coef=coef_row([-2048, 300, -700, 100]))
    stim.run(30)
    stim.settings(coef=coef_row([2047, 2047, 2047, 2047]))
    stim.run(20, lg=lambda: rng.randint(3500, 4095))
    stim.settings(coef=coef_row([-2048, -2048, -2048, -2048]))
    stim.run(20, lg=lambda: rng.randint(3500, 4095))

    # weight 0, 256 and in between
    stim.settings(int_delay=2, coef=coef_row([700, 400, -100, 24]))
    stim.registers(ovl_lo=1500, ovl_hi=2500, xf_scale=65)
    stim.run(30, hg=lambda: rng.choice((0, 1499, 1500, 1501, 2499, 2500, 2501, 4095)))
    stim.run(30, hg=lambda: rng.randint(1400, 2600))
    stim.registers(xf_scale=0xFFFF)
    stim.run(20, hg=lambda: rng.randint(1490, 1530))
    stim.registers(xf_scale=1)
    stim.run(20, hg=lambda: rng.randint(1500, 2500))

    # merged saturation: large gain and positive offset, then negative offset
    stim.settings(coef=coef_row([1400, 200, 0, 0]))
    stim.registers(gain=0xFFFF, offset=0x7FFF, ovl_lo=0, ovl_hi=1, xf_scale=0x100)
    stim.run(20, lg=lambda: rng.randint(3000, 4095))
    stim.registers(gain=0x0100, offset=0x8000)
    stim.run(20)
    stim.registers(gain=0x1400, offset=0x0123, ovl_lo=800, ovl_hi=3200, xf_scale=300)

    # gaps in each valid
    stim.settings(int_delay=7, coef=random_coef(rng))
    stim.run(50, hg_gap=0.3)
    stim.run(50, lg_gap=0.15)
    stim.run(50, hg_gap=0.2, lg_gap=0.1)

    # disable and enable at delays 0 and 15
    for delay in (0, 15):
        stim.settings(int_delay=delay, coef=random_coef(rng))
        stim.run(40)
        stim.run(1, enable=0)
        stim.run(30)
        stim.run(12, enable=0)
        stim.run(40)
        stim.settings(int_delay=delay ^ 15, coef=random_coef(rng))
        stim.run(3, enable=0)
        stim.run(40)

    # setting changes on consecutive cycles and a change while disabled
    for delay in (4, 5, 6):
        stim.settings(int_delay=delay, coef=random_coef(rng))
        stim.run(1, hg=lambda: 2000)
    stim.run(30, hg=lambda: rng.randint(800, 3200))
    stim.run(4, enable=0)
    stim.settings(int_delay=9, coef=random_coef(rng))
    stim.run(2, enable=0)
    stim.run(40, hg=lambda: rng.randint(800, 3200))
    stim.registers(gain=0x2000, offset=0xFF00)
    stim.run(5)
    stim.registers(ovl_lo=100, ovl_hi=4000, xf_scale=20)
    stim.run(30)
    return stim.cycles


def random_case(rng, count):
    stim = Stimulus(rng)
    stim.registers(gain=rng.randint(0, 0xFFFF), offset=rng.randint(0, 0xFFFF),
                   ovl_lo=rng.randint(0, 2000), ovl_hi=rng.randint(2000, 4095),
                   xf_scale=rng.randint(0, 0xFFFF))
    stim.settings(int_delay=rng.randint(0, MAX_DELAY), coef=random_coef(rng))
    while len(stim.cycles) < count:
        choice = rng.random()
        if choice < 0.08:
            stim.settings(int_delay=rng.randint(0, MAX_DELAY),
                          coef=random_coef(rng, extreme=rng.random() < 0.3))
        elif choice < 0.16:
            low = rng.randint(0, 4095)
            stim.registers(ovl_lo=low, ovl_hi=clamp(low + rng.randint(-50, 2000), 0, 4095),
                           xf_scale=rng.choice((rng.randint(0, 0xFFFF), rng.randint(0, 600))))
        elif choice < 0.24:
            stim.registers(gain=rng.choice((rng.randint(0, 0xFFFF), rng.randint(0x0C00, 0x2400))),
                           offset=rng.choice((rng.randint(0, 0xFFFF), rng.randint(-800, 800) & 0xFFFF)))
        elif choice < 0.28:
            stim.run(rng.randint(1, 6), enable=0)
        stim.run(rng.randint(1, 40), hg_gap=rng.choice((0.0, 0.0, 0.05, 0.3)),
                 lg_gap=rng.choice((0.0, 0.0, 0.05, 0.3)))
    return stim.cycles[:count]


def main():
    parser = argparse.ArgumentParser(description="write the datapath test vectors")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = {
        "datapath_directed": directed_case(random.Random(args.seed)),
        "datapath_random": random_case(random.Random(args.seed + 1), args.cycles),
    }
    for name, cycles in cases.items():
        outputs = write_vectors(out / f"{name}.hex", name, cycles, args.seed)
        merged_count = sum(o.mrg_valid for o in outputs)
        pair_count = sum(o.pair_valid for o in outputs)
        print(f"{name}: {len(cycles)} cycles, {merged_count} merged samples, {pair_count} pairs")


if __name__ == "__main__":
    main()
