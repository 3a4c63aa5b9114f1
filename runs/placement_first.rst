..
   ===========================================================================
   placement_first.rst : first placements at full size
   ===========================================================================

=====================================
Run record: first placements
=====================================

1 Runs 4 and 5: ripple adders in the Farrow engine
==================================================

The first placement at full size (run 4, LAGS = 5, outline 300 x 75 um)
missed clk_fs by 105 ps at SS with ideal clocks. All 24 failing endpoints lay
in the Horner stages of the Farrow engine. The worst path was a carry chain
of 33 MAJx2 cells from one carry register to the next stage's sum:

::

   u_farrow_engine.u_channel_q.u_step_0.stage_carry[6]$_DFF_P_/QN  46.1   46.1
   _067301_/Y (MAJx2_ASAP7_75t_SL)                                  24.5   96.0
   ...
   _067339_/Y (XNOR2x2_ASAP7_75t_SL)                                27.4  990.4

Yosys maps an adder to a carry-lookahead structure and ABC then restructures
it for delay. ABC relaxes every path of a module to the longest path of that
module, and with the whole block mapped as one module the clk_fs adders were
relaxed toward the depth of the clk_div4 logic, which has four times the
period, so they became ripple carries. The synthesis script (flow/synth.tcl)
now maps each unit under the top as a module of its own, with the
Kogge-Stone carry map, and flattens afterwards. Run 5 then met clk_fs with
163 ps to spare, for 5% more cell area.

2 Run 6: LAGS = 3
=================

After LAGS was set to 3 (synthesis_lags.rst) the block was placed again in
the same outline. The table gives its figures from the placement report.

.. table:: Run 6 at placement (SS, ideal clocks, 5% OCV)

   ======================  ============  ========  ========
   Path group              WNS (ps)      TNS (ps)  Failing
   ======================  ============  ========  ========
   clk_fs to clk_fs        +161.3        0         0
   clk_fs to clk_div2      +522.8        0         0
   clk_fs to clk_div4      +512.7        0         0
   clk_div2 to clk_fs      +525.9        0         0
   clk_div2 to clk_div2    +1,211.7      0         0
   clk_div2 to clk_div4    no paths
   clk_div4 to clk_fs      +517.1        0         0
   clk_div4 to clk_div2    +20.8         0         0
   clk_div4 to clk_div4    +1,700.3      0         0
   ======================  ============  ========  ========

The core holds 64,113 cells in 8,910 um2 with the ten macros at 51.4%
utilisation, and no cell is SLVT. The placed layout and the density map are
drawn for run 7 (section 3). The engine fills the full-height centre, the
alignment macros stand in two groups of four at the north edge, and the
capture macros close the east group.

The tightest group is clk_div4 to clk_div2 (+20.8 ps). Its worst path starts
at the tracker's round registers, computes the proportional-integral update
in the cycle in which it is applied (specification 5.6) and ends at an
alignment buffer's read-address register on clk_div2, 1.78 ns later. It is
a single-period transfer of 1.882 ns, and it will lose its margin once the
clock trees add skew, so the update is the first candidate for one more
register stage.

3 Run 7: the derived outline
============================

The outline was then derived from the LAGS = 3 synthesis so that cells and
macros fill 54.0% of the core at 4:1 (doc/integration.rst, section on the
floorplan): die 313.20 x 78.30 um. Run 7 placed 63,649 cells at 56.1%
utilisation, with clk_fs at +151.5 ps. The group clk_div4 to clk_div2 now
misses by 19.4 ps on four endpoints (TNS -40.1 ps), which is within the
bar of 5% of its period (94 ps) that placement was held to, but leaves no
margin for the clock trees:

::

   u_config_regs.gains[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)      78.2    78.2
   ...                                         (about 40 cell levels)
   g_buffer[*].u_align_buffer.slot_odd_address[6]/D              1.82 ns

The path is the one of run 6: the PI update of specification 5.6, computed
in the cycle in which it is applied, feeding the read-address arithmetic of
the alignment buffer within one clk_div2 period. The cure is in the RTL and
the specification, not in the floorplan: compute the update one cycle
earlier into a register (the tracker already holds the error from about
n_s + 800), with the seed-wins rule widened to a seed written in that
earlier cycle. It is the first open item of the next pass. The pictures in
this folder are those of run 7.

4 Not checked
=============

Clock trees, hold at FF, routing, extraction and every sign-off check that
needs a routed database were not run. The group clk_div2 to clk_div4 has no
paths, as the plan expected ("buffer status, if any").
