Design review
=============

Before any design work the plan was reviewed by reviewers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults
that they could show, each with its failing case. The plan was then fixed.

These budgets were recomputed and held: the macro area (923,880 um2), the
west column stack (1,542.9 of 1,550 um), the pad rows, the SRAM read path and
input hold with the early macro clock, the stream, SPI and shift windows, the
frame-tick latency, the BIST cycle count and the static IR drop.

The table gives each fault with the fix now in the specification, floorplan
or clocking, and the test or run that covers it. A check that has not run
yet is marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With 20,000 cells left and four pipes asking for 8,100-cell blocks,
       every lane subtracted from the same budget in the same cycle, so
       32,400 cells were granted out of 20,000. Chaining the lanes instead
       put four budget steps in series, about 9.8 ns at the slow corner.
     - serious
     - Each lane steps on its own budget, loaded with its pipe's share. The
       shares are checked against ``IF_CELLS`` first (``SHARE_ERR``), and a
       leftover pass hands unused cells on. Specification, section
       Scheduler.
     - bench run ``test=sched`` (shares that exhaust the IF and shares
       that exceed it); the budget step's path in placed timing at the
       slow corner, run trial_place_3
   * - DR-2
     - A normal-FEC data field (5,370 bytes at rate 2/3) does not fit a
       4,096-byte queue, so a rate-2/3 pipe at 30 Mbit/s overflowed its
       queue in about 4.6 ms.
     - serious
     - Short FEC frames only, a descriptor asking for normal frames is
       flagged, and frames are paced by the frame map and start when a full
       data field is queued or the entry is due. Specification, sections BB
       frames, Descriptors and BB frame stream.
     - bench run ``test=workload`` (all pipes at 54 MHz and rate 5/6,
       the largest data field, no overflow) and ``test=sched`` (normal-
       frame descriptor flagged)
   * - DR-3
     - In a light frame the scheduler rewrote the staged signaling about
       20 cycles after the tick, when 8 bytes had gone out, so the modulator
       got the next frame's fields from the 9th byte on.
     - serious
     - The staged set is copied into a separate send set in the select
       cycle. Specification, section Signaling block.
     - bench run ``test=signaling`` (light frame, ``out_ready`` low
       after the tick, every signaling byte checked against the model)
   * - DR-4
     - The bus moves one word per 8 core cycles, so a packer that moved a
       word every other cycle looked the same at the pins.
     - moderate
     - Counters ``PACK_WORDS`` and ``PACK_ELIGIBLE``, whose ratio must be at
       least 1.0. Specification, section Packer throughput.
     - bench run ``test=workload``, figure ``packer_words_per_cycle``
       1.0 against the goal of at least 1.0
   * - DR-5
     - At rate 1/2 a BB frame is 879 bytes and leaves 3 bytes in its last
       word, so the formatter sent an extra byte or began the next header
       inside a word.
     - minor
     - Every frame starts on a word boundary and its last word carries a
       valid-byte count. Specification, section Packer throughput.
     - bench run ``test=frames`` (code rates 1/2 to 3/4, every data-
       field length modulo 4)
   * - DR-6
     - In ``bist`` every reset synchroniser was bypassed, so the raw release
       of ``rst_n`` reached the BIST controller untimed. About one start in
       eleven would begin from a wrong state and fail a good part.
     - serious
     - The synchronisers are bypassed only while ``test_mode`` and
       ``scan_en`` are both high, and the functional SRAM enables are held
       low in test mode. Specification, section Test modes.
     - bench run ``test=bist`` (reset released at four phases); recovery
       and removal in the timing of ``bist`` and the crossings check in
       ``bist``, both passing in run trial_signoff
   * - DR-7
     - ``spi_sck`` idles low, so a synchroniser on it released the SPI
       domain only at the second edge of the first transfer, and the first
       two command bits were lost. A transfer cut short after 13 bits
       misaligned the next one.
     - serious
     - The shift register and bit counter are cleared while ``spi_cs_n`` is
       high or the core is in reset, and the host keeps ``spi_cs_n`` high for
       1 us after ``rst_n``. Specification, sections Host interface and
       Resets.
     - bench runs ``test=spi`` and ``test=resets`` (access at the first
       allowed moment after each reset, cut transfers)
   * - DR-8
     - A soft reset of pipe 2 with 155 words of a committed data field still
       unread cleared the queue pointers at once. Stale SRAM words went out
       as data, and the level read 357 words that never arrived.
     - serious
     - The receiver and mode adaptation are held at once, the queue is
       cleared only after the packer leaves its frame, and frames that start
       while the pipe is held carry no data. Specification, sections Resets
       and BB frame stream.
     - bench run ``test=resets`` (soft reset of each pipe in mid-frame
       while the others run, then an access in the first cycle after it)
   * - DR-9
     - The first tick after reset came 300 cycles into the first allocation
       and swapped in the bank still being written, so unwritten entries went
       out as unknown pipe IDs.
     - serious
     - Each bank has a ready flag, and a tick that finds the next bank not
       ready sends an empty block, sets ``STATUS.EMPTY`` and restarts the
       scheduler. Specification, sections Scheduler and Signaling block.
     - bench runs ``test=sched`` and ``test=resets`` (tick 300 cycles
       after reset, tick during a maximum allocation); the four-state
       reset check (``make check-reset-x``)
   * - DR-10
     - Pipe 1 lost sync 100 bytes into a packet after 12 words had been
       written. The packer counts units to find packet starts, so every
       later SYNCD pointed 88 bytes into a packet. A stopped stream clock did
       the same.
     - serious
     - A committed write pointer advances only at the end of a whole, checked
       packet, and a cut packet is dropped and counted by moving the write
       pointer back. Specification, section Mode adaptation.
     - bench run ``test=streams`` (sync loss and a stopped stream clock
       in mid-packet, SYNCD of the following frames checked)
   * - DR-11
     - In test mode the scan outputs and four BIST fail bits used the same pins,
       ``out_data[3:0]``, so either the queue macros' fail bits were lost or
       the shift unload was corrupted.
     - moderate
     - The fail bits go to the bus pins that carry no scan output.
       Specification, section Test modes.
     - bench runs ``test=bist_fault`` on ``u_q2``, ``u_hist``,
       ``u_desc`` and both frame maps (fail read at the pins); the scan
       shift simulation through every chain (``make check-scan``)
   * - DR-12
     - The core was sized from the cell area before the clock tree and
       repair, and over the core less the keep-out. 580,000 um2 of cells
       with the macros in 1,900 x 1,550 um gave 52.2% before the tree but
       55.2 to 56.2% routed, and sign-off's definition differs by 1.1 points.
     - serious
     - Utilization is sign-off's figure over the whole core, and the core is
       sized from the synthesized cell area times 1.15 to 1.20, about
       1,995 x 1,550 um today. Floorplan, sections Utilization and Core and
       die.
     - the floorplan check in CI on the placed design (expected routed
       utilization 51.86%); sign-off's ``utilisation_pct`` of 52.04% in
       run closure_signoff, and ``make final-checks`` on the same database
   * - DR-13
     - 10 pF is above the output pads' Liberty limit (2.63 pF at the slow
       corner, 4.53 at typical, 9.69 at fast), so every output pad failed
       the electrical check, and the plan took the rising and falling pad
       delays as equal (4.11 and 3.91 ns).
     - moderate
     - Each output pad's ``pad`` pin is listed as a macro pin with the board
       load as the reason, and the output budgets use both delays. Clocking,
       sections Output clock and phase and Budgets at the pins.
     - sign-off's electrical check in runs trial_signoff and
       closure_signoff, which held the 19 listed pad pins to their delay
       tables, and the output budgets at all three corners, which the
       output bus met in both

