from dataclasses import dataclass, field

from lattice import (BOUNDARY, BOUNDARY_DIRECTIONS, EDGES, NEIGHBOUR, NODE, QUBIT,
                     SPACE_NEIGHBOURS, STABILIZERS, TYPE)

PATCHES = 128
TILES = 8
ENTRIES = PATCHES // TILES
DEPTH = 3
SLOTS = 4
FLOOD_STEPS = 24
PEEL_LEVELS = 24
COUNTER_MASK = 0xFFFFFFFF

# SRAM word and beat fields
EVENT_MASK = (1 << 120) - 1
ERASURE_SHIFT = 120
ERASURE_MASK = (1 << 121) - 1
PATCH_SHIFT = 241
ROUND_SHIFT = 248

# status flags
STATUS_TIMEOUT = 1 << 0
STATUS_PEEL_UNFINISHED = 1 << 1
STATUS_VALID_SHIFT = 2
STATUS_STALE = 1 << 6


def make_word(events, erasures, patch, round_number):
    return ((events & EVENT_MASK)
            | (erasures & ERASURE_MASK) << ERASURE_SHIFT
            | (patch & 0x7F) << PATCH_SHIFT
            | (round_number & 0xFF) << ROUND_SHIFT)


def word_events(word):
    return word & EVENT_MASK


def word_erasures(word):
    return (word >> ERASURE_SHIFT) & ERASURE_MASK


def word_patch(word):
    return (word >> PATCH_SHIFT) & 0x7F


def word_round(word):
    return (word >> ROUND_SHIFT) & 0xFF


def tile_of(patch):
    return patch % TILES


def entry_of(patch):
    return patch // TILES


def slot_address(patch, slot):
    return SLOTS * entry_of(patch) + (slot % SLOTS)


def bits_of(value, width):
    return [(value >> index) & 1 for index in range(width)]


