import math
import random

from ring_hough_model import (END_OF_EVENT, LENGTH_BASE, PEAK_THRESHOLD, RADIUS_WINDOW, TABLE_VALID,
                              axis_table_words, config_word, hit_word, pack_word, table_load_words)

RATIOS = (1.0, 0.85, 0.7, 0.55)

# ring shape over the plane
CENTER_SEMI_MAJOR = 8.5
CORNER_SEMI_MAJOR = 13.5
CORNER_RATIO = 0.55

WORKLOAD_THRESHOLD = 20
WORKLOAD_LENGTH_BASE = 32
WORKLOAD_RADIUS_LOW = 40
WORKLOAD_RADIUS_HIGH = 62


def nearest(value):
    return int(math.floor(value + 0.5))


def shape_at(x, y):
    """semi-major axis, axis ratio and major-axis angle of a ring centred at (x, y)"""
    u = (x - 31.5) / 31.5
    v = (y - 31.5) / 31.5
    corner_u = (7.5 - 31.5) / 31.5
    corner_v = (3.5 - 31.5) / 31.5
    spread = min(1.0, math.hypot(u, v) / math.hypot(corner_u, corner_v))
    semi_major = CENTER_SEMI_MAJOR + (CORNER_SEMI_MAJOR - CENTER_SEMI_MAJOR) * spread
    ratio = 1.0 - (1.0 - CORNER_RATIO) * spread
    tilt = math.atan2(v, u) if spread > 0 else 0.0
    return semi_major, ratio, tilt


def region_center(region):
    band = region >> 2
    quarter = region & 3
    return 16 * quarter + 7.5, 8 * band + 3.5


def ellipse_point(semi_major, ratio, tilt, theta):
    px = semi_major * math.cos(theta)
    py = semi_major * ratio * math.sin(theta)
    return (px * math.cos(tilt) - py * math.sin(tilt),
            px * math.sin(tilt) + py * math.cos(tilt))


def half_locus(region):
    semi_major, ratio, tilt = shape_at(*region_center(region))
    points = []
    for k in range(32):
        px, py = ellipse_point(semi_major, ratio, tilt, math.pi * k / 32)
        points.append((nearest(px), nearest(py)))
    return points


def locus_table():
    table = []
    for region in range(32):
        points = half_locus(region)
        for k in range(8):
            table.append(pack_word(points[4 * k:4 * k + 4]))
    return table


def ellipse_fraction(delta, ratio):
    angle = math.radians(11.25 * delta)
    return ratio / math.sqrt((ratio * math.cos(angle)) ** 2 + math.sin(angle) ** 2)


def axis_table():
    return [nearest(-16 * math.log2(ellipse_fraction(delta, ratio)))
            for ratio in RATIOS for delta in range(16)]


def workload_settings_words():
    return ([config_word(PEAK_THRESHOLD, 0, WORKLOAD_THRESHOLD),
             config_word(RADIUS_WINDOW, 0, (WORKLOAD_RADIUS_HIGH << 8) | WORKLOAD_RADIUS_LOW),
             config_word(LENGTH_BASE, 0, WORKLOAD_LENGTH_BASE)]
            + axis_table_words(axis_table()))


def workload_setup_words():
    return table_load_words(locus_table()) + workload_settings_words() + [config_word(TABLE_VALID, 0, 1)]


# overlap workload

def ring_hits(generator, count):
    cx = generator.uniform(10, 53)
    cy = generator.uniform(10, 53)
    semi_major, ratio, tilt = shape_at(cx, cy)
    semi_major *= generator.uniform(0.95, 1.05)
    hits = []
    while len(hits) < count:
        px, py = ellipse_point(semi_major, ratio, tilt, generator.uniform(0, 2 * math.pi))
        x = nearest(cx + px + generator.gauss(0, 0.3))
        y = nearest(cy + py + generator.gauss(0, 0.3))
        if 0 <= x < 64 and 0 <= y < 64:
            hits.append((y, x))
    return hits


def overlap_event(generator, size=200, rings=4):
    hits = []
    for _ in range(rings):
        hits += ring_hits(generator, generator.randint(36, 44))
    while len(hits) < size:
        hits.append((generator.randrange(64), generator.randrange(64)))
    generator.shuffle(hits)
    return hits


def overlap_events(count, seed=2026, size=200):
    generator = random.Random(seed)
    return [overlap_event(generator, size) for _ in range(count)]


def event_words(hits):
    return [hit_word(row, column) for row, column in hits] + [END_OF_EVENT]
