..
   ===========================================================================
   power_breakdown_run34.rst : power and area breakdown of run 34
   ===========================================================================

==================================================
Nubrel-TAE: power and area breakdown of run 34
==================================================

1 Run
=====

The breakdown says where the block's workload power and standard-cell area
go, by group, by unit and by kind of cell, with totals that stand beside
the sign-off command's ``power_mw`` and ``cell_area_um2``. It was made by
``make power-breakdown`` at commit 34aaa13 on the results folder of run 34
(release 1.1, commit 4585c6a), without the flow:

- ``6_final.odb`` with ``6_final.spef`` at SS and at TT (one SPEF serves
  both, since the kit has one RC model);
- ``3_place.odb`` with placement estimates at SS.

From a cold start on 4 threads the target took 9 minutes 12 seconds: two
netlist builds of 181 s and 247 s, each workload run about 23 s, and
three OpenROAD sessions of about 90 s, the two final ones beside the
placed netlist's build. A build is reused while its sources are
unchanged, and a repeat took 3 minutes. ``make power-cases`` ran the bad
inputs of section 8.

2 Activity
==========

Each database is written as a netlist (``scripts/write_netlist.tcl``) and
runs the locked testbench's workload (``+test=workload
+period_ns=0.941``) in Verilator 5.046, under a small top that writes a
SAIF of every cell pin. The cells are zero-delay models built from the
kit's TT Liberty (``scripts/activity_cells.py``), and the macros are the
kit's models with the write corrected, as in the other netlist
simulations. Each session reads the SAIF with ``read_saif`` and fails when
more than 1% of the pins are left to propagation, when the SAIF's clk_fs
period differs from the SDC's, or when the SAIF's cell count differs from
the database's. The table gives each run.

.. table:: Workload runs and annotation

   ============  ======  ===============================  ===================  ==============  =====  ===
   Database      Cells   Testbench                        Pins from the SAIF   Left to         Build  Run
                                                                               propagation     (s)    (s)
   ============  ======  ===============================  ===================  ==============  =====  ===
   6_final.odb   69,078  9,319 cycles, 0 mismatches,      243,154 of 243,154   0               181    24
                         BENCH PASS
   3_place.odb   64,408  9,319 cycles, 0 mismatches,      233,747 of 233,747   0               247    21
                         BENCH PASS
   ============  ======  ===============================  ===================  ==============  =====  ===

Every pin of every standard cell and macro, and every port, carries its
own toggle count and high time, so no net is left to propagation. The
clk_fs port toggled 74,598 times in 35.099 us (941.0 ps). The run has no
cell delays, so glitch power is left out, as it is in sign-off.

Three settings of the sessions are not plain. The kit's macro Liberty
gives the read data a rising_edge arc and no ff group, and OpenSTA then
holds those pins at unknown activity whatever the SAIF says, which lost
0.134 mW of switching power. Each session reads copies of the macro
libraries with the read arc combinational, and stops clock propagation
at the macro outputs. Before the tree stage the clock nets are
unbuffered, with slews of nanoseconds: propagated, they gave 76 mW of
instance power on ``3_place.odb``. A database without tree cells is
therefore taken with ideal clocks, and every pin of its 45 clock nets is
given 30 ps, the slew at which the tree stage times its cells. On
``6_final.odb`` the clock pins of registers, gates and macros have 17.9 ps
mean and 114.8 ps worst slew at SS.

3 Power by group
================

The clock network holds the tree's buffers and inverters, the clock
gates, the dummy loads (``clkload*``) and the internal power of the
registers' clock pins. That part is what a register draws with every pin
but its clock held still, measured in the same session after every other
figure. The table gives the groups in mW.

