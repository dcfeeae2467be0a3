import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lattice
from lattice import (BOUNDARY, DIRECTION_NAMES, NEIGHBOUR, NODE, NW, NE, OPPOSITE, SW, SE, SPACE_NEIGHBOURS,
                     STABILIZERS, qubit_index, stabilizer_index)
from pdec_model import (COUNTER_NAMES, DEPTH, TILES, Predecoder, bits_of, decode_window, flood_layer, make_word,
                        peel_layer, slot_address, word_erasures, word_events, word_patch, word_round)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
X_ENDS = lattice.edge_ends("X")
Z_ENDS = lattice.edge_ends("Z")


def stabilizers(*positions):
    return sum(1 << stabilizer_index(i, j) for i, j in positions)


def qubits(*positions):
    return sum(1 << qubit_index(r, c) for r, c in positions)


def window(layers, patch=3, held=None):
    """layers: DEPTH (events, erasures, round) tuples or None, oldest first."""
    words = []
    for layer in layers:
        if layer is None:
            words.append(0)
        else:
            events, erasures, round_number = layer[:3]
            words.append(make_word(events, erasures, layer[3] if len(layer) > 3 else patch, round_number))
    if held is None:
        held = DEPTH - next(index for index, layer in enumerate(layers) if layer is not None)
    newest = layers[-1][2]
    return decode_window(words, patch, newest, held)


def random_walk(generator, length):
    """Erasures along a self-avoiding walk of one graph, which gives trees deeper than the flood limit."""
    s = generator.randrange(STABILIZERS)
    visited = {s}
    erasures = 0
    for _ in range(length):
        steps = [(neighbour, q) for d, neighbour, q in lattice.EDGES[s] if neighbour >= 0 and neighbour not in visited]
        if not steps:
            break
        s, q = generator.choice(steps)
        visited.add(s)
        erasures |= 1 << q
    return erasures


def boundary_of(marks, ends):
    result = 0
    for q in range(lattice.QUBITS):
        if (marks >> q) & 1:
            for s in ends[q]:
                if s != BOUNDARY:
                    result ^= 1 << s
    return result


class LatticeTest(unittest.TestCase):
    def test_tables(self):
        self.assertTrue(lattice.check())

    def test_directions(self):
        centre = stabilizer_index(4, 4)
        self.assertEqual(NEIGHBOUR[centre][NW], stabilizer_index(3, 3))
        self.assertEqual(NEIGHBOUR[centre][NE], stabilizer_index(3, 5))
        self.assertEqual(NEIGHBOUR[centre][SW], stabilizer_index(5, 3))
        self.assertEqual(NEIGHBOUR[centre][SE], stabilizer_index(5, 5))
        self.assertEqual(lattice.QUBIT[centre][NE], qubit_index(3, 4))
        self.assertEqual(lattice.QUBIT[centre][SW], qubit_index(4, 3))
        self.assertEqual(lattice.BOUNDARY_DIRECTIONS[stabilizer_index(1, 1)], [NW, SW])
        self.assertEqual(lattice.BOUNDARY_DIRECTIONS[stabilizer_index(1, 2)], [NW, NE])
        self.assertEqual(NODE[stabilizer_index(0, 2)], 1)
        self.assertEqual(NODE[stabilizer_index(1, 0)], 1)
        self.assertEqual(NODE[stabilizer_index(11, 9)], 60)
        self.assertEqual(NODE[stabilizer_index(10, 11)], 60)