Second review
-------------

A second review of the plan worked four more cases by reading the plan and
the requirements, and nothing was run for it. Each case held for the plan,
and the specification now settles all four.

.. list-table::
   :header-rows: 1
   :widths: 6 36 32 26

   * - ID
     - case
     - rule now in the specification
     - test
   * - SR-1
     - A tick arrives 100 bytes into a 1,644-byte BB frame, which holds the
       bus for 3,288 core cycles. The signaling must start within 9 cycles,
       so it cuts into the frame, and the plan did not say what becomes of
       the other 1,544 bytes or of old map entries not yet started.
     - Signaling and map interrupt the frame, which then resumes at its next
       byte for its own pipe and IF, without ``out_frame_start``. Old map
       entries not yet started are dropped and set ``STATUS.MAP_DROP``.
       Section Output formatter.
     - bench run ``test=signaling`` (ticks inside BB frames, resumed
       bytes and ``MAP_DROP`` checked against the model)
   * - SR-2
     - ``out_ready`` falls just after a rising edge of ``out_clk``. Through
       the synchroniser the formatter reacts only some loads later, so one or
       two bytes go out with ``out_ready`` low, and a modulator that takes
       bytes only on valid and ready together loses them.
     - ``out_ready`` is a stop request. The modulator takes every byte with
       ``out_valid`` high, and at most 4 BB frame bytes follow the first
       rising edge at which it samples ``out_ready`` low. Section Output
       formatter.
     - bench run ``test=frames`` (random ``out_ready`` stops, the
       modulator model takes every byte with ``out_valid``; at most 1
       byte seen after the stop)
   * - SR-3
     - The stream inputs have no back-pressure. Until the first allocation
       has finished no BB frame drains a queue, and a 54 Mbit/s stream fills
       4,096 bytes in about 607 us. A long ``out_ready`` stall does the same,
       and the plan dropped packets only for sync loss or a stopped clock.
     - A packet that starts with fewer than 24 free words in its queue is
       discarded whole while the FIFO is drained, and it is counted in
       ``OVF_COUNT`` and ``STATUS.OVF``. Section Mode adaptation.
     - bench run ``test=streams`` (a full queue with 6 packets discarded
       whole and counted, later units intact)
   * - SR-4
     - The host sets a pipe's soft reset just after the packer has started a
       1,644-byte frame of it and clears it a few microseconds later. The
       pipe starts a new packet, and the deferred queue clear then lands in
       the middle of it, so its tail is committed as a whole unit.
     - The receiver and mode adaptation stay held until the queue has been
       cleared, even when the host has already cleared ``PIPE_RESET``.
       Section Resets.
     - bench run ``test=resets`` (a short soft reset cleared by the host
       before the queue clear, unit boundaries and SYNCD checked after
       it)