.. table:: Power by group, mW

   ================================  ===========  ===========  ===========
   Group                             6_final, SS  6_final, TT  3_place, SS
   ================================  ===========  ===========  ===========
   Clock tree buffers and inverters        5.175        5.675        0.000
   Clock gates                             0.270        0.289        1.141
   Dummy clock loads                       0.766        0.754        0.000
   Register clock pins                     3.738        4.586        3.806
   Other clock-network cells               0.003        0.003        0.009
   Clock network                           9.951       11.306        4.956
   Registers, less clock pins              3.455        4.077        3.489
   Combinational logic                     9.348       11.663        9.015
   Macros, Liberty                        14.374       14.375       14.352
   Instance sum                           37.129       41.421       31.813
   Macros, stated                         28.000       28.000       28.000
   Total                                  65.129       69.421       59.813
   ================================  ===========  ===========  ===========

Leakage is given by threshold voltage in the next table, in mW.

.. table:: Leakage by threshold voltage, mW

   ========  ======  ===========  ===========  ===========
   Flavour   Cells   6_final, SS  6_final, TT  3_place, SS
   ========  ======  ===========  ===========  ===========
   RVT       49,040        0.069        0.005        0.065
   LVT       18,618        0.316        0.033        0.312
   SLVT       1,410        0.355        0.054        0.000
   Macros        10        1.289        1.289        1.289
   Total                   2.029        1.382        1.666
   ========  ======  ===========  ===========  ===========

The cell counts are those of ``6_final.odb``. ``3_place.odb`` has 45,930
RVT, 18,468 LVT and no SLVT cells.

4 Power and area by unit
========================

A cell that keeps its RTL path belongs to its unit (``u_farrow_engine``,
``u_correlator``, ``u_capture``, ``g_buffer[i].u_align_buffer``,
``u_tracker``, ``u_config_regs`` with ``u_reply_queue``, ``u_ingress``,
``u_egress``, ``u_clock_root``; ``u_reset_sync`` goes to the rest). Any
other cell takes the mean of its loads' shares, where a named cell, a
register, a macro pin or an output port counts wholly for its unit, so a
tree buffer follows the registers it clocks. A cell without loads, such
as a dummy clock load, takes the share of the driver of its first input.
At SS 61,402 cells were placed by their loads and 659 by their driver,
and 0.451 mW and 122.94 um2 were shared between units. The table gives
``6_final.odb`` at SS. Clock is the unit's share of the clock network,
Logic the rest of its standard-cell power, and Stated the macro power
stated in the limits, which the total leaves out.

.. table:: Power and cell area by unit, 6_final.odb at SS

   =============================  ======  =========  =====  =========  =========  ==========  =========  ======  ==========
   Unit                           Cells   Area(um2)  Area%  Clock(mW)  Logic(mW)  Macros(mW)  Total(mW)  Share%  Stated(mW)
   =============================  ======  =========  =====  =========  =========  ==========  =========  ======  ==========
   Farrow engine                  33,859    5016.15   52.6      8.133     11.231       0.000     19.363    52.2       0.000
   correlator                     17,472    2194.31   23.0      0.284      0.432       0.000      0.716     1.9       0.000
   capture                         1,412     136.14    1.4      0.040      0.120       1.698      1.859     5.0       4.000
   alignment buffers               4,699     529.78    5.6      0.347      0.289      12.676     13.312    35.9      24.000
   tracker                         1,764     226.75    2.4      0.068      0.014       0.000      0.081     0.2       0.000
   configuration and reply queue   7,343    1005.46   10.6      0.166      0.308       0.000      0.474     1.3       0.000
   ingress                         1,084     147.81    1.6      0.145      0.115       0.000      0.261     0.7       0.000
   egress                          1,244     223.07    2.3      0.311      0.212       0.000      0.524     1.4       0.000
   clock root                        126      37.65    0.4      0.441      0.056       0.000      0.496     1.3       0.000
   the rest                           65      11.34    0.1      0.016      0.026       0.000      0.042     0.1       0.000
   Total                          69,068    9528.45  100.0                                       37.129   100.0      28.000
   =============================  ======  =========  =====  =========  =========  ==========  =========  ======  ==========

The unit totals of the other two sessions follow, in mW. On the placed
database the clock root holds the clock gates' switching into the
unbuffered nets, which the tree later shares out to the units.