class AccountingTest(unittest.TestCase):
    def test_random_windows(self):
        generator = random.Random(20240611)
        timeouts = 0
        for _ in range(2000):
            patch = generator.randrange(128)
            held = generator.randint(1, DEPTH)
            round_number = generator.randrange(256)
            rounds = [round_number]
            for _ in range(DEPTH - 1):
                rounds.append((rounds[-1] + (1 if generator.random() < 0.8 else generator.randint(2, 5))) % 256)
            words = []
            for layer in range(DEPTH):
                erasure_rate = generator.choice((0.0, 0.1, 0.3, 0.45, 0.6, 0.8))
                defect_rate = generator.choice((0.02, 0.1, 0.3, 0.6))
                erasures = sum(1 << q for q in range(lattice.QUBITS) if generator.random() < erasure_rate)
                if generator.random() < 0.25:
                    erasures |= random_walk(generator, generator.randint(30, 80))
                events = sum(1 << s for s in range(STABILIZERS) if generator.random() < defect_rate)
                owner = patch if generator.random() > 0.05 else (patch + 1) % 128
                words.append(make_word(events, erasures, owner, rounds[layer]))
            result = decode_window(words, patch, rounds[-1], held)
            self.check_window(words, patch, rounds[-1], held, result)
            timeouts += result.counts.timeout
        self.assertGreater(timeouts, 20)

    def check_window(self, words, patch, round_number, held, result):
        for layer in range(DEPTH):
            events = word_events(words[layer]) if result.valid[layer] else 0
            self.assertEqual(result.events[layer], events)
            expected = events ^ boundary_of(result.x_graph_marks[layer], X_ENDS) ^ boundary_of(result.z_graph_marks[layer], Z_ENDS)
            if layer > 0:
                expected ^= result.time_marks[layer - 1]
            if layer < DEPTH - 1:
                expected ^= result.time_marks[layer]
            self.assertEqual(result.residual[layer], expected, "layer %d" % layer)
            if not result.valid[layer]:
                self.assertEqual(result.x_graph_marks[layer] | result.z_graph_marks[layer] | result.residual[layer], 0)
            self.assertEqual(result.valid[layer], layer >= DEPTH - held and word_patch(words[layer]) == patch)
        for layer in range(DEPTH - 1):
            if not result.time_edges[layer]:
                self.assertEqual(result.time_marks[layer], 0)

        x_correction = z_correction = 0
        for layer in range(DEPTH):
            x_correction ^= result.z_graph_marks[layer]
            z_correction ^= result.x_graph_marks[layer]
        self.assertEqual(result.x_correction, x_correction)
        self.assertEqual(result.z_correction, z_correction)
        self.assertEqual(result.beats[0] >> 121, patch)
        self.assertEqual(result.beats[0] & ((1 << 121) - 1), x_correction)
        self.assertEqual(result.beats[1] & ((1 << 121) - 1), z_correction)
        self.assertEqual(result.beats[2] & ((1 << 120) - 1), result.residual[0])
        self.assertEqual(result.beats[2] >> 120, result.layer0_round)
        self.assertEqual(result.layer0_round, word_round(words[0]) if result.valid[0] else (round_number - (DEPTH - 1)) % 256)
        self.assertEqual((result.beats[1] >> 123) & 15, sum(int(valid) << layer for layer, valid in enumerate(result.valid)))

        before = sum(bin(value).count("1") for value in result.events)
        after = sum(bin(value).count("1") for value in result.residual)
        self.assertEqual(result.counts.flood + result.counts.local, before - after)
        self.assertGreaterEqual(result.counts.flood, 0)
        self.assertGreaterEqual(result.counts.local, 0)
        self.assertEqual(result.counts.unpaired, bin(result.residual[0]).count("1"))
        if not result.status & 1:
            self.assertFalse(result.status & 2, "peel unfinished after a finished flood")

        written = dict(result.writes)
        for layer in range(1, DEPTH):
            if result.valid[layer]:
                self.assertEqual(written[layer] >> 120, words[layer] >> 120)
                self.assertEqual(word_events(written[layer]), result.residual[layer])
            else:
                self.assertNotIn(layer, written)


