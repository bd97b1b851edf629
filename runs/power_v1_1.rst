Power of release 1.1
====================

Release 1.1 is signed off at 76.21 mW on the bench's workload in ``func``
at the typical corner. This record breaks that figure down on run v1_1's
own final database (the rebuild at commit ``532998d``, whose flow ran to
``6_final.odb`` in ``build/`` of a worktree), with the workload activity and
the typical extraction of ``signoff run signoff/yeppoon_chip.toml --only
power`` on it (8 of 8 items passed, ``power_mw`` 76.208, 172 s at 4
threads). ``make power-report`` runs the same three scripts on a whole
sign-off run's folder:

- ``scripts/power/breakdown.tcl`` reads the database, sign-off's activity and
  extraction, checks every group and instance against sign-off's
  ``instances.tsv`` (184,007 instances, largest difference 0 uW), and splits
  the clock power. Tree is the clock cells' internal and leakage power, wire
  and pins the switching power of their nets split by capacitance, and
  reg_clk the registers' internal power with only the clock nets active.
- ``scripts/power/workload_vcd.py`` runs the workload again on sign-off's own
  flattened netlist with the same plusargs and dumps every register group.
  Its register toggle count equals sign-off's activity file (11,776,140
  against 11,776,139, the one being the reset).
- ``scripts/power/register_loads.py`` counts, for each register group, the
  cycles in which any bit changes. Each script stops on a missing file,
  figure or instance; the VCD reader stopped on three truncated copies of
  the VCD (cut inside a line, with a stray line, and cut at a line boundary
  at 914,076 of 2,415,023 ns).

Where the power goes
--------------------

::

    == power by group, mW
    group           this_run   signoff diff_pct
    clock             30.112    30.112    0.00
    sequential        22.536    22.536    0.00
    combinational      0.860     0.860    0.00
    macro              0.693     0.693    0.00
    pad               22.007    22.007    0.00
    all               76.208    76.208   -0.00
    184007 instances, as in sign-off's instances.tsv; largest difference 0 uW, at none

Of the 76.21 mW, 52.23 mW is clocking: 30.11 mW in the clock network and
22.12 mW in the registers' own clock pins, of which 21.32 mW is spent on
edges at which the register loads nothing. The pads take 22.01 mW, 9.10 mW
of it in ``u_pad_out_clk`` alone, and stay as they are.

::

    == clock power by clock and branch, mW
                                         cells  regs    tree    wire    pins reg_clk   total   wire_um
    clk_core                              1470  4840  18.948   3.843   5.934  21.331  50.056    144542
    ts1_clk                                 32   104   0.184   0.043   0.057   0.192   0.475      3309
    ts0_clk                                 30   104   0.168   0.029   0.054   0.192   0.443      2586
    ts3_clk                                 38   104   0.172   0.022   0.056   0.192   0.442      1930
    ts2_clk                                 36   104   0.156   0.022   0.053   0.192   0.424      1898
    clk_core macro pins                     23     0   0.109   0.182   0.017   0.000   0.309      6187
    spi_sck                                 76   121   0.019   0.004   0.004   0.011   0.039      8088
    clk_core via u_port.u_capture_gate     204   432   0.026   0.002   0.003   0.006   0.036     16577
    clk_core via u_lane_gate                67   192   0.003   0.000   0.000   0.001   0.005     11572
    all                                   1976  6001  19.785   4.149   6.179  22.118  52.230    196689
    tree: internal and leakage power of the clock cells; wire, pins: switching power of their nets, split by capacitance; reg_clk: internal power of the registers with only the clock nets active

