Run 3: flood and peel in the newest layer only
==============================================

Run 1 left the tile at 50,097 cells, twice the plan, and almost all of it in the flood and peel logic of 360 cells.
Every older layer had already been flooded and peeled when it was the newest, and a second pass can change nothing (see the specification, section Decoding a window), so the older layers were reduced to their parity and the local rules (``st_local_cell``).
The change was compared with the reference model on 17,000 jobs of random sequences at each depth, with nothing masked, and the model's own test floods and peels every older layer of a dense workload again to show that nothing moves.

Both levels were then synthesized, and the tile taken through floorplan, grid, scan, placement, clock tree, routing and its views, and the top through placement on the tile's routed views, all from commit 85aff86.

============================ ===================== ===================== =====================
figure                       tile, run 1 (D = 3)   tile, this run        top, this run
============================ ===================== ===================== =====================
cells at synthesis           50,097                23,178                32,665
flops                        6,191                 3,472                 8,182
cell area                    6,455 um2             3,105 um2             (tiles as blocks)
outline                      97.12 x 116.64 um     67.58 x 81.27 um      282.42 x 390.42 um
setup slack after placement  +14.4 ps              +41.1 ps              +71.0 ps
clock tree latency, SS       none                  163.6 to 186.0 ps     none yet
skew in the tile             none                  22.4 ps (builder)     none yet
global route overflow        not run               3 tracks on 3 edges   not run
detailed route violations    not run               0                     not run
final slack SS, setup/hold   not run               +21.0 / +38.5 ps      not run
final slack FF, setup/hold   not run               +255.9 / +11.2 ps     not run
SLVT share                   3.9%                  6.0%                  4.3%
============================ ===================== ===================== =====================

The figures after the clock tree are the flow's own, with its estimate of the parasitics, and not sign-off's.
At D = 4 the same change gives 25,717 cells, so D = 3 remains the depth nearer the estimate of 24,000.

The tile is now within 4% of the planned 70 x 85 um, and the top within 13% of the planned 250 x 360 um, which brings the farthest tile clock pin back to about 560 um of wire from the corner.
