import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lattice
from lattice import BOUNDARY, DIRECTIONS, NEIGHBOUR, NODE, OPPOSITE, QUBIT, QUBITS, STABILIZERS, qubit_index, stabilizer_index
from pdec_model import DEPTH, ENTRIES, PATCHES, TILES, Predecoder, entry_of, flood_layer, make_word, tile_of

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
ALL_PATCHES = (1 << PATCHES) - 1


class PatchNoise:
    """Errors and erasures of one patch, with detection events as the change of the measured syndrome."""

    def __init__(self, generator, erasure_rate, error_rate, measurement_rate):
        self.generator = generator
        self.erasure_rate = erasure_rate
        self.error_rate = error_rate
        self.measurement_rate = measurement_rate
        self.x_errors = 0
        self.z_errors = 0
        self.measured = 0

    def next_round(self):
        generator = self.generator
        erasures = 0
        for q in range(QUBITS):
            if generator.random() < self.erasure_rate:
                erasures |= 1 << q
                pauli = generator.randrange(4)
            elif generator.random() < self.error_rate:
                pauli = generator.randrange(1, 4)
            else:
                continue
            self.x_errors ^= (pauli & 1) << q
            self.z_errors ^= (pauli >> 1) << q
        flips = sum(1 << s for s in range(STABILIZERS) if generator.random() < self.measurement_rate)
        measured = lattice.syndrome(self.x_errors, self.z_errors) ^ flips
        events = measured ^ self.measured
        self.measured = measured
        return events, erasures


def dense_noise(generator):
    return PatchNoise(generator, generator.uniform(0.3, 0.5), 0.01, 0.01)


# CASE RUNNER

def simulate(enables, rounds, flush):
    block = Predecoder()
    block.write_enables(enables)
    for beats in rounds:
        for word in beats:
            block.ingress(word)
    if flush:
        for index in range(4):
            block.write_enable_register(index, 0)
    return block


def run_case(name, enables, rounds, flush):
    block = simulate(enables, rounds, flush)
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    beats = [word for round_beats in rounds for word in round_beats]
    results = [job.result.beats for job in block.jobs]
    write_lines(folder, "config.hex", 32, [enables, len(beats), len(results), int(flush)])
    write_lines(folder, "beats.hex", 64, beats)
    write_lines(folder, "rounds.hex", 8, [len(round_beats) for round_beats in rounds])
    write_lines(folder, "expect.hex", 96, [beat3 << 256 | beat2 << 128 | beat1 for beat1, beat2, beat3 in results])
    write_lines(folder, "counts.hex", 8, block.counter_values())
    return block, beats


def write_lines(folder, name, digits, values):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def coverage(block):
    """Fraction of cell positions (layer and stabilizer) of each tile whose flood label moved in some job."""
    reached = [set() for _ in range(8)]
    for job in block.jobs:
        labels = job.result.labels
        for layer in range(DEPTH):
            for s in range(STABILIZERS):
                if labels[layer][s] != lattice.NODE[s]:
                    reached[tile_of(job.patch)].add((layer, s))
    return [len(cells) / (DEPTH * STABILIZERS) for cells in reached]


# TRAFFIC

def shuffled(generator, beats):
    beats = list(beats)
    generator.shuffle(beats)
    return beats


def dense_rounds(generator, count):
    noise = [dense_noise(generator) for _ in range(PATCHES)]
    first = [generator.randrange(256) for _ in range(PATCHES)]
    rounds = []
    for index in range(count):
        beats = []
        for patch in range(PATCHES):
            events, erasures = noise[patch].next_round()
            beats.append(make_word(events, erasures, patch, first[patch] + index))
        rounds.append(shuffled(generator, beats))
    return rounds


def idle_case():
    generator = random.Random(101)
    return run_case("idle", 0, dense_rounds(generator, 3), flush=False)


def half_case():
    generator = random.Random(202)
    enables = sum(1 << patch for patch in range(PATCHES) if patch % 8 < 4)
    return run_case("half", enables, dense_rounds(generator, 5), flush=True)


def full_case():
    generator = random.Random(303)
    return run_case("full", ALL_PATCHES, dense_rounds(generator, 5), flush=True)