def pack_bits(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


@dataclass
class JobCounts:
    flood: int
    local: int
    unpaired: int
    timeout: int


@dataclass
class WindowResult:
    beats: tuple
    status: int
    counts: JobCounts
    writes: list
    x_correction: int
    z_correction: int
    unpaired: int
    layer0_round: int
    valid: list
    stale: list
    time_edges: list
    events: list
    after_peel: list
    residual: list
    x_graph_marks: list
    z_graph_marks: list
    time_marks: list
    labels: list
    parents: list
    flood_steps: int
    peel_levels: int

    @property
    def result_word(self):
        return self.beats[0] | self.beats[1] << 128 | self.beats[2] << 256


def flood_layer(erasure):
    """Lowest-label flood of one layer. Returns labels, parent directions, timeout and the steps taken."""
    labels = list(NODE)
    parents = [0] * STABILIZERS
    erased = []
    for s in range(STABILIZERS):
        options = [(d, neighbour) for d, neighbour, q in EDGES[s] if (erasure >> q) & 1]
        if options:
            erased.append((s, options))
    timeout = False
    steps = 0
    for step in range(1, FLOOD_STEPS + 1):
        steps = step
        previous = list(labels)
        changed = False
        for s, options in erased:
            best = previous[s]
            best_direction = 0
            for d, neighbour in options:
                offer = 0 if neighbour == BOUNDARY else previous[neighbour]
                if offer < best:
                    best, best_direction = offer, d
            if best_direction:
                labels[s] = best
                parents[s] = best_direction
                changed = True
        if not changed:
            break
        if step == FLOOD_STEPS:
            timeout = True
    return labels, parents, timeout, steps


def peel_layer(parents, parity):
    """Peel of one layer's forest. Returns the parity left, the X- and Z-graph marks, unfinished and the levels."""
    parity = list(parity)
    marks = [0, 0]
    pending = [0] * STABILIZERS
    for s in range(STABILIZERS):
        d = parents[s]
        if d and NEIGHBOUR[s][d] != BOUNDARY:
            pending[NEIGHBOUR[s][d]] += 1
    ready = [s for s in range(STABILIZERS) if pending[s] == 0]
    remaining = STABILIZERS
    levels = 0
    while ready and levels < PEEL_LEVELS:
        levels += 1
        following = []
        for s in ready:
            remaining -= 1
            d = parents[s]
            if not d:
                continue
            neighbour = NEIGHBOUR[s][d]
            if parity[s]:
                parity[s] = 0
                marks[TYPE[s] != "X"] ^= 1 << QUBIT[s][d]
                if neighbour != BOUNDARY:
                    parity[neighbour] ^= 1
            if neighbour != BOUNDARY:
                pending[neighbour] -= 1
                if pending[neighbour] == 0:
                    following.append(neighbour)
        ready = following
    return parity, marks[0], marks[1], remaining > 0, levels


def decode_window(words, patch, round_number, held):
    """Decode one job. words holds the DEPTH SRAM words in layer order, layer 0 the oldest."""
    assert len(words) == DEPTH and 1 <= held <= DEPTH

    # LOAD
    valid = [False] * DEPTH
    stale = [False] * DEPTH
    for layer in range(DEPTH):
        if layer < DEPTH - held:
            continue
        if word_patch(words[layer]) == patch:
            valid[layer] = True
        else:
            stale[layer] = True
    events = [bits_of(word_events(words[layer]), STABILIZERS) if valid[layer] else [0] * STABILIZERS
              for layer in range(DEPTH)]
    erasures = [word_erasures(words[layer]) if valid[layer] else 0 for layer in range(DEPTH)]
    time_edges = [valid[layer] and valid[layer + 1]
                  and word_round(words[layer + 1]) == (word_round(words[layer]) + 1) % 256
                  for layer in range(DEPTH - 1)]
    parity = [list(layer_events) for layer_events in events]

    # FLOOD AND PEEL
    # Only the newest layer is flooded and peeled. An older layer was peeled when it was the newest, its forest
    # follows from its erasures alone, and the local rules only clear parity, so a second peel would change nothing.
    newest = DEPTH - 1
    labels = [list(NODE) for _ in range(DEPTH)]
    parents = [[0] * STABILIZERS for _ in range(DEPTH)]
    x_graph_marks = [0] * DEPTH
    z_graph_marks = [0] * DEPTH
    labels[newest], parents[newest], timeout, flood_steps = flood_layer(erasures[newest])
    parity[newest], x_graph_marks[newest], z_graph_marks[newest], peel_unfinished, peel_levels = \
        peel_layer(parents[newest], parity[newest])
    after_peel = [list(layer_parity) for layer_parity in parity]

    # LOCAL RULES
    time_marks = [0] * (DEPTH - 1)
    partners = {}
    boundary_pairs = []
    for layer in range(DEPTH):
        for s in range(STABILIZERS):
            if not after_peel[layer][s]:
                continue
            found = [(layer, neighbour, d) for d, neighbour in SPACE_NEIGHBOURS[s] if after_peel[layer][neighbour]]
            if layer > 0 and time_edges[layer - 1] and after_peel[layer - 1][s]:
                found.append((layer - 1, s, 0))
            if layer < DEPTH - 1 and time_edges[layer] and after_peel[layer + 1][s]:
                found.append((layer + 1, s, 0))
            if len(found) == 1:
                partners[(layer, s)] = found[0]
            elif not found and BOUNDARY_DIRECTIONS[s] and layer != DEPTH - 1:
                boundary_pairs.append((layer, s))
    for (layer, s), (partner_layer, partner, d) in partners.items():
        if (partner_layer, partner) not in partners or (layer, s) > (partner_layer, partner):
            continue
        parity[layer][s] = 0
        parity[partner_layer][partner] = 0
        if d:
            mark(x_graph_marks, z_graph_marks, layer, s, QUBIT[s][d])
        else:
            time_marks[layer] |= 1 << s
    for layer, s in boundary_pairs:
        parity[layer][s] = 0
        d = BOUNDARY_DIRECTIONS[s][0]
        mark(x_graph_marks, z_graph_marks, layer, s, QUBIT[s][d])

    # COMMIT
    residual = [pack_bits(layer_parity) for layer_parity in parity]
    x_correction = 0
    z_correction = 0
    for layer in range(DEPTH):
        x_correction ^= z_graph_marks[layer]
        z_correction ^= x_graph_marks[layer]
    unpaired = residual[0]
    layer0_round = word_round(words[0]) if valid[0] else (round_number - (DEPTH - 1)) % 256
    writes = [(layer, (words[layer] & ~EVENT_MASK) | residual[layer]) for layer in range(1, DEPTH) if valid[layer]]

    status = (STATUS_TIMEOUT if timeout else 0) | (STATUS_PEEL_UNFINISHED if peel_unfinished else 0)
    for layer in range(DEPTH):
        if valid[layer]:
            status |= 1 << (STATUS_VALID_SHIFT + layer)
    if any(stale):
        status |= STATUS_STALE

    defects_before = sum(sum(layer_events) for layer_events in events)
    defects_after_peel = sum(sum(layer_parity) for layer_parity in after_peel)
    defects_residual = sum(bin(value).count("1") for value in residual)
    counts = JobCounts(flood=defects_before - defects_after_peel,
                       local=defects_after_peel - defects_residual,
                       unpaired=bin(unpaired).count("1"),
                       timeout=int(timeout or peel_unfinished))

    beats = (x_correction | (patch & 0x7F) << 121,
             z_correction | (status & 0x7F) << 121,
             unpaired | (layer0_round & 0xFF) << 120)
    return WindowResult(beats=beats, status=status, counts=counts, writes=writes,
                        x_correction=x_correction, z_correction=z_correction, unpaired=unpaired,
                        layer0_round=layer0_round, valid=valid, stale=stale, time_edges=time_edges,
                        events=[pack_bits(layer_events) for layer_events in events],
                        after_peel=[pack_bits(layer_parity) for layer_parity in after_peel],
                        residual=residual, x_graph_marks=x_graph_marks, z_graph_marks=z_graph_marks,
                        time_marks=time_marks, labels=labels, parents=parents,
                        flood_steps=flood_steps, peel_levels=peel_levels)


def mark(x_graph_marks, z_graph_marks, layer, s, q):
    if TYPE[s] == "X":
        x_graph_marks[layer] ^= 1 << q
    else:
        z_graph_marks[layer] ^= 1 << q


# SEQUENCE MODEL

@dataclass
class PatchState:
    last: int = 0
    count: int = 0
    held: int = 0


@dataclass
class Job:
    patch: int
    round_number: int
    slot: int
    held: int
    drain: bool
    result: WindowResult


COUNTER_NAMES = [name for tile in range(TILES)
                 for name in ("TILE%d_RESULTS" % tile, "TILE%d_LOCAL" % tile, "TILE%d_FLOOD" % tile,
                              "TILE%d_UNPAIRED" % tile, "TILE%d_TIMEOUTS" % tile)] + ["DROPS", "REPEATS", "GAPS"]


@dataclass
class Predecoder:
    enables: list = field(default_factory=lambda: [False] * PATCHES)
    patches: list = field(default_factory=lambda: [PatchState() for _ in range(PATCHES)])
    memory: list = field(default_factory=lambda: [[0] * (SLOTS * ENTRIES) for _ in range(TILES)])
    results: dict = field(default_factory=lambda: {patch: [] for patch in range(PATCHES)})
    jobs: list = field(default_factory=list)
    counters: dict = field(default_factory=lambda: dict.fromkeys(COUNTER_NAMES, 0))

    # APB
    def write_enables(self, mask):
        for patch in range(PATCHES):
            enable = bool((mask >> patch) & 1)
            was = self.enables[patch]
            self.enables[patch] = enable
            if was and not enable and self.patches[patch].held:
                self.drain(patch)

    def write_enable_register(self, index, value):
        mask = self.enable_mask() & ~(0xFFFFFFFF << (32 * index))
        self.write_enables(mask | (value & 0xFFFFFFFF) << (32 * index))

    def enable_mask(self):
        return sum(int(enable) << patch for patch, enable in enumerate(self.enables))

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def start_bist(self):
        for patch in range(PATCHES):
            if self.patches[patch].held:
                self.drain(patch)
        # March C- ends on a read of zeros, so every word is left at zero
        self.memory = [[0] * (SLOTS * ENTRIES) for _ in range(TILES)]

    def reset(self):
        self.enables = [False] * PATCHES
        self.patches = [PatchState() for _ in range(PATCHES)]
        self.clear_counters()

    # INGRESS
    def ingress(self, word):
        patch = word_patch(word)
        round_number = word_round(word)
        state = self.patches[patch]
        if not self.enables[patch]:
            self.count("DROPS", 1)
            return "drop"
        ahead = (round_number - state.last) % 256
        if state.held and (ahead == 0 or ahead >= 128):
            self.count("REPEATS", 1)
            return "repeat"
        if state.held and ahead >= 2:
            self.count("GAPS", 1)
            self.accept(patch, word, drain=False)
            return "gap"
        self.accept(patch, word, drain=False)
        return "accept"

    def drain(self, patch):
        for _ in range(DEPTH - 1):
            state = self.patches[patch]
            self.accept(patch, make_word(0, 0, patch, state.last + 1), drain=True)
        self.patches[patch] = PatchState()

    def accept(self, patch, word, drain):
        state = self.patches[patch]
        slot = state.count % SLOTS
        self.memory[tile_of(patch)][slot_address(patch, slot)] = word
        state.last = word_round(word)
        state.count = (state.count + 1) % SLOTS
        state.held = min(state.held + 1, DEPTH)
        self.run_job(patch, state.last, slot, state.held, drain)

    # TILE
    def run_job(self, patch, round_number, slot, held, drain):
        memory = self.memory[tile_of(patch)]
        layer_slots = [(slot - (DEPTH - 1) + layer) % SLOTS for layer in range(DEPTH)]
        words = [memory[slot_address(patch, layer_slot)] for layer_slot in layer_slots]
        result = decode_window(words, patch, round_number, held)
        for layer, word in result.writes:
            memory[slot_address(patch, layer_slots[layer])] = word
        self.results[patch].append(result.beats)
        self.jobs.append(Job(patch, round_number, slot, held, drain, result))

        tile = tile_of(patch)
        self.count("TILE%d_RESULTS" % tile, 1)
        self.count("TILE%d_LOCAL" % tile, result.counts.local)
        self.count("TILE%d_FLOOD" % tile, result.counts.flood)
        self.count("TILE%d_UNPAIRED" % tile, result.counts.unpaired)
        self.count("TILE%d_TIMEOUTS" % tile, result.counts.timeout)

    def count(self, name, amount):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def counter_values(self):
        return [self.counters[name] for name in COUNTER_NAMES]
