Goanna-PDEC interface
=====================

This note gives every port and register of ``pdec_top`` and ``pdec_tile``, with the outcome wherever two requests meet on one address or resource.
Field layouts of the words and results are in the specification, sections Ingress and SRAM word, and Result.

Top ports
---------

All ``s_axis_``, ``m_axis_`` and core ports are timed on ``clk`` and all ``apb_`` ports on ``pclk``.
Every port is registered next to its pin, and no path runs from an input to an output.

=================== ===== ====== ===========================================================
port                dir   width  function
=================== ===== ====== ===========================================================
``clk``             in    1      core clock, 1.0 ns
``rst_n``           in    1      core reset, active low, asynchronous
``s_axis_tdata``    in    256    ingress word
``s_axis_tvalid``   in    1
``s_axis_tlast``    in    1      ignored, every beat is one round
``s_axis_tready``   out   1      flop, cleared at once by the core reset
``m_axis_tdata``    out   128    result beat
``m_axis_tvalid``   out   1      flop, cleared at once by the core reset
``m_axis_tlast``    out   1      high on beat 3 of each result
``m_axis_tready``   in    1
``pclk``            in    1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``         in    1      APB reset, active low, asynchronous
``apb_psel``        in    1
``apb_penable``     in    1
``apb_pwrite``      in    1
``apb_paddr``       in    12     byte address, bits 1:0 ignored
``apb_pwdata``      in    32
``apb_prdata``      out   32     valid while ``apb_pready`` is high on a read
``apb_pready``      out   1      flop, cleared at once by the APB reset
``apb_pslverr``     out   1      with ``apb_pready``
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      holds both reset synchronizers inactive
``scan_in``         in    18     chain inputs (below)
``scan_out``        out   18     chain outputs
=================== ===== ====== ===========================================================

Chains 0 to 15 are a segment of 374 of the top's ``clk`` flops followed by tile ``t`` chain ``c``, at index ``2*t + c``, chain 16 holds the rest of the top's ``clk`` flops and chain 17 its ``pclk`` flops.
In the RTL the top's own chain outputs are tied low, and chains are stitched after placement.

AXI4-Stream rules
~~~~~~~~~~~~~~~~~

A transfer happens at a clock edge where TVALID and TREADY are both high.
Once raised, ``m_axis_tvalid`` stays high and ``m_axis_tdata`` and ``m_axis_tlast`` stay stable until the transfer.
``s_axis_tready`` may fall while ``s_axis_tvalid`` is low or high.
After ``rst_n`` is released, ``s_axis_tready`` rises no sooner than the third ``clk`` edge, and ``m_axis_tvalid`` stays low until a result exists.

APB rules
~~~~~~~~~

Accesses follow APB3.
Every access takes the setup phase and at least one access cycle, and ``apb_pready`` stays low while the access crosses to the core and back, typically seven to nine ``pclk`` cycles.
``apb_pslverr`` is high with ``apb_pready`` for an address that is not in the map, and for a write to a read-only register.
Such an access changes nothing and reads 0.

Registers
---------

Every register is stored in the core domain.
A read returns the value at the ``clk`` cycle in which the core side serves it, and a write takes effect in that cycle.

=========== ============== ====== ============ ===================================================================
address     name           access reset        function
=========== ============== ====== ============ ===================================================================
0x000       ID             RO     0x50444543   identification, "PDEC"
0x004       CTRL           WO     0            bit 1: write 1 to clear every counter; reads 0
0x008       BIST_CTRL      WO     0            bit 0: write 1 to start BIST; reads 0
0x00C       BIST_STATUS    RO     0            bit 0 busy, bit 1 done, bit 2 pass, bits 15:8 fail flag of SRAM 0 to 7
0x010       PATCH_EN0      RW     0            bit ``b`` enables patch ``b``
0x014       PATCH_EN1      RW     0            bit ``b`` enables patch ``32 + b``
0x018       PATCH_EN2      RW     0            bit ``b`` enables patch ``64 + b``
0x01C       PATCH_EN3      RW     0            bit ``b`` enables patch ``96 + b``
0x100       TILE0_RESULTS  RO     0            results of tile 0, counted when the egress takes a result's last beat from the tile
0x104       TILE0_LOCAL    RO     0            sum of ``stat_local`` of tile 0
0x108       TILE0_FLOOD    RO     0            sum of ``stat_flood``
0x10C       TILE0_UNPAIRED RO     0            sum of ``stat_unpaired``
0x110       TILE0_TIMEOUTS RO     0            jobs with ``stat_timeout``
0x120       TILE1_RESULTS  RO     0            and so on, tile ``t`` at ``0x100 + 0x20*t``
0x200       DROPS          RO     0            beats dropped for a disabled patch
0x204       REPEATS        RO     0            beats dropped as a repeated or older round
0x208       GAPS           RO     0            beats accepted after a gap in the round numbers
=========== ============== ====== ============ ===================================================================

