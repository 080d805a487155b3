import multiprocessing
import random
import sys

import geometry
from ring_hough_model import log_radius, direction, run, unpack_point

READOUT_CYCLES = 256
ARGMAX_CYCLES = 32


def bit(value, position):
    return (value >> position) & 1


def spec_hash(y):
    return ((bit(y, 0) << 2) | (bit(y, 2) << 1) | bit(y, 1)) ^ (y >> 3)


HASHES = {
    "specification": lambda x, y: (x & 7) ^ spec_hash(y),
    "linear x+3y": lambda x, y: (x + 3 * y) & 7,
    "row y[2:0]": lambda x, y: (x & 7) ^ (y & 7),
    "fold y[2:0]^y[5:3]": lambda x, y: (x & 7) ^ (y & 7) ^ (y >> 3),
    "rotate {y1,y0,y2}^y[5:3]": lambda x, y: (x & 7) ^ ((bit(y, 1) << 2) | (bit(y, 0) << 1) | bit(y, 2)) ^ (y >> 3),
    "none": lambda x, y: x & 7,
}

DEPTHS = (8, 12, 16)
WIDTHS = (3, 4, 5, 6, 8)
CORNERS = (0, 3, 28, 31)
AXIS_SETTINGS = ((18, 32, 66), (18, 40, 62), (20, 32, 66), (20, 40, 62), (20, 42, 60), (22, 40, 62))


# center stage

def hit_groups(table, hit, bank_of, lanes):
    """per lane group, the ops each bank receives after same-word votes are merged"""
    row, column = hit
    region = ((row >> 3) << 2) | (column >> 4)
    points_per_group = lanes // 2
    points = []
    for k in range(8):
        word = table[(region << 3) | k]
        points += [unpack_point((word >> (16 * j)) & 0xFFFF) for j in range(4)]
    groups = []
    for start in range(0, 32, points_per_group):
        words = set()
        for dx, dy in points[start:start + points_per_group]:
            for x, y in ((column + dx, row + dy), (column - dx, row - dy)):
                if 0 <= x < 64 and 0 <= y < 64:
                    words.add((bank_of(x, y), (y << 2) | (x >> 4)))
        counts = [0] * 8
        for bank, _ in words:
            counts[bank] += 1
        groups.append(counts)
    return groups


def drain_queues(groups, depth, width, banks=8):
    """cycles from the first group entering to the last op issued"""
    occupancy = [0] * banks
    cycle = 0
    last_issue = -1
    index = 0
    pending = None
    while index < len(groups) or any(occupancy):
        for bank in range(banks):
            if occupancy[bank]:
                occupancy[bank] -= 1
                last_issue = cycle
        if index < len(groups):
            if pending is None:
                pending = list(groups[index])
            done = True
            for bank in range(banks):
                if pending[bank]:
                    take = min(pending[bank], width, depth - occupancy[bank])
                    occupancy[bank] += take
                    pending[bank] -= take
                    if pending[bank]:
                        done = False
            if done:
                index += 1
                pending = None
        cycle += 1
    return max(last_issue + 1, len(groups))


def event_cycles(table, hits, bank_of, lanes, depth, width):
    groups = []
    for hit in hits:
        groups += hit_groups(table, hit, bank_of, lanes)
    return drain_queues(groups, depth, width)


def region_hits(region, count, seed):
    generator = random.Random(seed * 101 + region)
    band, quarter = region >> 2, region & 3
    return [(8 * band + generator.randrange(8), 16 * quarter + generator.randrange(16)) for _ in range(count)]


def worst_static_load(table, bank_of, region):
    """largest per-bank op count of one hit, over the positions of a region"""
    band, quarter = region >> 2, region & 3
    worst = 0
    for row in range(8 * band, 8 * band + 8):
        for column in range(16 * quarter, 16 * quarter + 16):
            totals = [0] * 8
            for counts in hit_groups(table, (row, column), bank_of, 8):
                totals = [a + b for a, b in zip(totals, counts)]
            worst = max(worst, max(totals))
    return worst


def center_job(arguments):
    name, lanes, depth, width, events, region_streams = arguments
    table = geometry.locus_table()
    bank_of = HASHES[name]
    cycles = sum(event_cycles(table, hits, bank_of, lanes, depth, width) for hits in events)
    workload = cycles / sum(len(hits) for hits in events)
    per_region = []
    for region, streams in enumerate(region_streams):
        region_cycles = sum(event_cycles(table, hits, bank_of, lanes, depth, width) for hits in streams)
        per_region.append((region_cycles / sum(len(hits) for hits in streams), region))
    worst, worst_region = max(per_region)
    corners = max(per_region[region][0] for region in CORNERS)
    return name, lanes, depth, width, workload, worst, worst_region, corners


# axis stage

def axis_event_cycles(settings, hits, candidates, depth=8):
    cycles = 0
    groups = []
    pairs = 0
    lone = 0
    for row, column in hits:
        in_window = []
        for cy, cx, _ in candidates:
            dx, dy = column - cx, row - cy
            s = dx * dx + dy * dy
            if s == 0:
                continue
            radius = log_radius(s)
            if settings.radius_low <= radius <= settings.radius_high:
                in_window.append((radius, direction(dx, dy)))
        if not in_window:
            groups.append([0, 0, 0, 0])
            lone += 1
            continue
        for radius, p in in_window:
            pairs += 1
            for j in range(4):
                counts = []
                for bank in range(4):
                    lengths = set()
                    for o in range(4 * bank, 4 * bank + 4):
                        n = radius + settings.axis_table[(j << 4) | ((p - o) & 15)] - settings.length_base
                        if 0 <= n < 32:
                            lengths.add(n >> 2)
                    counts.append(len(lengths))
                groups.append(counts)
    cycles = drain_queues(groups, depth, 4, banks=4)
    return cycles + ARGMAX_CYCLES * len(candidates), pairs, lone, cycles


