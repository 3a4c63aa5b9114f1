..
   ===========================================================================
   clock_tree_second.rst : SLVT clock tree, runs 15 to 23
   ===========================================================================

=========================================
Nubrel-TAE: second clock tree, runs 15-23
=========================================

1 Cause
=======

Runs 8 to 14 built the planned structure (an H-tree to eight taps, the root
gates cloned at each tap, local trees from the tap and bank gates) and
missed both targets: the latest tap mean was 460 ps at SS on placement
parasitics against 350 ps for clk_fs, and run 13 measured 467, 472 and
455 ps extracted, with up to 120 ps of skew (runs/clock_tree_first.rst).
That record put the rest down to the structure. It had not yet chosen the
clock cells for speed: every gate was ICGx4_ASAP7_75t_R, the mux RVT, the
trunk LVT, and the bank gates hung as leaves of their tap's tree, so the
tree builder balanced the ungated registers against the late gated
branches.

The cells were measured first, at SS from a 30 ps input slew in a toy
netlist with the kit's Liberty:

.. table:: Clock cells at SS

   ==========================  ========  ==========  ========================
   Cell                        Load fF   Delay ps    In place of
   ==========================  ========  ==========  ========================
   ICGx4_ASAP7_75t_R           20        64.7
   ICGx8DC_ASAP7_75t_SL        20        25.4        ICGx4_ASAP7_75t_R
   AO22x2_ASAP7_75t_R          10        70.5
   AO22x2_ASAP7_75t_SL         10        45.3        AO22x2_ASAP7_75t_R
   BUFx12f_ASAP7_75t_L         20        30.1
   BUFx16f_ASAP7_75t_SL        20        25.9        BUFx12f_ASAP7_75t_L
   ==========================  ========  ==========  ========================

A gated register passes two gates, so the gates alone were worth about
80 ps on the late branches, the mux 25 ps and five trunk buffers another
25 ps. That estimate, about 130 ps off a latest mean of 460 ps, set the
order of work.

2 Runs
======

Every run is the tree stage alone (``flow/clock_tree.tcl``, 4 threads),
judged by ``scripts/clock_report.tcl`` at SS on placement parasitics. Runs
15 to 20 use run 14's placement, runs 21 to 23 the placement of the
constraints of commit 8da038d.

Run 15 made the cells SLVT, cloned bank gates of 128 sinks or more at each
tap of their sinks (each clone at the centre of its own sinks), hung the
bank gates on a second gate at each tap, and let each quarter-point buffer
drive its four taps straight. The tap means fell to 212 to 362 ps, but the
pads overshot: the far taps saw 100 ps of slew over 65 fF of wire, and an
HB1xp67 pad took 142 ps there instead of 58.

::

   131.00 ^ clock_htree_quarter0/Y (BUFx16f_ASAP7_75t_SL)
   273.58 ^ clock_pad0/Y (HB1xp67_ASAP7_75t_R)          slew 145.8

Run 16 put back one level of eighth-point buffers, each driving two taps,
and padded each clock to its own latest gate. Run 17 split the clones off
onto a third gate per tap, turned on the tree builder's level balancing,
and took the padding target afresh each round, because a pad changes the
load of its tap's wire and moves the other gates. Run 18 gave every clone
a tree of its own. Runs 19 and 22 hung the SRAM clock pins by hand, one
level below their tap gate and on the nearest leaf net, and run 20 padded
clk_div2 to the latest of the three clocks, because it meets clk_fs and
clk_div4 at the reset and the align buffers. Run 23 kept the padding of
run 20 and left the SRAMs to the tree builder.

.. table:: Tree stage at SS, placement parasitics (ps)

   ===  =================  ==========================  ==================  ==================
   Run  Insertion          Skew within                 Worst between       Failing items
        fs / div2 / div4   fs / div2 / div4            clocks
   ===  =================  ==========================  ==================  ==================
   14   460 (tap mean)     not measured                not measured        insertion
   16   336 / 311 / 338    83.8 / 71.7 / 82.7          91.6 div4-div2      4
   17   330 / 301 / 328    91.5 / 80.6 / 73.2          87.7 div4-div2      3
   18   330 / 301 / 328    80.9 / 80.6 / 73.3          87.8 div4-div2      3
   19   330 / 287 / 339    78.3 / 60.4 / 68.5          94.9 div4-div2      2
   20   312 / 354 / 330    79.2 / 87.0 / 69.3          107.4 div2-fs       3
   21   315 / 353 / 326    75.8 / 107.2 / 75.1         103.3 div2-fs       3
   22   315 / 374 / 326    75.6 / 106.8 / 74.9         124.7 div2-fs       3
   23   318 / 325 / 322    75.4 / 64.5 / 64.1          74.5 div2-fs        none
   ===  =================  ==========================  ==================  ==================

