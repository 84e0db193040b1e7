#!/usr/bin/env python3
# Limoges-MHD test vectors

import argparse
import math
import random
import sys
from pathlib import Path

import mhd_model as model

CASES_ROOT = Path(__file__).resolve().parent.parent / "tests"
CASE_FOLDERS = {3: "cases", 4: "cases4"}
COMMANDS = {3: "python3 model/gen_vectors.py", 4: "python3 model/gen_vectors.py --bins 4"}


def quantize(x):
    return model.clamp(math.floor(x + 0.5), -32, 31)


def pack_transfer(rng, i, q, last):
    spare = rng.getrandbits(4)
    data = (i & 0x3F) | ((spare & 0x3) << 6) | ((q & 0x3F) << 8) | ((spare >> 2) << 14)
    return data, int(last)


def carrier_samples(rng, length, step, theta=0.0, amplitude=20.0, noise=0.0, drift=None):
    samples = []
    for k in range(length):
        sign = 1 - 2 * rng.getrandbits(1)
        angle = k * math.pi / 2 + theta + 2 * math.pi * step * k / 65536
        if drift is not None:
            angle += drift(k)
        i = sign * amplitude * math.cos(angle) + rng.gauss(0.0, noise)
        q = sign * amplitude * math.sin(angle) + rng.gauss(0.0, noise)
        samples.append((quantize(i), quantize(q)))
    return samples


def transfers_of(rng, samples, last_at=None):
    if last_at is None:
        last_at = len(samples) - 1
    return [pack_transfer(rng, i, q, n == last_at) for n, (i, q) in enumerate(samples)]


def signed_step(config, b):
    step = model.bin_step(config, b)
    return step - 65536 if step >= 32768 else step


def random_carrier(rng, config, num_bins, b=None):
    if b is None:
        b = rng.randrange(num_bins)
    half = config.bin_spacing / 2
    return signed_step(config, b) + rng.uniform(-half, half)


class Case:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.configs = []
        self.transfers = []
        self.burst_transfers = []
        self.store_words = 0

    def add(self, config, transfers):
        self.configs.append(config)
        self.transfers.extend(transfers)
        self.burst_transfers.append(len(transfers))