def errors_case():
    generator = random.Random(404)
    enabled = range(32)
    noise = {patch: PatchNoise(generator, 0.1, 0.01, 0.01) for patch in range(PATCHES)}
    last = {patch: generator.randrange(256) for patch in enabled}

    # patches 0 to 3 wrap from 255 to 0, patches 4 to 7 take one gap each of 2 to 5
    for patch in range(4):
        last[patch] = 251 + patch
    forced_gaps = {(4, 2): 2, (5, 2): 3, (6, 3): 4, (7, 3): 5}

    rounds = []
    for index in range(6):
        beats = []
        extras = []
        for patch in enabled:
            if (patch, index) in forced_gaps:
                step = forced_gaps[(patch, index)]
            elif patch >= 8 and generator.random() < 0.15:
                step = generator.randint(2, 5)
            elif patch >= 8 and generator.random() < 0.05:
                continue
            else:
                step = 1
            last[patch] = (last[patch] + step) % 256
            beats.append(make_word(*noise[patch].next_round(), patch, last[patch]))

            # repeated and older rounds, sent after the round's own beats
            chance = generator.random()
            if chance < 0.2:
                extras.append(make_word(*noise[patch].next_round(), patch, last[patch]))
            elif chance < 0.35:
                extras.append(make_word(*noise[patch].next_round(), patch, last[patch] - generator.randint(1, 5)))
            elif chance < 0.4:
                extras.append(make_word(*noise[patch].next_round(), patch, last[patch] + generator.randint(128, 255)))
        for patch in generator.sample(range(32, PATCHES), 12):
            beats.append(make_word(*noise[patch].next_round(), patch, generator.randrange(256)))
        rounds.append(shuffled(generator, beats) + shuffled(generator, extras))
    enables = (1 << 32) - 1
    return run_case("errors", enables, rounds, flush=True)


def stabilizers(*positions):
    return sum(1 << stabilizer_index(i, j) for i, j in positions)


def qubits(*positions):
    return sum(1 << qubit_index(r, c) for r, c in positions)


def loop_around(i, j):
    return qubits((i - 1, j - 1), (i - 1, j), (i, j - 1), (i, j))


def snake(cells):
    """Erased path from (1,1) along rows 1, 3 and 5 of data qubits, 17 + cells hops long."""
    path = ([(1, column) for column in range(1, 10)] + [(2, 9)] + [(3, column) for column in range(1, 9)]
            + [(4, 1)] + [(5, column) for column in range(1, cells)])
    return qubits(*path)


def review_case():
    quiet = (0, 0)
    schedule = {
        0: [(stabilizers((3, 5), (5, 5)), loop_around(4, 5)),
            (stabilizers((8, 6)), loop_around(7, 6)),
            quiet, quiet, quiet],
        9: [(stabilizers((2, 2), (4, 4), (6, 6)), qubits((2, 2), (3, 3), (4, 4), (5, 5))),
            quiet, quiet, quiet, quiet],
        18: [(stabilizers((4, 4)), qubits((0, 0), (1, 1), (2, 2), (3, 3))),
             (stabilizers((5, 1), (6, 10)), qubits(*[(5, column) for column in range(1, 10)])),
             quiet, quiet, quiet],
        27: [(stabilizers((5, 5)), qubits(*[(5, column) for column in range(11)])),
             (stabilizers((5, 4)), qubits(*[(row, 4) for row in range(11)])),
             quiet, quiet, quiet],
        36: [(stabilizers((5, 5)), 0),
             (stabilizers((5, 5)), 0),
             (stabilizers((7, 7)), 0),
             (stabilizers((7, 7)), 0),
             (stabilizers((1, 1)), 0)],
        45: [(stabilizers((1, 1), (6, 6)), snake(6)),
             (stabilizers((1, 1), (5, 7)), snake(7)),
             quiet, quiet, quiet],
    }
    round_numbers = {0: [0, 1, 2, 3, 4], 9: [0, 1, 2, 3, 4], 18: [0, 1, 2, 3, 4], 27: [0, 1, 2, 3, 4],
                     36: [10, 11, 12, 14, 15], 45: [100, 101, 102, 103, 104]}
    generator = random.Random(505)
    rounds = []
    for index in range(5):
        beats = [make_word(*schedule[patch][index], patch, round_numbers[patch][index]) for patch in schedule]
        rounds.append(shuffled(generator, beats))
    enables = sum(1 << patch for patch in schedule)
    return run_case("review", enables, rounds, flush=True)


# LOCAL RULES
# Patterns of defects without erasures, so that the flood and the peel leave them to the local
# rules. Two patterns of one patch never touch in space or time, so each one evolves on its own.
# A time pair in layers 1 and 2 that fails can still form one job later and change no output, so
# each one is followed by a third defect in the next round, which would then crowd it.

SPACE = [dict(lattice.SPACE_NEIGHBOURS[s]) for s in range(STABILIZERS)]
LOCAL_ROUNDS_LIMIT = 64