class ReviewCaseTest(unittest.TestCase):
    # loop of X plaquettes N (3,5), W (4,4), E (4,6), S (5,5) around the erased Z plaquette (4,5)
    LOOP = qubits((3, 4), (3, 5), (4, 4), (4, 5))

    def test_loop_with_two_defects(self):
        """N is the root. S sees N's label from W (NW) and E (NE) in step 2, and NW wins the tie,
        so the parity of S runs S-W-N and the west side (3,4), (4,4) is marked."""
        result = window([None, None, (stabilizers((3, 5), (5, 5)), self.LOOP, 7)])
        self.assertEqual(result.z_correction, qubits((3, 4), (4, 4)))
        self.assertEqual(result.x_correction, 0)
        self.assertEqual(result.residual, [0, 0, 0])
        self.assertEqual(result.parents[2][stabilizer_index(5, 5)], NW)
        self.assertEqual(result.parents[2][stabilizer_index(4, 4)], NE)
        self.assertEqual(result.parents[2][stabilizer_index(4, 6)], NW)
        self.assertEqual(result.parents[2][stabilizer_index(3, 5)], 0)
        self.assertEqual((result.flood_steps, result.peel_levels), (3, 3))
        self.assertEqual((result.counts.flood, result.counts.local, result.counts.unpaired), (2, 0, 0))
        self.assertEqual(result.status, 0b0010000)
        self.assertEqual(result.beats[2], 5 << 120)

    def test_lone_defect_on_loop(self):
        """The lone defect at S moves to the root N along the west side in the job of its own round,
        stays there, and leaves as unpaired two jobs later."""
        block = Predecoder()
        patch = 3
        block.write_enables(1 << patch)
        block.ingress(make_word(stabilizers((5, 5)), self.LOOP, patch, 40))
        block.ingress(make_word(0, 0, patch, 41))
        block.ingress(make_word(0, 0, patch, 42))
        first, second, third = (job.result for job in block.jobs)
        self.assertEqual(first.z_correction, qubits((3, 4), (4, 4)))
        self.assertEqual(first.residual, [0, 0, stabilizers((3, 5))])
        self.assertEqual((first.counts.flood, first.counts.local, first.counts.unpaired), (0, 0, 0))
        self.assertEqual((second.z_correction, second.residual), (0, [0, stabilizers((3, 5)), 0]))
        self.assertEqual(third.z_correction, 0)
        self.assertEqual(third.unpaired, stabilizers((3, 5)))
        self.assertEqual(third.beats[2], stabilizers((3, 5)) | 40 << 120)
        self.assertEqual((third.counts.flood, third.counts.local, third.counts.unpaired), (0, 0, 1))

    def test_three_defects_on_erased_line(self):
        """Chain (2,2)-(3,3)-(4,4)-(5,5)-(6,6) rooted at (2,2). (6,6) pushes its parity to (5,5), which
        passes it on to clear (4,4). The defect at the root stays."""
        line = qubits((2, 2), (3, 3), (4, 4), (5, 5))
        result = window([None, None, (stabilizers((2, 2), (4, 4), (6, 6)), line, 9)])
        self.assertEqual(result.z_correction, qubits((4, 4), (5, 5)))
        self.assertEqual(result.residual, [0, 0, stabilizers((2, 2))])
        self.assertEqual(result.peel_levels, 5)
        self.assertEqual((result.counts.flood, result.counts.local), (2, 0))

    def test_chain_to_boundary(self):
        """Erased diagonal from (4,4) to the corner qubit (0,0), so the whole chain roots at the
        west boundary, even in the newest layer 2 where the local boundary rule is off."""
        chain = qubits((0, 0), (1, 1), (2, 2), (3, 3))
        result = window([None, None, (stabilizers((4, 4)), chain, 100)])
        self.assertEqual(result.z_correction, chain)
        self.assertEqual(result.residual, [0, 0, 0])
        for position in ((1, 1), (2, 2), (3, 3), (4, 4)):
            self.assertEqual(result.labels[2][stabilizer_index(*position)], 0)
            self.assertEqual(result.parents[2][stabilizer_index(*position)], NW)
        self.assertEqual(result.counts.flood, 1)

    def test_erased_stretch_between_like_boundaries(self):
        """Row 5 erased from column 1 to 9. The end cells (5,1) and (6,10) each have a boundary edge
        and no defect neighbour, so the boundary rule would pair each with its boundary once the round
        is older, yet the flood pairs them through the nine erased qubits in the job of their round."""
        stretch = qubits(*[(5, column) for column in range(1, 10)])
        result = window([(0, 0, 2), (0, 0, 3), (stabilizers((5, 1), (6, 10)), stretch, 4)])
        self.assertEqual(result.z_correction, stretch)
        self.assertEqual(result.residual, [0, 0, 0])
        self.assertEqual((result.counts.flood, result.counts.local), (2, 0))

    def test_fully_erased_row(self):
        """Row 5 fully erased. The defect at (5,5) is five edges from the west boundary and six from
        the east, gets label 0 from the west in step 5 and marks (5,0) to (5,4) only."""
        row = qubits(*[(5, column) for column in range(11)])
        result = window([(0, 0, 20), (0, 0, 21), (stabilizers((5, 5)), row, 22)])
        self.assertEqual(result.z_correction, qubits(*[(5, column) for column in range(5)]))
        self.assertEqual(result.parents[2][stabilizer_index(5, 5)], SW)
        self.assertEqual(result.parents[2][stabilizer_index(6, 6)], NE)
        self.assertEqual(result.residual, [0, 0, 0])

    def test_fully_erased_column(self):
        """The same in the Z graph. Column 4 fully erased, the defect at (5,4) is five edges from the
        north boundary and six from the south, so (0,4) to (4,4) take an X correction."""
        column = qubits(*[(row, 4) for row in range(11)])
        result = window([None, None, (stabilizers((5, 4)), column, 1)])
        self.assertEqual(result.x_correction, qubits(*[(row, 4) for row in range(5)]))
        self.assertEqual(result.z_correction, 0)
        self.assertEqual(result.residual, [0, 0, 0])

    def test_round_gap_cuts_time_edges(self):
        """Rounds 10, 11, 13. (5,5) in rounds 10 and 11 pairs in time with no mark. (7,7) in rounds 11
        and 13 is cut by the gap and stays in both layers. One job later the window is 11, 13, 14, the
        (7,7) of round 11 leaves as unpaired, and (3,7) in rounds 13 and 14 pairs in time."""
        a, b, c = stabilizers((5, 5)), stabilizers((7, 7)), stabilizers((3, 7))
        result = window([(a, 0, 10), (a | b, 0, 11), (b, 0, 13)])
        self.assertEqual(result.time_edges, [True, False])
        self.assertEqual(result.residual, [0, b, b])
        self.assertEqual(result.time_marks, [a, 0])
        self.assertEqual(result.x_correction | result.z_correction, 0)
        self.assertEqual((result.counts.flood, result.counts.local, result.counts.unpaired), (0, 2, 0))
        self.assertEqual([word_events(word) for _, word in result.writes], [b, b])

        result = window([(b, 0, 11), (b | c, 0, 13), (c, 0, 14)])
        self.assertEqual(result.time_edges, [False, True])
        self.assertEqual(result.residual, [b, b, 0])
        self.assertEqual(result.time_marks, [0, c])
        self.assertEqual(result.beats[2], b | 11 << 120)
        self.assertEqual((result.counts.flood, result.counts.local, result.counts.unpaired), (0, 2, 1))
        self.assertEqual([word_events(word) for _, word in result.writes], [b, 0])

    def test_round_wrap_keeps_time_edges(self):
        """(6,3) in rounds 255 and 0 pairs in time across the wrap. With layer 0 empty, beat 3 carries
        the job's round minus 2, which also wraps."""
        a = stabilizers((6, 3))
        result = window([(a, 0, 255), (a, 0, 0), (0, 0, 1)])
        self.assertEqual(result.time_edges, [True, True])
        self.assertEqual(result.time_marks, [a, 0])
        self.assertEqual(result.residual, [0, 0, 0])
        self.assertEqual(result.beats[2], 255 << 120)
        young = window([None, (0, 0, 0), (0, 0, 1)])
        self.assertEqual(young.valid, [False, True, True])
        self.assertEqual(young.beats[2], 255 << 120)

    def test_stale_layer(self):
        """Layer 2 carries another patch number, so its defect and erasures are ignored, no time edge
        touches it, it is not written back, and status shows layers 0 and 2 valid and bit 6. With the
        right patch number the two defects pair in time."""
        a = stabilizers((5, 5))
        layers = [(0, 0, 21), (a, qubits((9, 3), (9, 4)), 22, 99), (a, 0, 23)]
        result = window(layers)
        self.assertEqual(result.valid, [True, False, True])
        self.assertEqual(result.status, 0b1010100)
        self.assertEqual(result.time_edges, [False, False])
        self.assertEqual(result.residual, [0, 0, a])
        self.assertEqual([layer for layer, _ in result.writes], [2])
        fresh = window(layers[:1] + [(a, qubits((9, 3), (9, 4)), 22), (a, 0, 23)])
        self.assertEqual(fresh.residual, [0, 0, 0])
        self.assertEqual(fresh.time_marks, [0, a])
        self.assertEqual(fresh.status, 0b0011100)