Clock gating and tree sizing
----------------------------

The clock gating of release 1.2 and the sized clock tree changed the
clocking architecture, so the plan for them (the clocking section's Clock
gating and Clock tree parts, before the gates were built) went to a
reviewer who had no part in it, with only the requirements and the plan.
The reviewer worked the cases below through the plan. The scan shift,
capture and BIST cases, enable hold at the fast corner, a reset in
mid-traffic, the FIFO entry written as its pointer wraps, the queue's clear
against ``accept``, and the macro-lead figures held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - The plan's enables for ``word_reg`` and ``wr_data_reg`` named data
       bytes only. If a DNP or ISSY byte were shifted into the word, a
       packet ending on it would lose its last word.
     - serious as written
     - The plan now says where those fields enter (with the packet's last
       byte, from their own registers) and that each enable is its always
       block's own conditions. Section Clock gating.
     - bench runs ``test=streams`` (null deletion, DNP counts) and
       ``test=workload`` on the gated RTL, and in gate simulation in run
       v1_2
   * - CG-2
     - A gate on all of ``u_regs`` keyed to writes and count events would
       miss the read answer and the status and interrupt bits, so a read
       returns stale data and ``irq`` never rises.
     - serious as written
     - Only host-written control registers, the memory access registers and
       the packet counters are gated. The read answer, status and interrupt
       bits stay on the free clock.
     - bench run ``test=spi`` (every register read back), the workload's
       status and counter reads
   * - CG-3
     - A gate over several hundred flip-flops has a deep tree below it and
       sees the clock far earlier than its registers, which the plan did not
       budget.
     - medium
     - The largest gate (731 flip-flops) takes its enable from flip-flops
       and state flags only, and sign-off times every gate's enable as
       gating setup.
     - sign-off's slack check (gating setup and hold) in run v1_2
   * - CG-4
     - A scheduler enable built from the budget step's compare would add
       that one-cycle path to the gate's enable and miss gating setup.
     - medium
     - No enable comes from the budget step or another adder. The
       ``blocks`` gate uses the ``STEP`` state instead of the slot's step
       flag.
     - sign-off's slack check in run v1_2
   * - CG-5
     - The leaf buffer was sized against the typical 150 ps limit only. At
       the slow corner an ``sg13g2_buf_2`` leaf reached 0.173 ns against the
       flow's 0.18 ns before routing.
     - medium
     - The leaves are ``sg13g2_buf_4``. Section Clock tree.
     - tree stage of run record power_tree, clock slew at both corners in
       run v1_2, sign-off's clocks check
   * - CG-6
     - The plan gave no estimate of the power that gating and the sized
       tree save against the 55 mW target.
     - medium
     - The tree's power is reported at the tree stage with the gates'
       workload shares (``flow/clock_power.tcl``), and each attempt is
       recorded with it.
     - run records power_v1_1 and power_tree, sign-off's power in run v1_2
   * - CG-7
     - "``stage_load`` and ``select``" read as an AND would leave the staged
       signaling unloaded, and the rule that clearing registers stay on the
       free clock contradicted the gated counters.
     - low
     - The table gives one enable for each gate, and the rule now allows a
       clearing or counting register behind a gate whose enable has those
       events.
     - bench runs ``test=signaling`` and ``test=spi`` (counter clears)
   * - CG-8
     - The plan's load shares for ``wr_data_reg`` and the queue's write
       buffer came from different measurements and disagreed.
     - low
     - Every share in the table comes from one run of ``make gate-shares``.
     - ``flow/gate_shares.tcl``
   * - CG-9
     - The plan said the distance between trunk buffers sets the depth,
       while about 760 leaves need at least ten levels of two-way branches.
     - low
     - Section Clock tree gives the depth and insertion that the tree stage
       measured.
     - tree stage of run record power_tree
   * - CG-10
     - The lead repair was described as a cell added at the macro's clock
       pins, which can only lower a lead.
     - low
     - The text now describes the existing swap of the branch buffer along
       a ladder of faster and slower cells.
     - macro leads in the ECO rounds of run v1_2
   * - CG-11
     - The SRAM read margins (1.88 and 2.38 ns) left out the 5% derates.
     - low
     - The section now states that sign-off's derates take about 0.33 ns off
       the access and that sign-off times the path with them.
     - sign-off's setup check at the slow corner in run v1_2
