Goanna-PDEC specification
=========================

Goanna-PDEC is the surface-code predecoder of the erasure-qubit controller.
It serves 128 logical qubits, each a distance-11 rotated surface-code patch with 120 stabilizers and 121 data qubits, measured once per microsecond.
Every round of every patch arrives as one 256-bit beat on an AXI4-Stream.
The block keeps the last four rounds of each patch in SRAM, loads them into a space-time array, pairs the defects that it can resolve on its own or across heralded erasures, and sends a correction and the leftover defects to the global decoder on a 128-bit AXI4-Stream.
An APB3 port on its own clock holds the patch enables, the event counters and the memory BIST.

The block is eight identical hardened tiles (``pdec_tile``) and a top level (``pdec_top``) that holds the ingress, the eight SRAMs, the scheduler, the egress merge, the APB registers and the BIST.
It runs at 1.0 GHz in ASAP7.
This document is the plan of record.
It describes release 1.0, and releases 1.1 and 1.2 where they differ (see Release 1.1 and Release 1.2).
The ports, registers and the outcome of every conflict are specified in the interface specification, and the review findings are kept in the design review.

Lattice
-------

We place the 121 data qubits of a patch on an 11 x 11 grid, row ``r`` and column ``c`` from 0 to 10, and number them ``q = 11*r + c``.
Stabilizers sit on plaquettes ``(i, j)`` with ``i`` and ``j`` from 0 to 11.
Plaquette ``(i, j)`` touches the data qubits ``(i-1, j-1)``, ``(i-1, j)``, ``(i, j-1)`` and ``(i, j)`` that exist.
Its type is X where ``i + j`` is even and Z where it is odd.
The patch uses these plaquettes:

* every plaquette with ``1 <= i <= 10`` and ``1 <= j <= 10`` (100 of weight four),
* X plaquettes on the north and south rows (``i = 0`` or ``i = 11``, ``1 <= j <= 10``, five each),
* Z plaquettes on the west and east columns (``j = 0`` or ``j = 11``, ``1 <= i <= 10``, five each).

That gives 60 X and 60 Z stabilizers.
The stabilizer index ``s`` (0 to 119) numbers the plaquettes in use in row-major order of ``(i, j)``.
Row 0 holds ``s`` 0 to 4, row 1 holds 5 to 15, and row 11 holds 115 to 119.

Each type forms its own graph.
Two plaquettes of one type that share a data qubit are diagonal neighbours, so a plaquette has four edge directions, named after the data qubit that each crosses:

======== ============ ===============
code     data qubit   neighbour
======== ============ ===============
1 (NW)   (i-1, j-1)   (i-1, j-1)
2 (NE)   (i-1, j)     (i-1, j+1)
3 (SW)   (i, j-1)     (i+1, j-1)
4 (SE)   (i, j)       (i+1, j+1)
======== ============ ===============

Where the data qubit exists and the neighbour plaquette is not in use, the edge is a boundary edge.
Where the data qubit does not exist, there is no edge.
In each graph every data qubit is exactly one edge, so the X graph and the Z graph each have 121 edges.
The X graph has its 22 boundary edges on the west and east columns of data qubits, and the Z graph on the north and south rows.
The plaquettes of the other type next to a boundary (weight four in row 1 or 10, or in column 1 or 10) have two boundary edges, and the four weight-two plaquettes at the ends of a boundary have one.

A marked edge in the Z graph means an X error on its data qubit, and a marked edge in the X graph a Z error.

Ingress and SRAM word
---------------------

One beat carries one round of one patch, and the SRAM word is the beat itself:

========== =========================================================
bits       field
========== =========================================================
119:0      detection events, bit ``s`` for stabilizer ``s``
240:120    erasure flags, bit ``120 + q`` for data qubit ``q``
247:241    patch number
255:248    round number, modulo 256
========== =========================================================

Patch ``p`` belongs to tile ``p mod 8`` and is entry ``e = p / 8`` (0 to 15) of that tile.
An erasure flag makes the data qubit's edge zero-weight in both graphs of that round.

Each patch has a count of accepted rounds since it was enabled.
The ``k``-th accepted beat of a patch (``k`` from 0) is written to SRAM address ``4*e + (k mod 4)``, its slot.
Addressing by the count, and not by the round number, means that a gap in the round numbers needs no extra work, and the window always holds the last accepted rounds.

The window
----------

A job processes one patch after one accepted beat.
Its window is the newest ``D`` accepted rounds, layer 0 the oldest and layer ``D-1`` the newest.
We build ``D = 3`` (see Cell count and window depth), so the window has layers 0, 1 and 2.
The job carries the patch number, the newest round number, the slot of the newest round (``job_slot``) and the number of rounds held (``job_held``, 1 to ``D``).
Layer ``L`` is read from slot ``(job_slot - (D-1) + L) mod 4``.
The SRAM keeps four slots a patch at any ``D`` up to 4, so the slot that a new beat overwrites has always left the window.

Layer ``L`` is valid when it is among the ``job_held`` newest layers and its stored patch number equals the job's.
A held layer whose patch number differs is stale.
It is treated as empty, and status bit 6 of the result is set.
An invalid layer holds no defects and no erasures.
A patch that holds no rounds (new, or just drained) accepts any round number and counts no gap.

A time edge joins stabilizer ``s`` of layer ``L`` and of layer ``L+1`` when both layers are valid and the stored round of layer ``L+1`` is the stored round of layer ``L`` plus one, modulo 256.
A gap in the round numbers therefore cuts the time edges across it.

Decoding a window
-----------------

Decoding has four steps: flood, peel, local rules and commit.
The flood and the peel come first, so that a zero-weight path through erasures is always preferred over a local pair of weight one.
They run on both graphs of the newest layer, and the local rules then run on both graphs of every layer and see only the defects that the erasures left.