class LocalRuleTest(unittest.TestCase):
    def test_boundary_rule_not_in_newest_layer(self):
        corner = stabilizers((1, 1))
        newest = window([None, (0, 0, 5), (corner, 0, 6)])
        self.assertEqual(newest.residual, [0, 0, corner])
        self.assertEqual(newest.z_correction, 0)
        older = window([None, (corner, 0, 5), (0, 0, 6)])
        self.assertEqual(older.residual, [0, 0, 0])
        self.assertEqual(older.z_correction, qubits((0, 0)))
        oldest = window([(corner, 0, 4), (0, 0, 5), (0, 0, 6)])
        self.assertEqual(oldest.residual, [0, 0, 0])
        self.assertEqual(oldest.z_correction, qubits((0, 0)))

    def test_z_graph_boundary_pair(self):
        result = window([(stabilizers((1, 2)), 0, 5), (0, 0, 6), (0, 0, 7)])
        self.assertEqual(result.x_correction, qubits((0, 1)))
        self.assertEqual(result.z_correction, 0)

    def test_space_pair_and_crowded_line(self):
        pair = window([None, None, (stabilizers((5, 5), (6, 6)), 0, 1)])
        self.assertEqual(pair.z_correction, qubits((5, 5)))
        self.assertEqual(pair.residual, [0, 0, 0])
        crowded = window([None, None, (stabilizers((5, 5), (6, 6), (7, 7)), 0, 1)])
        self.assertEqual(crowded.residual, [0, 0, stabilizers((5, 5), (6, 6), (7, 7))])
        self.assertEqual(crowded.z_correction, 0)


