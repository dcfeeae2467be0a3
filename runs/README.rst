Runs
====

One row for each run that decided something, newest last.
Slack is the worst setup slack at SS, and area the standard-cell area at synthesis.

===== ============================= ========= ============= ========= ====== ========= ====== ============= ================================
run   level and stage               commit    WNS (ps)      TNS (ps)  hold   overflow  DRC    area (um2)    record
===== ============================= ========= ============= ========= ====== ========= ====== ============= ================================
1     tile synthesis, D = 4         95d6235   +15 (est.)    0         n/a    n/a       n/a    8,505         ``r01_first_synthesis.rst``
1     tile synthesis, D = 3         95d6235   0 (est.)      0         n/a    n/a       n/a    6,455         ``r01_first_synthesis.rst``
2     tile placement, D = 3         a07ded9   +14.4         0         n/a    n/a       n/a    6,455         ``r02_first_placement.rst``
2     top placement                 a07ded9   +23.1         0         n/a    n/a       n/a    6,624         ``r02_first_placement.rst``
3     tile route, D = 3             85aff86   +21.0         0         +11.2  3 tracks  0      3,105         ``r03_newest_layer.rst``
3     top placement                 85aff86   +71.0         0         n/a    n/a       n/a    see record    ``r03_newest_layer.rst``
4     tile sign-off, whole          0480a65   +37.8         0         +9.9   1 track   0      3,705 placed  ``r04_tile_signoff.rst``
5     top route, sign-off slack     1442357   +52.8         0         +9.8   none hard 0      see record    ``r05_top_route.rst``
7     top route, unit gates         aa9ee6b   +64.3 (flow)  0         +8.9   none hard 0      see record    ``r07_unit_gates.rst``
7     tile sign-off, whole          f159177   +37.8         0         +9.9   1 track   0      3,705 placed  ``r07_unit_gates.rst``
7     top sign-off, whole           b294a0b   +47.4         0         +5.7   none hard 0      7,820 final   ``r07_unit_gates.rst``
7     top sign-off, whole           32fe761   +79.6         0         +5.8   none hard 0      7,850 final   ``r07_unit_gates.rst``
8     tile make signoff, clean      e7e0b07   +37.8         0         +9.9   1 track   0      3,705 placed  ``r08_clean_signoff.rst``
8     top make signoff, clean       e7e0b07   +79.6         0         +5.8   none hard 0      7,850 final   ``r08_clean_signoff.rst``
9     top route, trunk moved        4fffffa   +86.0 (flow)  0         +6.8   none hard 0      see record    ``r09_clock_trunk.rst``
9     tile make signoff, clean      67aaea9   +37.8         0         +9.9   1 track   0      3,705 placed  ``r09_clock_trunk.rst``
9     top make signoff, clean       67aaea9   +82.7         0         +4.8   none hard 0      7,904 final   ``r09_clock_trunk.rst``
10    top route, idle trial         fa8b628+  +57.1 (flow)  0         +5.8   none hard 0      see record    ``r10_idle_power.rst``
10    tile make signoff, clean      57b0256   +37.8         0         +9.9   1 track   0      3,705 placed  ``r10_idle_power.rst``
10    top make signoff, clean       57b0256   +82.7         0         +4.8   none hard 0      7,904 final   ``r10_idle_power.rst``
11    tile sign-off, release bars   57b0256   +37.8         0         +9.9   1 track   0      3,705 placed  ``r11_release.rst``
11    top sign-off, release bars    57b0256   +82.7         0         +4.8   none hard 0      7,904 final   ``r11_release.rst``
11    tile make signoff, clean      56720c4   +37.8         0         +9.9   1 track   0      3,705 placed  ``r11_release.rst``
11    top make signoff, clean       56720c4   +82.7         0         +4.8   none hard 0      7,904 final   ``r11_release.rst``
12    tile make release, clean      bf1d827   +37.8         0         +9.9   1 track   0      3,705 placed  ``r12_clean_release.rst``
12    top make release, clean       bf1d827   +82.7         0         +4.8   none hard 0      7,904 final   ``r12_clean_release.rst``
13    top route, balanced chains    933345c   +68.9         0         +6.1   none hard 0      see record    ``r13_release_1_0.rst``
13    top route, scan tree held     1fe7480+  +46.0 (flow)  0         +11.0  none hard 0      see record    ``r13_release_1_0.rst``
13    top route, root to target     1fe7480   +63.1         0         +6.9   none hard 0      7,701 final   ``r13_release_1_0.rst``
13    tile make release, clean      d0d7afb   +37.8         0         +9.9   1 track   0      3,705 placed  ``r13_release_1_0.rst``
13    top make release, clean       d0d7afb   +63.1         0         +6.9   none hard 0      7,701 final   ``r13_release_1_0.rst``
14    top ECO, enable cone copied   d4c4b8d+  -51.3 (flow)  n/a       -3.6   none hard 0      see record    ``r14_release_1_1.rst``
14    top ECO, root gate widened    d4c4b8d+  +60.9 (flow)  0         -3.5   none hard 0      see record    ``r14_release_1_1.rst``
14    top ECO, sized, hold buffers  79d6eb3   +63.4         0         +6.9   none hard 0      7,704 final   ``r14_release_1_1.rst``
14    tile make release, clean      23b45c2   +37.8         0         +9.9   1 track   0      3,705 placed  ``r14_release_1_1.rst``
14    top make release, clean       23b45c2   +63.1         0         +6.9   none hard 0      7,701 final   ``r14_release_1_1.rst``
14    top ECO make release, clean   23b45c2   +63.4         0         +6.9   none hard 0      7,704 final   ``r14_release_1_1.rst``
15    top ECO 2 sign-off, record    cc1ad1a   +63.4         0         +6.9   none hard 0      7,705 final   ``r15_release_1_2.rst``
15    tile make release, clean      ee715a3   +37.8         0         +9.9   1 track   0      3,705 placed  ``r15_release_1_2.rst``
15    top ECO 2 make release, clean ee715a3   +63.4         0         +6.9   none hard 0      7,705 final   ``r15_release_1_2.rst``
===== ============================= ========= ============= ========= ====== ========= ====== ============= ================================

"est." marks the synthesis estimate of the layout, and "n/a" a figure that the stage does not give.
"fa8b628+" is that commit with ``runs/r10_idle_trial.patch`` applied, and "1fe7480+" that commit with the scan enable tree held through placement (run 13).
"d4c4b8d+" is that commit with earlier versions of the ECO's scripts, run on run 13's databases, and the ECO's rows give the top's slack after the ECO (run 14).
