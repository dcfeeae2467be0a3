Run 11: the release bars, and the specified clock arrival at the port registers
===============================================================================

Run 10 signed off both levels with ``signoff run`` as ``make signoff`` calls it, which does not apply the release bars.
This run applies them to the same databases, and it extends ``make clock-tree`` from the mean over all flops at SS to a specified mean arrival at both corners, held by all flops and by the stream port registers.

Release bars
------------

``signoff run --release`` ran at each level in the build of the clean checkout of 57b0256 (run 10), with nothing changed in it.
Both levels passed, with the checks and the figures of run 10:

.. code-block:: text

   SIGNOFF PASS pdec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... setup_slack_ns=0.082704 hold_slack_ns=0.004826 ... power_mw=46.921 ...

Both reports carry ``"release": true``.
The first top run was started while the tile's run was still going.
It found no tile report, since every run empties its own folder first, and stopped on power, IR drop and levels (``error run: macro.report: there is no file build/signoff/pdec_tile/report.json``) and so on record.
Run again once the tile's run had ended, it passed.
The Makefile now says that the two levels never run side by side, and ``make release`` runs ``make signoff`` with the release bars.

Specified clock arrival
-----------------------

The specification set only the SS mean (500 ps within 50 ps) that the neighbours on the clock's root must match, and the clock-tree check held the mean over all flops to it at SS alone.
Port hold and setup are judged against the mean arrival at our registers, and the registers that meet a neighbour are those of the stream interfaces, so the check now also takes their mean apart.
At FF the same tree is faster by the ratio of the clock buffers' delays.
The kit's SLVT clock buffers give 0.57 to 0.67 of their SS delay at FF (BUFx4, BUFx8 and BUFx12f, slews of 10 to 40 ps, loads of 6 to 46 fF, read from the Liberty tables), so the specification now states 320 ps within 40 ps for FF.

``make clock-tree`` on the same build, with the script of 56720c4:

.. code-block:: text

   s_axis port registers: 515, mean 462.9 ps, from 457.6 to 466.6 ps
   m_axis port registers: 130, mean 460.7 ps, from 456.6 to 462.4 ps
   PASS clock-tree pdec_top slow: insertion 515.9 ps (limit 600), skew 72.2 ps (limit 100), mean 484.2 ps (target 500 +-50), s_axis 462.9 ps, m_axis 460.7 ps, 35868 flops; ...
   s_axis port registers: 515, mean 302.9 ps, from 297.8 to 307.5 ps
   m_axis port registers: 130, mean 304.0 ps, from 299.2 to 306.0 ps
   PASS clock-tree pdec_top fast: insertion 340.4 ps (limit 600), skew 55.8 ps (limit 100), mean 315.2 ps (target 320 +-40), s_axis 302.9 ps, m_axis 304.0 ps, 35868 flops; ...

The port registers sit at the south end of the spine, nearest the trunk, and arrive 21 to 24 ps before the mean of all flops at SS.
They are within the specified figures at both corners, 37 ps inside the SS tolerance at worst.

The check was seen to fail once, on a copy of the script with the SS figure set to 420 ps within 30 ps:

.. code-block:: text

   FAIL clock-tree pdec_top slow: ... mean 484.2 ps off 420 +-30, s_axis port registers' mean 462.9 ps off 420 +-30, m_axis port registers' mean 460.7 ps off 420 +-30

Not checked
-----------

The APB registers are on ``pclk``, whose root is not shared with the stream neighbours, so no arrival is specified for them.
The FF figure rests on the buffers' delay ratio, and the tree was built to the SS figure alone.

Clean run and CI
----------------

``make signoff`` on a fresh clone of 56720c4 rebuilt both levels in 163 minutes, and their final DEFs were the same byte for byte as those of run 10.
Both levels signed off, and every own check passed with the figures of run 10 and the clock-tree lines above:

.. code-block:: text

   SIGNOFF PASS pdec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS clock-tree pdec_top slow: ... mean 484.2 ps (target 500 +-50), s_axis 462.9 ps, m_axis 460.7 ps, 35868 flops; ...
   PASS clock-tree pdec_top fast: ... mean 315.2 ps (target 320 +-40), s_axis 302.9 ps, m_axis 304.0 ps, 35868 flops; ...
   PASS power idle: 14.4% of full load (2.305 of 15.999 mW, limit 15%)
   PASS power half: 59.1% of full load (9.461 of 15.999 mW, limit 62%)

CI (``.ci/run`` on a fresh clone of b232afa, with an empty ``HOME``) passed 15 of 15 steps in 39 minutes, beside the clean run.
``make release`` itself was not run from a clean checkout; the release bars were applied by ``signoff run --release`` at each level, as above.
