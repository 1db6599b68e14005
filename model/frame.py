# ============================================================================
# frame.py : chip frame schedule and lane budget
# ============================================================================

import bisect
import math
import sys
from fractions import Fraction
from functools import lru_cache

FRAME_CYCLES = 40
MIN_WORD_GAP = 20
SPAN_OFFSETS = 32
CARRIERS = 2
ANTENNAS = 2
SLOT_CHIPS = 2560
HISTORY_CHIPS = 64
COV_LAGS = 16
COV_JOBS = 16
LAG_GROUP = 4
MAX_BATCH_CHIPS = 16
MIN_BATCH_PERIOD = 20
MAX_BATCHES = 128

FILTER_MACS = 128
SOLVE_MACS = 27
SOLVE_PAIR_CYCLES = (14, 13)
PLANNED_LANES = 14
LANE_COUNTS = tuple(range(6, 17, 2))

# Shares that the requirements state; other counts use the budget rule
REQUIRED_SHARE = {14: Fraction(4, 5), 6: Fraction(1, 6)}

# Sums per cycle that one covariance bank takes (read, then write)
SUM_CYCLES = 2

# Pipeline stages of the filter path
STAGE_INPUT = 1
STAGE_WRITES = 2
STAGE_READ = 2
STAGE_MULTIPLY = 2
STAGE_TREE = 2
STAGE_OUTPUT = 2


# ----------------------------------------------------------------------------
# Sizes that follow the lane count
# ----------------------------------------------------------------------------

def pairs(lanes):
    return lanes // 2


def window(lanes):
    return math.ceil(SPAN_OFFSETS / pairs(lanes))


def solve_pair(lanes):
    return 2 if pairs(lanes) > 2 else pairs(lanes) - 1


def filter_start(carrier, lanes):
    return STAGE_WRITES + carrier * window(lanes)


def pair_offsets(lanes, pair):
    return [pair + pairs(lanes) * k for k in range(window(lanes))]


def latency(lanes):
    """Cycles from the odd word on smp_data to the chip on chpN_data."""
    base = STAGE_INPUT + STAGE_WRITES + STAGE_READ + STAGE_MULTIPLY
    base += STAGE_TREE + STAGE_OUTPUT - 1
    return (base + window(lanes), base + 2 * window(lanes))


def latency_budget(lanes):
    return 11 + 2 * math.ceil(2 * SPAN_OFFSETS / lanes)


# ----------------------------------------------------------------------------
# Frame table
# ----------------------------------------------------------------------------

def frame_table(lanes, even_word=MIN_WORD_GAP):
    """Cycle by cycle use of every pair's banks and lanes in one frame.

    Sample bank: W0/W1 odd word writes, E0/E1 even word writes, F0/F1
    filter reads, '.' free for covariance reads. Coefficient bank: F0/F1
    filter reads, '.' free for window and weight writes. Lane: F0/F1
    filter products entering the multiplier, '.' free for covariance and
    solve. The even word waits in the write buffer while filter reads hold
    the banks.
    """
    count = pairs(lanes)
    sample = [["."] * count for _ in range(FRAME_CYCLES)]
    coef = [["."] * count for _ in range(FRAME_CYCLES)]
    lane = [["."] * count for _ in range(FRAME_CYCLES)]

    for carrier in range(CARRIERS):
        for pair in range(count):
            sample[carrier][pair] = "W%d" % carrier

    for carrier in range(CARRIERS):
        start = filter_start(carrier, lanes)
        for k, offset in enumerate(pair_offsets(lanes, 0)):
            for pair in range(count):
                if pair + pairs(lanes) * k >= SPAN_OFFSETS:
                    continue
                tag = "F%d" % carrier
                sample[start + k][pair] = tag
                coef[start + k][pair] = tag
                lane[start + k + STAGE_READ][pair] = tag

    cycle = even_word
    for carrier in range(CARRIERS):
        while any(sample[cycle][pair] != "." for pair in range(count)):
            cycle += 1
        for pair in range(count):
            sample[cycle][pair] = "E%d" % carrier
        cycle += 1

    return {"sample": sample, "coef": coef, "lane": lane}


def lane_free(table, pair):
    return sum(1 for row in table["lane"] if row[pair] == ".")


