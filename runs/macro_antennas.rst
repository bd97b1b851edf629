Antennas at the SRAM inputs
===========================

Sign-off's antenna check is the router's ``check_antennas``, which found
no violation on run v1_3, and the kit's DRC deck passed run v1_2, whose
ECO stage run v1_3 reran. As a probe outside sign-off, the kit's antenna
deck was run on run v1_3's ``6_final.gds`` with one change: a diode or a
driver protects a gate only on the layers from which it is joined, so a
net that reaches its driver through Metal4 counts its Metal1 to Metal3
area against the gate alone. The stock deck counts the driver on every
layer. The variant is made at run time from the kit's ``antenna.drc`` by
three ``sed`` substitutions and kept outside the repository:

::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
        -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=yeppoon_chip -rd report=antenna.lyrdb

It took 22 minutes on one thread and marked four gates on Ant.b (Metal3
and up, limit 200), each twice:

========================================  ======  =========================
gate                                      ratio   router's count, layer
========================================  ======  =========================
in ``u_hist``, at ``A_ADDR[7]``           260.7   197.7, Metal3
in ``u_q3``, at ``A_ADDR[7]``             252.7   189.7, Metal4
in ``u_q3``, at ``A_ADDR[4]``             213.5   151.5, Metal4
``core_reset_buf06038/A`` (buf_4)         200.1   199.5, Metal4
========================================  ======  =========================

The first three lie inside SRAMs, about 45 um from their address pins. The
router's ``check_antennas -verbose`` on the same nets gives the deck's own
figures for the layers outside the macro (``net4106``: Metal3 169.50,
Metal4 14.94 on both), but its cumulative ratio leaves out the macro's
inner wiring, which the SRAM's LEF states for the pin:

::

    PIN A_ADDR[7]
      ANTENNAPARTIALMETALAREA 12.4163 LAYER Metal2 ;
      ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
      ANTENNAMAXAREACAR 62.724919 LAYER Metal2 ;

The router's count plus ``ANTENNAMAXAREACAR`` gives 260.4, 252.4 and
213.1 for the three, within 0.4 of the deck. So the flow had no view of the
macros' own share, and its repair margins (20% at global route, 10% after
detailed route) are too small for pins that bring up to 70 of the 200 with
them. The fourth gate is a reset tree buffer whose net the router counts
at 199.5, just under the limit, so no repair ran on it; the deck adds the
0.6 of the cell's own Metal1.

Fix
---

``flow/macro_antennas.tcl`` reads each macro pin's ``ANTENNAMAXAREACAR``
from the LEF and adds it to the router's cumulative ratio on every metal
layer of the pin's net that has no diode or driver yet. Each ECO round puts
an ``sg13g2_antennanp`` beside every macro input over 80% of the limit,
where the legaliser and the router take it like any new cell, and reports
the inputs still over 90% after routing. The final layout check fails on
any macro input over 90%.

One ECO round on run v1_3's final database (a test outside the flow, at
four threads) added six diodes, at the three address inputs above, at
``u_q0``'s ``A_ADDR[0]`` (192.1, not marked by the deck) and at two data
inputs (178.1 and 176.9):

::

    before: 6 macro inputs over 80% of the antenna limit with the macro's own metal
    diodes added at macro inputs: 6
    after: 0 macro inputs over 90% of the antenna limit with the macro's own metal
    after, extracted: slow setup 0.132 hold 0.097, fast setup 3.541 hold 0.051, test-mode fast hold 0.051

The worst macro input after it is ``u_fmap1``'s ``A_ADDR[6]`` at 152.9.
The final layout check fails on run v1_3's database and passes on the
round's:

::

    FAIL macro input antennas with the macro's own metal: 4 over 90% of the limit
      u_core.u_hist.u_macro {A_ADDR[7]} net4010 260.4 200 Metal3
      u_core.u_q3.u_macro {A_ADDR[7]} net4106 252.4 200 Metal4
      u_core.u_q3.u_macro {A_ADDR[4]} net4109 213.1 200 Metal4
      u_core.u_q0.u_macro {A_ADDR[0]} net4158 192.1 200 Metal4

Not covered
-----------

The estimate rests on the LEF's single figure for each pin. Nets of
standard cells that the router counts just under 200 get no diode, and the
deck may read them a little over, as at ``core_reset_buf06038``. Release
1.1's layout was not run through the deck; its ECO had the same antenna
steps as run v1_3's. The deck's run on the layout of the fix is in the
record of run v1_4.
