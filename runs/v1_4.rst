Release 1.2: the build with diodes at the macro inputs
======================================================

Run v1_4 is the build of release 1.2. It began as a fresh clone of
``921cc17`` with an empty ``build/`` and ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads. Once its detailed route was written,
a copy of the clone and its build was brought to ``e19a3e6``, whose
changes lie only in the ECO stage and the final checks (diodes at the
macro inputs, `Antennas at the SRAM inputs <macro_antennas.rst>`_), and
``make signoff SIGNOFF_ARGS=--record`` ran in it again. The content stamps
kept every stage up to ``5_2_route`` and reran the four ECO rounds, the
finish, the GDS, the final checks and the whole sign-off run. The first
clone ran on with ``921cc17`` beside it as a fallback, and its stages up
to the ECO are those of run v1_4.

From the first step to the GDS took 116 minutes (the ECO rounds 54 of
them, beside the fallback's own), and the final checks and the whole
sign-off run another 57.

ECO rounds
----------

=============  ============  =========  ======================  ============
round          setup WNS ns  hold ns    electrical (extracted)  macro diodes
=============  ============  =========  ======================  ============
1              -0.013        +0.033     6 fanout                6
2              +0.129        +0.041     2 fanout                1
3 (``shift``)  +0.606        +0.051     1 fanout                0
4              +0.096        +0.048     none                    0
=============  ============  =========  ======================  ============

The first round found the same six macro inputs as run v1_3's final
database (260.4 to 176.9 with the macro's own metal), and its rerouting
brought a seventh up, ``u_q1``'s ``A_ADDR[6]`` at 218.0, which the second
round took. After the fourth no macro input is over 80% of the limit. The
fallback's four rounds ended exactly as run v1_3's did (+0.087 ns,
+0.051 ns), so the diodes and their rerouting account for every
difference between the two builds.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` passed the final checks and then
the whole sign-off run:

::

    PASS  antenna      1 of 1 items passed, 81 s
    PASS  electrical   28 of 28 items passed, 184 s
    PASS  slack        60 of 60 items passed, 185 s
    PASS  clocks       27 of 27 items passed, 380 s
    PASS  power        8 of 8 items passed, 443 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  lvs          27 of 27 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 3084 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS yeppoon_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 run v1_3        run v1_4
=====================================  ==============  ==============
setup, ``func`` and ``bist``, slow     +0.087 ns       +0.096 ns
setup, ``shift``, slow                 +0.470 ns       +0.606 ns
hold, worst mode, fast                 +0.051 ns       +0.048 ns
clock-pin slew, typical                139.5 ps        139.5 ps
power on the workload                  42.394 mW       42.379 mW
static IR drop VDD / VSS               not run         0.64% / 0.56%
macro inputs over 90%, own metal in    4               0
=====================================  ==============  ==============

In ``shift`` the worst at the slow corner is the ``spi_miso`` output, and
the recovery from ``scan_en`` has +1.483 ns. Power splits as
clock 9.27, registers 9.57, pads 22.01, logic 0.83 and macros 0.69 mW. The
worst setup path is inside the scheduler's lane (``budget[4]`` to
``budget[22]``), the worst hold ``u_queue2.mem_wdata_reg[48]`` into
``u_adapt2``'s scan input at the fast corner. ``runs/signoff.csv`` is this
run's record.

Release run
-----------

With ``runs/signoff.csv`` committed (``1ab92cb``) and the checkout brought
to it, ``signoff run signoff/yeppoon_chip.toml --release -j 8 --out
build/signoff/release`` on the same build took 26 minutes:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yeppoon_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report lists no check as not run.

Final database
--------------

The final checks passed with the utilization listed as a miss at 50.00%
(cells 707,150 um2), the macro leads at 0.363 (``u_q1``) to 0.523 ns
(``u_fmap1``) at the slow corner, and no macro input over 90% of the
antenna limit. ``scripts/detours.py`` on ``6_final.odb``: 26 of 39,850
nets (run v1_3: 24).

The kit's antenna deck with a diode or driver counted only from the layer
that joins it (the variant of `Antennas at the SRAM inputs
<macro_antennas.rst>`_, 25 minutes on one thread) found no SRAM gate on
``6_final.gds``. It marked one gate, ``core_reset_buf06038/A``, at 200.08
on Metal4, the same net and figure as in run v1_3, which the router counts
at 199.49. That net is left as it is.

Not covered
-----------

The deck variant is a probe, not a check of the flow. The fallback build
(``921cc17``) was not recorded, and its sign-off run, which also passed,
is not a release.