def case_workload(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("workload", "12 bursts of 256 symbols, reset configuration, moderate noise")
    for _ in range(12):
        samples = carrier_samples(rng, 256, random_carrier(rng, reset, num_bins), rng.uniform(0, 2 * math.pi),
                          amplitude=rng.uniform(16, 24), noise=rng.uniform(3, 6))
        case.add(reset, transfers_of(rng, samples))
    return case


def case_lengths(rng, num_bins):
    case = Case("lengths", "40 bursts of random lengths and random configurations")
    lengths = [1, 1, 1, 2, 2, 2, 256, 256, 256]
    lengths += [rng.randint(3, 31) for _ in range(8)]
    lengths += [rng.randint(32, 255) for _ in range(40 - len(lengths))]
    rng.shuffle(lengths)
    penalties = [0, 15, 0, 15] + [rng.randint(0, 15) for _ in range(36)]
    rng.shuffle(penalties)
    for n, (length, penalty) in enumerate(zip(lengths, penalties)):
        config = model.Config(rng.getrandbits(16), rng.randint(0x40, 0x800), penalty, rng.randint(0, 15))
        samples = carrier_samples(rng, length, random_carrier(rng, config, num_bins, n % num_bins),
                          rng.uniform(0, 2 * math.pi), amplitude=rng.uniform(8, 30),
                          noise=rng.uniform(0, 8))
        case.add(config, transfers_of(rng, samples))
    return case


def case_penalty(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("penalty", "clean full-scale bursts at penalties 11 to 15, noisy bursts at 0 and 15")
    carrier = signed_step(reset, 1)
    for penalty in (11, 12, 13, 14, 15):
        config = reset._replace(penalty=penalty)
        case.add(config, transfers_of(rng, carrier_samples(rng, 256, carrier, amplitude=31)))
    for penalty in (0, 15):
        config = reset._replace(penalty=penalty)
        samples = carrier_samples(rng, 256, random_carrier(rng, reset, num_bins), rng.uniform(0, 2 * math.pi),
                          amplitude=18, noise=8)
        case.add(config, transfers_of(rng, samples))
    return case


def case_wrap(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("wrap", "carrier drifting across the ring wrap, carrier between bins, one burst on each bin")
    config = reset._replace(penalty=8)

    # Drift from 0 to -30 degrees inside bin 1
    drift = lambda k: -math.radians(30) * k / 255
    case.add(config, transfers_of(rng, carrier_samples(rng, 256, signed_step(config, 1), amplitude=24,
                                               noise=2, drift=drift)))

    # Midway between bins 1 and 2
    midway = (signed_step(config, 1) + signed_step(config, 2)) / 2
    case.add(config, transfers_of(rng, carrier_samples(rng, 256, midway, rng.uniform(0, 2 * math.pi),
                                               noise=4)))

    for b in range(num_bins):
        samples = carrier_samples(rng, 256, signed_step(config, b), rng.uniform(0, 2 * math.pi), noise=4)
        case.add(config, transfers_of(rng, samples))
    return case


def end_metrics(samples, config, num_bins):
    ends = []
    for b in range(num_bins):
        branches = model.bin_branches(samples, config, b)
        ends.append(model.forward_pass(branches, config.penalty)[1])
    return ends


def case_merge(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("merge", "two best end metrics across a multiple of 256, closer and further than 30")
    midway = (signed_step(reset, 1) + signed_step(reset, 2)) / 2
    wanted = {True: 3, False: 3}
    attempts = 0

    # Search candidate bursts until both groups are filled
    while any(wanted.values()):
        attempts += 1
        if attempts > 400:
            raise RuntimeError("merge: no burst found for every condition")
        offset = rng.uniform(-40, 40) if wanted[True] else rng.uniform(-200, 200)
        samples = carrier_samples(rng, 256, midway + offset, rng.uniform(0, 2 * math.pi),
                          amplitude=rng.uniform(14, 26), noise=rng.uniform(2, 6))
        first, second = sorted(end_metrics(samples, reset, num_bins), reverse=True)[:2]
        if first // 256 == second // 256:
            continue
        close = first - second < 30
        if first - second == 30 or not wanted[close]:
            continue
        wanted[close] -= 1
        case.add(reset, transfers_of(rng, samples))
    print(f"  merge: {attempts} candidates searched")
    return case


def case_short(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("short", "short bursts back to back and 1-symbol bursts behind 256-symbol bursts")
    lengths = [8, 1] + list(range(1, 9)) + [256, 1, 256, 1, 256, 1]
    for length in lengths:
        samples = carrier_samples(rng, length, random_carrier(rng, reset, num_bins), rng.uniform(0, 2 * math.pi),
                          noise=4)
        case.add(reset, transfers_of(rng, samples))
    return case


def case_malformed(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("malformed", "bursts without TLAST at the 256th sample, then a normal burst")
    carrier = lambda: random_carrier(rng, reset, num_bins)
    case.add(reset, transfers_of(rng, carrier_samples(rng, 300, carrier(), noise=4)))
    case.add(reset, transfers_of(rng, carrier_samples(rng, 256, carrier(), noise=4)))
    case.add(reset, transfers_of(rng, carrier_samples(rng, 261, carrier(), noise=4)))
    case.add(reset, transfers_of(rng, carrier_samples(rng, 20, carrier(), noise=4)))
    return case


def case_scale(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("scale", "LLR_SCALE 0, 1, 15 and 4")
    for scale in (0, 1, 15, 4):
        config = reset._replace(llr_scale=scale)
        samples = carrier_samples(rng, 128, random_carrier(rng, reset, num_bins), rng.uniform(0, 2 * math.pi),
                          noise=6)
        case.add(config, transfers_of(rng, samples))
    return case


def case_store(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("store", "one 37-symbol burst and the forward-metric stores for BIST read-back")
    samples = carrier_samples(rng, 37, random_carrier(rng, reset, num_bins), rng.uniform(0, 2 * math.pi), noise=4)
    case.add(reset, transfers_of(rng, samples))
    case.store_words = 37
    return case


def case_reset(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("reset", "6 bursts of 64 to 256 symbols for the reset runs")
    for length in [256] + [rng.randint(64, 255) for _ in range(5)]:
        samples = carrier_samples(rng, length, random_carrier(rng, reset, num_bins), rng.uniform(0, 2 * math.pi),
                          noise=4)
        case.add(reset, transfers_of(rng, samples))
    return case


def differs(samples, config, other, num_bins):
    one = model.detect_burst(samples, config, num_bins)
    two = model.detect_burst(samples, other, num_bins)
    return one.llrs != two.llrs or one.winner != two.winner


def distinct_burst(rng, length, config, other, num_bins):
    # Draw until the burst's records under the other settings differ from its own
    for _ in range(200):
        samples = carrier_samples(rng, length, random_carrier(rng, config, num_bins), rng.uniform(0, 2 * math.pi),
                                  amplitude=rng.uniform(14, 28), noise=rng.uniform(0, 4))
        if differs(samples, config, other, num_bins):
            return samples
    raise RuntimeError(f"no {length}-symbol burst tells {config} from {other}")


def case_boot(rng, num_bins):
    reset = model.reset_config(num_bins)
    written = model.Config(0x0F11, 0x0323, 11, 9)
    case = Case("boot", "23 bursts of 4 symbols with the settings written while rst_n is held at boot")
    for _ in range(23):
        case.add(written, transfers_of(rng, distinct_burst(rng, 4, written, reset, num_bins)))
    return case


def new_settings(rng, previous):
    # Change all four settings, keeping LLR_SCALE above 0, which would zero every LLR
    while True:
        config = model.Config(rng.getrandbits(16), rng.randint(0x40, 0x800), rng.randint(0, 15), rng.randint(1, 15))
        if all(new != old for new, old in zip(config, previous)):
            return config


def case_settings(rng, num_bins):
    case = Case("settings", "16 bursts of 1 to 8 symbols, all four settings changed before each")
    lengths = [1, 8] + [rng.randint(1, 8) for _ in range(14)]
    rng.shuffle(lengths)
    config = model.reset_config(num_bins)
    for length in lengths:
        previous = config
        config = new_settings(rng, previous)
        case.add(config, transfers_of(rng, distinct_burst(rng, length, config, previous, num_bins)))
    return case


def case_status(rng, num_bins):
    reset = model.reset_config(num_bins)
    case = Case("status", "3 bursts, 2 of them closed at 256 samples without TLAST")
    carrier = lambda: random_carrier(rng, reset, num_bins)
    case.add(reset, transfers_of(rng, carrier_samples(rng, 270, carrier(), noise=4)))
    case.add(reset, transfers_of(rng, carrier_samples(rng, 40, carrier(), noise=4)))
    case.add(reset, transfers_of(rng, carrier_samples(rng, 258, carrier(), noise=4)))
    return case


CASES = {
    "workload": (case_workload, 101),
    "lengths": (case_lengths, 202),
    "penalty": (case_penalty, 303),
    "wrap": (case_wrap, 404),
    "merge": (case_merge, 505),
    "short": (case_short, 606),
    "malformed": (case_malformed, 707),
    "scale": (case_scale, 808),
    "store": (case_store, 909),
    "reset": (case_reset, 1010),
    "boot": (case_boot, 1111),
    "settings": (case_settings, 1212),
    "status": (case_status, 1313),
}


def header(num_bins):
    return f"// Generated by model/gen_vectors.py ({COMMANDS[num_bins]}); do not edit"


def write_lines(path, case, num_bins, layout, values, digits):
    lines = [header(num_bins), f"// {case.name}: {case.purpose}", f"// {layout}"]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(case, out, num_bins):
    detector = model.Detector(num_bins)
    bursts, records = detector.run(case.transfers, case.configs)

    # Cross-check the delimiting against the generated bursts
    if [burst.transfers for burst in bursts] != case.burst_transfers:
        raise RuntimeError(f"{case.name}: burst delimiting does not match the generated bursts")

    words = [len(bursts), len(case.transfers), len(records), detector.trunc_count, case.store_words]
    for config, count in zip(case.configs, case.burst_transfers):
        words += [config.bin_base, config.bin_spacing, config.penalty, config.llr_scale, count]
    write_lines(out / f"{case.name}.cfg", case, num_bins,
                "bursts, transfers, records, truncated, store words; then per burst "
                "BIN_BASE, BIN_SPACING, PENALTY, LLR_SCALE, transfers", words, 8)

    write_lines(out / f"{case.name}.in", case, num_bins, "bit 16 s_axis_tlast, bits 15..0 s_axis_tdata",
                [last << 16 | data for data, last in case.transfers], 5)

    write_lines(out / f"{case.name}.out", case, num_bins, "bit 24 llr_last, bits 23..0 llr_data",
                [last << 24 | data for last, data in records], 7)

    if case.store_words:
        store = []
        for b in range(num_bins):
            store += detector.stores[b][:case.store_words]
        write_lines(out / f"{case.name}.store", case, num_bins,
                    f"bins 0 to {num_bins - 1}, words 0 to {case.store_words - 1} of each",
                    store, 16)
    return len(bursts), len(records), detector.trunc_count


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the test cases of mhd (3 bins) or mhd4 (4 bins) from the reference model.")
    parser.add_argument("--bins", type=int, choices=sorted(CASE_FOLDERS), default=3,
                        help="bin count of the detector (default 3)")
    parser.add_argument("--out", type=Path,
                        help="output folder (default tests/cases at 3 bins, tests/cases4 at 4)")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="write only this case (repeatable, default all)")
    args = parser.parse_args(argv)

    out = args.out or CASES_ROOT / CASE_FOLDERS[args.bins]
    out.mkdir(parents=True, exist_ok=True)
    print(f"{args.bins} bins, writing to {out}")
    for name in args.case or CASES:
        build, seed = CASES[name]
        print(f"{name}: generating")
        case = build(random.Random(seed), args.bins)
        bursts, records, truncated = write_case(case, out, args.bins)
        print(f"{name}: {bursts} bursts, {len(case.transfers)} transfers, {records} records, "
              f"{truncated} truncated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