# the three ways to split the four directions into two pairs: two lines or two Ls
DIRECTION_SPLITS = (((1, 4), (2, 3)), ((1, 2), (3, 4)), ((1, 3), (2, 4)))


def middles(s, choice):
    """Pairs of neighbours of s that make s the crowded middle of three, through every direction."""
    directions = sorted(SPACE[s])
    if len(directions) == 4:
        return [[SPACE[s][d] for d in pair] for pair in DIRECTION_SPLITS[choice % 3]]
    if len(directions) >= 2:
        return [[SPACE[s][d] for d in directions[:2]]]
    return []


def line_from(s, choice):
    """A neighbour of s and one of its own, so that s ends a line or an L of three."""
    options = [(middle, end) for middle in SPACE[s].values() for end in SPACE[middle].values() if end != s]
    return options[choice % len(options)]


def diamonds():
    """Every 2x2 cluster of one graph: the four plaquettes around one plaquette of the other type."""
    found = []
    for s, (i, j) in enumerate(lattice.PLAQUETTES):
        corners = [(i + 1, j + 1), (i + 2, j), (i + 1, j - 1)]
        if all(corner in lattice.STABILIZER_AT for corner in corners):
            found.append([s] + [lattice.STABILIZER_AT[corner] for corner in corners])
    return found


def local_patterns(choice):
    """The patterns of one tile as (cells, gap) with cells a list of (round offset, stabilizer) and
    gap the offset of the first round after a gap in the round numbers, or None. Larger first."""
    crossing = []
    larger = []
    smaller = []
    for s in range(STABILIZERS):
        neighbour = SPACE[s][sorted(SPACE[s])[(s + choice) % len(SPACE[s])]]

        # a chain of three rounds whose last two pair in time in layers 0 and 1 beside a cut edge,
        # then a fresh space pair after the gap
        middle, end = line_from(s, choice + s + 3)
        crossing.append(([(0, s), (0, middle), (0, end), (1, s), (2, s), (3, s), (3, neighbour)], 3))

        # a space pair freed in layer 0 beside a cut edge, then a time pair and a third defect after
        # the gap
        crossing.append(([(0, s), (1, s), (1, neighbour), (2, s), (3, s), (4, s)], 2))

        # blocked by an older crowd, then alone in layer 0
        middle, end = line_from(s, choice + s + 2)
        larger.append(([(0, s), (0, middle), (0, end), (1, s)], None))

        for ends in middles(s, choice + s):
            larger.append(([(0, s)] + [(0, t) for t in ends], None))
        if len(SPACE[s]) >= 3:
            arms = sorted(SPACE[s].values())
            if (s + choice) % 2:
                arms = arms[:3]
            larger.append(([(0, s)] + [(0, t) for t in arms], None))
        smaller.append(([(0, s)], None))

    # ends of lines that no middle above gave
    ends = {s for cells, _ in larger if len(cells) == 3 for _, s in cells[1:]}
    for s in range(STABILIZERS):
        if s not in ends:
            middle, end = line_from(s, choice)
            larger.append(([(0, s), (0, middle), (0, end)], None))

    # every plaquette in some 2x2 cluster
    covered = set()
    for cluster in diamonds():
        if not covered.issuperset(cluster):
            larger.append(([(0, s) for s in cluster], None))
            covered.update(cluster)

    # each edge once as a fresh pair and once as a pair freed in layer 0, whose older end
    # alternates so that every plaquette is the older end of some pair
    older_ends = [0] * STABILIZERS
    for s in range(STABILIZERS):
        for t in sorted(SPACE[s].values()):
            if s < t:
                smaller.append(([(0, s), (0, t)], None))
                first, second = (s, t) if older_ends[s] <= older_ends[t] else (t, s)
                older_ends[first] += 1
                larger.append(([(0, first), (1, first), (1, second)], None))
    return crossing, larger + smaller


class Timeline:
    """Defects of one patch by round. A gap in the round numbers comes before each round in gaps."""

    def __init__(self, gaps):
        self.cells = [set() for _ in range(LOCAL_ROUNDS_LIMIT)]
        self.gaps = gaps

    def fits(self, cells, start, gap=None):
        span = max(offset for offset, _ in cells)
        if any(start < other <= start + span for other in self.gaps if other != gap):
            return False
        for offset, s in cells:
            index = start + offset
            if self.cells[index] & set(SPACE[s].values()) or any(s in near for near in self.cells[max(index - 1, 0):index + 2]):
                return False
        return True

    def place(self, cells, start):
        for offset, s in cells:
            self.cells[start + offset].add(s)


