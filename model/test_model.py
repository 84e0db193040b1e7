# Limoges-MHD model checks

import filecmp
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_vectors
import mhd_model as model

SPREAD_LIMIT = 120


def exact_pass(branches, penalty):
    metrics = [0] * 8
    polarity = [0, 0, 0, 0, 1, 1, 1, 1]
    history = []
    for branch in branches:
        new_metrics = []
        new_polarity = []
        for s in range(8):
            # Take the first of stay, minus, plus with the largest metric
            options = [(metrics[s], s),
                       (metrics[(s - 1) % 8] - penalty, (s - 1) % 8),
                       (metrics[(s + 1) % 8] - penalty, (s + 1) % 8)]
            value, source = options[0]
            for option in options[1:]:
                if option[0] > value:
                    value, source = option
            new_metrics.append(value + abs(branch[s]))
            new_polarity.append(polarity[source] ^ int(abs(source - s) == 7))
        metrics = new_metrics
        polarity = new_polarity
        history.append((metrics, polarity))
    return history


def exact_bin(branches, penalty):
    forward = exact_pass(branches, penalty)
    backward = list(reversed(exact_pass(list(reversed(branches)), penalty)))
    deficits = []
    for k, branch in enumerate(branches):
        alpha, polarity = forward[k]
        beta = backward[k][0]
        scores = [-math.inf, -math.inf]
        for s in range(8):
            magnitude = abs(branch[s])
            total = alpha[s] + beta[s] - magnitude
            preferred = int(branch[s] < 0) ^ polarity[s]
            scores[preferred] = max(scores[preferred], total)
            scores[1 - preferred] = max(scores[1 - preferred], total - 2 * magnitude)
        deficits.append((scores[0] - max(scores), scores[1] - max(scores)))
    return forward, backward, deficits, max(forward[-1][0])


def exact_burst(samples, config, num_bins):
    ends = []
    bin_deficits = []
    spreads = []
    for b in range(num_bins):
        branches = model.bin_branches(samples, config, b)
        forward, backward, deficits, end = exact_bin(branches, config.penalty)
        ends.append(end)
        bin_deficits.append(deficits)
        spreads += [max(metrics) - min(metrics) for metrics, _ in forward + backward]

    llrs = []
    for k in range(len(samples)):
        best0 = max(ends[b] + bin_deficits[b][k][0] for b in range(num_bins))
        best1 = max(ends[b] + bin_deficits[b][k][1] for b in range(num_bins))
        raw = best0 - best1
        llrs.append(max(-32, min(31, math.floor(raw * config.llr_scale / 4 + 0.5))))
    winner = min(b for b in range(num_bins) if ends[b] == max(ends))
    return ends, bin_deficits, llrs, winner, max(spreads)


def random_config(rng, penalty):
    return model.Config(rng.getrandbits(16), rng.randint(0x40, 0x800), penalty, rng.randint(0, 15))


def random_bursts(seed, count):
    rng = random.Random(seed)
    bursts = []
    for n in range(count):
        num_bins = rng.randint(3, 6)
        config = random_config(rng, n % 16)
        length = rng.choice([1, 2, 3, 256, rng.randint(1, 256), rng.randint(1, 256)])
        step = model.bin_step(config, rng.randrange(num_bins)) + rng.uniform(-300, 300)
        samples = gen_vectors.carrier_samples(rng, length, step, rng.uniform(0, 2 * math.pi),
                                      amplitude=rng.uniform(4, 34), noise=rng.uniform(0, 12))
        bursts.append((samples, config, num_bins))
    return bursts


