DISTANCE = 11
QUBITS = DISTANCE * DISTANCE
STABILIZERS = DISTANCE * DISTANCE - 1
NODES = STABILIZERS // 2

NW, NE, SW, SE = 1, 2, 3, 4
DIRECTIONS = (NW, NE, SW, SE)
DIRECTION_NAMES = {NW: "NW", NE: "NE", SW: "SW", SE: "SE"}
OPPOSITE = {NW: SE, NE: SW, SW: NE, SE: NW}

# neighbour plaquette and crossed data qubit, as offsets from (i, j)
NEIGHBOUR_OFFSET = {NW: (-1, -1), NE: (-1, 1), SW: (1, -1), SE: (1, 1)}
QUBIT_OFFSET = {NW: (-1, -1), NE: (-1, 0), SW: (0, -1), SE: (0, 0)}

# edge kinds in the neighbour table
NO_EDGE = -1
BOUNDARY = -2


def qubit_index(row, column):
    return DISTANCE * row + column


def qubit_exists(row, column):
    return 0 <= row < DISTANCE and 0 <= column < DISTANCE


def plaquette_type(i, j):
    return "X" if (i + j) % 2 == 0 else "Z"


def plaquette_in_use(i, j):
    if 1 <= i <= DISTANCE - 1 and 1 <= j <= DISTANCE - 1:
        return True
    kind = plaquette_type(i, j)
    if i in (0, DISTANCE) and 1 <= j <= DISTANCE - 1:
        return kind == "X"
    if j in (0, DISTANCE) and 1 <= i <= DISTANCE - 1:
        return kind == "Z"
    return False


# STABILIZER TABLES
PLAQUETTES = [(i, j) for i in range(DISTANCE + 1) for j in range(DISTANCE + 1) if plaquette_in_use(i, j)]
STABILIZER_AT = {position: s for s, position in enumerate(PLAQUETTES)}
TYPE = [plaquette_type(i, j) for i, j in PLAQUETTES]

NODE = [0] * STABILIZERS
STABILIZER_OF_NODE = {"X": [None] * (NODES + 1), "Z": [None] * (NODES + 1)}
for kind in ("X", "Z"):
    number = 0
    for s in range(STABILIZERS):
        if TYPE[s] == kind:
            number += 1
            NODE[s] = number
            STABILIZER_OF_NODE[kind][number] = s

# EDGE TABLES
# NEIGHBOUR[s][d] is a stabilizer index, BOUNDARY or NO_EDGE; QUBIT[s][d] is the crossed data qubit or None
NEIGHBOUR = [[NO_EDGE] * 5 for _ in range(STABILIZERS)]
QUBIT = [[None] * 5 for _ in range(STABILIZERS)]
for s, (i, j) in enumerate(PLAQUETTES):
    for d in DIRECTIONS:
        row, column = i + QUBIT_OFFSET[d][0], j + QUBIT_OFFSET[d][1]
        if not qubit_exists(row, column):
            continue
        QUBIT[s][d] = qubit_index(row, column)
        neighbour = (i + NEIGHBOUR_OFFSET[d][0], j + NEIGHBOUR_OFFSET[d][1])
        NEIGHBOUR[s][d] = STABILIZER_AT.get(neighbour, BOUNDARY)

BOUNDARY_DIRECTIONS = [[d for d in DIRECTIONS if NEIGHBOUR[s][d] == BOUNDARY] for s in range(STABILIZERS)]
SPACE_NEIGHBOURS = [[(d, NEIGHBOUR[s][d]) for d in DIRECTIONS if NEIGHBOUR[s][d] >= 0] for s in range(STABILIZERS)]
EDGES = [[(d, NEIGHBOUR[s][d], QUBIT[s][d]) for d in DIRECTIONS if NEIGHBOUR[s][d] != NO_EDGE] for s in range(STABILIZERS)]

# qubits touched by each stabilizer
SUPPORT = [sorted({q for q in QUBIT[s][1:] if q is not None}) for s in range(STABILIZERS)]
X_STABILIZERS = [s for s in range(STABILIZERS) if TYPE[s] == "X"]
Z_STABILIZERS = [s for s in range(STABILIZERS) if TYPE[s] == "Z"]


def stabilizer_index(i, j):
    return STABILIZER_AT[(i, j)]


def edge_ends(kind):
    """Map every data qubit to the two ends of its edge in one graph (BOUNDARY for the boundary)."""
    ends = {}
    for s in range(STABILIZERS):
        if TYPE[s] != kind:
            continue
        for d, neighbour, q in EDGES[s]:
            ends.setdefault(q, set()).add(s)
            if neighbour == BOUNDARY:
                ends[q].add(BOUNDARY)
    return ends


def syndrome(x_errors, z_errors):
    """Stabilizer outcomes as an integer, bit s, for error masks with bit q per data qubit."""
    result = 0
    for s in range(STABILIZERS):
        errors = z_errors if TYPE[s] == "X" else x_errors
        parity = 0
        for q in SUPPORT[s]:
            parity ^= (errors >> q) & 1
        result |= parity << s
    return result


def check():
    """Raise AssertionError on any inconsistency of the tables."""
    assert len(PLAQUETTES) == STABILIZERS
    assert TYPE.count("X") == NODES and TYPE.count("Z") == NODES
    assert PLAQUETTES[0:5] == [(0, 2), (0, 4), (0, 6), (0, 8), (0, 10)]
    assert [i for i, _ in PLAQUETTES[5:16]] == [1] * 11
    assert [i for i, _ in PLAQUETTES[115:120]] == [DISTANCE] * 5
    for kind in ("X", "Z"):
        numbers = [NODE[s] for s in range(STABILIZERS) if TYPE[s] == kind]
        assert numbers == list(range(1, NODES + 1))

    for s in range(STABILIZERS):
        for d, neighbour, q in EDGES[s]:
            if neighbour == BOUNDARY:
                continue
            assert TYPE[neighbour] == TYPE[s]
            assert NEIGHBOUR[neighbour][OPPOSITE[d]] == s
            assert QUBIT[neighbour][OPPOSITE[d]] == q
        weight = len(SUPPORT[s])
        i, j = PLAQUETTES[s]
        interior = 1 <= i <= DISTANCE - 1 and 1 <= j <= DISTANCE - 1
        assert weight == (4 if interior else 2)

    for kind, sides in (("X", "west and east"), ("Z", "north and south")):
        ends = edge_ends(kind)
        assert sorted(ends) == list(range(QUBITS)), kind
        boundary = [q for q, pair in ends.items() if BOUNDARY in pair]
        assert len(boundary) == 2 * DISTANCE, (kind, len(boundary))
        for q, pair in ends.items():
            assert len(pair) == 2, (kind, q, pair)
        for q in boundary:
            row, column = divmod(q, DISTANCE)
            if kind == "X":
                assert column in (0, DISTANCE - 1), (kind, q)
            else:
                assert row in (0, DISTANCE - 1), (kind, q)

    for s in range(STABILIZERS):
        i, j = PLAQUETTES[s]
        corner = (i, j) in ((1, 1), (1, DISTANCE - 1), (DISTANCE - 1, 1), (DISTANCE - 1, DISTANCE - 1))
        if corner:
            assert len(BOUNDARY_DIRECTIONS[s]) == 2, (s, i, j)
    return True


if __name__ == "__main__":
    check()
    print("lattice consistent: %d X and %d Z stabilizers, %d boundary edges a graph"
          % (len(X_STABILIZERS), len(Z_STABILIZERS), 2 * DISTANCE))
