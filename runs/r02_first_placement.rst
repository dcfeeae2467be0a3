Run 2: first placement of the tile and the top at D = 3
========================================================

Both levels were synthesized from the RTL at D = 3 and taken through floorplan, grid, scan swap and stitch, and timing-driven placement with design and timing repair, at the slow corner with ideal clocks, 30 ps of setup uncertainty and 5% derates on cells and nets.
The top was synthesized and placed on the placed tile's abstract and slow timing view.

============================ ========================== ==========================
figure                       pdec_tile                  pdec_top
============================ ========================== ==========================
cells at synthesis           50,097                     32,524 (tiles as blocks)
flops                        6,191                      8,182
outline                      97.12 x 116.64 um          341.50 x 531.90 um
utilization after placement  65.9% (57.9% at start)     63% of the core (cells 6,624 um2 with tiles and SRAMs)
channel between tiles        (none)                     8.74 um
scan chains                  2 of 3,095 and 3,096       stitched by location
worst setup slack at SS      +14.4 ps                   +23.1 ps
TNS                          0                          0
SLVT share of cells          3.9%                       not counted
============================ ========================== ==========================

The worst tile path runs from a cell's parity flop through the per-layer popcount of the commit unit (906.5 ps arrival against 920.9 ps required), and the next from a label flop into a row's movement flag.
Repair swapped the threshold voltage of 16,380 cells and resized 3,374, and left SLVT at 3.9%.
At the top the worst register paths are in the scheduler's per-patch lookup and in the counters.

Not checked here
----------------

Clocks are ideal, so insertion delay, skew and hold are not judged by this run.
The top's cell count (32,524) is over the plan's 14,000 and over its planned size of 28,000, though under the 42,000 that synthesis may hold.
It comes from about 8,000 flops of per-patch state, counters, write buffers and result paths, each costing about two cells with the kit's QN-only flops.
