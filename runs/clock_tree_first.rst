..
   ===========================================================================
   clock_tree_first.rst : first clock trees, runs 8 to 12
   ===========================================================================

=====================================
Nubrel-TAE: first clock trees
=====================================

1 Run 8, the first shared tree
==============================

Run 8 built the plan's structure on the placed database of the frozen RTL
(``flow/clock_tree.tcl`` of commit 6bce356): an H-tree to eight taps, the
three root gates cloned at each tap, sinks moved to their nearest tap, local
trees from the tap-gate and bank-gate nets, and padding of early tap gates.
The tree stage first stopped on three of its own buffers, which the tree
builder had put at the SRAM clock pins on the core's north edge, out of the
legaliser's reach:

::

   [INFO DPL-0035]  clkbuf_1_0__f_clock_div2_tap6
   [INFO DPL-0035]  clkbuf_0_clock_div2_tap6
   [ERROR DPL-0036] Detailed placement failed.

Such cells are now moved just south of the macro they stand on before
legalisation. The first hold repair, with both corners loaded, found 5,418
endpoints and a worst hold slack of -740 ps. The fast-corner report showed
the divided clocks' capture path with slow-corner delays up to the tap gate
(the mux at 65 ps instead of 32), so most of those misses did not exist.
Repair now runs in sessions with one corner each, setup at SS and then hold
at FF, and the flow's repair after global routing is off.

The tap means before padding were 409 to 577 ps at SS, far over the 350 ps
insertion target. The slow path to a clk_div2 register read:

::

   137.60 ^ u_clock_root.u_clock_mux.u_select/Y (AO22x2_ASAP7_75t_R)
   206.70 ^ wire5987/Y (BUFx12f_ASAP7_75t_SL)
   246.24 ^ clock_htree_root/Y (BUFx12f_ASAP7_75t_L)
   331.85 ^ clock_htree_l0_0/Y (BUFx12f_ASAP7_75t_L)
   408.15 ^ clock_tap0/Y (BUFx12f_ASAP7_75t_L)
   458.97 ^ u_clock_root.u_gate_div4.u_cell_tap0/GCLK (ICGx4_ASAP7_75t_R)

The placer had left the root mux far from the clk_fs pin, the tree
builder's net repair then put two buffers on each side of it (246 ps before
the H-tree), the first span of the H-tree ran from the mux to both
quarter points (85 ps), and a level of tap buffers stood where the last
H-tree level already was. The padding also chased its own target, because
it took the latest mean afresh in every round.

2 Runs 9 and 10
===============

Run 9 moved the mux to the clk_fs pin with the H-tree's first buffer beside
it, added a buffer at the centre of the H, dropped the tap buffers, hung the
divider's registers on the trunk so that the mux drives one load, and resized
the bank gates to ICGx4. The tap means fell by about 90 ps, to 290 to 478 ps.

Run 10 also moved every bank gate beside its tap gate, so that the tree
builder would take it near the tap. The means hardly moved (the latest tap
from 478 to 475 ps), so that change was not kept. A closer look at three tap
gates explained why: the late taps are the ones whose trees carry a large
gated branch, and the tree builder either balances the ungated registers to
the gated branch with a chain of delay buffers or leaves the gated branch
late.

.. table:: Arrivals below three tap gates, run 10, SS

   ==========================  ==========  ==============================  =====  =========
   Tap gate                    Gate out    Branch                          Sinks  Mean (ps)
   ==========================  ==========  ==============================  =====  =========
   clk_div4, tap 5             274         ungated, 8 levels               306    459.1
   clk_div4, tap 5                         correlator stream gate          433    461.0
   clk_fs, tap 3               308         ungated, 5 levels               1,107  456.3
   clk_fs, tap 3                           Farrow history gate             901    530.2
   ==========================  ==========  ==============================  =====  =========

The insertion delay is therefore set by the gated branches, and padding the
early taps to the latest mean costs no insertion that the latest tap does
not already have. Padding now goes to the latest tap's mean, measured once.

3 Run 12, bank gates cloned per tap
===================================

Run 12 took run 11's tree and also cloned every bank gate with 64 sinks or
more at each tap of its sinks, as the root gates are, so that a large gated
tree starts at the tap instead of a leaf of the tap's tree. Twelve clones
were made: five of the Farrow engine's capture gate, four of its history
gate, two of the correlator's stream gate and one of the egress staging
gate. The clk_fs tap means came together, from 322 to
474 ps to 399 to 449 ps, and the latest tap fell from 478 to 461 ps. The
latest tap is now the clk_div4 tap at the west end, whose sinks sit below
the reply queue's sixteen small entry gates, each with its own short tree.
Run 13 routed this structure, with the divider's registers moved to the
clk_fs tap tree as well (runs/signoff_first.rst). Its sign-off run then
found the clock pins of four of the twelve clones undriven (the capture
gate's clone at tap 5 and the history gate's at taps 0, 2 and 4), which
leaves 459 registers without a clock. The pins were already undriven in the
tree stage's own database, after the tree builder had taken the clones as
sinks of their tap nets, and the arrivals behind them were missing from the
means above. Run 12's figures therefore do not stand, and the cloning of
bank gates was taken out again. Every clone was still connected when the
tree builder started. The four that lost their pin each shared its exact
place with another clone at the same tap (the history and capture clones
at taps 0, 2 and 4, the capture and egress clones at tap 5), while the
clones alone at their tap kept theirs. That points to the tree builder
keeping one of two sinks that lie on the same point, which was not tried
on its own. A clone needs a place of its own before the cloning can come
back.

4 Result
========

The table compares the trees. Means are the tap gates' sink means before
padding. Run 11 is the tree of the routed run (run 9's tree with padding to
the latest mean).

.. table:: Clock trees at SS, placement parasitics

   ===  ==================  ============  ====  ==========  ==========  ============
   Run  Tap means (ps)      Padded to     Pads  Setup SS    Hold FF     Hold buffers
   ===  ==================  ============  ====  ==========  ==========  ============
   8    409 to 577          461.6         30    +84.2       +12.1       4,945
   9    290 to 478          353.1         14    not run     not run
   10   322 to 475          474.6         128   not run     not run
   11   290 to 478          478.1         131   +97.4       +13.4       4,701
   12   290 to 461 (void)   460.9         99    not run     not run
   14   271 to 460          460.0         131   +39.7       +14.1       4,723
   ===  ==================  ============  ====  ==========  ==========  ============

Run 14 is the tree stage of the repository's head: run 11's tree with the
divider's registers on the clk_fs tap tree and suffixed net names, without
the bank-gate clones. It leaves no input pin unconnected, and it was not
routed in this pass.

Hold repair at FF met its 15 ps margin on all but a few endpoints. Of the
2,875 endpoints within 15 ps of a hold miss in run 11 before repair, 1,950
were scan inputs (SI) between neighbours of a chain on different branches,
332 SRAM inputs and the rest functional paths.

The insertion target of 350 ps (clk_fs) and 420 ps (divided clocks) is met
by neither structure measured in full (runs 8 and 9). About 270 ps reach a
tap gate, the mux alone taking 90 ps at SS, and the local trees take 150 to
220 ps more below the bank gates. The third structure (run 12) left
registers unclocked and counts as no attempt. What is left is structural.
The bank gates of small register groups (the reply queue's entries, the
seeds, the UPDATES counters) each add a gate and a tree level, and the
H-tree has four levels above the taps for a block 311 um wide. Removing the
small bank gates is an RTL change, and this record is its reason.