class FloodLimitTest(unittest.TestCase):
    """A snake of erasures from the root (1,1) along rows 1, 3 and 5 of data qubits, with a defect at
    the root and one at the far end, 17 + k hops away. Both defects pair along the snake, but at 24
    hops the last label moves in step 24 and the root is not done after level 24."""

    SNAKE = ([(1, column) for column in range(1, 10)] + [(2, 9)] + [(3, column) for column in range(1, 9)] + [(4, 1)])

    def snake(self, cells, far_end):
        path = self.SNAKE + [(5, column) for column in range(1, cells)]
        result = window([None, None, (stabilizers((1, 1), far_end), qubits(*path), 7)])
        self.assertEqual(result.z_correction, qubits(*[position for position in path if position != (3, 1)]))
        self.assertEqual(result.residual, [0, 0, 0])
        return result

    def test_twenty_three_hops_finish(self):
        result = self.snake(6, (6, 6))
        self.assertEqual(result.status & 3, 0)
        self.assertEqual((result.flood_steps, result.peel_levels), (24, 24))

    def test_twenty_four_hops_time_out(self):
        result = self.snake(7, (5, 7))
        self.assertEqual(result.status & 3, 3)
        self.assertEqual(result.counts.timeout, 1)
        self.assertEqual((result.flood_steps, result.peel_levels), (24, 24))


class SequenceTest(unittest.TestCase):
    def test_ingress_decisions(self):
        block = Predecoder()
        block.write_enables(1 << 5 | 1 << 13)
        decisions = [block.ingress(make_word(0, 0, patch, round_number)) for patch, round_number in
                     ((6, 0), (5, 200), (5, 200), (5, 199), (5, 72), (5, 71), (5, 72), (5, 75),
                      (13, 254), (13, 255), (13, 0), (13, 2))]
        self.assertEqual(decisions, ["drop", "accept", "repeat", "repeat", "repeat", "gap", "accept", "gap",
                                     "accept", "accept", "accept", "gap"])
        counters = dict(zip(COUNTER_NAMES, block.counter_values()))
        self.assertEqual((counters["DROPS"], counters["REPEATS"], counters["GAPS"]), (1, 3, 3))
        self.assertEqual(counters["TILE5_RESULTS"], 8)
        self.assertEqual([job.slot for job in block.jobs], [0, 1, 2, 3, 0, 1, 2, 3])
        self.assertEqual([job.held for job in block.jobs], [1, 2, 3, 3, 1, 2, 3, 3])
        self.assertEqual(block.jobs[3].result.time_edges, [True, False])
        self.assertEqual(block.jobs[6].result.time_edges, [True, True])
        self.assertEqual(block.jobs[7].result.time_edges, [True, False])
        self.assertEqual([job.result.layer0_round for job in block.jobs], [198, 69, 200, 71, 252, 253, 254, 255])

    def test_slots_follow_accepted_count(self):
        block = Predecoder()
        patch = 21
        block.write_enables(1 << patch)
        for round_number in (10, 11, 11, 15, 16, 17):
            block.ingress(make_word(1 << 50, 0, patch, round_number))
        rounds = [word_round(block.memory[patch % 8][slot_address(patch, slot)]) for slot in range(4)]
        self.assertEqual(rounds, [17, 11, 15, 16])
        self.assertEqual([job.slot for job in block.jobs], [0, 1, 2, 3, 0])
        self.assertEqual([job.result.layer0_round for job in block.jobs], [8, 9, 10, 11, 15])
        self.assertEqual(block.jobs[-1].result.valid, [True, True, True])
        self.assertEqual(block.jobs[-1].result.time_edges, [True, True])

    def test_drain(self):
        block = Predecoder()
        patch = 9
        block.write_enables(1 << patch)
        lone = stabilizers((5, 5))
        block.ingress(make_word(lone, 0, patch, 250))
        block.ingress(make_word(0, 0, patch, 251))
        block.write_enables(0)
        results = block.results[patch]
        self.assertEqual(len(results), 4)
        self.assertEqual([job.round_number for job in block.jobs], [250, 251, 252, 253])
        self.assertEqual([job.drain for job in block.jobs], [False, False, True, True])
        self.assertEqual([job.held for job in block.jobs], [1, 2, 3, 3])
        self.assertEqual([beat3 >> 120 for _, _, beat3 in results], [248, 249, 250, 251])
        self.assertEqual(results[2][2], lone | 250 << 120)
        self.assertEqual(results[3][2], 251 << 120)
        self.assertEqual([(beat2 >> 123) & 15 for _, beat2, _ in results], [0b100, 0b110, 0b111, 0b111])
        self.assertEqual(block.patches[patch].held, 0)
        self.assertEqual(block.patches[patch].last, 0)
        self.assertEqual(block.patches[patch].count, 0)
        block.write_enables(1 << patch)
        block.ingress(make_word(0, 0, patch, 3))
        self.assertEqual(block.jobs[-1].slot, 0)
        self.assertEqual(block.jobs[-1].held, 1)
        counters = dict(zip(COUNTER_NAMES, block.counter_values()))
        self.assertEqual(counters["TILE1_UNPAIRED"], 1)
        self.assertEqual(counters["TILE1_RESULTS"], 5)

    def test_timed_out_path_in_the_job_of_its_round(self):
        """The 24-hop path of round 101 times out in the job of round 101 alone, since older layers
        are not flooded again."""
        block = Predecoder()
        patch = 45
        block.write_enables(1 << patch)
        short = FloodLimitTest.SNAKE + [(5, column) for column in range(1, 6)]
        long = FloodLimitTest.SNAKE + [(5, column) for column in range(1, 7)]
        block.ingress(make_word(stabilizers((1, 1), (6, 6)), qubits(*short), patch, 100))
        block.ingress(make_word(stabilizers((1, 1), (5, 7)), qubits(*long), patch, 101))
        for round_number in (102, 103, 104):
            block.ingress(make_word(0, 0, patch, round_number))
        block.write_enables(0)
        self.assertEqual([job.round_number for job in block.jobs], [100, 101, 102, 103, 104, 105, 106])
        self.assertEqual([job.result.status & 3 for job in block.jobs], [0, 3, 0, 0, 0, 0, 0])
        self.assertEqual([job.result.unpaired for job in block.jobs], [0] * 7)
        counters = dict(zip(COUNTER_NAMES, block.counter_values()))
        self.assertEqual(counters["TILE5_TIMEOUTS"], 1)

    def test_disabled_without_rounds_does_not_drain(self):
        block = Predecoder()
        block.write_enables((1 << 128) - 1)
        block.write_enables(0)
        self.assertEqual(block.jobs, [])


    def test_bist_and_reset(self):
        block = Predecoder()
        block.write_enables(1 << 40 | 1 << 41)
        block.ingress(make_word(1 << 7, 0, 40, 9))
        block.start_bist()
        self.assertEqual([job.round_number for job in block.jobs], [9, 10, 11])
        self.assertEqual([job.drain for job in block.jobs], [False, True, True])
        self.assertEqual(block.jobs[-1].result.beats[2], 9 << 120)
        self.assertEqual(block.patches[41].held, 0)
        self.assertEqual(block.patches[40].held, 0)
        self.assertEqual(block.enable_mask(), 1 << 40 | 1 << 41)
        self.assertEqual(block.memory[0], [0] * 64)
        block.reset()
        self.assertEqual(block.enable_mask(), 0)
        self.assertEqual(block.counter_values(), [0] * 43)
        self.assertEqual(block.ingress(make_word(0, 0, 40, 9)), "drop")


