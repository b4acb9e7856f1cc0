"""Cycle estimate of the lane schedule that the specification plans, per tile."""

PHASE_BUDGET = {"load": 160, "wavelet": 1200, "significance": 100, "coding": 2450, "close": 50}
TILE_BUDGET = 4096

# load
GRANT_TO_PULL = 1
PULLS = 64
READ_LATENCY = 1
LAST_PAIR_WRITES = 8

# wavelet
PAIR_TURNAROUND = 1

# significance
SIGNIFICANCE_WORDS = 64
SIGNIFICANCE_DRAIN = 2

# coding
PASS_START = 2
CLOSE = 3


def load_cycles():
    return GRANT_TO_PULL + PULLS + READ_LATENCY + LAST_PAIR_WRITES


def wavelet_cycles(step_latency=2):
    total = 0
    for size in (16, 8, 4):
        words = size // 2
        pair = READ_LATENCY + words + 4 * (words + step_latency) + words + PAIR_TURNAROUND
        total += 2 * (size // 2) * pair
    return total


def coding_cycles(coded, serial=False):
    """Visits and pass starts begun before the bit count reached 8 x budget.

    A visit takes one cycle; with serial set, a visit that sends more than
    one bit takes a cycle a bit, as for a packer that takes one bit a cycle.
    """
    limit = 8 * coded.budget
    cycles = 0
    ends = [start for _, start in coded.visits[1:]] + [coded.full_bits]
    for (kind, start), end in zip(coded.visits, ends):
        if start >= limit:
            break
        sent = min(end, limit) - start
        if kind == "pass":
            cycles += PASS_START + (sent if serial else 0)
        else:
            cycles += max(1, sent) if serial else 1
    return cycles


def estimate(coded, step_latency=2, serial=False):
    phases = {
        "load": load_cycles(),
        "wavelet": wavelet_cycles(step_latency),
        "significance": SIGNIFICANCE_WORDS + SIGNIFICANCE_DRAIN,
        "coding": coding_cycles(coded, serial),
        "close": CLOSE,
    }
    phases["total"] = sum(phases.values())
    return phases
