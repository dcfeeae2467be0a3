Goanna-PDEC integration notes
=============================

Goanna-PDEC is delivered as one hardened block, ``pdec_top``, which contains eight placed copies of the hardened tile ``pdec_tile`` and eight ``fakeram7_64x256`` SRAMs.
These notes give what chip integration needs to place, clock, supply and time the block.
The ports and registers are in the interface specification, and the function is in the specification.

Deliverables
------------

``make handoff`` builds every level and collects its views in ``build/handoff/pdec_top`` and ``build/handoff/pdec_tile``.
In release 1.2 the top's views are those of release 1.2's top, which is release 1.0's routed top with the idle-power ECO and then the core-reset ECO applied, and the tile's are those of release 1.0.

=================================== ==============================================================================
file                                content
=================================== ==============================================================================
``NAME.gds``                        layout, the top's with the tile's layout merged in
``NAME.lef``                        abstract, with the pins and the obstructions on every layer used
``NAME_slow.lib``                   timing view at SS, 0.63 V, 100 C
``NAME_typical.lib``                timing view at TT
``NAME_fast.lib``                   timing view at FF
``NAME.v``                          final netlist, without fill and tap cells
``NAME.spef``                       parasitics of the final layout (the kit has one set of extraction rules for all corners)
``NAME.func.sdc``                   constraints of the functional mode
``NAME.scan_shift.sdc``             constraints of the shift mode
=================================== ==============================================================================

Each timing view is written in a session of its own with only that corner loaded, from the SDC without ``set_driving_cell``.
The writer leaves out path exceptions given with ``-through`` or ``-to``, so the views time the APB crossing's paths against the full clock period where the SDC allows them more.
The views are too tight there, never too loose.

The SDCs are written from the final layout and its SPEF, after our constraints have been read as the layout flow reads them once the tree is built.
Each is read plainly with ``read_sdc`` and needs no script, Tcl variable or environment variable of ours.
It sets its clocks propagated, because it describes the built tree.

The kit ships no layout of ``fakeram7_64x256``.
Its cells in the top's GDS are empty, and the integrator must merge the SRAM's layout before DRC and LVS of the chip.
Its timing is the kit's typical view derated by 10% at SS, and its power the 3 mW for each access that the requirements give, so every figure that includes the SRAM is an estimate.

Outline and pins
----------------

The block is 282.42 x 390.42 um.
The core clock ``clk`` enters at the southwest corner.
The stream, APB, reset and scan pins are on the south edge, at the south end of the spine.
Signals use M1 to M7, and M8 and M9 carry only the supply mesh.

Clock
-----

The tree runs from the ``clk`` pin to every flop of both levels.
Its trunk runs from the pin along the south band to the foot of the spine and up the spine to the root point at its centre, where the tile and unit clock gates stand.
Neighbours that share the clock's root must match the mean arrival below, because port hold and setup are judged against the mean arrival at our own port registers.

====== ===================== ==================== ====================
corner mean arrival to match ``s_axis`` registers ``m_axis`` registers
====== ===================== ==================== ====================
SS     500 ps within 50 ps   482.0 ps (515)       482.8 ps (130)
FF     320 ps within 40 ps   313.3 ps (515)       314.3 ps (130)
====== ===================== ==================== ====================

The port registers are the flops that the stream inputs reach and those that drive the stream outputs, with their count in parentheses.
Over all flops the tree gives:

====== =============== ============= ========== ======================================
corner mean arrival    earliest      latest     skew over 35,868 flops of both levels
====== =============== ============= ========== ======================================
SS     505.4 ps        464.7 ps      534.1 ps   69.4 ps
FF     329.3 ps        293.9 ps      354.4 ps   60.4 ps
====== =============== ============= ========== ======================================

The figures come from ``make clock-tree-eco2`` on the final netlists of release 1.2's top and the tile with sign-off's parasitics of both levels, at SS and FF (run 15, the release run of ee715a3), and equal those of release 1.1 (run 14).
The earliest flops are the 96 ingress counter flops that release 1.1's ECO moved onto their own gate.
In release 1.0 (run 13) the means were 505.2 and 329.2 ps and the skew 68.1 and 53.2 ps.
The SRAM clock pins are reported apart, at 427 to 472 ps at SS and 280 to 310 ps at FF.

Port timing
-----------

Every port is registered next to its pin, and no path runs from an input to an output.

==================================== ============================================
ports                                budget
==================================== ============================================
``s_axis_*`` inputs                  input delay 400 ps
``m_axis_*`` outputs                 output delay 500 ps
``apb_*``                            5 ns either way, on ``pclk`` at 100 MHz
``rst_n``, ``presetn``               asynchronous
``scan_*``, ``test_mode``            20% of the 10 ns shift period in ``scan_shift``
==================================== ============================================

