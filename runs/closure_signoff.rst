Whole sign-off run of the closure run
=====================================

The routed, filled chip with its seal ring from run closure_eco went
through a whole ``signoff run signoff/yeppoon_chip.toml`` at 8 cores (``-j
8``, 76 minutes), in ``func``, ``shift`` and ``bist`` at the slow,
typical and fast corners.

Verdict
-------

::

  SIGNOFF FAIL yeppoon_chip (not signed off): 23 passed; failed: equiv,
  rtl, drc; open: slack, clocks, electrical, record; not applicable:
  frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, crossings, antenna, grid, placement,
bench, parasitics, corners, constrained, sdc, exceptions, power (75.98
mW), gatesim (24 of 24), routing, coverage, macros, ir (1.50%, 17.96 mV),
mutants, lvs (27 of 27) and goals.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - result
     - cause and next step
   * - slack
     - func and bist met at every corner (worst setup +0.087 ns in the
       flow's reading, hold +0.052 ns); in ``shift`` at the slow corner,
       recovery -0.490 ns from ``scan_en`` to ten ``u_q1`` capture registers'
       ``RESET_B`` and output setup -0.152 ns at ``spi_miso``
     - the flow's constraints never time these paths, since ``test_mode``
       is held low there; the ECO now has a third round timed by the shift
       mode (below)
   * - electrical
     - 11 capture registers' ``Q`` over 300 fF (318 fF at worst, for
       example ``u_q0.u_port.rdata[33]``) in every mode at the slow corner
     - ``repair_design`` judges the net on the extraction but buffers it on
       its own estimate, which is under the limit; the ECO now gives such a
       driver its next drive strength
   * - clocks
     - clock-pin slew 236 ps at typical (limit 150) at
       ``u_adapt1.wr_data_reg[14]``, whose clock pin hangs on a trunk net
       of the tree 510 um from its driver
     - open; a buffer for such pins in the ECO was tried on a copy and
       taken out again (below), so the fix belongs in the tree stage
   * - equiv, rtl
     - both passed (rtl with one compare point, ``u_packer.crc[3]``, on
       20,000 random cycles); they fail only because their pending rows,
       written before the fixes, no longer cover anything
     - rows removed
   * - drc
     - the kit's deck found nothing outside the black boxes, density
       included; it fails only because its pending row, written for run
       trial_signoff's fill markers, no longer covers anything
     - row removed
   * - record
     - no ``runs/signoff.csv``
     - written by a recorded run once the design passes

Func and bist close, and with them the paths that failed in run
trial_signoff: the queue's ``hold`` into mode adaptation, the scheduler's
budget step and the stream FIFOs' Gray pointers in test mode. The flow's
own extraction now reads what sign-off reads: the ECO's shift round
started from exactly sign-off's -0.490 ns.

Worst slack by mode and corner, as the run gives it (ns):

======  ====================  ==========  ==========
mode    corner                setup       hold
======  ====================  ==========  ==========
func    slow_1p08V_125C       +0.087      +0.057
func    typ_1p20V_25C         +3.436      +0.061
func    fast_1p32V_m40C       +3.552      +0.052
shift   slow_1p08V_125C       -0.490      +0.057
shift   typ_1p20V_25C         +3.621      +0.061
shift   fast_1p32V_m40C       +5.605      +0.052
bist    slow_1p08V_125C       +0.087      +0.057
bist    typ_1p20V_25C         +2.205      +0.061
bist    fast_1p32V_m40C       +2.923      +0.052
======  ====================  ==========  ==========

The setup column counts recovery and output budgets too, so shift's slow
figure is the recovery from ``scan_en``. The run's setup slack at the slow corner was +0.087 ns in func and bist and
-0.490 ns in shift, and hold +0.052 ns at the fast corner in every mode.
The flow's own reading after the ECO was +0.087 ns as well. Other figures:
utilization 52.04%, cell area 773,560 um2, 45,877 synthesised cells, power
75.98 mW (22.0 in the pads, 29.9 in the clock tree), IR drop 1.50%, clock
latency 2.69 ns and port skew 0.72 ns.

The mutant survivors are the two reset-less registers of the earlier run
(``u_rx1.bit_count_reg``, ``u_time.pps_event_reg``) and a new one: the
history macro's BIST write enable inverted at ``A_BIST_WEN``. The port
then writes the march's expected data on every read and returns it, so
the march passed. The bench's SRAM model now stops the run on a BIST
access that reads and writes in one cycle, which March C- never issues,
and in a clean run of ``make ci`` at commit ``2b8e9c4`` the mutants check caught that
mutant (in ``test=bist_fault``) and left only the two reset-less
registers.

Shift-mode ECO round on a copy
------------------------------

The ECO's third round (``ECO_MODE=shift``) reads the shift mode's own
constraints and repairs setup and recovery there. On a copy of the
closure_eco database it resized two cells and swapped one pin pair::

  0*  | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.490 | -0.6 | -3.4 | 41 | u_core.u_q1.u_port.rdata\[47\]/RESET_B
  final | 0 | 2 | 0 | 0 | 1 | +0.0% | 0.205 | 0.0 | 0.0 | 0 | u_core.u_q1.u_port.rdata\[47\]/RESET_B

and upsized the eleven capture registers. A partial sign-off run of the
copy (``--only slack,clocks,electrical,equiv``, run eco3_timing) then
passed slack in every mode and corner (setup +0.080 ns, hold +0.054 ns),
and left three buffers that this round's ``repair_design`` had added at up
to 333 fF and the clock pin above.

A fourth round in ``func`` on that copy tried to give every register clock
pin that hangs on a trunk net more than 100 um from its driver a buffer of
its own. It inserted nine, of which only four were left after repair, and
the pin above was not among them, so sign-off read the same 238 ps
(partial run eco4_timing). Kept through repair as ``dont_touch``, the
buffers then lost their supply connections, since ``global_connect`` skips
such cells, and the round stopped on its floating-supply check. The change
was taken out of the flow again.

Not run in a whole run: the shift round and the driver upsizing. ``make
gds`` now runs three ECO rounds, so the next whole run takes both.