class OlderLayerTest(unittest.TestCase):
    def test_second_peel_changes_nothing(self):
        """Only the newest layer is flooded and peeled. On dense traffic, a flood and peel of every older
        valid layer, as it is loaded, must leave its parity as it is and mark nothing."""
        import gen_cases
        checked = 0

        class Recorder(Predecoder):
            def run_job(self, patch, round_number, slot, held, drain):
                nonlocal checked
                memory = self.memory[patch % 8]
                for layer in range(DEPTH - 1):
                    if DEPTH - 1 - layer >= held:
                        continue
                    word = memory[slot_address(patch, slot - (DEPTH - 1) + layer)]
                    if word_patch(word) != patch:
                        continue
                    parity = [(word_events(word) >> s) & 1 for s in range(STABILIZERS)]
                    _, parents, _, _ = flood_layer(word_erasures(word))
                    after, x_marks, z_marks, _, _ = peel_layer(parents, parity)
                    test.assertEqual((after, x_marks, z_marks), (parity, 0, 0))
                    checked += 1
                super().run_job(patch, round_number, slot, held, drain)

        test = self
        block = Recorder()
        block.write_enables((1 << 128) - 1)
        for beats in gen_cases.dense_rounds(random.Random(77), 6):
            for word in beats:
                block.ingress(word)
        block.write_enables(0)
        self.assertGreater(checked, 1000)