def adversarial_bursts():
    rng = random.Random(77)
    config = model.reset_config(4)._replace(penalty=15)
    bursts = []

    # Clean full-scale carriers on and between the bins
    for step in range(-1024, 1025, 128):
        bursts.append(gen_vectors.carrier_samples(rng, 256, step, rng.uniform(0, 2 * math.pi), amplitude=33))

    # Alternate the extremes of the input range
    extremes = [(31, 31), (-32, -32), (31, -32), (-32, 31)]
    bursts.append([extremes[k % 2] for k in range(256)])
    bursts.append([extremes[k % 4] for k in range(256)])
    bursts.append([extremes[(k // 3) % 4] for k in range(256)])

    # Drift the carrier fast across the ring
    for rate in (2, 5, 11, 23):
        drift = lambda k, rate=rate: math.radians(rate) * k * (1 if k % 64 < 32 else -1)
        bursts.append(gen_vectors.carrier_samples(rng, 256, 0, amplitude=33, drift=drift))
    return [(samples, config, 4) for samples in bursts]


def one_hot_branches(length, width):
    return [[15 if s < width else 0 for s in range(8)] for _ in range(length)]


@pytest.mark.parametrize("penalty", range(16))
def test_exact_matches_wrapped(penalty):
    rng = random.Random(1000 + penalty)
    for n in range(4):
        num_bins = rng.randint(3, 6)
        config = random_config(rng, penalty)
        length = [1, 256, rng.randint(2, 40), rng.randint(2, 256)][n]
        step = model.bin_step(config, rng.randrange(num_bins)) + rng.uniform(-400, 400)
        samples = gen_vectors.carrier_samples(rng, length, step, rng.uniform(0, 2 * math.pi),
                                      amplitude=rng.uniform(6, 34), noise=rng.uniform(0, 10))
        result = model.detect_burst(samples, config, num_bins)
        ends, deficits, llrs, winner, _ = exact_burst(samples, config, num_bins)
        assert result.ends == ends
        assert result.deficits == deficits
        assert result.llrs == llrs
        assert result.winner == winner
    print(f"penalty {penalty}: 4 bursts match the exact max-log detector")


def test_exact_matches_wrapped_adversarial():
    for samples, config, num_bins in adversarial_bursts():
        result = model.detect_burst(samples, config, num_bins)
        ends, deficits, llrs, winner, _ = exact_burst(samples, config, num_bins)
        assert (result.ends, result.deficits, result.llrs, result.winner) == (ends, deficits, llrs, winner)


def test_spread_random():
    worst = 0
    for samples, config, num_bins in random_bursts(2024, 48):
        worst = max(worst, exact_burst(samples, config, num_bins)[4])
    print(f"largest spread over random bursts: {worst}")
    assert worst <= SPREAD_LIMIT


def test_spread_adversarial():
    worst = 0
    for samples, config, num_bins in adversarial_bursts():
        worst = max(worst, exact_burst(samples, config, num_bins)[4])
    print(f"largest spread over adversarial bursts: {worst}")
    assert worst <= SPREAD_LIMIT


def test_spread_branch_patterns():
    rng = random.Random(31)
    patterns = [one_hot_branches(256, width) for width in range(1, 8)]
    patterns += [[[rng.choice([0, 15]) for _ in range(8)] for _ in range(256)] for _ in range(20)]
    patterns += [[[rng.randint(-15, 15) for _ in range(8)] for _ in range(256)] for _ in range(20)]
    worst = 0
    for penalty in range(16):
        for branches in patterns:
            for metrics, _ in exact_pass(branches, penalty) + exact_pass(branches[::-1], penalty):
                worst = max(worst, max(metrics) - min(metrics))
    print(f"largest spread over branch patterns: {worst}")
    assert worst <= SPREAD_LIMIT

    # Check the stored distances of the wrapped model as well
    for branches in patterns:
        words, _ = model.forward_pass(branches, 15)
        distances = [model.unpack_word(word)[0] for word in words]
        assert max(map(max, distances)) <= SPREAD_LIMIT

    # Show that the bound is reached, so the check has teeth
    single = exact_pass(one_hot_branches(16, 1), 15)
    assert max(max(metrics) - min(metrics) for metrics, _ in single) == SPREAD_LIMIT


def test_deficit_range():
    for samples, config, num_bins in random_bursts(99, 32) + adversarial_bursts():
        result = model.detect_burst(samples, config, num_bins)
        for deficits in result.deficits:
            for d0, d1 in deficits:
                assert -30 <= d0 <= 0 and -30 <= d1 <= 0
                assert max(d0, d1) == 0


def test_sine_table():
    for n in range(128):
        c = model.COS_TABLE[n]
        s = model.SIN_TABLE[n]
        assert -63 <= c <= 63 and -63 <= s <= 63
        assert abs(c) + abs(s) <= 90

        # Keep clear of half-way points so the table is immune to libm differences
        for exact in (63 * math.cos(2 * math.pi * n / 128), 63 * math.sin(2 * math.pi * n / 128)):
            assert abs(exact - math.floor(exact) - 0.5) > 1e-6

    largest = 0
    for index in range(128):
        for i in range(-32, 32):
            for q in range(-32, 32):
                u, v = model.derotate(i, q, index << 9)
                largest = max(largest, abs(u), abs(v))
    print(f"largest derotated magnitude: {largest}")
    assert largest <= 45


@pytest.mark.parametrize("num_bins", [3, 4, 5, 6])
def test_record_fields(num_bins):
    bin_width = model.clog2(num_bins)
    record = model.pack_record(-5, 200, num_bins - 1, 1000, num_bins)
    assert record < 1 << 24
    assert record & 0x3F == (-5) & 0x3F
    assert (record >> 6) & 0xFF == 200
    assert (record >> 14) & ((1 << bin_width) - 1) == num_bins - 1
    assert record >> (14 + bin_width) == 1000 % (1 << (10 - bin_width))


def test_burst_delimiting():
    sample = lambda last: (0x0101, int(last))
    stream = [sample(n == 299) for n in range(300)]
    stream += [sample(n == 255) for n in range(256)]
    stream += [sample(n == 260) for n in range(261)]
    stream += [sample(n == 19) for n in range(20)]
    bursts = model.split_bursts(stream)
    assert [len(burst.samples) for burst in bursts] == [256, 256, 256, 20]
    assert [burst.truncated for burst in bursts] == [True, False, True, False]
    assert [burst.transfers for burst in bursts] == [300, 256, 261, 20]


def cases_dir(num_bins):
    return gen_vectors.CASES_ROOT / gen_vectors.CASE_FOLDERS[num_bins]


@pytest.mark.parametrize("num_bins", [3, 4])
def test_vectors_up_to_date(tmp_path, num_bins):
    gen_vectors.main(["--bins", str(num_bins), "--out", str(tmp_path)])
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in cases_dir(num_bins).iterdir()
                       if path.suffix in {".cfg", ".in", ".out", ".store"})
    assert committed == generated
    _, mismatch, errors = filecmp.cmpfiles(tmp_path, cases_dir(num_bins), generated, shallow=False)
    assert not mismatch and not errors, f"stale vectors: {mismatch + errors}"


def burst_winners(folder, bin_width):
    winners = set()
    for path in folder.glob("*.out"):
        for line in path.read_text().splitlines():
            if line.startswith("//"):
                continue
            record = int(line, 16)
            if record >> 24:
                winners.add((record >> 14) & ((1 << bin_width) - 1))
    return winners


# Every bin must win some burst, so that the bench sees every value of the bin field
@pytest.mark.parametrize("num_bins", [3, 4])
def test_every_bin_wins(num_bins):
    winners = burst_winners(cases_dir(num_bins), model.clog2(num_bins))
    print(f"{num_bins} bins: winning bins {sorted(winners)}")
    assert winners == set(range(num_bins))


def midway_burst(seed, theta, config):
    rng = random.Random(seed)
    step = (gen_vectors.signed_step(config, 1) + gen_vectors.signed_step(config, 2)) / 2
    samples = []
    bits = []
    for k in range(256):
        sign = 1 - 2 * rng.getrandbits(1)
        bits.append(sign)
        angle = k * math.pi / 2 + theta + 2 * math.pi * step * k / 65536
        i = gen_vectors.quantize(sign * 20 * math.cos(angle) + rng.gauss(0.0, 4.0))
        q = gen_vectors.quantize(sign * 20 * math.sin(angle) + rng.gauss(0.0, 4.0))
        samples.append((i, q))
    return samples, bits


# Bins must agree on the polarity of a carrier that starts near phase 0
@pytest.mark.parametrize("num_bins", [3, 4])
def test_midway_carrier_polarity(num_bins):
    config = model.reset_config(num_bins)
    rng = random.Random(5)
    poor = []
    for seed in range(60):
        # Start at least one state spacing inside the polarity reference
        theta = math.radians(rng.uniform(-67.5, 45.0))
        samples, bits = midway_burst(seed, theta, config)
        result = model.detect_burst(samples, config, num_bins)
        right = sum(1 for llr, bit in zip(result.llrs, bits) if (llr > 0) == (bit > 0))
        if right < 0.9 * len(bits):
            poor.append((seed, round(math.degrees(theta)), right))
    print(f"{num_bins} bins, midway carriers: {len(poor)} of 60 bursts under 90% right")
    assert poor == []
