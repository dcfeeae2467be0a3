Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases came later from a reading of the plan.
Each row below is a fault shown with a worked case, the fix that the specification now carries, and the test or run that covers it.
Runs named ``+test=...`` are runs of the top-level testbench, and ``model:`` names a test in the model's own test file.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An erased plaquette loop with defects at two opposite corners. Fronts meet twice, the pair is traced twice and the two paths XOR to the whole loop, so both defects vanish with an empty correction. A lone defect on a loop meets its own front and is dropped.
     - serious
     - The flood builds a forest, so a loop is never closed, and the peel moves each defect's parity once along the tree. A lone defect stays at its root as a residual.
     - model: erased loop cases; ``+test=full``, ``+test=backpressure`` (review case)
   * - R2
     - Three defects on one erased line. The middle one meets both others in the same hop, both pairs commit, and the middle defect disappears without a correction or a report.
     - serious
     - Marks combine by XOR, and the residual is the detection events XOR the boundary of the marks, so corrections and residual account for every defect.
     - model: accounting property over random windows; every result of every run checked against the model
   * - R3
     - Beat 2 carried the Z mask and the round number, 129 bits on a 128-bit stream.
     - serious
     - Beat 1 carries the X mask and the patch, beat 2 the Z mask and 7 status flags, beat 3 the unpaired defects and the round.
     - every run checks each field
   * - R4
     - Ingress writes had priority over the tile, and results of one tile came 49 to 54 cycles apart.
     - serious
     - The tile always wins its SRAM, the ingress write waits in a one-word buffer, and the job takes 42 cycles at the depth built.
     - ``+test=full`` with random beat order prints ``patch_cycles``
   * - R5
     - Counters fed by one-bit pulses counted one per job whatever the job found.
     - serious
     - The tile reports the job's counts on ``stat_`` and the top adds them.
     - counters read over APB after every traffic run and compared with the model
   * - R6
     - A core reset alone cleared the scheduler's enable copy while the APB registers still read ones, and an APB reset alone zeroed the registers while the patches kept running.
     - serious
     - One enable store in the core domain, reached by handshakes. A core reset disables every patch, and an APB reset leaves them. The outcome of a reset in mid-handshake is specified.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - R7
     - A repeated round overwrote the residual of the same round with the raw beat. A skipped round overwrote a layer before it left the window.
     - serious
     - The last accepted round is kept per patch, repeats and older rounds are dropped and counted, and slots follow the count of accepted rounds (see S3).
     - ``+test=errors``
   * - R8
     - ``s_axis_tready`` stayed high for three edges after ``rst_n`` fell, so beats entered logic that was about to be reset.
     - serious
     - Reset synchronizers assert at once, and the port handshake flops clear with them.
     - reset runs check the ports in the cycle a reset asserts; four-state reset check
   * - R9
     - BIST started in mid-traffic ran queued jobs on March patterns and took a false fail from a late write-back.
     - minor
     - BIST start stalls ingress, drains every patch, waits for empty queues and tiles, and then owns the ports.
     - ``+test=bist``, also in gate simulation of the tile's final netlist (run 4); the top's final netlist does not exist yet
   * - R10
     - A defect next to an erased boundary edge, with no partner in reach, went out unpaired.
     - minor
     - The boundary has the lowest label, so an erased component that touches it is rooted there and its defects pair with it.
     - model: chain to the boundary; review case in the bench
   * - R11
     - The tile did not know the patch number that beat 1 carries.
     - minor
     - The job carries the patch number.
     - every run checks the patch field
   * - R12
     - The tile's IR run fed its M6 pins along their whole length, so the M6 between the top's M7 crossings was counted at neither level.
     - minor
     - The tile's IR run is fed only at the M7 crossing points.
     - tile sign-off ``ir`` fed at the M7 crossings (run 4, 0.30%)
   * - R13
     - The plan misstated the synthesis cap.
     - minor
     - The planned size is twice the estimate, and synthesis may reach 1.5 times that.
     - none needed
   * - R14
     - About 280 ps of repeated wire reach the farthest tile, which leaves little of 600 ps for the tile's tree.
     - minor
     - 400 ps for the top to the tile pins and 200 ps inside the tile.
     - ``make clock-tree`` (written; not yet run on the routed top) and run 5

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - In a row between two like boundaries, qubits 2 to 7 erased and flipped leave defects at stabilizers 1 and 7. Local rules first pair stabilizer 1 with the boundary across a healthy qubit, the flood from 7 then finds nothing, and the global decoder completes a logical error.
     - serious
     - The flood and peel run first on every defect, and the local rules see only what they leave.
     - model: erased stretch between like boundaries; review case in the bench
   * - S2
     - A fully erased row with one defect five edges from one boundary and six from the other. Both boundary edges are reached, and tracing both fills the row with a logical operator. Enforcing one partner in time or area was not possible.
     - serious
     - Lowest-label flood with the boundary lowest, a parent per cell, and a peel of parity toward each root. No partner is chosen, so a cluster reaches the boundary through one edge only.
     - model: fully erased row; review case in the bench
   * - S3
     - A three-round outage made every patch's next beat a forward gap, whose extra jobs took far more than a round, so the overload never ended.
     - serious
     - Slots follow the count of accepted rounds, so a gap needs no extra job, and time edges are cut between layers whose rounds are not consecutive.
     - model: gap cuts time edges; ``+test=errors``
   * - S4
     - Disabling a patch, or starting BIST, discarded the unpaired defects of its last three rounds.
     - serious
     - ``D-1`` drain jobs with an empty newest layer run for every patch that holds rounds, before its count is cleared.
     - every traffic run ends with a flush by disabling all patches; ``+test=bist``
   * - S5
     - A job could read its window before its own beat left the write buffer, and the write-back then buried the new round.
     - serious
     - A job is queued only on the SRAM port's write-done.
     - ``+test=full`` and ``+test=backpressure`` (results against the model with the tile busy)
   * - S6
     - Only an upper bound was set on insertion delay, so a neighbour on the same root launching 150 ps earlier could break port hold unseen.
     - serious
     - The specification and the integration notes state the mean arrival that the neighbours must match, 500 ps within 50 ps at SS and 320 ps within 40 ps at FF, and the tree is built to the SS figure. Port budgets count from the mean arrival at our registers, and the mean at the stream port registers is held to the same figures (462.9 and 460.7 ps at SS, 302.9 and 304.0 ps at FF in run 11).
     - ``make clock-tree`` on the final top at SS and FF, flat with sign-off's parasitics of both levels: the mean over all flops and over each stream interface's registers (run 11; in runs 7 to 10 only the mean over all flops at SS was checked)