def local_ways(jobs):
    """How the local rules met each defect: {(tile, layer, s): ways}, from the parity after the peel.
    A partner is named by its direction, or older or newer in time."""
    seen = {}
    for job in jobs:
        result = job.result
        parity = [bits_of(value, STABILIZERS) for value in result.after_peel]

        def partners(layer, s):
            found = [(DIRECTION_NAMES[d], layer, t) for d, t in SPACE_NEIGHBOURS[s] if parity[layer][t]]
            cut = []
            for side, other, edge in (("older", layer - 1, layer - 1), ("newer", layer + 1, layer)):
                if 0 <= other < DEPTH and parity[other][s]:
                    if result.time_edges[edge]:
                        found.append((side, other, s))
                    elif result.valid[other]:
                        cut.append(side)
            return found, cut

        def single(layer, s):
            return parity[layer][s] and len(partners(layer, s)[0]) == 1

        for layer in range(DEPTH):
            for s in range(STABILIZERS):
                if not parity[layer][s]:
                    continue
                found, cut = partners(layer, s)
                singles = [single(other, t) for _, other, t in found]
                ways = set()
                if not found:
                    ways.add("lone")
                elif len(found) == 1:
                    kind = found[0][0]
                    if singles[0]:
                        ways.add("pair " + kind)
                        ways.update("pair beside a cut " + side for side in cut)
                    else:
                        ways.add("blocked " + (kind if kind in ("older", "newer") else "space"))
                elif not any(singles):
                    ways.add("packed crowd")
                elif len(found) == 2:
                    ways.update("crowd without " + found[index][0] for index in (0, 1) if singles[1 - index])
                else:
                    ways.add("wide crowd")
                seen.setdefault((job.patch % TILES, layer, s), set()).update(ways)
    return seen


def required_ways(layer, s):
    """The ways that every plaquette must meet in each layer. A space pair cannot form in layer 1,
    since both its ends were single in the job before. A crowd of two must lose each of its space
    partners in turn, and a pair must form beside a cut time edge."""
    directions = [DIRECTION_NAMES[d] for d, _ in SPACE_NEIGHBOURS[s]]
    sides = [side for side, present in (("older", layer > 0), ("newer", layer < DEPTH - 1)) if present]
    ways = {"lone", "blocked space"} | {"crowd without " + direction for direction in directions}
    if len(directions) >= 2:
        ways.add("packed crowd")
    if len(directions) >= 3:
        ways.add("wide crowd")
    if layer != 1:
        ways |= {"pair " + direction for direction in directions}
    for side in sides:
        ways |= {"pair " + side, "blocked " + side, "pair beside a cut " + side}
    return ways


def child_stages(jobs):
    """Where a newest-layer cell with a parent meets its last child, {(tile, cell, direction, stage)}.
    The child in that direction must be the only one to finish last, and both it and the cell must hold
    parity 1 at the start of that level. The stage is 'first' at level 1, else the level's place in a
    peel clock of three levels."""
    seen = set()
    newest = DEPTH - 1
    for job in jobs:
        parents = job.result.parents[newest]
        if not any(parents):
            continue
        children = [[] for _ in range(STABILIZERS)]
        for s in range(STABILIZERS):
            d = parents[s]
            if d and NEIGHBOUR[s][d] != BOUNDARY:
                children[NEIGHBOUR[s][d]].append((OPPOSITE[d], s))

        # done level of every cell, leaves first
        levels = [0] * STABILIZERS
        while not all(levels):
            for s in range(STABILIZERS):
                if not levels[s] and all(levels[child] for _, child in children[s]):
                    levels[s] = 1 + max((levels[child] for _, child in children[s]), default=0)

        # parity at the start of each level
        parity = bits_of(job.result.events[newest], STABILIZERS)
        start = [None]
        for level in range(1, max(levels) + 1):
            start.append(list(parity))
            for s in range(STABILIZERS):
                if levels[s] == level and parents[s] and start[level][s]:
                    parity[s] = 0
                    if NEIGHBOUR[s][parents[s]] != BOUNDARY:
                        parity[NEIGHBOUR[s][parents[s]]] ^= 1

        for s in range(STABILIZERS):
            if not parents[s] or not children[s]:
                continue
            last = max(levels[child] for _, child in children[s])
            latest = [(d, child) for d, child in children[s] if levels[child] == last]
            if len(latest) == 1 and start[last][s] and start[last][latest[0][1]]:
                stage = "first" if last == 1 else "stage %d" % ((last - 1) % 3 + 1)
                seen.add((job.patch % TILES, s, DIRECTION_NAMES[latest[0][0]], stage))
    return seen


def required_stages(s):
    """The child directions and stages that every newest-layer cell must meet. A child whose only other
    edge is a boundary edge can have no child of its own, so it finishes at level 1 only."""
    required = set()
    for d, child in SPACE_NEIGHBOURS[s]:
        required.add((DIRECTION_NAMES[d], "first"))
        if len(SPACE_NEIGHBOURS[child]) > 1:
            required |= {(DIRECTION_NAMES[d], "stage %d" % stage) for stage in (1, 2, 3)}
    return required