Run 23 passes every item of the clock report on the tree database:

::

   pass  insertion_delay.clk_fs         max  318.4  mean  297.6  sinks   4577  limit 350
   pass  insertion_delay.clk_div2       max  324.9  mean  301.7  sinks     81  limit 420
   pass  insertion_delay.clk_div4       max  321.8  mean  303.5  sinks   2267  limit 420
   pass  skew.clk_fs                    worst   75.4  pairs    49696  limit 80
   pass  skew.clk_div2_to_clk_fs        worst   74.5  pairs      272  limit 80
   pass  skew.clk_div4_to_clk_div2      worst   68.4  pairs     3317  limit 80

3 Notes
=======

The SRAMs sit at the north edge with their clock pins at the end of a
55 um climb. Hung by hand they came 70 to 120 ps off the align buffers'
address registers, which broke the skew between clk_div2 and the other
clocks (runs 19 to 22). Left to the tree builder, which gives them a
branch of their own, they land within the limit once clk_div2 is padded
to the latest clock.

The figures are on placement parasitics. Run 13 read 7 ps more insertion
once routed and extracted than its tree stage, and the skew limit leaves
4.6 ps at run 23's worst pair, so the routed run decides the items. The
pads are RVT and LVT cells on an SLVT tree and speed up more at FF, so an
early gate padded at SS is about 10 ps early at FF (doc/design_review.rst,
CR-6). Not checked here: slew on the small gates' direct nets, which the
tree builder does not repair, and which sign-off's electrical check judges
on the routed run.

4 Third pass
============

Run 24, routed and extracted, left two kinds of clock miss. Bank gates of
32 and 34 registers (reply queue entries, egress held words) drove their
registers without a tree at up to 86.8 ps of slew at TT against 60 ps, and
the align buffers' SRAM clock pins met clk_fs and clk_div4 registers 85.9
and 87.5 ps apart. A reading of run 24's TT parasitics gave the gates'
figures:

::

   slew  sinks  span um  net
   86.8     34     40.5  u_egress.g_held[1].held_clk       ICGx6p67DC_ASAP7_75t_SL
   85.0     32     46.5  u_config_regs.u_reply_queue.g_entry[15].entry_clk
   56.6     21     52.3  g_buffer[0].u_align_buffer.target_clk  ICGx5p33DC_ASAP7_75t_SL

Gates of more than 16 sinks now drive a tree (commit 6fbbc05), and
clk_div4's insertion at placement rose from 322 ps (run 23) to 336 ps
(run 26), within its 420 ps limit. clk_div2's target was the latest of the three
clocks. In run 25 that target stayed at its first round's value (345 ps)
once every clk_div2 gate had a pad, and the gates settled at 341 to
352 ps against 284 to 311 ps for clk_fs. Recomputed each round (run 25b)
it followed clk_div4 to about 332 ps, and the clock report failed
div2 to fs at 95.5 ps, from an SRAM clock pin 35 ps after clk_div2's mean
to an early clk_fs capture register. Padded to clk_fs's target (run 26),
clk_div2's gates settled at 295 to 310 ps and every item passed.

.. table:: Tree stage at SS, placement parasitics (ps), synthesis of commit 86bdb50

   ====  =================  ==========================  ==================  ==================
   Run   Insertion          Skew within                 Worst between       Failing items
         fs / div2 / div4   fs / div2 / div4            clocks
   ====  =================  ==========================  ==================  ==================
   25b   318 / 344 / 336    73.1 / 72.5 / 64.2          95.5 div2-fs        1
   26    318 / 322 / 336    73.3 / 64.9 / 64.2          76.9 fs-div4        none
   ====  =================  ==========================  ==================  ==================

Run 26's closest item is clk_fs to clk_div4 at 76.9 ps (egress staging
registers into egr_iq), which leaves 3.1 ps for routing. Run 27 is the
routed and extracted result of the same tree on the new synthesis
(runs/release_run27.rst).