The older layers are not flooded or peeled again.
Every layer was the newest one in an earlier job, where it was peeled, and its forest follows from its erasures alone, which never change.
Which cells finish in each peel level also follows from the forest alone.
After a peel every finished cell that has a parent holds parity 0, an unfinished cell stays unfinished, and the local rules only clear parity, so a second flood and peel would leave the layer's parity exactly as it is and mark nothing, whether or not the flood timed out.
A flood that timed out is therefore flagged once, in the job in which its layer was the newest, and its leftover defects leave in beat 3 later without a flag.
The erasure flags of layer 0 have no reader, so they are not stored, while those of the other older layers are kept for their write-back, since the SRAM has no write mask.
The model's tests check this on dense traffic.

Each cell keeps a defect parity ``p``, loaded with the detection event of its stabilizer in its layer.

Flood
~~~~~

The flood builds a spanning forest of the erased edges in each graph of each layer.
Each cell holds a label and a parent direction.
The label starts as the cell's own number in its graph, 1 to 60 in row-major order of the plaquettes of that type, and the parent starts as none.
The boundary acts as a neighbour with the label 0.

In each flood step every cell takes, at the same time, the smallest label offered across its erased edges.
An erased edge to a neighbour offers that neighbour's label, and an erased boundary edge offers 0.
Where several edges offer the same smallest label, the lowest direction code wins.
The cell adopts the offer only if it is smaller than its own label, and its parent then becomes that direction.

The flood stops after the first step in which no label changes, or after 24 steps.
The quiet step counts among the 24.
If step 24 still changed a label, the flood of the newest layer has timed out, status bit 0 is set, and the job goes on with the forest as it stands.
A path of 23 hops from its root therefore finishes, and one of 24 times out.

Labels only fall, and a cell only adopts a label that its parent held in the step before, so the parent pointers never form a loop, whether or not the flood finished.
Each tree has one root, which is either a cell that kept its own label or the boundary.
In a component of erased edges that touches the boundary, every cell within 24 hops ends in a tree rooted at the boundary, since 0 beats every other label.

Peel
~~~~

The peel passes defect parity toward the root of each tree and marks the edges over which odd parity passes.
It works in levels.
A child of a cell is a neighbour whose parent direction points at it.
In each level, every cell that is not yet done and has no child that is not done becomes done.
If it has a parent and its parity is 1, it marks the edge to its parent, clears its own parity and toggles the parent's parity.
A parent across the boundary takes no parity.
All cells that become done in one level act on the state at the start of that level, and two children that pass parity to one parent in the same level combine by XOR.
A cell in no tree (no parent and no child) is done at level 1.

The peel runs three levels per clock, at most 24 levels.
A forest from a finished flood is at most 23 hops deep, so its peel always ends.
If a cell is still not done after level 24, status bit 1 is set.

A tree rooted at the boundary ends with no parity left.
A tree with its own root leaves parity 1 at the root exactly when it held an odd number of defects.

Local rules
~~~~~~~~~~~

After the peel, the local rules pair defects that are one step apart, in one clock, by a rule that never gives a defect two partners.
Each cell counts its neighbours with parity 1 among its space neighbours (all four directions where a neighbour cell exists, erased or not) and its time neighbours (where the time edge exists).
A cell with parity 1 and a count of exactly one is single.

* Space pair: two single cells that are space neighbours pair, and the data qubit between them is marked in that graph.
* Time pair: two single cells that are time neighbours pair, and nothing is marked, since the error was in a measurement.
* Boundary pair: a cell with parity 1, a count of zero and a boundary edge (erased or not) pairs with the boundary, and marks its boundary edge of lowest direction code. The rule is not applied in the newest layer, since a lone defect in the newest round may still pair in time with the next round.

A paired cell's parity is cleared.
What is left is the residual.

Commit
~~~~~~

Marks combine by XOR, over the peel, the local rules and all layers.
The X-correction mask is the XOR of the marks of the Z graph, and the Z-correction mask that of the X graph.
Since every mark toggles the parity at both ends of its edge (a time pair counts as a mark on its time edge, and a boundary end takes no parity), the residual always equals the detection events XOR the boundary of the marked edges, whatever the flood did.
Corrections and residual defects therefore account for every defect.

Layers 1 to ``D-1`` that are valid are written back to their slots, with the residual defects in place of the detection events and every other field unchanged.
Layer 0 leaves the window, and its residual defects are sent as unpaired.
A defect therefore waits at most ``D`` accepted rounds for a partner before the global decoder gets it.

Result
~~~~~~

A result is three beats of 128 bits on the tile's ``res_`` stream, and then on ``m_axis_``:

====== ================================ ==========================================
beat   bits 120:0 (119:0 in beat 3)     upper bits
====== ================================ ==========================================
1      X-correction mask, bit ``q``     127:121 patch number
2      Z-correction mask, bit ``q``     127:121 status flags
3      unpaired defects, bit ``s``      127:120 round number of layer 0; TLAST = 1
====== ================================ ==========================================

Bit 120 of beat 3 is the low bit of the round number.
The round number of layer 0 is its stored round where it is valid, and otherwise the job's round minus ``D-1``, modulo 256.

Status flags:

===== =====================================================
bit   meaning
===== =====================================================
0     flood of the newest layer timed out (a label changed in step 24)
1     peel of the newest layer unfinished after 24 levels
5:2   valid layers, bit ``2 + L`` for layer ``L`` (bit 5 is 0 at ``D = 3``)
6     a held layer was stale
===== =====================================================

Job counts
~~~~~~~~~~