BIST_STATUS busy is high from the start, through the drains, until done.
Done, pass and the fail flags stay until the next start, which clears them.
Pass is done with no fail flag set, and fail flag ``t`` is that of the SRAM of tile ``t``.

Tile ports
----------

All tile ports are on the edge that faces the spine and are timed on the tile's ``clk``, which is the top's ``clk`` behind that tile's clock gate.

=================== ===== ====== ==================================================================
port                dir   width  function
=================== ===== ====== ==================================================================
``clk``             in    1      gated core clock
``rst_n``           in    1      the top's synchronized core reset, a synchronous input
``job_valid``       in    1      a job is offered
``job_ready``       out   1      idle, with room for a whole result
``job_patch``       in    7      patch number
``job_round``       in    8      round number of the newest layer
``job_held``        in    3      rounds held, 1 to D (3)
``job_slot``        in    2      slot of the newest layer
``job_done``        out   1      one-clock pulse in the last write-back cycle
``mem_req``         out   1      SRAM access, always granted
``mem_we``          out   1      write
``mem_addr``        out   6      ``4*entry + slot``
``mem_wdata``       out   256    write word
``mem_rdata``       in    256    read word, one clock after the request
``res_tvalid``      out   1      result stream (three beats a result)
``res_tready``      in    1
``res_tdata``       out   128
``res_tlast``       out   1
``stat_valid``      out   1      one-clock pulse with ``job_done``, the counts below held from the job's commit to the next job's
``stat_local``      out   9      defects cleared by the local rules
``stat_flood``      out   9      defects cleared by the flood and peel
``stat_unpaired``   out   7      defects sent as unpaired
``stat_timeout``    out   1      flood timed out or peel unfinished
``scan_en``         in    1
``test_mode``       in    1
``scan_in``         in    2
``scan_out``        out   2
=================== ===== ====== ==================================================================

A job is accepted at a clock edge where ``job_valid`` and ``job_ready`` are both high, and the job fields are read at that edge.
``job_ready`` is low from the accepting edge until at least the last write-back clock of the job.
``mem_rdata`` is captured at the second edge after the one that set ``mem_req``.

Where requests meet
-------------------

===================================================== ====================================================================================
case                                                  outcome
===================================================== ====================================================================================
tile access and buffered ingress write, same SRAM     the tile is served; the write waits in the buffer and goes in the first cycle without a tile request; the job is queued on its write-done
second beat for a tile whose write buffer is full     the beat waits at the head of ingress, and the stream stalls behind it
beat for a patch whose job is queued or in flight     the beat waits until the clock after that job's ``job_done``; the stream stalls behind it
beat for a patch that is draining                     the beat waits until the drain ends, then is decided on the enable at that time
drain write and ingress beat for one write buffer     the drain write goes first
results of two tiles ready at the egress merge        round robin from the tile after the last one served, whole results, no interleaving
``job_done`` and a waiting beat of the same patch     the beat is decided in the next clock
APB access while a previous one crosses               APB3 allows one access at a time, so it cannot start until ``apb_pready``
APB write to PATCH_EN while beats flow                beats decided before the core serves the write use the old enables, later ones the new
patch disabled while its job is queued or in flight   the job runs and its result is sent, then the drains run
BIST start during traffic                             ingress stalls, the drains run, queues and tiles empty, then BIST runs; afterwards no patch holds rounds, and the enables are kept
BIST that finds a faulty SRAM                         done with pass low and that SRAM's fail flag, no patch holds rounds and the enables are kept, and beats for its tile are still accepted until software disables the tile's patches
BIST start while BIST is busy                         ignored
a disable or BIST start for a draining patch          the running drain goes on unchanged, with no extra drain
counter clear and a count in the same clock           the clear wins and that clock's count is lost
core reset during an APB access                       an access whose ``apb_pready`` has not risen when ``rst_n`` falls is carried out once after the core reset ends, on the reset state (a read returns the reset value); one whose ``apb_pready`` rose before is undone by the reset
APB reset during an APB access                        the request rises at the ``pclk`` edge after the first edge that sees ``apb_psel`` and ``apb_penable`` both high. A reset that asserts after that edge lets the core carry the access out and drops its acknowledge, and one that asserts before it cancels the access
===================================================== ====================================================================================