def pack_tile(timelines, choice):
    """Place every pattern of one tile in the earliest round of any of its patches where it touches
    no other. A pattern that must span a gap goes across one, and no other pattern does."""
    crossing, others = local_patterns(choice)
    for index, (cells, offset) in enumerate(crossing):
        for shift in range(len(timelines)):
            timeline = timelines[(index + shift) % len(timelines)]
            gap = next((gap for gap in timeline.gaps if timeline.fits(cells, gap - offset, gap)), None)
            if gap is not None:
                timeline.place(cells, gap - offset)
                break
        else:
            raise RuntimeError("no gap left for a pattern across it")
    for cells, _ in others:
        span = max(offset for offset, _ in cells)
        for start in range(LOCAL_ROUNDS_LIMIT - span):
            free = [timeline for timeline in timelines if timeline.fits(cells, start)]
            if free:
                free[0].place(cells, start)
                break
        else:
            raise RuntimeError("%d rounds are not enough for the local case" % LOCAL_ROUNDS_LIMIT)


# PEEL STAGES
# Erased paths in the newest layer with one defect at the leaf and one at a chosen cell. The leaf's
# parity runs up the path and cancels at the cell, which it reaches through the child in one
# direction at a chosen level. A cell that became done one level early, together with its last
# child, would pass its own defect on and mark its parent edge. Levels 2, 3 and 4 are the second,
# third and first stage of a peel clock, and level 1 the first level of the first clock.

TREE_LEVELS = (1, 2, 3, 4)
ENDS = (lattice.edge_ends("X"), lattice.edge_ends("Z"))


def path_qubits(cells):
    """Erased qubits of a path of cells, where None as the last cell is a step across the boundary."""
    found = []
    for cell, following in zip(cells, cells[1:]):
        if following is None:
            found.append(QUBIT[cell][lattice.BOUNDARY_DIRECTIONS[cell][0]])
        else:
            found.append(next(QUBIT[cell][d] for d in DIRECTIONS if NEIGHBOUR[cell][d] == following))
    return found


def footprint(erased):
    """Cells of both graphs that an erased qubit touches. Windows with disjoint footprints form separate trees."""
    cells = set()
    for q in erased:
        cells |= ENDS[0][q] | ENDS[1][q]
    cells.discard(BOUNDARY)
    return cells


def chains(cell, d, level):
    """Paths of level cells, leaf first, that end at the neighbour of cell in direction d and avoid cell."""
    def grow(path):
        if len(path) == level:
            yield path[::-1]
            return
        for neighbour in SPACE[path[-1]].values():
            if neighbour != cell and neighbour not in path:
                yield from grow(path + [neighbour])
    yield from grow([NEIGHBOUR[cell][d]])


def tails(cell, avoid):
    """Paths from cell to a root that avoid the chain: up to three cells, or shortest ones to the boundary."""
    def grow(path):
        end = path[-1] if path else cell
        if lattice.BOUNDARY_DIRECTIONS[end]:
            yield path + [None]
        if len(path) < 3:
            for neighbour in SPACE[end].values():
                if neighbour != cell and neighbour not in avoid and neighbour not in path:
                    yield path + [neighbour]
                    yield from grow(path + [neighbour])
    yield from grow([])

    # breadth first to the boundary
    frontier = [[cell]]
    seen = {cell} | avoid
    while frontier:
        reached = [path[1:] + [None] for path in frontier if lattice.BOUNDARY_DIRECTIONS[path[-1]]]
        if reached:
            yield from reached
            return
        following = []
        for path in frontier:
            for neighbour in SPACE[path[-1]].values():
                if neighbour not in seen:
                    seen.add(neighbour)
                    following.append(path + [neighbour])
        frontier = following


def tree_path(cell, d, level):
    """The path with the smallest footprint whose root lies beyond cell: the boundary, or the lowest label."""
    options = []
    for chain in chains(cell, d, level):
        for tail in tails(cell, set(chain)):
            if not tail:
                continue
            cells = chain + [cell] + tail
            if tail[-1] is not None and cells.index(min(cells, key=lambda s: NODE[s])) <= level:
                continue
            options.append((len(footprint(path_qubits(cells))), len(cells), cells))
    return min(options, key=lambda option: option[:2])[2] if options else None