With each job the tile reports four counts on ``stat_``, one clock wide with ``stat_valid``.
``stat_flood`` is the number of defects in the valid layers as loaded minus the number after the peel.
``stat_local`` is the number after the peel minus the residual.
``stat_unpaired`` is the number of unpaired defects sent in beat 3.
``stat_timeout`` is status bit 0 OR bit 1.

The reference model
~~~~~~~~~~~~~~~~~~~

``model/pdec_model.py`` implements this section bit for bit, and is the bench's reference for every result and count.
The tests beside it check the accounting rule on random windows, and the cases of the design review.

Tile
----

The tile holds ``tile_ctrl``, ``window_loader``, ``st_array`` (120 ``st_cell`` for the newest layer and ``D-1`` x 120 ``st_local_cell`` for the older ones), ``commit_unit`` and ``result_buffer``.
A ``st_cell`` holds one stabilizer of the newest layer: its parity, label (only the bits that its own number needs, since labels only fall), a one-hot parent over the directions that have an edge, a ready flag (every child done, which is done one level ahead) and a marked flag (parity passed over the parent edge).
Pairing by the local rules exists only within their clock, and the masks are written straight into the result buffer.
A ``st_local_cell`` holds one stabilizer of an older layer: its parity and its part in the local rules.
The erasure flags and stored round numbers of each layer are kept in the array beside the cells.

Job sequence and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job is accepted when ``job_valid`` and ``job_ready`` are both high at a clock edge.
The tile raises ``job_ready`` only when it is idle and its result buffer has room for a whole result.

========================================== ========== ==================================================
phase                                      cycles     notes
========================================== ========== ==================================================
accept, first read issued                  1
load (D reads, SRAM latency, port flop)    D + 2      one layer a clock into the array
flood                                      up to 24   stops early when no label moves
peel                                       up to 8    three levels a clock
local rules                                1          masks written to the result buffer
commit                                     1          other result fields
write-back                                 D - 1      layers 1 to D-1
total                                      2D + 36    42 at D = 3 and 44 at D = 4, of the 48 allowed
========================================== ========== ==================================================

The tile drives ``mem_req``, ``mem_we``, ``mem_addr`` and ``mem_wdata`` from flops.
The top passes them to the SRAM pins through its arbiter without a flop, and returns ``rd_out`` to ``mem_rdata`` without a flop, so read data is captured in the tile's port register one clock after the SRAM edge.
The tile's requests are always granted.
A write-back slot whose layer is not valid issues no write.
``job_done`` is a one-clock pulse in the last write-back cycle, and the top releases the patch's ingress hold on it.
``stat_valid`` rises with ``job_done``.

The job fields are registered at the accepting edge.
Counting the first clock after the accepting edge as clock 0, layer ``L``'s read is on the SRAM pins in clock ``L+1`` and enters the array at the end of clock ``L+3``.
The flood takes the first quiet step plus one clocks, at most 24, since movement is kept in one flag per plaquette row and read in the next clock.
The peel ends with the clock after whose three levels every cell is done, so it takes ``ceil(levels/3)`` clocks, at most 8.
The result buffer holds two whole results besides the beat in the ``res_`` output register, and a result gives up its place when its last beat is loaded into that register.
``job_ready`` is a flop that sees the room of the clock before, and with room it rises in the last write-back clock, together with ``job_done``, which gives ``2D + 36`` clocks from job to job.
If a place frees only at the edge that starts that clock, ``job_ready`` rises one clock after ``job_done`` and the job takes ``2D + 37`` clocks to the next.
The counts are loaded at the end of the first write-back clock, and ``stat_valid`` is the same flop as ``job_done``.
``rst_n`` is registered once in the tile, so the tile's reset acts and releases one clock late.
``mem_we`` is raised only with ``mem_req``.
``mem_addr`` and ``mem_wdata`` hold their last value between accesses, except in a write-back clock whose layer is not valid, where they take that layer's slot and word with ``mem_req`` low.
A ``job_held`` of 0 makes every layer invalid.

Cell count and window depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window depth is a parameter of the tile (``WINDOW_DEPTH`` in the tile package), and the architecture accepts 3 to 5.
The plan was ``D = 4`` at about 24,000 cells a tile.
The first synthesis of the whole tile at the slow corner, with scan-ready flops, inferred clock gates and registers kept, flooded and peeled every layer and came far above that (run 1).
Flooding and peeling only the newest layer (see Decoding a window) changes no result, and brought the counts to these:

===== ======================== ======== ======= ============ =========== =============
D     flood in                 cells    flops   clock gates  cell area   flops gated
===== ======================== ======== ======= ============ =========== =============
4     every layer              66,746   7,753   1,517        8,505 um2   99.6%
3     every layer              50,097   6,191   1,201        6,455 um2   99.6%
4     newest layer             25,717   3,735   681          3,441 um2   99.3%
3     newest layer             23,178   3,472   637          3,105 um2   99.3%
===== ======================== ======== ======= ============ =========== =============

``D = 5`` would need a deeper memory, so the choice lies between 3 and 4, and we build ``D = 3``, whose count is the nearer to the estimate (run 3).
About 100 cells of each newest-layer cell are the flood step (a minimum of four labels and the own label in one clock) and the three unrolled peel levels, and an older layer's cell is about 12.
A defect now waits at most three accepted rounds for a partner, and the job takes at most 42 cycles.

Top level
---------

Ingress
~~~~~~~

``axis_ingress`` registers the stream at the pins and holds a two-entry skid buffer, so ``s_axis_tready`` is a flop.
TLAST is not used for framing, since every beat is a whole round.
For the beat at the head of the buffer, with patch ``p`` and round ``r``, the decision is taken in this order:

#. If ``p`` is busy, the beat waits (TREADY falls once the buffer fills).
   A patch is busy from the acceptance of a beat until its job's ``job_done``, and while it drains.
