Run 1: first synthesis of the tile at D = 4 and D = 3
======================================================

The whole tile was synthesized at the slow corner (SS, 0.63 V, 100 C) with the project's synthesis script: scan-ready flops, inferred clock gates on ICGx1, registers kept and the same register polarity as the RTL.
The RTL was the first complete tile, checked against the reference model on 2,300 random windows at D = 4 and 1,100 at D = 3 in a scratch harness.

======================================= ============ ============
figure                                  D = 4        D = 3
======================================= ============ ============
cells                                   66,746       50,097
logic cells (buffers and ties aside)    66,646       50,046
inverters among them                    12,627       9,787
flops                                   7,753        6,191
clock gates                             1,517        1,201
flops behind a gate                     99.6%        99.6%
cell area                               8,505 um2    6,455 um2
slack at 1.0 ns, layout estimate        +15 ps       0 ps
SLVT / LVT share                        13.7 / 18.9% 10.6 / 14.9%
======================================= ============ ============

The plan estimated 24,000 cells a tile.
Both depths are far above it, so we set D = 3, the depth nearest to the estimate within the 3 to 4 that the memory allows.
The limit of 72,000 logic cells at synthesis (1.5 times the planned 48,000) would have left D = 4 only 7% of margin.

Cause
-----

Each of the ``120 D`` cells costs about 100 cells.
The flood step takes the minimum of four 6-bit labels and compares it with the cell's own label in one clock, and the three peel levels are unrolled as three stages of neighbour logic.
The kit's scan-ready flops have only a QN output, which gives one inverter for every flop or so.
The clock gates are ICGx1 on groups of at most six flops.

Critical path at D = 4: one flood step, from a label flop through the pair compare, the north or south choice, the second compare and the compare with the own label, into the cell's clock-gate enable (810 ps arrival against 825 ps required).
The peel's three-stage parity chain and the per-layer popcount follow.

Not checked here
----------------

The slack is the synthesis estimate of the layout, which spends spare time on area, so it is not a margin.
The counts at the top level were not part of this run.