.. table:: Unit totals, mW

   =============================  ===========  ===========  ===========
   Unit                           6_final, SS  6_final, TT  3_place, SS
   =============================  ===========  ===========  ===========
   Farrow engine                       19.363       23.381       14.718
   correlator                           0.716        0.737        0.534
   capture                              1.859        1.880        1.817
   alignment buffers                   13.312       13.385       12.945
   tracker                              0.081        0.073        0.034
   configuration and reply queue        0.474        0.450        0.278
   ingress                              0.261        0.293        0.118
   egress                               0.524        0.582        0.311
   clock root                           0.496        0.591        1.040
   the rest                             0.042        0.050        0.016
   Total                               37.129       41.421       31.813
   =============================  ===========  ===========  ===========

Of the Farrow engine's 8.133 mW of clock power at SS, 4.760 mW is its
share of the tree and 3.373 mW its registers' clock pins.

5 Cell area and count by kind
=============================

Kinds come from the instance names of the flow: repair buffers are
``rebuffer*``, ``split*``, ``place*``, ``wire*``, ``load_slew*``,
``max_cap*`` and ``max_length*``, hold buffers ``hold*``, tree cells
``clkbuf*``, ``clock_*``, ``clkload*`` and every clock gate, port buffers
``input*``, ``output*`` and ``eco_port_buffer*``. A name of no known
kind fails the session. Power is at SS.

.. table:: Cell area and count by kind

   ===============================  ======  =========  =========  ======  =========  =========
   Kind                             6_final                       3_place
   -------------------------------  ----------------------------  ----------------------------
   \                                Cells   Area(um2)  Power(mW)  Cells   Area(um2)  Power(mW)
   ===============================  ======  =========  =========  ======  =========  =========
   Registers                         6,915    2527.02      7.192   6,915    2526.95      7.295
   Logic                            54,879    6197.26      7.478  54,880    6197.24      7.486
   Setup and design repair buffers   2,395     236.82      1.543   2,222     200.96      1.478
   Hold buffers                      2,818     205.43      0.268       0       0.00      0.000
   Tree buffers and gates            1,722     337.05      6.210      44      11.55      1.141
   Port buffers                        339      24.87      0.063     337      24.73      0.061
   Standard cells                   69,068    9528.45     22.754  64,398    8961.42     17.460
   Macros                               10    4404.96     14.374      10    4404.96     14.352
   ===============================  ======  =========  =========  ======  =========  =========

The threshold-voltage mix of the standard cells is given next.

.. table:: Threshold voltage mix

   =======  ==============  =================  ==============  =================
   Flavour  6_final cells   6_final area(um2)  3_place cells   3_place area(um2)
   =======  ==============  =================  ==============  =================
   RVT      49,040 (71.0%)  5340.23 (56.0%)    45,930 (71.3%)  5092.84 (56.8%)
   LVT      18,618 (27.0%)  3893.69 (40.9%)    18,468 (28.7%)  3868.58 (43.2%)
   SLVT      1,410 (2.0%)    294.53 (3.1%)          0 (0.0%)      0.00 (0.0%)
   =======  ==============  =================  ==============  =================

6 Against sign-off
==================

The sign-off command's power check of run 34 reports the figures of its
``report.json``. The table sets the SS breakdown of the same database
beside them. Sign-off's clock group is the clock network less the
register clock pins, and its sequential group the registers with them.

.. table:: SS breakdown of 6_final.odb against sign-off, run 34

   ============================  ===================  ===========  ==========
   Figure                        Sign-off             Breakdown    Difference
   ============================  ===================  ===========  ==========
   power_mw                      65.126               65.129       +0.003
   Macros, Liberty               14.374               14.374       0.000
   Macros, stated                28.0                 28.000       0.000
   Standard cells                22.752               22.754       +0.002
   Clock                         6.214                6.213        -0.001
   Sequential                    7.192                7.193        +0.001
   Combinational                 9.347                9.348        +0.001
   Internal                      27.141               27.140       -0.001
   Switching                     7.957                7.960        +0.003
   Leakage                       2.028                2.029        +0.001
   cell_area_um2                 9528.45              9528.45      0.00
   Annotated pins                242,140 (100%)       243,154      ports counted here
   ============================  ===================  ===========  ==========