The tree is 18 levels deep counted from the clock pad, and 1,462 of its
1,976 cells are ``sg13g2_buf_16``. 424 of the cells drive no net (the tree
builder's dummy loads) and take 1.32 mW of internal power on their own.

::

    == clock cells by master and level (level 1 is driven by the clock pad)
    master                    1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17   18    all
    sg13g2_buf_1              0    0    0    0   16    0    0    5    0    0    0    0    0    0    0   14    7    0     42
    sg13g2_buf_16             1    6   16   56   26   18   36    4    5   10   15   29   33   87  170  168  763   19   1462
    sg13g2_buf_2              0    1    1    1    1    1    8    8   10    6    7    3    0    0    0    0    0    0     47
    sg13g2_buf_8              1    0    0    0    0    7    1    3    4    4    1    1    0    0    0    0    0   63     85
    sg13g2_dlygate4sd1_1      0    0    0    0    0    0    0    0    0    0    0    2    0    0    0    0    0    0      2
    sg13g2_dlygate4sd2_1      0    0    0    0    0    0    0    0    0    1    0    2    0    0    0    0    0    0      3
    sg13g2_inv_1              0    0    0    0   24    8    0    9    0    0    0    0    0    0    0    0    1  110    152
    sg13g2_inv_16             0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    3    0      3
    sg13g2_inv_2              0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0   86     86
    sg13g2_inv_4              0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    3   74     77
    sg13g2_inv_8              0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    3    0      3
    sg13g2_mux2_2             5    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0      5
    sg13g2_slgcp_1            0    0    0    0    0    0    0    1    0    5    1    1    1    0    0    0    0    0      9
    all                       7    7   17   57   67   34   45   30   19   26   24   38   34   87  170  182  780  352   1976
    424 of these drive no net (the tree builder's dummy loads), own internal power 1.318 mW

    == clock wire
    1558 nets, 202020 um (tree 196689 um, from the 6 clock pads 5331 um)

By unit, the shared upper tree is 17.81 mW, and the scheduler, formatter,
register file and packer spend most of the rest:

::

    == clock power by unit, mW
                                         cells  regs    tree    wire    pins reg_clk   total   wire_um
    shared                                 806     0  11.164   2.470   4.173   0.000  17.807     96118
    u_core.u_sched                         352  1423   3.254   0.484   0.775   5.901  10.414     29141
    u_core.u_format                        121   759   1.590   0.216   0.407   3.307   5.519      8878
    u_core.u_regs                           51   519   0.614   0.092   0.135   2.485   3.326      3362
    u_core.u_packer                         82   429   0.940   0.140   0.242   1.717   3.039      5321
    u_core.u_adapt3                         11   207   0.111   0.013   0.023   0.823   0.970       481
    u_core.u_adapt1                          9   207   0.102   0.012   0.020   0.822   0.956       500
    u_core.u_adapt0                          8   207   0.101   0.011   0.019   0.821   0.952       395
    u_core.u_queue1                         15   157   0.180   0.058   0.049   0.631   0.918      1829
    u_core.u_adapt2                          3   207   0.050   0.008   0.012   0.822   0.892       310
    u_core.u_queue3                         13   157   0.152   0.016   0.027   0.632   0.827       603
    u_core.u_queue2                          9   157   0.103   0.005   0.016   0.632   0.756       227
    u_core.u_queue0                          4   157   0.051   0.008   0.012   0.630   0.699       313
    u_core.u_rx0                            31   118   0.210   0.026   0.052   0.253   0.541      2111
    u_core.u_rx1                            28   118   0.169   0.033   0.047   0.252   0.502      2481
    u_core.u_rx3                            32   118   0.162   0.020   0.045   0.253   0.480      1596

Register loads
--------------

Clocked is the share of cycles with an edge at the group's clock pins,
loads the share in which a bit changes, and idle the clock-pin power of the
edges without a load. Flip-flops load in 4.6% of the cycles on average.

::

    == register groups by clock-pin power, first 25 of 579 (all in register_loads.tsv)
    clocked: cycles of the clock with an edge at the group's clock pins; loads: cycles in which a bit changes; idle: clock-pin power of the edges without a load
    group                                          flops clock    clocked   loads   clk_uw  idle_uw
    u_core.u_format.fifo_mem                         312 clk_core 100.00%   8.61%   1223.5   1118.2
    u_core.u_packer.half                             256 clk_core 100.00%   2.18%    977.2    955.9
    u_core.u_sched.share                              96 clk_core 100.00%   0.02%    474.6    474.5
    u_core.u_sched.due                                96 clk_core 100.00%   0.21%    470.2    469.2
    u_core.u_sched.start_level                        96 clk_core 100.00%   0.01%    459.6    459.5
    u_core.u_sched.granted                            96 clk_core 100.00%   0.01%    459.6    459.5
    u_core.u_sched.room                               96 clk_core 100.00%   0.01%    450.2    450.2
    u_core.u_sched.cells                              80 clk_core 100.00%   0.00%    375.9    375.9
    u_core.u_regs.drop_count                          64 clk_core 100.00%   0.00%    318.4    318.4
    u_core.u_regs.ovf_count                           64 clk_core 100.00%   0.00%    318.3    318.3
    u_core.u_format.staged_blocks                     64 clk_core 100.00%   0.00%    313.3    313.3
    u_core.u_format.send_blocks                       64 clk_core 100.00%   0.00%    313.1    313.1
    u_core.u_regs.null_count                          64 clk_core 100.00%   0.00%    305.0    304.9
    u_core.u_sched.hist_wdata                         64 clk_core 100.00%   0.00%    304.5    304.5
    u_core.u_regs.pkt_count                           64 clk_core 100.00%   0.06%    289.4    289.2
    u_core.u_queue3.mem_wdata_reg                     64 clk_core 100.00%   0.54%    243.7    242.4
    u_core.u_adapt3.wr_data_reg                       64 clk_core 100.00%   0.54%    243.7    242.4
    u_core.u_adapt2.wr_data_reg                       64 clk_core 100.00%   0.54%    243.5    242.2
    u_core.u_queue2.mem_wdata_reg                     64 clk_core 100.00%   0.54%    243.5    242.1
    u_core.u_adapt0.wr_data_reg                       64 clk_core 100.00%   0.54%    243.1    241.8
    u_core.u_adapt1.wr_data_reg                       64 clk_core 100.00%   0.54%    243.1    241.8
    u_core.u_queue1.mem_wdata_reg                     64 clk_core 100.00%   0.54%    243.1    241.7
    u_core.u_queue0.mem_wdata_reg                     64 clk_core 100.00%   0.54%    243.1    241.7
    u_core.u_adapt3.word_reg                          56 clk_core 100.00%   4.27%    212.4    203.3
    u_core.u_adapt2.word_reg                          56 clk_core 100.00%   4.27%    212.3    203.3

::

    == units by clock-pin power (loads: flop-weighted mean of the groups; any: cycles of the main clock in which any group loads)
    unit                 flops groups clock     clk_mw   loads     any idle_mw
    u_core.u_sched        1423     82 clk_core   5.901   0.40%  99.99%   5.879
    u_core.u_format        759     53 clk_core   3.307   7.50%  99.99%   3.077
    u_core.u_regs          519     27 clk_core   2.485   1.07%   8.74%   2.460
    u_core.u_packer        429     36 clk_core   1.717   2.83%  23.64%   1.669
    u_core.u_adapt3        207     21 clk_core   0.823   6.43%  78.10%   0.765
    u_core.u_adapt2        207     21 clk_core   0.822   6.43%  78.10%   0.764
    u_core.u_adapt1        207     21 clk_core   0.822   6.43%  78.10%   0.764
    u_core.u_adapt0        207     21 clk_core   0.821   6.43%  78.10%   0.763
    u_core.u_queue2        157     16 clk_core   0.632   0.66%   4.31%   0.628
    u_core.u_queue3        157     16 clk_core   0.632   0.66%   4.31%   0.628
    u_core.u_queue1        157     16 clk_core   0.631   0.66%   4.32%   0.626
    u_core.u_queue0        157     16 clk_core   0.630   0.66%   4.27%   0.625
    u_core.u_spi           203     16 spi_sck    0.418  22.47% 100.00%   0.414
    u_core.u_time           78      5 clk_core   0.366  28.20%  99.99%   0.279

Largest contributors
--------------------

::

    == largest instances, workload activity, mW
    instance                                     master                           group         internal switching  leakage    total
    u_pad_out_clk                                sg13g2_IOPadOut30mA              pad              2.841    6.261    0.000    9.102
    u_pad_out_data7                              sg13g2_IOPadOut30mA              pad              0.506    1.116    0.000    1.622
    u_pad_out_data4                              sg13g2_IOPadOut30mA              pad              0.506    1.114    0.000    1.620
    u_pad_out_data6                              sg13g2_IOPadOut30mA              pad              0.503    1.107    0.000    1.610
    u_pad_out_data1                              sg13g2_IOPadOut30mA              pad              0.501    1.104    0.000    1.605
    u_pad_out_data5                              sg13g2_IOPadOut30mA              pad              0.500    1.101    0.000    1.601
    u_pad_out_data3                              sg13g2_IOPadOut30mA              pad              0.499    1.099    0.000    1.598
    u_pad_out_data0                              sg13g2_IOPadOut30mA              pad              0.495    1.090    0.000    1.585
    u_pad_out_data2                              sg13g2_IOPadOut30mA              pad              0.491    1.081    0.000    1.572
    u_core.u_q0.u_macro                          RM_IHPSG13_1P_512x64_c2_bm_bist  macro            0.131    0.000    0.000    0.132
    
    workload 2415023 ns; workload.vcd ends at 2415023 ns; register toggles 11776140 in the VCD, 11776139 in sign-off's activity
    cycles: clk_core 277717, spi_sck 5152, ts0_clk 130415, ts1_clk 130415, ts2_clk 130414, ts3_clk 130414

What this decided
-----------------

The chip itself can recover only clock power: the tree's buffers, which
run v1_2 sizes for their loads (run record power_tree), and the idle clock
pins of registers that load rarely, which run v1_2 stops with clock gates
on the scheduler's per-pipe registers, the formatter's FIFO and signaling
sets, the packer's halves, the register file's counters and host
registers, and the write registers of mode adaptation and the queues.

Not counted
-----------

Glitch power is left out, as in sign-off, because the activity comes from
a simulation without cell delays. Idle power counts every edge at a clock
pin as costing the same, loaded or not, and the load counts include the
one change at reset. The clock wire length is the sum of the routed
centre-line segments, about 0.1% short of the database's own figure on
``pad_clk_core``. The forwarded ``out_clk`` is in no clock row; its cost is
in its pad.
