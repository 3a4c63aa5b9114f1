..
   ===========================================================================
   run38.rst : tree-stage trial of the SRAM gate branches (run 38)
   ===========================================================================

=========================================
Nubrel-TAE: run 38
=========================================

1 Trial
=======

Run 38 is a development build of the tree stage alone (``make cts`` on 6
threads) from run 37's placed database, byte for byte, with one change to
``flow/clock_tree.tcl``: a tap gate that feeds four bank gates or fewer
drives them straight, as one that feeds four clones or fewer already did,
and the tree builder gets no net of its own for it. It was judged by the
clock report on placement parasitics (``scripts/physical_checks.sh``) and
was not routed.

2 Cause
=======

Run 37 missed the clk_div2-to-clk_fs skew at SS (85.8 ps against 80). The
worst pair is an alignment macro against a Farrow capture register; at SS
the macro's clock pin arrives at 326.7 ps (late) and the register's at
218.7 ps (early). Each alignment macro is now clocked through its
wrapper's clock gate, which the tree stage treats as a bank gate, and the
two gates of a tap hang on the tap's gate branch, for which the tree
builder built a tree of two levels. That branch was the latest of
clk_div2, so the padding took every clk_div2 tap to 350.6 ps, against
309.0 ps for clk_fs.

3 Result
========

The table gives run 37's tree stage (identical to run 36's trial F) and
run 38's, both at SS on placement parasitics.

.. table:: Tree stage, run 37 against run 38

   ===========================  ===========  ===========
   Figure                       run 37       run 38
   ===========================  ===========  ===========
   padding target, clk_fs       309.0 ps     307.2 ps
   padding target, clk_div2     350.6 ps     331.4 ps
   padding target, clk_div4     334.7 ps     335.4 ps
   skew within clk_fs           54.0 ps      62.3 ps
   skew within clk_div2         63.0 ps      50.6 ps
   skew within clk_div4         74.1 ps      71.1 ps
   clk_fs to clk_div2           74.5 ps      64.0 ps
   clk_fs to clk_div4           60.6 ps      62.5 ps
   clk_div2 to clk_fs           80.7 ps      70.6 ps
   clk_div4 to clk_fs           64.2 ps      64.0 ps
   clk_div4 to clk_div2         74.5 ps      56.2 ps
   setup, SS                    +108.6 ps    +102.9 ps
   hold buffers                 1,353        1,322
   tree cells                   580          563
   ===========================  ===========  ===========

Every skew passes at the tree stage, and clk_div2 to clk_fs moved by
-10.1 ps. On run 37 the same group moved by +5.1 ps from the tree stage
to the routed block, which would leave about 76 ps. The change was
adopted in the head; its effect on the routed block is not measured.