The totals agree within 0.003 mW (0.005%), from two simulations of the
same netlist with different cell models. The placed database at SS gives
59.813 mW, 5.316 mW (8.2%) under the final figure: the tree (5.175 mW)
and the dummy loads (0.766 mW) are not there yet, and the clock gates
draw 0.871 mW more into the unbuffered nets. Its cell area is 567.03 um2
under the final one, of which 325.50 um2 are tree cells and 205.43 um2
hold buffers. A later build judged at placement can be set beside
these figures of run 34.

7 Where recovery can come from
==============================

The groups are ranked by their share of the SS total of 65.129 mW. Only
the figures above were measured; no change was tried.

1. Stated macro power, 28.000 mW (43.0%). It is the specification's
   figure for IR analysis, not a model, and no change inside the block
   moves it in this report.
2. Macros by Liberty, 14.374 mW (22.1%), of which 12.951 mW is internal
   power that the kit's model charges on every clock edge. The alignment
   macros are clocked on every clk_div2 cycle (37,294 toggles) with
   ``ce_in`` low for 25.3% of the run, and the capture macros with
   ``ce_in`` low for 50.6% of it. How much of the clock-pin energy a gate
   on ``ce_in`` would save is not known from a typical-only model.
3. Clock network, 9.951 mW (15.3%), 8.133 mW of it in the Farrow engine.
   The tree's buffers take 5.175 mW, the registers' clock pins 3.738 mW
   and the 659 dummy loads 0.766 mW, which serve skew alone. The 3,136
   Farrow registers on every clk_fs edge change their outputs on 20% of
   the edges on average, and only 431 of them on fewer than 10%, so clock
   gating reaches few of them.
4. Combinational logic, 9.348 mW (14.4%). By kind, the logic cells draw
   7.478 mW, the setup and design repair buffers 1.543 mW and the hold
   buffers 0.268 mW. The Farrow engine takes 19.363 mW, 85% of the
   standard-cell power, 11.231 mW of it outside the clock network.
5. Registers less their clock pins, 3.455 mW (5.3%).
6. Standard-cell leakage, 0.740 mW (1.1%) at SS and 0.092 mW at TT. The
   1,410 SLVT cells (2.0% of the cells) leak 0.355 mW at SS, more than
   the 18,618 LVT cells.

8 Bad inputs and what was not checked
=====================================

``make power-cases`` (``tests/cases/power_cases.txt``) rejected all three
cases, each with a FAIL line for its item:

.. code-block:: text

   FAIL  activity    50555 of 243154 leaf and port pins annotated from activity.saif (20.79%),
                     192599 left to propagation (first _062100_stale/A, _062100_stale/Y, _062101_stale/A)
   FAIL  parasitics  3 driven nets have no parasitics in 6_final.spef, first case_chain_0/Y
   FAIL  activity    activity.saif names 69078 cells in its scope activity_top/tb/dut,
                     3_place.odb has 64408 cells with signal pins

The first renames the synthesised cells after the workload run, the
second adds a buffer chain after extraction, and the third gives the
placed database the final netlist's SAIF, which alone would annotate all
but 27 of its pins.

Not checked or left open:

- glitch power, since the simulation has no cell delays;
- the macros' figures rest on the kit's typical-only Liberty, so they are
  the same at SS and TT and are estimates;
- the placed figures rest on the 30 ps clock slew of section 2 and have
  no tree; the FF corner and the placed database at TT were not run;
- the unit rule shares a cone between units by its loads, not by its
  function, and the clock-pin part of a register is what OpenSTA gives
  with its other pins held still, not a Liberty figure of its own.