def bank_free(table, pair):
    return sum(1 for row in table["sample"] if row[pair] == ".")


def coef_gap(table, pair):
    """Longest run of cycles with a filter read on a coefficient bank."""
    longest = 0
    run = 0
    for row in table["coef"]:
        run = run + 1 if row[pair] != "." else 0
        longest = max(longest, run)
    return longest


# ----------------------------------------------------------------------------
# Covariance jobs
# ----------------------------------------------------------------------------

def job_phases(job):
    """Job index 8p + 4q + g: A phase p, B phase q, lag group g."""
    return job // 8, (job // 4) % 2, job % 4


def job_lags(job, half=None):
    p, q, g = job_phases(job)
    lags = list(range(LAG_GROUP * g, LAG_GROUP * g + LAG_GROUP))
    if half is not None:
        lags = lags[2 * half:2 * half + 2]
    # lag 0 of (p, q) = (1, 0) holds only entries with u > v
    if p == 1 and q == 0:
        lags = [lag for lag in lags if lag != 0]
    return lags


def job_cost(job):
    """Pair-cycles per chip: each B word serves antenna 0, then 1."""
    return ANTENNAS * len(job_lags(job))


def job_reads(job, half=None):
    lags = job_lags(job, half)
    return 1 + len(lags) if lags else 0


def chip_cost():
    return sum(job_cost(job) for job in range(COV_JOBS))


def job_sums(job, half=None):
    """Sums a job segment sends: lane products that hold a kept entry."""
    p, q, _ = job_phases(job)
    total = 0
    for lag in job_lags(job, half):
        for lane in range(ANTENNAS):
            for b_antenna in range(ANTENNAS):
                u = 2 * p + lane
                v = 2 * q + b_antenna
                if lag == 0 and u > v:
                    continue
                total += 1
    return total


def entry_index(lag, u, v):
    if lag == 0:
        return 4 * u - u * (u - 1) // 2 + v - u
    return 10 + 16 * (lag - 1) + 4 * u + v


# ----------------------------------------------------------------------------
# Lane budget per frame
# ----------------------------------------------------------------------------

def budget(lanes):
    macs = FRAME_CYCLES * lanes
    cov = macs - FILTER_MACS - SOLVE_MACS
    per_chip = CARRIERS * ANTENNAS * chip_cost()
    return {
        "lane_macs": macs,
        "filter": FILTER_MACS,
        "solve": SOLVE_MACS,
        "covariance": cov,
        "chip_macs": per_chip,
        "share_limit": Fraction(cov, per_chip),
    }


def share_target(lanes):
    if lanes in REQUIRED_SHARE:
        return REQUIRED_SHARE[lanes]
    limit = min(budget(lanes)["share_limit"],
                Fraction(MAX_BATCH_CHIPS, MIN_BATCH_PERIOD))
    return Fraction(math.floor(limit * MIN_BATCH_PERIOD), MIN_BATCH_PERIOD)


