Run 15: the core-reset ECO on release 1.1's routed top, and release 1.2
=======================================================================

In releases 1.0 and 1.1 a core reset could lose an APB access that the specification says must be carried out after the reset.
The APB side of ``cdc_handshake`` completed an access on ``request && acknowledge_seen``, and an acknowledge that the core raised before its reset was still in the ``pclk`` synchronizer when the reset cleared the core.
Release 1.2 mends this by an ECO on release 1.1's routed top, with the RTL and the testbench locked as released.
This run is ``make release`` on a fresh clone of ee715a3 with ``build/`` on an empty folder.
It took 73 minutes, since the tops of releases 1.0 and 1.1 are now built as starts and not signed off again.

The failing case
----------------

A PATCH_EN0 write of 0x00FF00FF with ``rst_n`` falling 55.3 ns after the setup edge and 16 ``clk`` cycles low reads back 0 after the reset, though ``apb_pready`` rose only after ``rst_n`` fell.
The new ``reset_core`` run has this case and sweeps the reset over every ``clk`` cycle of a PATCH_EN0 write, a PATCH_EN0 read over a loaded value and a BIST start.
On release 1.1's RTL (``eco/idle_power.patch`` alone) it fails in both simulators:

.. code-block:: text

   BENCH FAIL PATCH_EN0 reads 00000000 after a core reset 55.3 ns into a write of 00ff00ff, before its apb_pready

With the directed case left out, the sweeps fail first at 39.3 ns (write, ``PATCH_EN0 reads 00000000, expected 00ff27ff``), 37.3 ns (read, ``a5a57f5a`` where 0 was expected) and 39.3 ns (BIST, ``BIST_STATUS reads 00000000, expected busy and not done``).
The old sweep allowed a served write to be cleared by the reset, so it passed.

The mend
--------

``eco/core_reset.patch`` adds ``core_reset_apb``, a ``reset_sync`` of ``rst_n`` on ``pclk``, and the handshake's source side completes a request only while it is high.
It falls at once with ``rst_n`` and rises two ``pclk`` edges after ``rst_n`` rises, and the core reset clears the acknowledge within three ``clk`` cycles, so the first sample that can complete the access is taken after the reset has ended.
With it the sweeps pass in both simulators on the RTL, and in sign-off's bench and gate-level runs on the synthesized and final netlists:

.. code-block:: text

   reset: core reset 55.3 ns into a PATCH_EN0 write, before its apb_pready, write carried out after the reset
   reset: core reset swept over 72 clk cycles of a PATCH_EN0 write, carried out after the reset 60 times (up to 59.3 ns), completed before it and cleared 12 times (from 60.3 ns), apb_pready once each

The new crossing of ``rst_n`` is under the SDC's bound on ``rst_n`` (one core period, no hold check), and sign-off's crossing check finds the raw reset only at reset synchronizers.

The ECO
-------

The patch tool now adds registers that only the goal has, under their own names, on the clock net of the old register of the same clock that they feed first.
It places them beside it with tie cells of their own, and takes an input port's signal from the buffered copy nearest them.
With ``--free test_mode`` it follows ``test_mode`` instead of holding it at 0, so that the new logic keeps the synchronizer's bypass in test mode.

.. code-block:: text

   eco patch: new register core_reset_apb.first_stage (DFFASRHQNx1_ASAP7_75t_R) beside registers.apb_pready$_DFF_PP0_ on clknet_leaf_6_pclk
   eco patch: 52437 start cells, 32647 goal cells, 36 pins differ, new clock gates []
   eco patch: class of _21532_ (1 roots) to the goal's _21614_, supported by 36 pins: mends 36, breaks 0
   eco patch: 6 cells added, 1 swept, 0 pins differ, 0 pins missing, 0 registers under another root gate
   top eco: 13 nets routed again, 8 of which had wires
   top eco final: 211944 instances, 3 more than at the start

