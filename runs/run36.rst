..
   ===========================================================================
   run36.rst : tree-stage trials of the release 1.2 changes (run 36)
   ===========================================================================

=========================================
Nubrel-TAE: run 36
=========================================

1 Trials
========

Run 36 is a set of development builds from synthesis to the end of the
tree stage (``make cts``: tree, chain reorder, setup repair at SS, hold
repair at FF), each in a folder of its own, on 4 to 6 threads. Each
judged one or more of the changes that release 1.2 proposes, against
release 1.1's tree-stage database (run 34's ``4_cts.odb``, trial R). No
trial was routed. The changes that were adopted went into one commit
(a824476), and release 1.2's build runs them to GDS.

Every figure below is an estimate at the tree stage, timed at SS with
placement parasitics. Standard-cell power takes run 34's pin activities
from its sign-off power check by pin name (registers and ports keep their
names, other pins take propagated activity), so it is a comparison
between trials, not a sign-off figure. The macros are left out of it,
because their clock pins keep release 1.1's ungated activity there. On
run 34's own tree-stage database this estimate gives 22.69 mW against
22.75 mW of standard-cell power in sign-off's report of the final
database.

2 Changes tried
===============

- Gated macro clocks. Each macro's Liberty view charges 1.3 pJ on each
  clock edge, enabled or not. In run 34's workload an alignment macro is
  enabled in 75% of its clk_div2 cycles and a capture macro in 49% of its
  clk_div4 cycles, so a clock gate on the chip enable saves about 2.9 mW
  over the eight alignment macros and 0.7 mW over the two capture macros
  (from the macros' 14.4 mW of Liberty power in run 34). The gate stands
  in each macro wrapper (CR-27).
- Area mapping. In run 34 only the Farrow engine (+104.1 ps), egress
  (+191.6 ps) and the clock root had setup slack under 400 ps at SS. The
  other units were mapped with an area script (``flow/abc_area.script``).
- Power recovery after setup repair (``repair_timing -recover_power``).
- RVT scan flip-flops in place of LVT.
- Leaf clusters of up to 30 sinks within 40 um (20 within 30 um in G1),
  and no dummy loads. In run 34 the tree builder clustered by buffer
  capacitance, 7 sinks a leaf, and added 659 dummy loads.

3 Results
=========

The table gives each trial's figures at the end of the tree stage.

.. table:: Tree-stage trials (SS, placement parasitics)

   =====  ===========================================  =========  ==========  =======  ============  ======  =====
   Trial  Changes                                      Std power  Cell area   Setup    Hold buffers  Clock   Kept
                                                       (mW)       (um2)       (ps)                   cells
   =====  ===========================================  =========  ==========  =======  ============  ======  =====
   R      release 1.1 (run 34)                         22.69      9,427.3     +116.8   1,877         1,638
   A      gated macros, area map incl. align_buffer    --         --          +13.3    --            --      no
   B      as A, Farrow engine and egress too           --         --          +3.5     1,860         --      no
   D      gated macros, area map without align_buffer  22.44      9,045.3     +106.0   1,886         1,634   yes
   E      D and RVT scan flip-flops                    21.45      9,006.4     +104.7   1,306         1,606   yes
   T1     D, no dummy loads                            21.50      8,964.3     +110.0   1,769         982
   T2     D, no dummy loads, clusters of 30            19.52      8,891.7     +92.7    1,733         597
   F      E, no dummy loads, clusters of 30            18.53      8,867.9     +108.6   1,353         580     yes
   G1     E, no dummy loads, clusters of 20            18.93      8,884.1     +104.4   1,397         653
   G2     E, no dummy loads, stock clusters            20.51      8,939.5     +117.2   1,407         953
   =====  ===========================================  =========  ==========  =======  ============  ======  =====

Synthesis gave 8,482.8 um2 of standard cells for release 1.1, 7,986.9
um2 for A, 8,048.8 um2 for D and 7,592.8 um2 for B. A lost 386 ps on the
align buffer's slot address path to clk_div2 (+399 ps in run 34, +13.3 ps
here), so align_buffer keeps the delay mapping. B's Farrow engine ended
setup repair at +3.5 ps, against the 25 ps floor, so the engine keeps it
too.

Power recovery was tried on A's setup-repaired database with a 65 ps
setup margin. It resized 2,499 cells for 19 um2 (0.1%) and no measurable
power, and the worst setup slack fell from +13.3 to +6.8 ps in spite of
the margin, so it was not adopted.

The clock report (``scripts/physical_checks.sh`` on placement
parasitics) judged the trees at SS. The table gives the figures that
moved.

.. table:: Clock report at SS on the tree-stage databases

   =====  ===========  ===========  ===========  ==================  ==================
   Trial  Skew clk_fs  Skew div2    Skew div4    clk_div2 to clk_fs  clk_div4 to div2
   =====  ===========  ===========  ===========  ==================  ==================
   R      59.0         73.9         68.2         79.0                62.7
   D      60.7         60.6         70.4         81.7 (over 80)      75.1
   T2     68.9         53.8         67.7         74.9                78.7
   F      54.0         63.0         74.1         80.7 (over 80)      74.5
   G1     58.8         59.9         74.3         87.7 (over 80)      71.5
   G2     56.6         63.0         74.3         81.1 (over 80)      74.6
   =====  ===========  ===========  ===========  ==================  ==================

The gated macros are clocked one gate later than before, and the worst
clk_div2-to-clk_fs pair is now a macro clock against a Farrow capture
register in every trial with them. On run 34 the same group read 79.0 ps
at the tree stage and 71.6 ps on the routed block. Insertion delay stayed
within 306 to 351 ps at SS in every trial (limits 350 ps on clk_fs and
420 ps on the divided clocks).

4 Decision
==========

F's changes were adopted: gated macro clocks, the area map without
align_buffer, RVT scan flip-flops, clusters of 30 sinks within 40 um and
no dummy loads. Against R it takes 4.2 mW of standard-cell power (18%)
and 559 um2 (5.9%) off at the tree stage, and the gated macros about 3.6
mW more. The risks stand in the review table (CR-27 to CR-30): the
clk_div2-to-clk_fs skew is 0.7 ps over its limit at the tree stage, and
skew within clk_div4 is 74.1 ps, where run 34 gained 5.8 ps between the
tree stage and the routed block.

5 Not run
=========

No trial was routed, and none was judged by sign-off. The power figures
are estimates with another build's activity. The hold figures at FF are
the tree stage's own. F's worst hold after the repair was -2.7 ps; in E
it was -2.1 ps, at an alignment macro's address pin, where the macro
clock now comes 47 ps after the address register's at FF. The ECO
repairs such pins on the routed block with its 15 ps margin at the SRAM
inputs.