#. If ``p`` is not enabled, the beat is dropped and counted as a drop.
#. If ``p`` holds rounds and ``(r - last) mod 256`` is 0 or 128 or more, the beat is dropped and counted as a repeat.
   An enabled patch that misses 128 rounds or more (in a link outage, for example) therefore has its next rounds dropped as repeats for up to 128 rounds, or until software disables and enables it.
#. If the write buffer of tile ``p mod 8`` is full, the beat waits.
#. Otherwise the beat is accepted. If ``p`` holds rounds and ``(r - last) mod 256`` is 2 or more, a gap is counted.

An accepted beat is written to slot ``count mod 4`` of the patch, ``last`` becomes ``r``, ``count`` increments and ``held`` becomes ``min(held + 1, D)``.
The job is queued only when the word has been written into the SRAM itself, on the port's write-done.

While no drain is issued and no beat waits for a busy patch or a full write buffer, the ingress takes at least one beat every three clocks, whichever tiles the beats are for.
A round of 128 beats therefore takes about 384 clocks to enter.

One write word feeds the write buffers of all eight tiles over the spine.
Its header (round in bits 255:248, patch in bits 247:241) comes from the ingress's advance registers, which load when a beat is accepted or a drain is issued.
Its body (bits 240:0) comes from the word at the head of the ingress.
The clock after the decision is the advance, in which the write buffer of the patch's tile loads the word.
A write buffer loads in the advance of an accepted beat or of a drain, in both releases.
The word carries the following in each clock:

========================= =========================== ========================== ==================
clock                     header                      body in release 1.0        body in release 1.1
========================= =========================== ========================== ==================
accepted beat's advance   the beat's round and patch  the beat's body            the beat's body
drain's advance           round ``last + 1``, patch   zero                       zero
no advance                held from the last advance  the word at the head       zero
core reset                zero                        zero                       zero
BIST running              BIST pattern                BIST pattern               BIST pattern
========================= =========================== ========================== ==================

The write buffers clear through the zero word in reset, and a drain writes its empty word through it.
In release 1.0 the body follows the head of the ingress whenever nothing advances, so every beat, dropped or not, moves the spine's wires.
In release 1.1 the body is zero outside an accepted beat's advance, so a dropped beat leaves the spine still.
The body's enable has one more term (``advance``) for this, and its three terms are all flop outputs at the ingress, so no late signal enters the spine.

Scheduler
~~~~~~~~~

``patch_scheduler`` keeps this state for each patch. The enables are not copied here, since their one store is the core side of ``apb_regs``.

========== ===== =================================================
field      bits  meaning
========== ===== =================================================
last       8     last accepted round number
count      2     accepted rounds modulo 4 (the next slot)
held       3     rounds held, 0 to ``D``
busy       1     a beat accepted and its job not yet done
drain      2     drain jobs still to run
========== ===== =================================================

Each tile has a queue of up to 16 entries.
A tile's queue is served in order, one job at a time.

Drains
~~~~~~

When a patch that holds rounds is disabled, and for every patch that holds rounds when BIST is started, the scheduler runs ``D-1`` drain jobs for it (two at ``D = 3``), so that the unpaired defects of its last rounds still reach the global decoder.
A drain writes an empty word (no detection events, no erasures, the patch number and the round ``last + 1``) through the same write buffer as a beat, and then queues a normal job.
``last`` moves on with each drain, so the drains carry ``last + 1``, ``last + 2`` and so on.
A patch's next drain word is written only after the previous drain's ``job_done``, since the patch is busy until then, so a patch never has more than one entry in its tile's queue and 16 entries are always enough.
A disable or a BIST start that meets a patch that is already draining leaves that drain as it is, so a patch never gets more than ``D-1`` drains in a row.
Drains are not counted as drops, repeats or gaps.
After the last drain the patch's ``count``, ``held`` and ``last`` are cleared.
The patch is busy while it drains.
Enabling a patch whose ``held`` is 0 starts it clean. Enabling one that is still draining takes effect on the enable at once, and its beats wait until the drain ends.

SRAM ports
~~~~~~~~~~

Each ``sram_port`` owns one ``sram_64x256`` (the wrapper of ``fakeram7_64x256``) and one word of write buffer.
While BIST runs, the SRAM belongs to ``mbist`` alone.
Otherwise the tile's request wins, and the buffered write goes in the first cycle in which the tile does not request.
Write-done is a one-clock pulse in that cycle, with the patch number.
The SRAM enable is low whenever nobody accesses it.

Egress
~~~~~~

``egress_merge`` takes whole results from the eight tiles in round-robin order, starting after the last tile served, and drives ``m_axis_`` from an output register and a two-entry skid buffer.
The three beats of one result are never interleaved with another's.

Counters
~~~~~~~~

``event_counters`` keeps, for each tile, the sums of results, ``stat_local``, ``stat_flood``, ``stat_unpaired`` and timeouts, and for the ingress the drops, repeats and gaps.
Every counter is 32 bits and wraps.
A write of 1 to CTRL bit 1 clears all counters.
In release 1.1 the drop, repeat and gap counters have a clock gate apart from the tiles' counters (see Floorplan and clocking), and a counter reads over APB as in release 1.0.

APB and crossings
~~~~~~~~~~~~~~~~~

``apb_regs`` is an APB3 slave on ``pclk``.
Every register is stored in the core domain, so every access crosses by a four-phase request and acknowledge handshake (``cdc_handshake``) over two-flop synchronizers.
The request carries the address, the write flag and the write data, held stable while the request is high.
The core side performs the access when it sees the request, and returns read data with the acknowledge.
``apb_pready`` stays low until the acknowledge arrives.

