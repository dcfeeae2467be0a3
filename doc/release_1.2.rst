Goanna-PDEC release 1.2
=======================

Release 1.2 is release 1.1 with a core-reset ECO on its routed top.
``make release`` on a clean checkout of ee715a3, with an empty build folder, rebuilt release 1.0's tile and top, release 1.1's ECO on that top and release 1.2's ECO on release 1.1's top, and gave SIGNOFF PASS with the release bars at ``pdec_tile`` and at release 1.2's ``pdec_top_eco2`` (run 15).
Every one of our own checks passed in the same run on the tile and release 1.2's top.
Later commits change only documents and the run record.

What changed
------------

- In releases 1.0 and 1.1 a core reset that asserted while the core's acknowledge of an APB access was still in the ``pclk`` synchronizer lost the access: the reset cleared the core, and the acknowledge then completed the access on the bus. A write or a BIST start in the last two ``pclk`` cycles of an access was dropped though ``apb_pready`` reported it done, and a read returned the served value or the reset value.
- A second reset synchronizer of ``rst_n``, on ``pclk`` (``core_reset_apb``), now holds back the handshake's completion from the moment ``rst_n`` falls until two ``pclk`` edges after it rises. The request stays raised and the core serves it again after the reset, on its reset state, as the specification has always said. A read whose ``apb_pready`` rises after the reset asserts returns the reset value.
- The testbench's ``reset_core`` run has the failing case and sweeps a core reset over every ``clk`` cycle of a PATCH_EN0 write, a PATCH_EN0 read and a BIST start, judging each by whether ``apb_pready`` rose before ``rst_n`` fell. It fails on release 1.1's RTL and passes on release 1.2's RTL and on its synthesized and final netlists.
- Both changes are a patch (``eco/core_reset.patch``) applied after release 1.1's on copies of the frozen ``rtl/`` and ``tb/``. The ports and the register map are unchanged.
- The patch is applied by the same script on release 1.1's routed top. It added 6 cells (the two flops beside ``apb_pready`` on its ``pclk`` leaf, two tie cells, an inverter and an AOI211), removed the NOR that drove the completion, routed 13 nets again and moved no cell of release 1.1. The two flops are off the scan chains like the other reset synchronizers, so the chains are those of release 1.0.
- ``make handoff`` delivers release 1.2's top with release 1.0's tile, and each level now comes with an SDC for each mode (``NAME.func.sdc``, ``NAME.scan_shift.sdc``) that is read plainly and gives the signed-off port budgets. The old hand-off copied the project's SDC, which needs the sign-off tool's helper and a Tcl global.
- The flat-timing and clock-tree checks now fail on a routed level whose SPEF is missing or older than its netlist, where they used to time it without wires and pass.

.. image:: pdec_top_eco2.png
   :alt: release 1.1's routed top with the cells that release 1.2's ECO added (red) and removed (blue), beside apb_pready at the south end of the spine

What it gained
--------------

================================== ================== ==================
figure                             release 1.1        release 1.2
================================== ================== ==================
idle, cells of both levels at TT   1.940 mW, 11.9%    1.941 mW, 11.9%
half load                          58.2%              58.2%
full load                          16.288 mW          16.289 mW
top setup at SS, hold at FF        +63.4, +6.9 ps     +63.4, +6.9 ps
flat setup at SS, hold at FF       +29.1, +7.4 ps     +29.1, +7.4 ps
skew at SS and FF                  69.4, 60.4 ps      69.4, 60.4 ps
top static drop                    1.14%              1.14%
================================== ================== ==================

What stays open
---------------

- The new synchronizer's output reaches the completion's flops without a further synchronizer, so a reset edge inside the setup and hold window of the ``pclk`` edge at which ``apb_pready`` would rise can resolve differently in those flops for that one access. Sign-off does not judge reset-domain crossings.
- The SRAM has no layout in the kit, so its power and timing are estimates and it is an empty cell in the GDS.
- The top's hold slack at FF is +6.9 ps, as in releases 1.0 and 1.1.
- In OpenSTA the hand-off SDCs leave the ``clk`` ports untimed in ``scan_shift``, since it passes no rising edge through a clock gate whose ``SE`` is held at 1.
- The top's power-only mutants 1, 15, 20 and 93 and the tile's mutant 106 survive sign-off's mutant check, within its bars.

The README lists these and the other open items in full.