def pipeline(center, axis):
    """event starts of the two stages with the replay-buffer hand-over"""
    center_start = 0
    axis_done = 0
    both = 0
    waits = 0
    handovers = []
    for vote, axis_cycles in zip(center, axis):
        readout_done = center_start + vote + READOUT_CYCLES
        handover = max(readout_done, axis_done)
        waits += handover - readout_done
        both += max(0, min(center_start + vote, axis_done) - center_start)
        handovers.append(handover)
        axis_done = handover + axis_cycles
        center_start = handover
    period = (handovers[-1] - handovers[0]) / (len(handovers) - 1)
    return period, waits / len(center), both


def main():
    quick = "--quick" in sys.argv
    event_count = 12 if quick else 40
    events = geometry.overlap_events(event_count, seed=2026)
    region_streams = [[region_hits(region, 200, seed) for seed in range(2)] for region in range(32)]
    table = geometry.locus_table()

    if "--axis" not in sys.argv:
        center_sweep(table, events, region_streams)
    axis_check(table, events)


def center_sweep(table, events, region_streams):
    print("static worst bank load of one hit (ops on one bank, 64 votes), most tilted regions and worst region")
    for name, bank_of in HASHES.items():
        loads = [worst_static_load(table, bank_of, region) for region in range(32)]
        corners = [loads[region] for region in CORNERS]
        worst = max(range(32), key=lambda region: loads[region])
        print("  %-26s corners %s  worst %2d (region %2d)  mean %.1f" % (name, corners, loads[worst], worst,
                                                                       sum(loads) / 32))

    jobs = []
    for name in HASHES:
        for lanes in (8, 4):
            for depth in DEPTHS:
                for width in WIDTHS:
                    if lanes == 4 and (width > 4 or name not in ("specification", "linear x+3y")):
                        continue
                    jobs.append((name, lanes, depth, width, events, region_streams))
    with multiprocessing.Pool(4) as pool:
        results = pool.map(center_job, jobs)

    for lanes, limit in ((8, 10.0), (4, 20.0)):
        print()
        print("center stage, %d lanes: cycles per hit, overlap workload / worst region (limit %.0f)" % (lanes, limit))
        widths = [w for w in WIDTHS if lanes == 8 or w <= 4]
        print("  %-26s %5s " % ("hash", "depth") + " ".join("%15s" % ("width %d" % w) for w in widths))
        for name in HASHES:
            for depth in DEPTHS:
                row = [r for r in results if r[0] == name and r[1] == lanes and r[2] == depth]
                if not row:
                    continue
                cells = []
                for width in widths:
                    match = [r for r in row if r[3] == width][0]
                    cells.append("%5.2f /%5.2f r%-2d" % (match[4], match[5], match[6]))
                print("  %-26s %5d " % (name, depth) + " ".join(cells))

    print()
    print("most tilted loci (corner regions %s), 8 lanes, worst corner in cycles per hit" % (CORNERS,))
    print("  %-26s " % "hash" + " ".join("%9s" % ("d%d w%d" % (d, w)) for d in DEPTHS for w in (3, 4)))
    for name in HASHES:
        cells = []
        for depth in DEPTHS:
            for width in (3, 4):
                match = [r for r in results if r[:4] == (name, 8, depth, width)][0]
                cells.append("%9.2f" % match[7])
        print("  %-26s " % name + " ".join(cells))



def axis_check(table, events):
    center = [event_cycles(table, hits, HASHES["specification"], 8, 12, 4) for hits in events]
    count = len(events)
    print()
    print("axis stage on the overlap workload, %d events, center stage with the specification's hash, "
          "queues 12 deep taking 4" % count)
    print("  center event period (vote phase + readout) mean %.0f, max %.0f"
          % (sum(center) / count + READOUT_CYCLES, max(center) + READOUT_CYCLES))
    print("  %9s %-9s %10s %6s %6s %6s %8s %8s %8s %7s %6s" % ("threshold", "window", "candidates", "pairs",
                                                              "lone", "c/pair", "axis", "axis max", "period",
                                                              "wait", "both"))
    for threshold, low, high in AXIS_SETTINGS:
        geometry.WORKLOAD_THRESHOLD = threshold
        geometry.WORKLOAD_RADIUS_LOW, geometry.WORKLOAD_RADIUS_HIGH = low, high
        stream = geometry.workload_setup_words()
        for hits in events:
            stream += geometry.event_words(hits)
        _, block = run(stream)
        axis = []
        pairs = lone = vote_cycles = 0
        for event in block.events:
            cycles, event_pairs, event_lone, votes = axis_event_cycles(event.settings, event.replay,
                                                                       event.candidates)
            axis.append(cycles)
            pairs += event_pairs
            lone += event_lone
            vote_cycles += votes
        candidates = sum(len(event.candidates) for event in block.events)
        period, wait, both = pipeline(center, axis)
        print("  %9d %-9s %10.2f %6.0f %6.1f %6.2f %8.0f %8.0f %8.0f %7.0f %5.0f%%"
              % (threshold, "%d..%d" % (low, high), candidates / count, pairs / count, lone / count,
                 (vote_cycles - lone) / pairs, sum(axis) / count, max(axis), period, wait,
                 100.0 * both / (period * count)))

if __name__ == "__main__":
    main()
