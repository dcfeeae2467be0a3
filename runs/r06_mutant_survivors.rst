Run 6: mutant survivors and the local-rule case
===============================================

Sign-off's mutants passed their bars at both levels (commit e01c67d), but every survivor needs a better test or a reason why none can exist.

Tile draw
---------

.. code-block:: text

   survivor 8 (all): rtl/tile/st_local_cell.sv:38: 'seen_one & around[i]' stuck at 0 in 'seen_two | (seen_one & around[i])', layer 0, stabilizer 58
   survivor 21 (all): rtl/tile/st_local_cell.sv:39: 'seen_one | around[i]' inverted, layer 0, stabilizer 35
   survivor 27 (all): rtl/tile/st_local_cell.sv:39: around[5] inverted in 'seen_one | around[i]', layer 0, stabilizer 86
   survivor 106 (control): rtl/tile/window_loader.sv:95: u_loader.capture stuck at 1 as the condition of 'word <= mem_rdata;'

The traffic cases seldom bring crowded residual defects into the older layers, since most defects are paired while their round is newest.
The new case ``local`` (11 rounds of all 128 patches, no erasures) places lone defects, pairs, lines and L shapes of three, stars, 2x2 clusters, time chains over three rounds and patterns across round gaps at every stabilizer of every layer, and the model's test asserts that each cell position sees each way.
The run ``+test=local`` checks every result and counter against the model.
Each of survivors 8, 21 and 27, applied by hand to a scratch copy of the RTL in one tile only, fails ``+test=local`` at its first mismatching result (patches 72, 72 and 96), while all ten earlier runs pass on them.
A sweep of 7,596 local-rule mutants against the model at every layer and stabilizer leaves 131, all equivalent in the newest layer; this sweep rests on the model, not on the RTL.

Survivor 106 can change no output: the port register that loads every clock holds, in each load clock, the same read word as the one that loads only then, nothing else reads it, and it has no reset and drives no port.
It only costs power, and no test can see it.

Top draw
--------

.. code-block:: text

   survivor 2 (all): rtl/tile/st_local_cell.sv:46: single stuck at 0 in 'time_single & time_edge', tile 5, layer 0 to layer 1
   survivor 13 (all): rtl/top/tile_clock_gate.sv:15: tile_rst_n[0] inverted in '!tile_rst_n', slice[7].clock.reset_tail
   survivor 25 (all): rtl/tile/st_cell.sv:151: child[0] stuck at 0 in '~child', tile 4, stabilizer 52, ready_2
   survivor 30 (all): rtl/tile/st_cell.sv:179: around[3] stuck at 1 in 'seen_one & around[i]', tile 7, stabilizer 59
   survivor 93 (control): rtl/top/patch_scheduler.sv:298: constant inverted in 'inflight[tile] <= 1'b0;'

Survivors 13 and 93 only keep a tile's clock gate open longer (``reset_tail`` and ``inflight`` feed nothing but the gate's enable), so they change power and no port.
Survivors 2, 25 and 30 were applied by hand to a scratch copy of the RTL, each in the one cell instance that the report names, and the eleven runs were built and run under Verilator with the sign-off bench's options.
Survivors 2 and 30 fail ``+test=local`` as it stood, since the draw of the top was taken before the case existed.
Survivor 2 leaves the layer 1 end of a time pair at stabilizer 10 in place, and survivor 30 counts stabilizer 59 of the newest layer as crowded whenever its north-west, north-east or south-west neighbour holds a defect.

.. code-block:: text

   survivor 2:  BENCH FAIL case local, result 8 of patch 53: unpaired defects is ...0805400, the model says ...0805000
   survivor 30: BENCH FAIL case local, result 3 of patch 55: X-correction mask is ...0000000, the model says ...0400000

Survivor 25 passed every run.
It needs a newest-layer cell whose last child is its north-west neighbour and finishes in the third level of a peel clock, with parity 1 at both ends.
The dense traffic of ``half`` and ``full`` meets 6,266 of the 12,576 such combinations of tile, cell, child direction and stage, but not this one, and the local case had no erasures.
We therefore added erased trees to ``local``, in 11 rounds after the local-rule patterns, so that the patterns see them as empty rounds.

Each tree is an erased path in the newest layer with a defect at its leaf and one at a chosen cell.
The leaf's parity reaches the cell through its child in one direction at a chosen level and cancels there, and the path goes on beyond the cell to a root (the boundary, or the lowest label on the path).
If the cell becomes done together with its last child, it passes its own defect on and marks its parent edge, where the specification marks nothing beyond the cell.
There is one tree for every cell, child direction and level 1 to 4, 1,572 in all.
Four cells next to the corners, (1, 9), (2, 1), (9, 10) and (10, 2), have one child whose only other edge is a boundary edge, and that child can finish at level 1 only.
Levels 2, 3 and 4 are the second, third and first stage of a peel clock.
Trees that touch no common cell in either graph (an erasure cuts both) share a layer.
That packs them into 174 layers, one for each patch and round of a tile, and every tile gets the same layers.
For survivor 25 (stabilizer 52, north-west child) the level 3 tree runs from plaquette (6, 2) through (5, 1) and (4, 2) to (5, 3) and on to the root (3, 3).

The model's test now also checks that every newest-layer cell of every tile meets a last child in each direction that finishes in each stage, with parity 1 at both ends.
With the trees left out it reports that all 960 cells miss a stage, and with only the level 3 tree of stabilizer 52 left out it reports the eight cells at stabilizer 52.
The first eleven rounds of ``local`` and the other cases are unchanged.

.. code-block:: text

   survivor 25: BENCH FAIL case local, result 13 of patch 60: Z-correction mask is ...0e0900001e300, the model says ...060800001e300

The first failure is the level 4 tree, in which the cell also acts too early.
A copy of the case with only the level 3 trees also fails at patch 108 (tile 4), and passes on the unchanged RTL.

=========== ======================== ========================
survivor    ``+test=local`` before   ``+test=local`` after
=========== ======================== ========================
2           fails, patch 53          fails, patch 53
25          passes                   fails, patch 60
30          fails, patch 55          fails, patch 55
=========== ======================== ========================

The other ten runs pass on all three mutants.

======================= ========== ==========
``local``               before     after
======================= ========== ==========
rounds                  11         22
beats                   1,408      2,816
results                 1,664      3,072
``+test=local``         0.48 s     0.99 s
all eleven runs         2.67 s     3.17 s
======================= ========== ==========

The sign-off bench on a copy with the new case passes all eleven runs in 3.07 s of simulation.
The mutant check itself was not run again, so the survivors are answered only by these hand-applied copies.
The trees only cover a cell with a single last child, and a cell whose two children finish in the same level is not among them.
