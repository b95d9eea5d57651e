#!/usr/bin/env python3
"""Bit-exact reference model of the RLS engine (dgm_rls).

The arithmetic follows the RLS engine section of the specification step by
step. Every value is a Python integer holding the raw fixed-point word, and
every right shift is arithmetic (floor).

    rls.py seeds                     print the seed table, one hex row a line
    rls.py vectors CASE FILE         write the unit-test vectors of CASE
    rls.py run FILE                  replay a vector file and print the state
"""

import argparse
import random
import sys

CHANNELS_TOP = 8

P_FRAC = 26
THETA_FRAC = 18
AB_FRAC = 21
D_FRAC = 21
E_FRAC = 8
R_FRAC = 24

P_RESET = 4 << P_FRAC
P_BOUND = 16 << P_FRAC
D_FLOOR = 1 << (D_FRAC - 1)

M_MIN = 4
M_MAX = 12


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def seed_row(index):
    return min(65535, (2 ** 26 // (512 + 2 * index + 1) + 1) // 2)


def seed_table():
    return [seed_row(i) for i in range(256)]


def effective_m(lambda_m):
    return clamp(lambda_m, M_MIN, M_MAX)


def lambda_word(m):
    return (1 << D_FRAC) - (1 << (D_FRAC - m))


def divide_by_lambda(p, m):
    return sat(p + (p >> m) + (p >> (2 * m)) + (p >> (3 * m)), 32)


def normalize(d):
    lead = d.bit_length() - 1
    if lead <= 23:
        mantissa = d << (23 - lead)
    else:
        mantissa = d >> (lead - 23)
    return mantissa, lead - D_FRAC


def newton_step(mantissa, r):
    q = (mantissa * r) >> 23
    t = (1 << 25) - q
    return min((r * t) >> 24, (1 << 24) - 1)


def theta_to_gain(theta1):
    return clamp((theta1 + (1 << 13)) >> 14, 0, 65535)


def theta_to_offset(theta2):
    return clamp((theta2 + (1 << 13)) >> 14, -32768, 32767)


class Channel:
    def __init__(self):
        self.theta1 = 0
        self.theta2 = 0
        self.p11 = P_RESET
        self.p12 = 0
        self.p22 = P_RESET
        self.tag = 0
        self.loaded = False

    def load(self, gain, offset, tag):
        self.theta1 = gain << 14
        self.theta2 = to_signed(offset, 16) << 14
        self.p11 = P_RESET
        self.p12 = 0
        self.p22 = P_RESET
        self.tag = tag
        self.loaded = True


def rls_update(ch, x, y, m, seeds):
    """One update of channel state ch with LG value x (raw Q13.2) and HG value y."""
    info = {}

    a = sat(((ch.p11 * x) >> 15) + (ch.p12 >> 5), 32)
    b = sat(((ch.p12 * x) >> 15) + (ch.p22 >> 5), 32)
    e = sat((y << 8) - ((ch.theta1 * x) >> 20) - (ch.theta2 >> 10), 24)

    d = lambda_word(m) + ((a * x) >> 10) + b
    d = max(d, D_FLOOR)
    mantissa, shift = normalize(d)
    index = (mantissa >> 15) & 0xFF

    r0 = seeds[index] << 8
    r1 = newton_step(mantissa, r0)
    r2 = newton_step(mantissa, r1)

    k1 = sat((a * r2) >> (19 + shift), 32)
    k2 = sat((b * r2) >> (19 + shift), 32)

    theta1 = sat(ch.theta1 + ((k1 * e) >> 16), 32)
    theta2 = sat(ch.theta2 + ((k2 * e) >> 16), 32)

    p11 = sat(ch.p11 - ((k1 * a) >> 21), 32)
    p12 = sat(ch.p12 - ((k1 * b) >> 21), 32)
    p22 = sat(ch.p22 - ((k2 * b) >> 21), 32)

    q11 = divide_by_lambda(p11, m)
    q12 = divide_by_lambda(p12, m)
    q22 = divide_by_lambda(p22, m)

    bounded = q11 > P_BOUND or q22 > P_BOUND
    if not bounded:
        p11, p12, p22 = q11, q12, q22

    ch.theta1 = theta1
    ch.theta2 = theta2
    ch.p11 = p11
    ch.p12 = p12
    ch.p22 = p22

    info.update(a=a, b=b, e=e, d=d, index=index, r2=r2, k1=k1, k2=k2, bounded=bounded)
    return info


class Engine:
    """Slot-level model: one call per slot that received an answer."""

    def __init__(self, seeds, lambda_m=6, wb_enable=1):
        self.seeds = seeds
        self.lambda_m = lambda_m
        self.wb_enable = wb_enable
        self.channels = [Channel() for _ in range(CHANNELS_TOP)]
        self.trace = [0] * 256
        self.trace_pointer = 0
        self.update_count = 0
        self.bound_events = 0

    def slot(self, chan, fresh, reload, tag, hg, lg, gain, offset, freeze=0):
        """Return (write_back, trace_entry); each is None when absent."""
        if not fresh:
            return None, None

        ch = self.channels[chan]
        lg_signed = to_signed(lg, 16)
        write_back = None

        if reload or tag != ch.tag or not ch.loaded:
            ch.load(gain, offset, tag)
            reload_bit = 1
        else:
            info = rls_update(ch, lg_signed, hg, effective_m(self.lambda_m), self.seeds)
            self.bound_events += int(info["bounded"])
            reload_bit = 0
            if self.wb_enable:
                write_back = (ch.tag, theta_to_gain(ch.theta1), theta_to_offset(ch.theta2) & 0xFFFF)

        entry = (chan
                 | (reload_bit << 3)
                 | ((hg & 0xFFF) << 4)
                 | ((lg & 0xFFFF) << 16)
                 | (theta_to_gain(ch.theta1) << 32)
                 | ((theta_to_offset(ch.theta2) & 0xFFFF) << 48))

        self.update_count = (self.update_count + 1) & 0xFFFF
        if freeze:
            return write_back, None
        self.trace[self.trace_pointer] = entry
        self.trace_pointer = (self.trace_pointer + 1) & 0xFF
        return write_back, entry


def make_pairs(rng, gain, offset, lg_low, lg_high, noise):
    lg_high = min(lg_high, (4000.0 - offset) / gain)
    lg_true = rng.uniform(lg_low, lg_high)
    hg = int(round(gain * lg_true + offset + rng.gauss(0.0, noise)))
    hg = clamp(hg, 0, 4095)
    lg = int(round(lg_true * 4))
    return hg, lg & 0xFFFF


def build_case(name, seed):
    """Slot list of a case: dicts in slot order, channel = slot mod 8."""
    rng = random.Random(seed)
    slots = []
    gains = [8.0 + 0.75 * c for c in range(CHANNELS_TOP)]
    offsets = [12.0 - 5.0 * c for c in range(CHANNELS_TOP)]
    tags = [0] * CHANNELS_TOP
    reload_pending = [1] * CHANNELS_TOP
    work_gain = [int(round((gains[c] * 0.97) * 4096)) for c in range(CHANNELS_TOP)]
    work_offset = [int(round(offsets[c] * 16)) & 0xFFFF for c in range(CHANNELS_TOP)]

    if name == "basic":
        rounds = 300
    elif name == "reload":
        rounds = 400
    elif name == "bound":
        rounds = 700
    else:
        raise SystemExit(f"unknown case {name}")

    for r in range(rounds):
        for c in range(CHANNELS_TOP):
            fresh = 1
            if name == "reload":
                if rng.random() < 0.15:
                    fresh = 0
                if rng.random() < 0.03:
                    work_gain[c] = int(round(gains[c] * rng.uniform(0.9, 1.1) * 4096))
                    work_offset[c] = int(round(rng.uniform(-40, 40) * 16)) & 0xFFFF
                    reload_pending[c] = 1
                    if rng.random() < 0.5:
                        tags[c] = (tags[c] + 1) & 0xF
                if rng.random() < 0.02:
                    tags[c] = (tags[c] + 1) & 0xF
            if name == "basic" and r % 7 == 3 and c % 3 == 0:
                fresh = 0

            if name == "bound" and 100 <= r < 450:
                # channels 4 to 7 sit above 256 LG units, where p22 reaches the bound first
                lg_true = min(150.0 + 30.0 * c, (4000.0 - offsets[c]) / gains[c])
                hg = clamp(int(round(gains[c] * lg_true + offsets[c])), 0, 4095)
                lg = int(round(lg_true * 4))
            elif name == "bound" and r >= 450:
                hg, lg = make_pairs(rng, gains[c] * 1.08, offsets[c] + 20, 100, 380, 1.5)
            else:
                hg, lg = make_pairs(rng, gains[c], offsets[c], 100, 380, 1.5)

            reload = reload_pending[c] if fresh else 0
            if fresh:
                reload_pending[c] = 0
            slots.append(dict(chan=c, fresh=fresh, reload=reload, tag=tags[c], hg=hg, lg=lg,
                              gain=work_gain[c], offset=work_offset[c]))
    return slots


CASES = {
    "basic": dict(seed=11, lambda_m=6, wb_enable=1),
    "reload": dict(seed=23, lambda_m=10, wb_enable=1),
    "bound": dict(seed=37, lambda_m=4, wb_enable=1),
}


# cases with stops, trace freezes and write-back gaps, placed cycle by cycle
ABANDONED = 1
FROZEN = 2
NO_WRITE_BACK = 4

STOP_KINDS = ("halt", "bist", "enable")

TIMED_CASES = {
    "halt": dict(seed=41, lambda_m=6, wb_enable=1, channels=2, slots=1800, events=[
        ("halt", 120, 2, 1), ("enable", 230, 3, 2), ("bist", 340, 4, 90), ("halt", 450, 5, 37),
        ("enable", 560, 12, 150), ("bist", 670, 28, 64), ("halt", 780, 29, 1), ("halt", 890, 30, 6),
        ("bist", 1000, 10, 120), ("enable", 1110, 17, 1), ("halt", 1220, 6, 400), ("bist", 1400, 7, 33),
    ]),
    "freeze": dict(seed=43, lambda_m=7, wb_enable=1, channels=2, slots=1800, events=[
        ("freeze", 300, 2, 1), ("freeze", 380, 29, 300), ("freeze", 520, 30, 4), ("freeze", 600, 5, 600),
        ("halt", 640, 9, 50), ("freeze", 900, 3, 2), ("freeze", 1000, 31, 250), ("bist", 1055, 6, 70),
    ]),
    "nowb": dict(seed=47, lambda_m=8, wb_enable=1, channels=2, slots=1600, events=[
        ("nowb", 100, 28, 1), ("nowb", 200, 27, 1), ("nowb", 300, 2, 800), ("nowb", 600, 29, 3),
        ("nowb", 700, 26, 6),
    ]),
    "single": dict(seed=53, lambda_m=5, wb_enable=1, channels=1, slots=1200, events=[
        ("halt", 500, 6, 45), ("freeze", 700, 4, 260),
    ]),
}


def build_timed_case(name):
    """Slot list with the request cycle of each slot and the events in cycles."""
    config = TIMED_CASES[name]
    rng = random.Random(config["seed"])
    used = [c for c in range(CHANNELS_TOP) if config["channels"] == 2 or c < 4]
    gains = [8.0 + 0.75 * c for c in range(CHANNELS_TOP)]
    offsets = [12.0 - 5.0 * c for c in range(CHANNELS_TOP)]
    tags = [0] * CHANNELS_TOP
    reload_pending = [1] * CHANNELS_TOP
    work_gain = [int(round((gains[c] * 0.97) * 4096)) for c in range(CHANNELS_TOP)]
    work_offset = [int(round(offsets[c] * 16)) & 0xFFFF for c in range(CHANNELS_TOP)]

    anchored = {}
    for kind, slot, offset, length in config["events"]:
        assert offset >= 2 and length >= 1
        anchored.setdefault(slot, []).append((kind, offset, length))
    windows = {kind: [] for kind in STOP_KINDS + ("freeze", "nowb")}

    def inside(kinds, cycle):
        return any(low <= cycle <= high for kind in kinds for low, high in windows[kind])

    # slot boundaries every 4 cycles; a request goes out when the engine ran in the cycle before
    slots = []
    boundary = 0
    while len(slots) < config["slots"]:
        cycle = 4 * boundary
        chan = boundary % CHANNELS_TOP
        boundary += 1
        if chan not in used or inside(STOP_KINDS, cycle - 1):
            continue

        fresh = 0 if rng.random() < 0.1 else 1
        if rng.random() < 0.01:
            work_gain[chan] = int(round(gains[chan] * rng.uniform(0.9, 1.1) * 4096))
            work_offset[chan] = int(round(rng.uniform(-40, 40) * 16)) & 0xFFFF
            reload_pending[chan] = 1
            if rng.random() < 0.5:
                tags[chan] = (tags[chan] + 1) & 0xF
        hg, lg = make_pairs(rng, gains[chan], offsets[chan], 100, 380, 1.5)
        reload = reload_pending[chan] if fresh else 0
        if fresh:
            reload_pending[chan] = 0

        for kind, offset, length in anchored.get(len(slots), []):
            for low, high in windows[kind]:
                assert high < cycle + offset, f"{kind} events overlap"
            windows[kind].append((cycle + offset, cycle + offset + length - 1))
        slots.append(dict(chan=chan, fresh=fresh, reload=reload, tag=tags[chan], hg=hg, lg=lg,
                          gain=work_gain[chan], offset=work_offset[chan], cycle=cycle))

    # a stop up to cycle 28 abandons the update; one in cycle 29 drops only its trace entry
    for s in slots:
        t = s["cycle"]
        flags = 0
        if any(inside(STOP_KINDS, t + i) for i in range(29)):
            flags |= ABANDONED
        if inside(STOP_KINDS + ("freeze",), t + 29):
            flags |= FROZEN
        if inside(("nowb",), t + 28):
            flags |= NO_WRITE_BACK
        s["flags"] = flags
    return slots


def write_timed_vectors(name, path):
    config = TIMED_CASES[name]
    slots = build_timed_case(name)
    engine = Engine(seed_table(), config["lambda_m"], config["wb_enable"])
    with open(path, "w") as out:
        out.write(f"# generated by model/rls.py vectors {name}; do not edit\n")
        out.write("# C lambda_m wb_enable channels\n")
        out.write("# D kind slot offset length: kind held from offset cycles after the slot's request\n")
        out.write("# S chan fresh reload tag hg lg gain offset wb_valid wb_tag wb_gain wb_offset trace_valid trace_entry flags\n")
        out.write(f"C {config['lambda_m']} {config['wb_enable']} {config['channels']}\n")
        for kind, slot, offset, length in config["events"]:
            out.write(f"D {kind} {slot} {offset} {length}\n")
        for s in slots:
            write_back, entry = None, None
            if not s["flags"] & ABANDONED:
                engine.wb_enable = config["wb_enable"] and not s["flags"] & NO_WRITE_BACK
                write_back, entry = engine.slot(s["chan"], s["fresh"], s["reload"], s["tag"], s["hg"], s["lg"],
                                                s["gain"], s["offset"], freeze=s["flags"] & FROZEN)
            wb = write_back if write_back else (0, 0, 0)
            out.write("S {:x} {:x} {:x} {:x} {:03x} {:04x} {:04x} {:04x} {:x} {:x} {:04x} {:04x} {:x} {:016x} {:x}\n".format(
                s["chan"], s["fresh"], s["reload"], s["tag"], s["hg"], s["lg"], s["gain"], s["offset"],
                int(write_back is not None), wb[0], wb[1], wb[2],
                int(entry is not None), entry if entry is not None else 0, s["flags"]))
        out.write(f"E {engine.trace_pointer:02x} {engine.update_count:04x}\n")
    return engine


def write_vectors(name, path):
    config = CASES[name]
    slots = build_case(name, config["seed"])
    engine = Engine(seed_table(), config["lambda_m"], config["wb_enable"])
    with open(path, "w") as out:
        out.write(f"# generated by model/rls.py vectors {name}; do not edit\n")
        out.write("# C lambda_m wb_enable\n")
        out.write("# S chan fresh reload tag hg lg gain offset wb_valid wb_tag wb_gain wb_offset trace_valid trace_entry\n")
        out.write(f"C {config['lambda_m']} {config['wb_enable']}\n")
        for s in slots:
            write_back, entry = engine.slot(**s)
            wb = write_back if write_back else (0, 0, 0)
            out.write("S {:x} {:x} {:x} {:x} {:03x} {:04x} {:04x} {:04x} {:x} {:x} {:04x} {:04x} {:x} {:016x}\n".format(
                s["chan"], s["fresh"], s["reload"], s["tag"], s["hg"], s["lg"], s["gain"], s["offset"],
                int(write_back is not None), wb[0], wb[1], wb[2],
                int(entry is not None), entry if entry is not None else 0))
        out.write(f"E {engine.trace_pointer:02x} {engine.update_count:04x}\n")
    return engine


def replay(path):
    engine = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "C":
                engine = Engine(seed_table(), int(words[1]), int(words[2]))
                wb_base = int(words[2])
            elif words[0] == "S":
                v = [int(w, 16) for w in words[1:]]
                flags = v[14] if len(v) > 14 else 0
                if flags & ABANDONED:
                    write_back, entry = None, None
                else:
                    engine.wb_enable = wb_base and not flags & NO_WRITE_BACK
                    write_back, entry = engine.slot(v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7],
                                                    freeze=flags & FROZEN)
                expect_wb = (v[9], v[10], v[11]) if v[8] else None
                expect_entry = v[13] if v[12] else None
                if write_back != expect_wb or entry != expect_entry:
                    raise SystemExit(f"mismatch at: {line.strip()}")
    return engine


def main():
    parser = argparse.ArgumentParser(description="RLS engine reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("seeds")
    vectors = sub.add_parser("vectors")
    vectors.add_argument("case", choices=sorted(CASES) + sorted(TIMED_CASES))
    vectors.add_argument("file")
    run = sub.add_parser("run")
    run.add_argument("file")
    args = parser.parse_args()

    if args.command == "seeds":
        print("# generated by model/rls.py seeds; do not edit")
        for value in seed_table():
            print(f"{value:04x}")
    elif args.command == "vectors":
        if args.case in TIMED_CASES:
            engine = write_timed_vectors(args.case, args.file)
        else:
            engine = write_vectors(args.case, args.file)
        print(f"{args.case}: {engine.update_count} updates, {engine.bound_events} bounded")
        for c, ch in enumerate(engine.channels):
            print(f"  channel {c}: gain {ch.theta1 / 2 ** 26:.4f} offset {ch.theta2 / 2 ** 18:.3f}"
                  f" p11 {ch.p11 / 2 ** 26:.3g} p22 {ch.p22 / 2 ** 26:.3g}")
    else:
        engine = replay(args.file)
        print(f"replayed {args.file}: trace pointer {engine.trace_pointer}, count {engine.update_count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