Review of the architecture changes
----------------------------------

Two changes came after the first synthesis: the window depth was set to 3, and the flood and peel were kept to the newest layer.
They were reviewed the same way, from the requirements and the specification alone.
The claim that a second flood and peel of an older layer changes nothing held on every sequence worked through (gaps, repeats, drains, stale layers, BIST, resets, timed-out floods), and the 42-cycle job was recomputed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The sizes were derived from the cell area before the flood was kept to the newest layer, so the outline would start near 30% utilization against 58%.
     - minor
     - Both depths synthesized again and the outline, top and clock distances derived from the new count.
     - run 3; floorplan check
   * - A2
     - Layer 0's erasure flags feed nothing once older layers are not flooded, so 121 kept flops serve no function.
     - minor
     - Layer 0 stores only its detection events, patch and round. The other older layers keep their erasures for the write-back, since the SRAM has no write mask.
     - synthesis register list
   * - A3
     - A disable or a BIST start that meets a patch already draining could start more drains, giving an extra empty result and an extra count.
     - minor
     - A running drain is left as it is, so a patch never gets more than D-1 drains in a row.
     - interface table; not yet a directed bench case
   * - A4
     - Without pacing, a BIST start with all 16 patches of a tile holding rounds could queue 17 drain jobs in about 40 cycles against a queue of 16.
     - minor
     - A patch's next drain word is written only after its previous drain's ``job_done``, so a patch has at most one queue entry.
     - ``+test=bist``

Review of release 1.1
---------------------

Release 1.1 lowers the idle power by an ECO on the routed top of release 1.0 (see the specification, section Release 1.1).
The figures below that name the trial are those of the trial in run 10, on a new layout of the design before release 1.0.
The review of the plan found these cases sound:

* the zeroed body as one more term on enables that flops drive, so that no late signal enters the spine,
* drains and reset, which clear the write buffers through the zero word,
* the multiplexer that puts BIST's pattern on the word,
* a beat accepted after a drop, and the cases of the skid buffer,
* each ingress event counted once under the new gate, also in the clock in which the gate opens and for events in consecutive clocks,
* a clear that meets a count in the same clock,
* APB reads of the counters, which come from the read register on the free-running clock,
* the new gate open in reset and while ``scan_en`` is high,
* the share of flops behind clock gates (about 99.3%) and the half-load ratio (58.5% in the trial).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Two other ways of changing the write word fail. If the body held its last accepted value instead of going to zero, patch 9, disabled while it holds rounds, writes round 21, patch 9 and the body of patch 12's last beat in its drain's advance, and patch 9's drain job decodes patch 12's defects. If a write buffer loaded only for accepted beats, the drain's advance would set ``busy[9]`` with no write, ``busy[9]`` would not clear, and the stream and BIST start would stall.
     - serious
     - The body is zero in reset, in a drain's advance and in any clock in which nothing advances, and it carries the beat's body only in an accepted beat's advance. A write buffer loads in the advance of an accepted beat or of a drain.
     - the flush that ends each traffic run (every patch disabled while it holds rounds), ``+test=bist`` and ``+test=bist_fail`` (BIST started with rounds held and jobs in flight), on the patched RTL and on the ECO's synthesized and final netlists in the ECO's sign-off (``make signoff-eco``). A disable in mid-traffic is not yet a directed bench case.
   * - E2
     - The planned targets do not hold. A window of 2% on full load fails with the zeroed word, which added 0.373 mW (2.3%) in the trial. The trial's idle saving of 0.311 mW gives 2.091 mW and 13.01%, over 13.0%, because its new layout grew the free-running branch by 0.061 mW.
     - serious
     - The full-load window is dropped, and full load is reported before and after the ECO with its cause. The ECO builds the new gate's branch without rebuilding the trunk, which keeps the 0.06 mW and is expected to give about 2.03 mW in idle. The idle targets stay at most 2.10 mW and at most 13.0% of full load.
     - power check on the ECO's final netlist, and power by unit before and after the ECO (``make power-eco``, ``make power-units-eco``)
   * - E3
     - A body that holds its value adds 241 flops. The scan stage leads each tile chain with a fixed segment of 374 flops, so a new layout puts all new flops on chain 16, which then has 2,347 flops against a mean of 2,123.9. That is 10.5% over the mean, and the shift check fails.
     - serious
     - The body is zeroed, not held, so it adds no flops. A flop that an ECO adds is stitched by the ECO, and the chains are checked on its netlist.
     - scan shift check on the ECO's netlist (``make scan-shift-eco``)
   * - E4
     - The plan allowed the top to be laid out again from the changed RTL if the ECO on the routed database could not carry the new gate's branch. The requirements define an ECO as a script on the frozen database with the RTL change as a patch, and a new layout also rebuilds the trunk (E2) and the chains (E3). The branch's window can be computed. In release 1.0 the flops' arrivals span 465.9 to 534.0 ps at SS, so the moved flops must arrive between 434.0 and 565.9 ps to keep the skew under 100 ps.
     - serious
     - Release 1.1 has no new layout. The frozen RTL and scripts stay as they are, the RTL change is a patch in ``eco/``, and a script builds the new branch with its delay sized to that window. The ECO has a sign-off configuration of its own, with the locked limits of the top, a ``[frozen]`` table and goals of its own.
     - ECO sign-off with the ``[frozen]`` table (``signoff/pdec_top_eco.toml``, ``make signoff-eco``), and the clock-tree check on the ECO's database (``make clock-tree-eco``)

Review of release 1.2
---------------------

Release 1.2 mends the APB crossing under a core reset by an ECO on the routed top of release 1.1 (see the specification, section Release 1.2).
The case below was found in release 1.1, and the two after it were worked through the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E5
     - A PATCH_EN0 write of 0x00FF00FF with ``rst_n`` falling 55.3 ns after the setup edge, 16 ``clk`` cycles low, reads back 0 after the reset, though ``apb_pready`` rose only after the reset asserted. The core had served it, and the acknowledge in the ``pclk`` synchronizer completed the access after the reset had cleared it. A BIST start in that window completes on the bus and never runs, and a read returns the served or the reset value. Every reset from about 40 to 60 ns into that access loses it.
     - serious
     - ``core_reset_apb``, a reset synchronizer of ``rst_n`` on ``pclk``, holds back the completion from the moment ``rst_n`` falls until two ``pclk`` edges after it rises, so the request stays raised and the core serves it again on its reset state.
     - ``+test=reset_core``: the case above, and a core reset swept over every ``clk`` cycle of a PATCH_EN0 write, a PATCH_EN0 read and a BIST start, each judged by whether ``apb_pready`` rose before ``rst_n`` fell; on the patched RTL and on the ECO's synthesized and final netlists in the ECO's sign-off (``make signoff-eco2``). It fails on the RTL of release 1.1.
   * - E6
     - If the hold were released while the core's old acknowledge could still be in the ``pclk`` synchronizer, the access would complete on it as before.
     - serious
     - The core reset clears the acknowledge within three ``clk`` cycles of ``rst_n`` falling, and the specified minimum reset is 16 ``clk`` cycles. The hold rises two ``pclk`` edges after ``rst_n`` rises, so the first sample that can complete the access was taken after ``rst_n`` rose, when the acknowledge was low or the core had served the request again.
     - the sweeps of ``+test=reset_core`` at the minimum reset length, for points from the setup edge to after ``apb_pready``
   * - E7
     - The old rule let a read acknowledged just before a core reset return the value served, through the read data register that has no reset. With the hold, that read completes only after the reset, on the reset state.
     - minor
     - The specification gives the outcome by ``apb_pready`` against ``rst_n``: a read completed before the reset returns the value served, and any other returns the reset value.
     - the read sweep of ``+test=reset_core`` over a loaded PATCH_EN0