def solve_cycles(period):
    first, second = SOLVE_PAIR_CYCLES
    return first * ((period + 1) // 2) + second * (period // 2)


def pair_capacity(lanes, period, table=None):
    """Pair-cycles each pair gives the covariance in one batch period."""
    if table is None:
        table = frame_table(lanes)
    capacity = []
    for pair in range(pairs(lanes)):
        cycles = period * lane_free(table, pair)
        if pair == solve_pair(lanes):
            cycles -= solve_cycles(period)
        capacity.append(cycles)
    return capacity


# ----------------------------------------------------------------------------
# Work split of one batch
# ----------------------------------------------------------------------------

@lru_cache(maxsize=None)
def work_items(chips):
    """(carrier, job, chip) in job-major order."""
    return tuple((carrier, job, chip)
                 for carrier in range(CARRIERS)
                 for job in range(COV_JOBS)
                 for chip in range(chips))


@lru_cache(maxsize=None)
def work_prefix(chips):
    prefix = [0]
    for _, job, _ in work_items(chips):
        prefix.append(prefix[-1] + job_cost(job))
    return tuple(prefix)


def split(lanes, chips, period, table=None):
    """Contiguous ranges of the work list, one per pair, taken greedily."""
    prefix = work_prefix(chips)
    capacity = pair_capacity(lanes, period, table)
    ranges = []
    start = 0
    for pair in range(pairs(lanes)):
        if pair == pairs(lanes) - 1:
            end = len(prefix) - 1
        else:
            limit = prefix[start] + capacity[pair]
            end = bisect.bisect_right(prefix, limit, lo=start) - 1
        ranges.append((start, end))
        start = end
    return ranges


def range_cost(chips, bounds):
    prefix = work_prefix(chips)
    return prefix[bounds[1]] - prefix[bounds[0]]


def range_segments(chips, bounds):
    items = work_items(chips)
    segments = []
    for index in range(*bounds):
        carrier, job, _ = items[index]
        if not segments or segments[-1] != (carrier, job):
            segments.append((carrier, job))
    return segments


def sums_per_carrier(lanes, chips, ranges):
    sums = [0] * CARRIERS
    for pair, bounds in enumerate(ranges):
        halves = (0, 1) if pair == solve_pair(lanes) else (None,)
        for carrier, job in range_segments(chips, bounds):
            for half in halves:
                sums[carrier] += job_sums(job, half)
    return sums


def history_span(chips, period):
    """Chips from the oldest lag read to the newest chip written."""
    return chips + (COV_LAGS - 1) + period


def plan_failures(lanes, chips, period, table=None):
    failures = []
    ranges = split(lanes, chips, period, table)
    capacity = pair_capacity(lanes, period, table)
    for pair, bounds in enumerate(ranges):
        cost = range_cost(chips, bounds)
        if cost > capacity[pair]:
            failures.append("pair %d needs %d of %d pair-cycles"
                            % (pair, cost, capacity[pair]))
    if history_span(chips, period) > HISTORY_CHIPS:
        failures.append("history of %d chips"
                        % history_span(chips, period))
    for carrier, sums in enumerate(sums_per_carrier(lanes, chips, ranges)):
        limit = period * FRAME_CYCLES // SUM_CYCLES
        if sums > limit:
            failures.append("carrier %d sends %d sums, bank takes %d"
                            % (carrier, sums, limit))
    if SLOT_CHIPS // period > MAX_BATCHES:
        failures.append("%d batches a slot" % (SLOT_CHIPS // period))
    return failures


def batch_plan(lanes, table=None):
    """Batch size and period with the largest share that fits."""
    best = None
    for period in range(MIN_BATCH_PERIOD, HISTORY_CHIPS):
        for chips in range(1, MAX_BATCH_CHIPS + 1):
            if plan_failures(lanes, chips, period, table):
                continue
            slot_chips = chips * (SLOT_CHIPS // period)
            key = (Fraction(chips, period), slot_chips, chips)
            if best is None or key > best[0]:
                best = (key, chips, period)
    if best is None:
        return None
    return best[1], best[2]


def slot_share(chips, period):
    return Fraction(chips * (SLOT_CHIPS // period), SLOT_CHIPS)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(lanes, table=None):
    """Every way in which a lane count misses its filter, solve or share."""
    if table is None:
        table = frame_table(lanes)
    failures = []
    count = pairs(lanes)

    # Filter: each offset once per carrier, on its own pair
    for carrier in range(CARRIERS):
        tag = "F%d" % carrier
        reads = 0
        for pair in range(count):
            column = [row[pair] for row in table["sample"]]
            coef = [row[pair] for row in table["coef"]]
            lane = [row[pair] for row in table["lane"]]
            offsets = [t for t in pair_offsets(lanes, pair)
                       if t < SPAN_OFFSETS]
            if column.count(tag) != len(offsets):
                failures.append("pair %d: %d %s reads for %d offsets"
                                % (pair, column.count(tag), tag,
                                   len(offsets)))
            if coef.count(tag) != column.count(tag):
                failures.append("pair %d: coefficient reads differ" % pair)
            if lane.count(tag) != column.count(tag):
                failures.append("pair %d: filter products differ" % pair)
            reads += column.count(tag)
        if ANTENNAS * reads * CARRIERS != FILTER_MACS:
            failures.append("%s gives %d lane-MACs a frame"
                            % (tag, ANTENNAS * reads * CARRIERS))
    for pair in range(count):
        column = [row[pair] for row in table["sample"]]
        for tag in ("W0", "W1", "E0", "E1"):
            if column.count(tag) != 1:
                failures.append("pair %d: %d writes %s"
                                % (pair, column.count(tag), tag))
    early, late = latency(lanes)
    if late > latency_budget(lanes):
        failures.append("latency %d over %d" % (late, latency_budget(lanes)))

    # Solve: the solve pair holds its pair-cycles in every frame
    free = lane_free(table, solve_pair(lanes))
    if free < max(SOLVE_PAIR_CYCLES):
        failures.append("solve pair has %d free cycles" % free)
    if sum(SOLVE_PAIR_CYCLES) * ANTENNAS != 2 * SOLVE_MACS:
        failures.append("solve gives %d lane-MACs in two frames"
                        % (sum(SOLVE_PAIR_CYCLES) * ANTENNAS))

    # Covariance: the budget, the plan and the share
    lanes_budget = budget(lanes)
    free_macs = sum(ANTENNAS * lane_free(table, pair) for pair in range(count))
    if free_macs - SOLVE_MACS != lanes_budget["covariance"]:
        failures.append("table leaves %d lane-MACs, budget %d"
                        % (free_macs - SOLVE_MACS,
                           lanes_budget["covariance"]))
    plan = batch_plan(lanes, table)
    if plan is None:
        failures.append("no batch plan fits")
        return failures
    chips, period = plan
    share = Fraction(chips, period)
    if share < share_target(lanes):
        failures.append("covariance share %s under %s"
                        % (share, share_target(lanes)))
    needed = share * lanes_budget["chip_macs"]
    if needed > lanes_budget["covariance"]:
        failures.append("covariance needs %.1f of %d lane-MACs"
                        % (float(needed), lanes_budget["covariance"]))
    for pair in range(count):
        reads = math.ceil(lane_free(table, pair) * 3 / 4)
        if reads > bank_free(table, pair):
            failures.append("pair %d: %d reads in %d free bank cycles"
                            % (pair, reads, bank_free(table, pair)))
    return failures


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def print_table(lanes):
    table = frame_table(lanes)
    count = pairs(lanes)
    print("Frame at %d lanes (pairs 0..%d: sample bank, coefficient bank, "
          "lane)" % (lanes, count - 1))
    for cycle in range(FRAME_CYCLES):
        cells = []
        for pair in range(count):
            cells.append("%-2s %-2s %-2s" % (table["sample"][cycle][pair],
                                              table["coef"][cycle][pair],
                                              table["lane"][cycle][pair]))
        print("%3d  %s" % (cycle, " | ".join(cells)))


def print_budget():
    print("lanes  win  latency  macs  cov  chips/period  share  slot  "
          "pairs' work / capacity")
    for lanes in LANE_COUNTS:
        plan = batch_plan(lanes)
        row = budget(lanes)
        early, late = latency(lanes)
        if plan is None:
            print("%5d  no plan" % lanes)
            continue
        chips, period = plan
        ranges = split(lanes, chips, period)
        capacity = pair_capacity(lanes, period)
        work = " ".join("%d/%d" % (range_cost(chips, bounds), capacity[pair])
                        for pair, bounds in enumerate(ranges))
        print("%5d  %3d  %3d/%-3d  %4d  %3d  %5d/%-6d  %5s  %4.1f%%  %s"
              % (lanes, window(lanes), early, late, row["lane_macs"],
                 row["covariance"], chips, period, Fraction(chips, period),
                 100 * float(slot_share(chips, period)), work))


def print_split(lanes):
    chips, period = batch_plan(lanes)
    items = work_items(chips)
    print("Split at %d lanes, %d chips every %d frames" % (lanes, chips,
                                                          period))
    for pair, (start, end) in enumerate(split(lanes, chips, period)):
        first = items[start]
        last = items[end - 1]
        print("pair %d: items %3d..%3d  (c%d j%2d n%2d) .. (c%d j%2d n%2d)"
              % (pair, start, end - 1, *first, *last))


if __name__ == "__main__":
    lanes = int(sys.argv[1]) if len(sys.argv) > 1 else PLANNED_LANES
    print_table(lanes)
    print()
    print_budget()
    print()
    print_split(lanes)
    for count in LANE_COUNTS:
        for failure in check(count):
            print("lanes %d: %s" % (count, failure))