The APB side raises a request only when it sees the acknowledge low, and not before two ``pclk`` cycles after its reset ends, so that the acknowledge synchronizer holds a true value.
In release 1.2 it completes an access only while ``core_reset_apb`` is high.
That synchronizer falls at once with ``rst_n`` and rises two ``pclk`` edges after ``rst_n`` rises, and the core reset clears the acknowledge within three ``clk`` cycles.
An acknowledge that the core gave before its reset therefore completes nothing, the request stays raised, and the core serves it again after the reset.
By the time the synchronizer rises, the acknowledge synchronizer holds only samples taken after the acknowledge was cleared.
The response word has no reset, since the APB side reads it only in the clock that completes an access, while the acknowledge is high.
It starts an access on ``apb_psel`` and ``apb_penable`` both high, so an access whose setup phase fell in the last cycles of the APB reset is still served, only later.
The register map is in the interface specification.

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- on all eight SRAMs at once, with all-zero and all-one data words:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0).
A read that differs sets that SRAM's fail flag.
BIST start, by a write to BIST_CTRL, first stalls ingress, starts the drains, and waits until every queue, write buffer and tile is empty.
BIST then owns the ports.
At the end it sets done, leaves every patch with no rounds held, and releases ingress.
A good SRAM then holds zero in every word, since the last write element writes zeros.
A start while BIST is busy (from the start, through the drains, until done) is ignored.

A BIST that finds a fault ends in the same way, with pass low and the fail flag of each faulty SRAM set in BIST_STATUS until the next start.
The enables are kept, and nothing in the block stops traffic to a failed SRAM.
The contents of a failed SRAM are unknown afterwards, but no patch holds rounds, so a job reads only rounds written after BIST and never takes old or faulty words as rounds.
Rounds written into a faulty SRAM can still be corrupted, so software must disable every patch of a failed tile (patch ``p`` with ``p mod 8 = t`` for fail flag ``t``) before it sends more traffic.
The patches of the other tiles then give the same results as on a block without the fault.

The bench's ``bist_fail`` run plants one fault in each SRAM of tiles 4 to 7 through the SRAM model's ``+sram_fault`` plusarg: a bit stuck at 0, a bit stuck at 1, an address fault in which a write to one address also writes another, and an idempotent coupling fault in which the rise of one bit sets a bit of another word.
It starts BIST during traffic on tiles 0 to 3 with all 128 patches enabled, and expects done, fail flags 0xF0 and the enables unchanged.
Software's answer then leaves exactly the enables of the ``half`` case, whose whole stream follows and must match the model, counters included.

Clocks, resets and modes
------------------------

========== ========== ============================================================
clock       period     domain
========== ========== ============================================================
``clk``     1.0 ns     ingress, scheduler, SRAMs, tiles, egress, counters, BIST, core side of APB
``pclk``    10 ns      APB side, asynchronous to ``clk``
========== ========== ============================================================

``rst_n`` and ``presetn`` are active low and asynchronous.
Each goes through a ``reset_sync`` on its own clock, whose two ``DFFASRHQNx1`` flops clear at once and release on the clock.
In release 1.2 ``rst_n`` also goes through a second ``reset_sync`` on ``pclk`` (``core_reset_apb``), which tells the APB side that the core is in reset.
``test_mode`` holds every synchronized reset inactive.
All other flops reset synchronously from their domain's synchronized reset.
The port handshake flops ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are also cleared by it at once, so no port accepts or offers a transfer from the moment its reset asserts.
Clock gates pass the clock while their domain is in reset.

A core reset alone clears the ingress, the scheduler (every patch disabled, with nothing held), the tiles, the egress, the counters and BIST, and any result in flight is lost.
SRAM contents stay, but nothing held refers to them.
An APB access that has not yet completed on the bus (``apb_pready`` not yet given) when the core reset asserts is carried out once after the core reset ends, on the core's reset state, so a write then takes effect and a read returns the reset value.
One that completed before it is undone by the reset like any other core state, and a read that completed returned the value served.
Releases 1.0 and 1.1 break this rule in the last two ``pclk`` cycles of an access (see Release 1.2).

An APB reset alone clears the APB side.
The APB side raises its request at the ``pclk`` edge after the first edge that sees ``apb_psel`` and ``apb_penable`` both high.
An APB reset that asserts after that edge lets the core carry the access out and change its state as usual, and the acknowledge is dropped unseen.
One that asserts before that edge cancels the access.
The enables, counters and BIST are untouched.

=========== ================== =============================================================
reset       minimum length     reason
=========== ================== =============================================================
``rst_n``   16 ``clk`` cycles  synchronizer, two pipeline stages after it, tile clock gates
``presetn`` 4 ``pclk`` cycles  synchronizer and the APB side's flops
=========== ================== =============================================================

The modes are ``func`` (functional, BIST included) and ``scan_shift`` (``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns).
The tile has two scan chains and the top sixteen tile chains plus one for its ``clk`` flops and one for its ``pclk`` flops, on ``scan_in[17:0]`` and ``scan_out[17:0]``.
Shift time goes by the longest chain, so the chains of each clock must lie within 10% of their mean length.
Each tile chain is therefore led at the top by a segment of the top's ``clk`` flops nearest the tile's scan input, of (8,088 + 16 x 1,736) / 17 - 1,736 = 374 flops, and chain 16 takes the rest (2,104).
Reset synchronizers and the port handshake flops are not on a chain.

Floorplan and clocking
----------------------

Two columns of four tiles face a north-south spine.
West tiles have their pins on the east edge, and the east column is the same layout mirrored.
Each SRAM stands in the spine beside its tile with its pin edge toward it, and its ``sram_port`` sits in the strip between them.
The spine centre holds the scheduler, the egress merge and the counters, and the south end of the spine holds the ingress, the egress output stage and the APB registers, next to their pins on the south edge.

