Goanna-PDEC release 1.0
=======================

Release 1.0 is commit d0d7afb.
``make release`` on a clean checkout of it, with an empty build folder, rebuilt both levels from their RTL and gave SIGNOFF PASS with the release bars at ``pdec_tile`` and ``pdec_top`` (run 13), and every one of our own checks passed in the same run.
Later commits change only documents and the run record.

Contents
--------

- The full-size predecoder at window depth 3: eight hardened tiles and a top with eight 64x256 SRAMs, in ASAP7 at 1.0 GHz, with the RTL frozen at aa9ee6b.
- The hand-off views of both levels from ``make handoff``: GDS (the top's with the tile's merged in), LEF, Liberty at SS, TT and FF, final netlist, SPEF and the SDC of both modes.
- The specification, the interface specification, the integration notes and the design review, with the reference model, its test cases and the self-checking testbench of twelve runs.
- Eighteen scan chains, those on ``clk`` 2,104 to 2,110 flops long, and a March C- memory BIST whose failure is tested with faults planted in the SRAM model.

Changes since run 12
--------------------

- Each tile chain at the top is led by 374 of the top's ``clk`` flops, so a pattern takes 2,110 shift cycles instead of 8,088.
- The top's clock root delay is built up to the 500 ps target itself, which centres the mean arrival at 505.2 ps at SS and 329.2 ps at FF.
- Every repair stage of the top buffers any input that repair left without one.
- The top's final layout has 52,387 standard cells instead of 56,198, and the specification counts them by class and net.
- The bench's ``bist_fail`` run shows BIST failing on four kinds of fault, and the specification gives the rule for a failed BIST.
- The outlines of both levels are bounds in the limits.

Known limitations
-----------------

- The idle power ratio is 14.9% against 15% (14.4% in run 12), the top's hold slack at FF is +6.9 ps, and the top's static drop is 1.14% against its 1.6% share.
- The SRAM has no layout in the kit, so its power and timing are estimates and it is an empty cell in the GDS.
- The block has 264,083 standard cells against the 206,000 first planned, and the placement adds cells through two settings that were tried and kept.
- The top's power-only mutants 1, 15, 20 and 93 and the tile's mutant 106 survive sign-off's mutant check, within its bars.

The README lists these and the other open items in full.