def tree_windows():
    """Every cell, child direction and level that the lattice allows, as {(cell, d, level): path}."""
    windows = {}
    for cell in range(STABILIZERS):
        for d in SPACE[cell]:
            for level in TREE_LEVELS:
                path = tree_path(cell, d, level)
                if path:
                    windows[(cell, d, level)] = path
    return windows


def peel_levels(parents):
    """Level at which each cell of a forest becomes done, and each cell's children."""
    children = [[] for _ in range(STABILIZERS)]
    for s in range(STABILIZERS):
        if parents[s] and NEIGHBOUR[s][parents[s]] != BOUNDARY:
            children[NEIGHBOUR[s][parents[s]]].append(s)
    levels = [0] * STABILIZERS

    def level_of(s):
        if not levels[s]:
            levels[s] = 1 + max((level_of(child) for child in children[s]), default=0)
        return levels[s]

    for s in range(STABILIZERS):
        level_of(s)
    return levels, children


def tree_layers():
    """Pack the windows into layers as (events, erasures), largest first, and check each tree with the flood."""
    windows = tree_windows()
    order = sorted(windows, key=lambda key: (-len(footprint(path_qubits(windows[key]))), key))
    layers = []
    for key in order:
        cells = footprint(path_qubits(windows[key]))
        for layer in layers:
            if not layer["used"] & cells:
                break
        else:
            layer = {"used": set(), "keys": []}
            layers.append(layer)
        layer["used"] |= cells
        layer["keys"].append(key)

    packed = []
    for layer in layers:
        events = erasures = 0
        for key in layer["keys"]:
            path = windows[key]
            events |= 1 << path[0] | 1 << key[0]
            erasures |= sum(1 << q for q in path_qubits(path))
        _, parents, timeout, _ = flood_layer(erasures)
        levels, children = peel_levels(parents)
        for cell, d, level in layer["keys"]:
            child = NEIGHBOUR[cell][d]
            if timeout or parents[child] != OPPOSITE[d] or levels[child] != level or children[cell] != [child]:
                raise RuntimeError("tree for cell %d, direction %d, level %d is not as built" % (cell, d, level))
        packed.append((events, erasures))
    return packed


def local_rounds():
    generator = random.Random(606)
    timelines = {}
    for tile in range(TILES):
        patches = [TILES * entry + tile for entry in range(ENTRIES)]
        tile_timelines = [Timeline(gaps=[3 + entry % 3, 6 + entry % 3]) for entry in range(ENTRIES)]
        pack_tile(tile_timelines, tile)
        timelines.update(zip(patches, tile_timelines))
    count = 1 + max(index for timeline in timelines.values() for index, cells in enumerate(timeline.cells) if cells)

    # the erased trees follow the patterns, the same in every tile, one layer a patch and round
    trees = tree_layers()
    tree_rounds = -(-len(trees) // ENTRIES)

    # round numbers, with patches 0 to 15 across the wrap from 255 to 0
    numbers = {}
    for patch, timeline in timelines.items():
        number = 250 + patch % 5 if patch < 16 else generator.randrange(256)
        numbers[patch] = []
        for index in range(count + tree_rounds):
            number += 2 if index in timeline.gaps else 1
            numbers[patch].append(number % 256)
    rounds = []
    for index in range(count + tree_rounds):
        beats = []
        for patch in range(PATCHES):
            if index < count:
                events, erasures = sum(1 << s for s in timelines[patch].cells[index]), 0
            else:
                layer = ENTRIES * (index - count) + entry_of(patch)
                events, erasures = trees[layer] if layer < len(trees) else (0, 0)
            beats.append(make_word(events, erasures, patch, numbers[patch][index]))
        rounds.append(shuffled(generator, beats))
    return rounds


def local_case():
    return run_case("local", ALL_PATCHES, local_rounds(), flush=True)


def main():
    lattice.check()
    for name, case in (("idle", idle_case), ("half", half_case), ("full", full_case),
                       ("errors", errors_case), ("review", review_case), ("local", local_case)):
        block, beats = case()
        timeouts = sum(job.result.counts.timeout for job in block.jobs)
        steps = max((job.result.flood_steps for job in block.jobs), default=0)
        levels = max((job.result.peel_levels for job in block.jobs), default=0)
        print("%-7s beats %4d  results %4d  timeouts %2d  longest flood %2d steps  deepest peel %2d levels"
              % (name, len(beats), len(block.jobs), timeouts, steps, levels))
        if name == "full":
            reached = coverage(block)
            print("        flood labels moved in %.1f%% to %.1f%% of each tile's cell positions"
                  % (100 * min(reached), 100 * max(reached)))


if __name__ == "__main__":
    main()