The clock enters at the southwest corner.
A trunk runs along the south edge and up the spine to its centre, which is the root of a balanced tree.
The eight tile clock gates and the top's own gates sit there, and branches of equal length run to each tile's clock pin.
The tree builder makes the trunk as a chain of four buffers from the pin to the root point, and places it on the diagonal across the west column, in the gaps between the west SRAMs.
The layout then moves the chain: the first buffer stays at the pin and the last at the root point, the second goes to the foot of the spine in the middle of the south band, and the third halfway up the spine.
Every flop of both levels is behind the trunk, so its length moves all arrivals alike and leaves the skew as it was.
We give the top 400 ps to the tile pins and the tile 200 ps inside, against the 600 ps limit.

The top's own gates are one for each unit, so that an idle unit stops its whole branch of the tree, not only its last buffers.
Each gate opens in the clock after one of the events below and stays open one clock after the last of them, so that registers that follow the unit's state settle.
The scheduler's gate stays open two clocks, because its idle flags follow its state two clocks behind.
The gate of the ingress counters in release 1.1 (``event_clock``) keeps no tail.
Each of its events is a one-clock pulse from a flop and is counted at the edge that ends its clock, so the gate passes only that edge.
Every gate is open while the core is in reset and while ``scan_en`` is high.

======================= ====================================================== =====================================================================
gate                     registers behind it                                    opened by
======================= ====================================================== =====================================================================
``ingress_clock``        ingress decision stage, the scheduler's lookup copy    a beat held at the ingress, a decision in flight, a drain pick
``scheduler_clock``      patch state, drains, job queues, dispatch              an accepted beat, a job queued, offered, running or done, a full write buffer, a disable or BIST drain, any patch busy or draining
``slice[t].port_clock``  write buffer of tile ``t`` and its SRAM                a beat for tile ``t``, its full write buffer, the tile's SRAM request, BIST
``egress_clock``         egress merge and output stage                          a result offered, granted or held, ``m_axis_tvalid``
``counter_clock``        event counters (in release 1.1 the tiles' counters)    a job's counts or a sent result (registered), a clear, and in release 1.0 an ingress event
``event_clock``          drop, repeat and gap counters (release 1.1)            a drop, a repeat, a gap, a clear
``bist_clock``           memory BIST                                            BIST start, BIST running
======================= ====================================================== =====================================================================

Enables that come straight from a tile's outputs arrive too late for a gate at the root, whose clock is some 200 ps ahead of the registers behind it.
The counters therefore register a tile's ``stat_valid`` and sent result on the free-running clock first, and take the counts a clock later, which the tile holds until its next commit.
The ingress skid buffer has its own gate beside the pins, open while ``s_axis_tvalid`` is high, a beat is held or ``s_axis_tready`` is low.
The reset synchronizers and their pipeline, the core side of the APB crossing, the counters' event flags and read register, and the gates' own hold counters stay on the free-running clock.
In the idle run every patch is disabled, so only the ingress, its lookup and the gate of the drop counter wake, for a few clocks a beat.
That gate is the counters' gate in release 1.0 and the event gate in release 1.1.
In release 1.0 the ingress word's body also changes with every beat on its way along the spine to the write buffers, whose clocks stay stopped, and in release 1.1 it stays at zero.
The bench sees the ports alone, so the gates and the held counts are checked by assertions in ``pdec_assertions``, which synthesis drops.
They fail a run when a unit, SRAM port or tile gate passes an edge with none of its events within six clocks, or when a tile changes its counts more than four clocks away from a write-back request.
A tile's events there are its reset, an offered job, a job between its accepting edge and ``job_done``, and ``res_tvalid``, all seen at its ports.
In release 1.1 the assertions check the event gate with the other unit gates, and also fail a run when it holds back the edge after a clock with a drop, a repeat, a gap or a clear.
The tree is built to a mean arrival of 500 ps from the corner pin to the flops at SS, within 50 ps.
At FF the same tree arrives earlier.
The kit's SLVT clock buffers (BUFx4 to BUFx12f) take 0.57 to 0.67 of their SS delay at FF, for input slews of 10 to 40 ps and loads of 6 to 46 fF, and the wire's share changes little between the corners.
The figure for FF is therefore 320 ps within 40 ps, the SS figure and tolerance scaled by 0.64 and the tolerance widened by that spread.
These two figures are what the neighbours on the same root must match, since port hold and setup are judged against our own mean arrival.
At each corner the mean over the flops of both levels, and apart from it the mean over the registers of each stream interface, must lie within the figure, and ``make clock-tree`` checks all three.

Sizes
~~~~~

The tile's core is its synthesized cell area over the 58% starting utilization, in a rectangle of 1:1.2 with the long side on the spine.
At D = 3 the cells take 3,105 um2, so the core is 66.04 x 81.27 um.
A margin of 1.0 um on the pin edge and 0.54 um on the far edge keep the rails off the die edge, and the tile is 67.58 x 81.27 um, against the planned 70 x 85 um.
Its 709 pins sit on the spine-facing edge on M4 and M6, the 520 ``mem_`` pins level with the SRAM pins that they face.

The top's width is two tiles, two 16 um strips for the ``sram_port`` logic, two SRAMs of 33.25 um, a spine centre of 40 um and a margin of 4.32 um on each side, 282.42 um in all.
Its height is four tiles with three channels of 8.78 um, a south band of 30.24 um for the ingress, egress and APB logic beside their pins, and the margins, 390.42 um in all.
The SRAMs (46.8 um tall) are centred on their tiles.

Both outlines are now bounds: sign-off's goals hold the tile's die to at most 5,500 um2 (67.58 x 81.27 = 5,492 um2) and the top's to at most 110,300 um2 (282.42 x 390.42 = 110,262 um2).
A change that grows either outline must first change this derivation.

The farthest tile clock pin (tile 7, at the north end of the east column) lies about 550 um of Manhattan wire from the southwest corner, or some 260 ps at the best repeated rate at SS.
That leaves about 140 ps of the top's 400 ps for the root gates and the branches.

Cells added by layout
~~~~~~~~~~~~~~~~~~~~~

The top has 32,440 standard cells at synthesis and 52,387 in its final layout, leaving out fill, decap and tap cells, the tiles and the SRAMs.
Layout adds 20,946 cells and removes 999 of the synthesized ones, mostly buffers that the timing-driven placement takes out before it buffers again.
``make layout-cells`` counts them from the stage databases, by the stage where each cell first appears, its name and its master.
Nearly all of them are repeaters on wires that the data flow needs: the ingress word along the spine, the tiles' SRAM and result pins, the clock tree and the hold paths.
The tile's outputs are weak drivers in its slow view (about 6.6 ps/fF), so most tile pins get a buffer even where the wire is short.
No slew, capacitance or fanout limit is tighter than the kit's Liberty.

The table compares the layout of run 12 with that of run 13, whose chains are balanced.
The old chain 16 ran its 8,088 flops in a serpentine over the whole die, and the tile chains' scan inputs came straight from the south pins, up to 307 um away.
Placement pulled flops along those nets, and setup repair then spent 3,500 more cells.

=============================================== ======== ======== ================ ============================================
class                                           run 12   run 13   stage            cause
=============================================== ======== ======== ================ ============================================
buffering within timing-driven placement        13,188   14,246   placement        the placement's own repair passes
setup repair                                    5,485    1,948    placement, tree  long paths after placement and after the tree
hold repair                                     2,869    1,919    tree, route      mostly ingress paths and the strips' SRAM pins
clock tree                                      2,318    1,815    tree             tree builder, root and tile delay buffers
scan enable tree and scan outputs               916      896      scan, placement  421 built by the scan stage, rebuilt at placement
tie cells                                       105      105      placement        ties split per load
port buffers                                    80       4        tree             inputs that placement left without a buffer
slew, load, fanout and long-wire repair         8        9        placement        design-rule repair after placement
test mode chain                                 4        4        tree             one buffer per row of tiles
total added                                     24,973   20,946
removed from synthesis                          1,215    999
final cells                                     56,198   52,387
=============================================== ======== ======== ================ ============================================

The repeaters of the balanced layout are charged below to the net from which their tree hangs, traced back through the added repeaters to the original driver.

=================================================== ========== ====== ================================================
net kind                                            repeaters  nets   main classes
=================================================== ========== ====== ================================================
other nets within a unit                            4,367      3,021  placement 2,892, hold 1,415
SRAM pins in the strips                             3,812      3,423  placement 3,365, setup 370
tile result buses to the egress                     3,135      1,167  placement 2,700, setup 435
ingress word along the spine to the write buffers   2,955      380    placement 2,919
clock nets                                          1,815      1,238  clock tree
other nets between units                            1,130      635    placement 679, hold 387
nets of over 32 loads (resets, scheduler)           783        110    placement 780
scan enable                                         782        1      scan enable tree
other nets from the tile pins                       583        261    placement 461, scan outputs 106
nets into the tile pins                             488        289    placement 450
=================================================== ========== ====== ================================================

Two settings add cells that the wires alone would not need, and neither is changed for now.
The timing-driven placement keeps the buffers of its repair passes from an unsettled placement (+30% area in its log), but with them off a trial still needed about 16,200 buffers and left one path 426 ps short after legalization.
It also takes the scan enable tree apart and rebuilds it with about 900 cells where 421 were planned, and holding the tree saved about 400 cells but gave a clock skew of 91 and 107 ps in two full trials, against the limit of 100 ps.

The plan counted about 206,000 instances for the whole block.
The final count is 8 x 26,462 + 52,387 = 264,083 standard cells, and this is the planned size from here on.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port is registered at the tile and meets a top flop or an SRAM pin in the strip beside it.
The budgets below count from the mean clock arrival at the tile's registers, with a minimum delay of 0.

====================================================== ======== ==============================================================
ports                                                  budget   made up of
====================================================== ======== ==============================================================
``rst_n``, ``job_*`` inputs, ``res_tready``            500 ps   top flop 60, up to 300 um of buffered spine wire 200, skew 30
``mem_rdata``                                          300 ps   SRAM clock to output 240 (218 typical, derated 10%), strip 30, skew 30
``mem_req``, ``mem_we``, ``mem_addr``, ``mem_wdata``   250 ps   strip 30, arbiter 50, SRAM setup 55 derated, skew 30
``job_ready``, ``job_done``, ``res_*``, ``stat_*``     500 ps   the same spine wire back to top flops
``scan_in``, ``scan_out``                              20%      of the shift period
====================================================== ======== ==============================================================

RTL freeze
----------

The RTL is frozen at commit aa9ee6b, the change that gave the top's units their root clock gates, after which the routed top met timing and the power ratios.
From then on an RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason.
A change to the RTL after the freeze is made as an ECO, so that the frozen database can still be rebuilt.
Assertions that leave the synthesized netlists unchanged, byte for byte, go into the RTL in place, since the frozen databases then rebuild as they were.

Release 1.1
-----------

Release 1.1 lowers the idle power by an ECO on release 1.0.
Release 1.0 meets the idle ratio at 14.9% against 15% (2.402 of 16.071 mW of standard cells at TT, final netlists of both levels, run 13).
Of the top's idle power in that run, 0.465 mW is the free-running clock branch, 0.239 mW the fan-out of the ingress word's body over the spine to the eight write buffers, and 0.16 mW the counters' gated branch, which each dropped beat opens only to add one to the drop counter.
No patch is enabled in the idle run, so every beat is dropped.
The ECO acts on the last two of these with two changes:

* The write word's body is zero outside an accepted beat's advance (see Ingress).
* The drop, repeat and gap counters move to a unit gate of their own, ``event_clock``, and the counters' gate opens only for the tiles' counts and for clears (see Floorplan and clocking).

Nothing seen at the ports or in the registers changes.
The ports, the registers and the register map are those of release 1.0, and the interface specification holds for both releases as it stands, except for a core reset during an APB access (see Release 1.2).
The new gate keeps no tail, so no flop is added and the scan chains are those of release 1.0.

The RTL of release 1.0 stays in ``rtl/`` as frozen, and the testbench with it.
The RTL of release 1.1 is ``rtl/`` with ``eco/idle_power.patch`` applied, which changes ``axis_ingress``, ``event_counters``, ``pdec_assertions`` and ``pdec_top``.
The build applies the patch to a copy of ``rtl/``, and the checks of release 1.1 read that copy.
The patched ``pdec_assertions`` has ``UNITS = 6``.

The ECO is made on the routed top of release 1.0, and the top is not laid out again.
A script applies it in these steps:

#. The patched top is synthesized in the same way as the top of release 1.0.
#. The registers whose input logic differs are found by simulation signatures and a SAT solver, which give the functional patch.
#. The existing enable tree of the body of the write word is driven again from its root gate, whose input takes one more term, an AND with ``advance``.
#. The enable of ``counter_clock`` is rebuilt without the three ingress events.
#. The new gate ``event_clock`` (an ICGx1 with no tail) is placed beside ``counter_clock`` and fed from the same clock tree net.
#. Its branch is a twin of the buffers of the old branch, with the same cells placed beside the old ones. The first buffer is sized so that the estimated arrival at the moved registers matches the arrival that they had in release 1.0.
#. The 96 flops of the three ingress counters (3 x 32 bits) reach the new gate through their 18 existing clock gates from synthesis, whose clock pins are moved.
#. Each shift path from a moved register with less than 12 ps of hold slack gets a buffer at the scan input that it feeds.
#. Fill is taken out only where new cells land, and only the nets whose pins changed are routed again.

In release 1.0 the flops arrive between 465.9 and 534.0 ps at SS (run 13), so the moved flops must arrive between 434.0 and 565.9 ps to keep the skew under 100 ps.

The ECO has a sign-off configuration of its own (``signoff/pdec_top_eco.toml``), with the locked limits of ``pdec_top``.
Its ``[frozen]`` table starts from the routed top of release 1.0 and keeps its ports, pins, pin order, outline and placement, and the gates that the patch sweeps are listed there.
Its own goals bound the cells added (60) and removed (20), the nets routed again (200) and the start cells moved (none).

At full load the body now returns to zero between beats, which costs power.
In the trial of run 10, on a new layout of the design before release 1.0, that cost was about 0.37 mW.
Full load is therefore reported before and after the ECO with its cause, and has no limit.
The targets of release 1.1 are these:

================================= ===================================================
figure                            target in release 1.1
================================= ===================================================
idle, standard cells at TT        at most 2.10 mW, and at most 13.0% of full load
full load                         reported before and after the ECO, with its cause
half load                         at most 62% of full load
every other target of release 1.0 holds at the ECO's database
================================= ===================================================

Release 1.2
-----------

Release 1.2 mends the APB crossing under a core reset by an ECO on release 1.1.
In releases 1.0 and 1.1 the APB side completes an access on an acknowledge that the core gave before a core reset, if the acknowledge is still in the ``pclk`` synchronizer when the reset asserts.
The reset has cleared the core's state and its acknowledge, so a write or a BIST start is lost while ``apb_pready`` reports it done, and a read returns either the served value or the reset value.
The window runs from the core's acknowledge to ``apb_pready``, about two ``pclk`` cycles of each access.

The ECO adds ``core_reset_apb``, a ``reset_sync`` of ``rst_n`` on ``pclk``, and the handshake's APB side takes no acknowledge while it is low (see APB and crossings).
Its two flops are off the scan chains like the other reset synchronizers, so the chains are those of release 1.0.
Nothing else seen at the ports or in the registers changes, and the interface specification holds as it stands.
The new synchronizer is one more crossing of the raw reset ``rst_n``, under the SDC's bound on ``rst_n`` (one core period, no hold check) and sign-off's reset scheme.

The RTL and testbench of release 1.2 are ``rtl/`` and ``tb/`` with ``eco/idle_power.patch`` and then ``eco/core_reset.patch`` applied.
The second patch changes ``cdc_handshake``, ``apb_regs`` and ``pdec_top``, and the testbench's ``reset_core`` run, which sweeps a core reset over every ``clk`` cycle of a PATCH_EN write, a PATCH_EN read and a BIST start.
The build applies both to a copy, and the checks of release 1.2 read that copy.

The ECO is made on the routed top of release 1.1 by the same script, and the top is not laid out again.
The patch tool finds the two new registers in the synthesized goal and places them beside ``apb_pready``, on its leaf of the ``pclk`` tree, with their own tie cells and ``rst_n`` from its input buffer.
The gate that drove the completion of the handshake is replaced by the goal's gate, which also takes the new synchronizer and ``test_mode``.
Only the nets whose pins changed are routed again.
Its configuration (``signoff/pdec_top_eco2.toml``) starts ``[frozen]`` from the routed top of release 1.1, lists the replaced gate, and bounds the cells added (10), removed (2), nets routed again (30) and start cells moved (none).
Every target of release 1.1 holds at the ECO's database.