class LocalCaseTest(unittest.TestCase):
    def test_every_way_everywhere(self):
        """The local case meets every plaquette of every tile in each layer in each way."""
        import gen_cases
        block = gen_cases.simulate(gen_cases.ALL_PATCHES, gen_cases.local_rounds(), flush=True)
        seen = local_ways(block.jobs)
        missing = [(tile, layer, s, sorted(required_ways(layer, s) - seen.get((tile, layer, s), set())))
                   for tile in range(TILES) for layer in range(DEPTH) for s in range(STABILIZERS)
                   if not required_ways(layer, s) <= seen.get((tile, layer, s), set())]
        self.assertEqual(missing[:5], [], "%d of %d cell positions miss a way" % (len(missing), TILES * DEPTH * STABILIZERS))

    def test_every_child_stage_everywhere(self):
        """The local case's erased trees give every newest-layer cell of every tile a last child in each
        direction that finishes in each stage of a peel clock, with parity 1 at both ends."""
        import gen_cases
        block = gen_cases.simulate(gen_cases.ALL_PATCHES, gen_cases.local_rounds(), flush=True)
        seen = child_stages(block.jobs)
        missing = [(tile, s, sorted(required_stages(s) - {(d, stage) for t, cell, d, stage in seen if (t, cell) == (tile, s)}))
                   for tile in range(TILES) for s in range(STABILIZERS)]
        missing = [entry for entry in missing if entry[2]]
        self.assertEqual(missing[:5], [], "%d of %d cells miss a child stage" % (len(missing), TILES * STABILIZERS))

    def test_no_space_pair_in_layer_1(self):
        """Random rounds, some with erasures, never give a space pair in layer 1."""
        block = Predecoder()
        block.write_enables((1 << 128) - 1)
        generator = random.Random(88)
        for _ in range(6):
            for patch in range(128):
                events = sum(1 << s for s in range(STABILIZERS) if generator.random() < 0.15)
                erasures = sum(1 << q for q in range(lattice.QUBITS) if generator.random() < 0.1) if patch % 2 else 0
                block.ingress(make_word(events, erasures, patch, len(block.results[patch])))
        block.write_enables(0)
        seen = local_ways(block.jobs)
        space_pairs = {"pair " + name for name in DIRECTION_NAMES.values()}
        self.assertFalse(any(space_pairs & ways for (_, layer, _), ways in seen.items() if layer == 1))
        self.assertTrue(any(space_pairs & ways for (_, layer, _), ways in seen.items() if layer == 0))


class CaseFileTest(unittest.TestCase):
    def test_case_files(self):
        names = ["idle", "half", "full", "errors", "review", "local"]
        for name in names:
            folder = os.path.join(CASES, name)
            with self.subTest(case=name):
                config = read_hex(folder, "config.hex", 32)
                self.assertEqual(len(config), 4)
                beats = read_hex(folder, "beats.hex", 64)
                rounds = read_hex(folder, "rounds.hex", 8)
                expect = read_hex(folder, "expect.hex", 96)
                counts = read_hex(folder, "counts.hex", 8)
                self.assertEqual(len(beats), config[1])
                self.assertEqual(sum(rounds), config[1])
                self.assertEqual(len(expect), config[2])
                self.assertEqual(len(counts), 43)
                self.assertEqual(sum(counts[5 * tile] for tile in range(8)), config[2])
                self.assertIn(config[3], (0, 1))

                # every enabled patch holds rounds at the flush and drains DEPTH - 1 times
                accepted = config[1] - counts[40] - counts[41]
                self.assertEqual(config[2], accepted + config[3] * (DEPTH - 1) * bin(config[0]).count("1"))
        idle_counts = read_hex(os.path.join(CASES, "idle"), "counts.hex", 8)
        self.assertEqual(idle_counts[40], 384)
        sizes = {name: read_hex(os.path.join(CASES, name), "config.hex", 32)[1:3] for name in names}
        self.assertEqual(sizes, {"idle": [384, 0], "half": [640, 448], "full": [640, 896],
                                 "errors": [324, 247], "review": [30, 42], "local": [2816, 3072]})

    def test_review_timeouts(self):
        """Patch 45 sends rounds 100 to 104 and drains 105 and 106. Only the job of round 101, whose
        newest layer holds the 24-hop path, carries status bits 0 and 1."""
        expect = read_hex(os.path.join(CASES, "review"), "expect.hex", 96)
        status = [(result >> 249) & 3 for result in expect if (result >> 121) & 0x7F == 45]
        self.assertEqual(status, [0, 3, 0, 0, 0, 0, 0])


def read_hex(folder, name, digits):
    path = os.path.join(folder, name)
    with open(path) as handle:
        lines = handle.read().split()
    for line in lines:
        if len(line) != digits:
            raise AssertionError("%s: line of %d digits, expected %d" % (path, len(line), digits))
    if not lines and name not in ("beats.hex", "expect.hex"):
        raise AssertionError("%s is empty" % path)
    return [int(line, 16) for line in lines]


if __name__ == "__main__":
    unittest.main(verbosity=1)