The budgets count from the clock arrival at the register nearest the mean arrival at SS, which the SDCs of both modes name with ``-reference_pin``.
At the top the mean is taken over the top's own registers, because the tiles are timed by their views.
The means are from the clock pin, with the SDC's driving cell.

===== ======== ================================================= ==================
level clock    reference register                                mean arrival at SS
===== ======== ================================================= ==================
top   ``clk``  ``slice[3].port.buffer_word[222]$_DFFE_PP_``      475.6 ps
top   ``pclk`` ``registers.crossing.request_word[24]$_DFFE_PP_`` 91.2 ps
tile  ``clk``  ``u_results.res_tdata[13]$_SDFFE_PP0P_``          161.4 ps
===== ======== ================================================= ==================

``make handoff-sdc-check`` reads each SDC plainly at SS and compares the worst setup and hold slack of every port group with our own reading of the constraints, which must agree within 1 ps.
The same comparison was run by hand at FF and in OpenSTA (OpenROAD 26Q2), each against our reading in the same tool and corner.

=============================== ========== ==========
largest difference              tile       top
=============================== ========== ==========
SS, both modes                  0.0 ps     0.0 ps
FF, both modes                  1.3 ps     4.9 ps
OpenSTA at SS, ``func``         0.3 ps     2.3 ps
=============================== ========== ==========

At FF the register nearest the mean is a different one, and in OpenSTA the arrivals differ enough to choose another.
OpenSTA passes only the falling clock edge through the ``ICGx1`` clock gates while ``scan_en`` is held at 1.
The ``clk`` reference registers sit behind such gates, so in ``scan_shift`` OpenSTA leaves the ports on ``clk`` untimed.
Our own reading of the constraints in OpenSTA leaves most of the tile's ports untimed in that mode too.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous, and each is synchronized inside the block.
From release 1.2 ``rst_n`` is also synchronized to ``pclk``, so that the APB side completes no access while the core is in reset, and an APB access whose ``apb_pready`` has not risen when ``rst_n`` falls is carried out after the reset.
``rst_n`` must stay low for at least 16 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with the clocks running.
``test_mode`` holds every synchronized reset inactive.

Test
----

The modes are ``func`` and ``scan_shift`` (``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns).
There are 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``.

========== ============= ==========================================================================
chains     length        flops
========== ============= ==========================================================================
0 to 15    2,110 each    374 of the top's ``clk`` flops, then tile ``t`` chain ``c`` (1,736), at ``2*t + c``
16         2,104         the rest of the top's ``clk`` flops
17         129           the top's ``pclk`` flops
========== ============= ==========================================================================

The ``clk`` chains lie within 0.1% of their mean of 2,109.6 flops, so a pattern takes 2,110 shift cycles (8,088 before the tile chains took their segments).
Each segment is the top's flops nearest the tile's scan input, in the strip and on the spine beside the tile, and its last flop drives the tile's ``scan_in`` pin.
That hop is timed in both modes through the tile's timing view, and hold repair covers it like any other path, so no lock-up latch is placed.

The scan flops have only an inverted output, so every chain inverts at each flop.
The reset synchronizers' flops (three pairs in release 1.2) and the port handshake flops are on no chain.
The memory BIST is started and read over APB, and it passes on the final netlist in simulation.
A BIST that finds a faulty SRAM sets that SRAM's fail flag in BIST_STATUS, and software must then disable every patch of that tile before more traffic.

Power
-----

The supply is a mesh on M8 and M9 for bumps on a 40 um pitch from (20, 20) um, with VDD and VSS alternating.
Sign-off's full-load figure is 47.4 mW for the whole block with the SRAMs at 3 mW an access, at TT (46.9 mW in release 1.0).
The standard cells of both levels draw 16.289 mW at full load, 9.482 mW at half load and 1.941 mW in idle, from the three bench runs on the final netlists (run 15; 16.071, 9.552 and 2.402 mW in release 1.0).
In idle the tiles draw only leakage (0.072 mW each), and the top's cells 1.367 mW, of which 0.47 mW is the free-running clock branch (``make power-units-eco``, run 14, on release 1.1's top).
Release 1.1 keeps the ingress word's body at zero when a beat is dropped and gives the drop counter its own gate, which took 0.46 mW off the top's idle cells.
Static drop at full load is 1.14% on the worst rail at the top and 0.30% inside a tile, against shares of 1.6% and 0.8% (run 15).
Drop scales with current, so at 1.25 times full load the two levels together drop about 1.8%, against the 3% allowed.

.. image:: pdec_top_ir.png
   :alt: static drop of the top's VDD (left) and VSS (right) at full load

The maps (``make ir-maps``) show VDD on the left and VSS on the right, white for no drop and dark red for the top of the scale, which is the worst drop of either rail rounded up to 0.5 mV.
The tiles and SRAMs are grey in the top's map, since their drop is counted in their own analysis.

.. image:: pdec_tile_ir.png
   :alt: static drop of the tile's VDD (left) and VSS (right) at full load
