#!/usr/bin/env python3
# Member storage capacity of vector mixes

import argparse
import math
import sys

SLICES = 4
BLOCK_WORDS = 512
BLOCK_BITS = 36

# DP16KD shapes as (depth, width)
BLOCK_MODES = ((16384, 1), (8192, 2), (4096, 4), (2048, 9), (1024, 18), (512, 36))


def rows_of(members, unit):
    return -(-members // unit)


def spread(counts):
    """Per-slice mean and standard deviation of the rows of a mix given as {rows: vectors}."""
    total = sum(rows * vectors for rows, vectors in counts.items())
    square = sum(rows * rows * vectors for rows, vectors in counts.items())
    share = 1.0 / SLICES
    return total * share, math.sqrt(square * share * (1 - share))


def demand(counts, margin):
    mean, sigma = spread(counts)
    return mean + margin * sigma


def types(unit, largest):
    """Rows of a vector and the fewest members that take them."""
    return [(rows, unit * (rows - 1) + 1) for rows in range(1, rows_of(largest, unit) + 1)]


def two_type_mixes(unit, largest, vectors, handles):
    """Every mix of at most two sizes with as many vectors of the second as the limits allow."""
    kinds = types(unit, largest)
    for first_rows, first_members in kinds:
        yield {first_rows: min(vectors, handles // first_members)}
        for second_rows, second_members in kinds:
            if second_rows <= first_rows:
                continue
            for second in range(0, min(vectors, handles // second_members) + 1):
                first = min(vectors - second, (handles - second * second_members) // first_members)
                yield {first_rows: first, second_rows: second}


def frontier(unit, largest, vectors, handles):
    """Mixes not beaten in both row sum and sum of squared rows by another mix."""
    points = []
    for mix in two_type_mixes(unit, largest, vectors, handles):
        total = sum(rows * count for rows, count in mix.items())
        square = sum(rows * rows * count for rows, count in mix.items())
        points.append((total, square, mix))
    points.sort(key=lambda point: (-point[0], -point[1]))
    kept, best_square = [], -1
    for point in points:
        if point[1] > best_square:
            kept.append(point)
            best_square = point[1]
    return kept


FRONTIERS = {}


def worst(unit, largest, vectors, handles, margin):
    key = (unit, largest, vectors, handles)
    if key not in FRONTIERS:
        FRONTIERS[key] = frontier(*key)
    best = None
    for _, _, mix in FRONTIERS[key]:
        value = demand(mix, margin)
        if best is None or value > best[0]:
            best = (value, mix)
    return best


def guaranteed_margin(unit, largest, vectors, handles, rows_per_slice):
    """Largest margin in sigma that every mix keeps, and the mix that sets it."""
    low, high = -50.0, 100.0
    for _ in range(60):
        middle = 0.5 * (low + high)
        if worst(unit, largest, vectors, handles, middle)[0] <= rows_per_slice:
            low = middle
        else:
            high = middle
    return low, worst(unit, largest, vectors, handles, low)[1]


def hull_bound(unit, largest, vectors, handles, margin):
    """Largest mean + margin sigma over the real-valued mixes, from the vertices of the mix polytope.

    The demand depends on a mix only through its row sum and its sum of squared rows, so its largest
    value lies on a segment between the images of two vertices, and a vertex has at most two sizes.
    """
    kinds = types(unit, largest)
    points = []
    for first_rows, first_members in kinds:
        count = min(vectors, handles / first_members)
        points.append((count * first_rows, count * first_rows ** 2))
        for second_rows, second_members in kinds:
            if second_rows <= first_rows:
                continue
            second = (handles - vectors * first_members) / (second_members - first_members)
            if 0 <= second <= vectors:
                first = vectors - second
                points.append((first * first_rows + second * second_rows,
                               first * first_rows ** 2 + second * second_rows ** 2))
    share = 1.0 / SLICES

    def value(point):
        return point[0] * share + margin * math.sqrt(point[1] * share * (1 - share))

    best = max(value(point) for point in points)
    for index, start in enumerate(points):
        for end in points[index + 1:]:
            low, high = 0.0, 1.0
            for _ in range(60):
                left, right = low + (high - low) / 3, high - (high - low) / 3
                at_left = value([start[k] + left * (end[k] - start[k]) for k in range(2)])
                at_right = value([start[k] + right * (end[k] - start[k]) for k in range(2)])
                if at_left < at_right:
                    low = left
                else:
                    high = right
            best = max(best, value([start[k] + low * (end[k] - start[k]) for k in range(2)]))
    return best


def blocks_for(depth, width):
    """Fewest DP16KD for a memory, one shape or two shapes side by side."""
    best = None
    for first_depth, first_width in BLOCK_MODES:
        single = -(-depth // first_depth) * -(-width // first_width)
        best = single if best is None else min(best, single)
        for second_depth, second_width in BLOCK_MODES:
            for split in range(1, width):
                pair = (-(-depth // first_depth) * -(-split // first_width)
                        + -(-depth // second_depth) * -(-(width - split) // second_width))
                best = min(best, pair)
    return best


def slice_blocks(rows, unit, threaded):
    """DP16KD of a slice that depend on its member storage: pool, row chain, free lists, record A."""
    row_bits = max(1, math.ceil(math.log2(rows)))
    pool = unit * -(-rows // BLOCK_WORDS)
    chain = blocks_for(rows, row_bits)
    per_word = BLOCK_BITS // row_bits
    free_lists = 0 if threaded else 1 + -(-(-(-rows // per_word)) // BLOCK_WORDS)

    # record A has no spare bit for a 13th row bit, BC has one
    record = 0 if row_bits <= 12 else blocks_for(1280, row_bits - 12)
    return pool + chain + free_lists + record, row_bits


def fits_all(unit, largest, vectors, handles, rows_per_slice, margin):
    return worst(unit, largest, vectors, handles, margin)[0] <= rows_per_slice


def largest_passing(low, high, test):
    while low < high:
        middle = (low + high + 1) // 2
        if test(middle):
            low = middle
        else:
            high = middle - 1
    return low


def describe(mix, unit):
    parts = []
    for rows, count in sorted(mix.items()):
        if count:
            parts.append('%d of %d' % (count, unit * (rows - 1) + 1))
    return ' and '.join(parts)


def main():
    parser = argparse.ArgumentParser(description='member storage capacity of vector mixes')
    parser.add_argument('--vectors', type=int, default=4096)
    parser.add_argument('--handles', type=int, default=32768)
    parser.add_argument('--largest', type=int, default=32)
    parser.add_argument('--rows', type=int, default=2560, help='rows of four handles per slice')
    parser.add_argument('--margins', default='4.6,9.2')
    arguments = parser.parse_args()
    try:
        margins = [float(text) for text in arguments.margins.split(',')]
    except ValueError:
        sys.exit('capacity_mix: FAIL: bad margin list %s' % arguments.margins)
    if (arguments.vectors < 1 or arguments.handles < arguments.vectors or not 1 <= arguments.largest <= 64
            or arguments.rows < 1 or any(margin < 0 for margin in margins)):
        sys.exit('capacity_mix: FAIL: bad argument')
    vectors, handles, largest = arguments.vectors, arguments.handles, arguments.largest
    handles_per_slice = 4 * arguments.rows

    # most rows
    print('capacity_mix: %d vectors of 1 to %d members, %d handles, %d rows of four per slice'
          % (vectors, largest, handles, arguments.rows))
    value, mix = worst(4, largest, vectors, handles, 0.0)
    print('capacity_mix: most rows: %s need %d rows, %.0f per slice'
          % (describe(mix, 4), 4 * value, value))
    for margin in [0.0] + margins:
        value, mix = worst(4, largest, vectors, handles, margin)
        mean, sigma = spread(mix)
        bound = hull_bound(4, largest, vectors, handles, margin)
        print('capacity_mix: largest mean + %.1f sigma: %s, %d rows, mean %.1f, sigma %.1f, '
              'needs %.0f rows per slice (no mix of more sizes above %.0f)'
              % (margin, describe(mix, 4), 4 * mean, mean, sigma, value, bound))
        if bound > value + 1.0:
            sys.exit('capacity_mix: FAIL: a mix of more than two sizes needs more rows')

    # equal sizes
    print('capacity_mix: equal sizes at %d rows per slice (members, vectors, rows, mean, sigma, margin)'
          % arguments.rows)
    worst_equal = None
    for members in range(1, largest + 1):
        count = min(vectors, handles // members)
        rows = rows_of(members, 4)
        mean, sigma = spread({rows: count})
        margin = (arguments.rows - mean) / sigma
        print('capacity_mix:   %2d %5d %6d %7.1f %6.1f %6.2f' % (members, count, count * rows, mean, sigma, margin))
        if worst_equal is None or margin < worst_equal[0]:
            worst_equal = (margin, members)
    print('capacity_mix: smallest equal-size margin %.2f sigma at %d members' % worst_equal)

    # what fits today
    for margin in [0.0] + margins:
        low, high = vectors, handles
        if not fits_all(4, largest, vectors, low, arguments.rows, margin):
            print('capacity_mix: at %.1f sigma not even %d handles fit' % (margin, low))
            continue
        low = largest_passing(low, high, lambda count: fits_all(4, largest, vectors, count, arguments.rows, margin))
        fewest = largest_passing(1, vectors, lambda count: fits_all(4, largest, count, handles, arguments.rows, margin))
        print('capacity_mix: at %.1f sigma every mix fits with up to %d handles in %d vectors, '
              'or up to %d vectors with %d handles' % (margin, low, vectors, fewest, handles))

    # remedies
    present, _ = slice_blocks(arguments.rows, 4, False)
    print('capacity_mix: member storage options (handles per row, threaded free lists, rows per slice, '
          'margin every mix keeps, DP16KD per slice for pool, row chain, free lists and record A, '
          'change per slice, change in all)')
    options = []
    for unit in (4, 2):
        for margin in [0.0] + margins:
            needed = math.ceil(worst(unit, largest, vectors, handles, margin)[0])
            options.append((unit, False, -(-needed // BLOCK_WORDS) * BLOCK_WORDS))
        options.append((unit, False, handles_per_slice // unit))
    for rows in range(arguments.rows, arguments.rows + 4 * BLOCK_WORDS, BLOCK_WORDS):
        options.append((4, True, rows))
    for unit, threaded, rows in sorted(set(options)):
        blocks, bits = slice_blocks(rows, unit, threaded)
        margin, mix = guaranteed_margin(unit, largest, vectors, handles, rows)
        print('capacity_mix:   %d %-5s %5d rows %6.2f sigma (%s)  %2d DP16KD  %+3d  %+4d  %d-bit rows'
              % (unit, 'yes' if threaded else 'no', rows, margin, describe(mix, unit), blocks,
                 blocks - present, SLICES * (blocks - present), bits))

if __name__ == '__main__':
    main()