The 36 pins are the D pins that take the completion, which one NOR drove.
It is replaced by the goal's AOI211, which also takes the synchronizer and ``test_mode``.
Rebuilt through the new scripts, release 1.1's ECO gives the same edit list and the same final DEF (md5 1153b73a) as before.

.. image:: ../doc/pdec_top_eco2.png
   :alt: cells added (red) and removed (blue) by release 1.2's ECO on release 1.1's routed top (make picture-eco2)

Sign-off and own checks
-----------------------

Make rebuilt release 1.0's tile and top and release 1.1's ECO with final DEFs equal to those of the build in which the ECO was developed, and release 1.2's ECO to the same final DEF (md5 e041ea04).
Both sign-offs pass with the release bars:

.. code-block:: text

   SIGNOFF PASS pdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  crossings    5 of 5 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  slack        45 of 45 items passed, 169 s
   PASS  bench        16 of 16 items passed, 187 s
   PASS  frozen       6 of 6 items passed, 228 s
           note: placement: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pdec_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's frozen figures are 6 cells added, 1 removed, none resized or moved, and 13 nets routed again.
Its gate-level runs include the new ``reset_core`` run on the synthesized and final netlists.
Every own check passed on the tile and release 1.2's top:

======================================= ===================== =====================
figure                                  release 1.1 (run 14)  release 1.2 (run 15)
======================================= ===================== =====================
top setup at SS, hold at FF (sign-off)  +63.4, +6.9 ps        +63.4, +6.9 ps
flat setup at SS, hold at FF            +29.1, +7.4 ps        +29.1, +7.4 ps
latest flop, mean at SS                 534.1, 505.4 ps       534.1, 505.4 ps
skew at SS and FF                       69.4, 60.4 ps         69.4, 60.4 ps
idle, cells of both levels at TT        1.940 mW, 11.9%       1.941 mW, 11.9%
half load                               58.2%                 58.2%
full load                               16.288 mW             16.289 mW
flops behind clock gates                99.3% of 36,000       99.3% of 36,002
SLVT share, tile and top                7.6%, 8.3%            7.6%, 8.3%
top static drop                         1.14%                 1.14%
coverage, lines and branches            99.5%, 99.2%          99.5%, 99.2%
mutants, all and control                90%, 95%              90%, 95%
======================================= ===================== =====================

The scan chains are unchanged (17 ``clk`` chains of 2,104 to 2,110 flops and one ``pclk`` chain of 129), and the four-state reset check passes on the patched RTL.
The hand-off SDCs of both levels and modes agree with the project's reading of the constraints at SS to 0.00 ps:

.. code-block:: text

   PASS handoff-sdc pdec_tile func: 48 slacks of 26 port groups agree within 1.0 ps; pdec_tile.func.sdc at slow
   PASS handoff-sdc pdec_top func: 36 slacks of 22 port groups agree within 1.0 ps; pdec_top.func.sdc at slow
   PASS handoff-sdc pdec_top scan_shift: 36 slacks of 22 port groups agree within 1.0 ps; pdec_top.scan_shift.sdc at slow

Before this run, ``signoff run signoff/pdec_top_eco2.toml --record`` on the development build wrote the configuration's rows of ``runs/signoff.csv`` (ee715a3); the first full sign-off of that build had failed only its record check, since the configuration had no rows yet.
CI (``.ci/run``, 19 steps in four lanes) passed on a fresh clone of cc1ad1a in 19 min 34 s beside a sign-off run, and on a fresh clone of a307ead, after this run, in 11 min 59 s on an idle machine.

What was not run
----------------

- Release 1.0's and release 1.1's tops were rebuilt as the ECOs' starts but not signed off in this run (runs 13 and 14 signed them off).
- The core-reset sweeps run at the minimum reset length with ``presetn`` high, and place each reset 0.3 ns after a ``pclk`` edge.
- The hand-off SDCs are compared with the project's reading at SS only; FF and OpenSTA were compared by hand.
