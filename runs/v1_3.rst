ECO fix of run v1_2
===================

Run v1_3 is the flow of commit ``26b9f06`` on run v1_2's build: a fresh
clone with a copy of run v1_2's ``build/flow``, whose content stamps kept
every stage up to ``5_2_route`` and reran the four ECO rounds, the finish
and the GDS (``make gds``, 51 minutes at 8 threads). Against run v1_2 each
ECO round splits a driver left over the fanout limit behind
``sg13g2_buf_4`` and swaps every ``sg13g2_buf_1`` and ``sg13g2_buf_2``
between a ``RESET_B`` pin and its reset driver for ``sg13g2_buf_4``, right
after the round's first ``repair_design``. A first try with the swap at the
start of each round stopped in the shift round on EST-0104 (commit
``125aebe``); ``26b9f06`` moved it.

ECO rounds
----------

=============  ============  =========  =============================
round          setup WNS ns  hold ns    electrical on the extraction
=============  ============  =========  =============================
1              +0.012        +0.041     1 capacitance, 5 fanout
2              +0.042        +0.041     3 fanout
3 (``shift``)  +0.633        +0.051     1 fanout
4              +0.087        +0.051     1 fanout
=============  ============  =========  =============================

Round 1 split ``net4175`` (13 of ``u_q2``'s ``A_BIST_DIN`` pins) behind two
buffers, and rounds 2 to 4 each swapped one reset repeater. The shift round
began at -2.041 ns on the estimates and ended at +0.633 ns on its
extraction, where run v1_2's ended at -0.742 ns. The fanout the flow still
counts after round 4 is ``fanout7915/X`` with 10 loads, among them antenna
diodes, which sign-off does not count as fanout.

Partial sign-off
----------------

``signoff run signoff/yeppoon_chip.toml --only slack,electrical,clocks,power``
on the final database (its own extraction, 3 minutes at 8 threads):

::

    PASS  electrical   28 of 28 items passed, 66 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        60 of 60 items passed, 66 s
    PASS  clocks       27 of 27 items passed, 106 s
    PASS  power        8 of 8 items passed, 159 s
    figures: power_mw=42.394 period_ns=8.696 setup_slack_ns=0.08677 hold_slack_ns=0.050792

Setup at the slow corner is +0.087 ns in ``func`` and ``bist`` and
+0.470 ns in ``shift``, hold +0.051 ns, clock-pin slew 139.5 ps at
typical, power 42.39 mW (clock 9.29, registers 9.57). Both items that
failed in run v1_2 pass. ``scripts/detours.py`` on ``6_final.odb``: 24 of
39,847 nets.

Not run
-------

The whole sign-off run (DRC, LVS, IR, the function and gate-level checks,
the record) and the release run were not made on this build in this
session, because they take about 75 minutes together. The build is not
signed off, and its figures above are those of the four checks named.

``make final-checks`` on the build passed: keep-out clean on the database
and the GDS, the SRAM read path (432 of 432 bits) and the scan shift on
the final netlist, the utilization listed as a miss at 50.00% (cells
707,181 um2), and the macro leads at 0.370 (``u_q1``) to 0.521 ns
(``u_fmap1``) at the slow corner.
