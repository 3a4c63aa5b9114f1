..
   ===========================================================================
   release_run42.rst : release 1.2 (run 42)
   ===========================================================================

================================
Nubrel-TAE: release 1.2 (run 42)
================================

1 Run
=====

Run 42 is a clean clone of commit 266ef85 with its build folder inside the
clone, on 12 threads (``FLOW_CORES``, ``signoff run -j 8``), with one
``make signoff``. It started at 08:24:05 (UTC, 2026-12-23), reached GDS at
10:51:02 and ended at 11:30:34, after 3 hours 6 minutes (peak memory 24.3
GB, in the first detailed route). Against run 39 (5889f5e) the commit adds
the two fixes of run 39's misses (``doc/design_review.rst``, CR-31 and
CR-32):

- ``flow/eco.tcl``: the ports step buffers each input port whose net spans
  over ``ECO_MAX_WIRE`` (100 um) straight to its loads, the port keeping
  its own net and the loads moving to the buffer's; the design repair
  runs with scan_mode free of case analysis;
- ``flow/clock_tree.tcl``: a gate whose sinks are all macro clock pins is
  put at its pin before the macro-band move, which takes it to the
  channel's mouth or beside the macro pair.

The sign-off command ended "SIGNOFF PASS nubrel_tae: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults", and ``make
signoff`` passed all 10 of its steps, every bad-input case rejected.
Power, cell area and the setup floor meet the release's targets:

.. table:: Release 1.2 targets

   ==========================  ==================  ============  =============
   Target                      Limit               1.1 (run 34)  1.2 (run 42)
   ==========================  ==================  ============  =============
   power, func at SS           at most 61.0 mW     65.13 mW      57.54 mW
   cell area (sign-off)        at most 9,050 um2   9,528.5 um2   8,959.3 um2
   setup, func at SS with OCV  at least +25 ps     +104.1 ps     +98.6 ps
   ==========================  ==================  ============  =============

Release 1.2 is signed off by this run: -7.59 mW (-11.7%) of power and
-569.2 um2 (-6.0%) of cell area against release 1.1, with 98.6 ps of
setup slack left at SS.

2 Stages
========

Times from the stage logs of the build folder:

.. table:: Stages of run 42 (12 threads)

   ==================================  ===========  ==============================================
   Stage                               Time         Result
   ==================================  ===========  ==============================================
   synthesis                           2 min        62,296 cells, 10 macros
   floorplan and placement             9 min        starting utilization 52.6% (54.0% at freeze)
   tree, chain reorder, repair         2.5 min      1,078 hold buffers at the tree stage (run 39:
                                                    1,322)
   global route                        5 min        no overflow
   detailed route and fill             35 min       0 violations
   ECO repair steps                    9 min        2 output and 5 input port buffers; 225, 498,
                                                    413 and 3 cells changed by the setup, hold,
                                                    shift-FF and shift steps
   ECO route step                      55 min       one DRT-1231 stop (a scan input pin of
                                                    ``u_channel_i.u_subfilter_1``), its
                                                    neighbour's wires taken up and the route run
                                                    again; 61,778 of 62,245 routed signal nets
                                                    kept their wires, 144 of 641 clock nets laid
                                                    again
   closing round repair steps          3 min        46 and 13 cells changed
   closing round route step            24 min       63,778 of 64,098 nets kept, 98 of 652 clock
                                                    nets laid again
   fill, extraction, GDS               3 min
   ``make signoff``: sign-off command  14 min       SIGNOFF PASS, 29 checks pass
   ``make signoff``: own steps         25 min       10 of 10 steps pass
   ==================================  ===========  ==============================================

The flow took 2 hours 27 minutes to GDS (run 39: 2 hours 7 minutes): the
ECO's route stopped once on DRT-1231 and ran again, as run 37's had.

3 Sign-off figures
==================

.. table:: Sign-off figures, release 1.1, run 39 and release 1.2 (run 42)

   ==============================  ============  ============  ============  ==========================================
   Figure                          1.1 (run 34)  run 39        1.2 (run 42)  Why 1.2 moved from 1.1
   ==============================  ============  ============  ============  ==========================================
   power, func at SS               65.13 mW      57.55 mW      57.54 mW      gated macro clocks, leaf clusters of 30
                                                                             without dummy loads, RVT scan registers
                                                                             (section 6)
   cell area                       9,528.5 um2   8,971.9 um2   8,959.3 um2   area mapping of units with 400 ps of
                                                                             slack, fewer tree cells and hold buffers
   placed cells                    69,068        63,885        63,697
   synthesised cells               66,491        62,296        62,296        area mapping
   setup, func SS                  +104.1 ps     +101.1 ps     +98.6 ps      a reset-synchroniser fan-out path
                                                                             (section 3.1); the Farrow paths keep more
   hold, FF (both modes)           +5.0 ps       +5.1 ps       +5.0 ps       DR-9 egress pair at the ECO's target
   hold, TT                        +15.1 ps      +13.5 ps      +12.9 ps
   hold, SS                        +25.2 ps      +26.4 ps      +25.6 ps
   clock slew, TT                  27.2 ps       42.3 ps       42.0 ps       leaf clusters of 30 sinks
   worst slew, SS                  294.9 ps      384.2 ps      256.0 ps      scan_mode's net buffered (CR-31)
   IR drop                         1.01%         0.93%         0.93%
   wire length                     396,319 um    366,608 um    365,653 um    fewer cells
   SLVT share                      2.0%          1.0%          1.0%
   DRC, routing, LVS               pass          pass          pass          0 of 64,279 signal nets open
   record                          19 of 19      19 of 19      19 of 19      within 2% of run 37's record
   ==============================  ============  ============  ============  ==========================================

3.1 Setup and hold
------------------

Setup at SS is +98.6 ps in the functional mode, from
``u_reset_sync.rst_fs`` to ``u_farrow_engine.capture_odd[129]`` (the
reset's fan-out to the Farrow capture registers), +306.9 ps at TT and
+338.9 ps at FF (``div_sync`` to ``u_clock_root.sync_sample``); the shift
mode keeps +3,686.0 ps and more. Run 39's worst path, the Farrow
engine's ``mu_stage[0][63]`` to ``u_channel_i.u_step_2.stage_sum[8]``,
is not the worst here.

Hold by mode and corner, from the slack check's items (5% OCV and the
specification's uncertainty):

.. table:: Hold of run 42 (ps)

   =====  ======  ======  ==================================================================
   Mode   Corner  Slack   Worst path
   =====  ======  ======  ==================================================================
   func   SS      +25.6   ``u_egress.staging[3][22]`` to ``u_egress.egr_iq[118]``
   func   TT      +12.9   ``u_egress.staging[3][22]`` to ``u_egress.egr_iq[118]``
   func   FF      +5.0    ``u_egress.staging[2][24]`` to ``u_egress.egr_iq[88]``
   shift  SS      +25.6   as func
   shift  TT      +12.9   as func
   shift  FF      +5.0    as func
   =====  ======  ======  ==================================================================

The output hold paths keep +32.1 ps (func, FF, ``egr_iq[106]``) and more.

3.2 Electrical
--------------

No pin is over a limit at any corner in either mode: the worst slew is
256.0 ps at SS (``_063301_/A``) and 235.2 ps at FF, the worst load 18.5
fF against 23.0. The ECO's ports step buffered scan_mode (167.6 um of
span) and scan_in 0, 1, 2 and 5 (105.4 to 167.4 um), the same five ports
as on run 39's placement, and sign-off's structure check found each port
with one driver.

4 Clock report
==============

The project's clock report at SS (``make physical``):

.. table:: Clock report at SS (ps)

   ========================  ==========  ==========  ==========  =====
   Figure                    1.1         run 39      1.2         Limit
   ========================  ==========  ==========  ==========  =====
   insertion, clk_fs         306.3       294.8       292.1       350
   insertion, clk_div2       312.8       334.6       298.9       420
   insertion, clk_div4       319.2       312.1       311.0       420
   skew within clk_fs        66.2        66.1        66.6        80
   skew within clk_div2      71.4        72.7        65.5        80
   skew within clk_div4      74.0        65.2        67.0        80
   clk_fs to clk_div2        44.1        57.3        39.0        80
   clk_fs to clk_div4        55.9        62.1        62.7        80
   clk_div2 to clk_fs        71.6        89.8        65.7        80
   clk_div4 to clk_fs        58.0        65.0        62.3        80
   clk_div4 to clk_div2      65.3        75.5        67.0        80
   ========================  ==========  ==========  ==========  =====

The clk_div2-to-clk_fs skew, missed in runs 37 (85.8 ps) and 39 (89.8
ps), reads 59.9 ps at the tree stage, 65.5 ps on the ECO's routed
database and 65.7 ps on the final block, from
``g_buffer[2].u_align_buffer.u_sram_even`` (clock pin) to
``u_farrow_engine.capture_even[76]``. The wrapper gates now stand at the
channel's mouth or beside their pair (CR-32), and the latest macro clock
sink of clk_div2 (a macro clock pin) arrives at 298.9 ps against run 39's
334.6 ps. The clock report at FF
passes too (insertion at most 214.9 ps, skew at most 54.4 ps).

5 Route drift
=============

``scripts/route_drift.tcl`` at FF, split between the ECO's route and the
closing round's:

.. code-block:: none

   func,  ECO route:     5139 endpoints; change min -16.1, 1st percentile -3.9;
                         30 lost more than 5 ps, address and write-data pins
                         of g_buffer[2]'s and g_buffer[3]'s SRAMs
                         (g_buffer[3] even addr_in[2] 21.2 -> 5.1)
   func,  closing route: 5139 endpoints; change min -2.7; none over 5 ps
   shift, ECO route:     5237 endpoints; change min -20.1, 1st percentile -5.3;
                         64 lost more than 5 ps (ingress port registers,
                         SRAM pins, scan inputs and enables); the reply
                         queue's count[0..4] scan enables fell to -0.6 to
                         -0.9 ps
   shift, closing route: 5244 endpoints; change min -2.7; none over 5 ps
   func,  both:          5121 endpoints; change min -7.2; 10 over 5 ps (write
                         data and address pins of g_buffer[2]'s even SRAM)
   shift, both:          5210 endpoints; change min -14.8; 46 over 5 ps
                         (ingress port registers, SRAM pins, scan inputs)

The ECO's route moved one endpoint by more than the 15 ps margin
(``u_ingress.port_iq[37]`` D in shift mode, 27.1 to 7.0 ps) and left
four scan enables of the reply queue's counter slightly negative
(-0.6 to -0.9 ps at FF in shift mode); the closing round repaired them
(46 and 13 cells), and its own route moved no endpoint by more than 2.7
ps, against 6.0 ps in run 39. The final hold is +5.0 ps at FF. As in runs
37 and 39, the margin classes alone do not cover the ECO's route; the
closing round does, and the classes and the closing round are kept.

6 Power and area breakdown
==========================

``make power-breakdown`` on run 42's results folder, in a second clone of
the head (the first attempt, from 266ef85, stopped on five cells of no
known kind, the ECO's input port buffers, which the breakdown now counts
as port buffers): 57.542 mW at SS, 0.001 mW over sign-off's 57.541 mW.
A bad-input case for that check came with the fix
(``tests/cases/power_unknown_kind.tcl``: one synthesised cell renamed out
of every kind). ``scripts/power_breakdown.sh --cases`` on run 42's
results, at commit 433810d, rejected 4 of 4 cases, the new one by its
instances check. The case's first form, an added cell, stopped at the
activity check (the cell count differs from the workload's netlist)
instead, and was rewritten before it was committed.

.. table:: Power by group, mW

   ================================  ========  ========  ========  ========  ========  ========
   Group                             1.1 SS    39 SS     1.2 SS    1.1 TT    39 TT     1.2 TT
   ================================  ========  ========  ========  ========  ========  ========
   Clock tree buffers and inverters  5.175     2.753     2.755
   Clock gates                       0.270     0.366     0.356
   Dummy clock loads                 0.766     0.000     0.000
   Register clock pins               3.738     3.496     3.495
   Clock network                     9.951     6.618     6.610     11.306    7.890     7.877
   Registers, less clock pins        3.455     3.076     3.076
   Combinational logic               9.348     9.130     9.126
   Macros, Liberty                   14.374    10.729    10.731    14.375    10.729    10.731
   Instance sum                      37.129    29.553    29.542    41.421    33.942    33.924
   Macros, stated                    28.000    28.000    28.000    28.000    28.000    28.000
   Total                             65.129    57.553    57.542    69.421    61.942    61.924
   ================================  ========  ========  ========  ========  ========  ========

Against release 1.1 at SS: the macro clocks' gating took 3.64 mW of the
macros' Liberty power, the leaf clusters of up to 30 sinks without dummy
loads 3.34 mW of the clock network, and the RVT scan registers and area
mapping 0.38 mW of register and 0.22 mW of combinational power. The
placed database is that of runs 37 and 39, so its estimate is theirs,
55.418 mW.

By unit at SS (mW, 1.1 / 1.2): Farrow engine 19.363 / 15.997, alignment
buffers 13.312 / 10.287, capture 1.859 / 1.111, correlator 0.716 /
0.526, configuration and reply queue 0.474 / 0.346, egress 0.524 /
0.426, clock root 0.496 / 0.509, ingress 0.261 / 0.238, tracker 0.081 /
0.067.

By kind (1.2): registers 6,915 cells and 2,528.2 um2, logic 51,287 and
5,820.6, setup and design repair buffers 2,453 and 243.7, hold buffers
2,041 and 148.8 (run 39: 2,248 and 163.9), tree buffers and gates 657 and
192.8, port buffers 344 and 25.2. By count the standard cells are 87.3%
RVT, 11.7% LVT and 1.0% SLVT. Leakage at SS: 0.098 mW RVT, 0.086 LVT,
0.237 in the 614 SLVT cells, 1.289 in the macros.

7 Own steps
===========

.. table:: Steps of ``make signoff``, run 42

   ===============  ======  =========================================================
   Step             Time    Result
   ===============  ======  =========================================================
   signoff          850 s   SIGNOFF PASS, 29 checks; record 19 of 19
   scan_shift       162 s   pass: 8 of 8 chains, 6,915 flip-flops, 1,389 shift cycles
   xcheck           82 s    pass
   divider          22 s    pass on the RTL, its bad-input runs failing as expected
   divider_net      129 s   pass on the final netlist
   physical         183 s   pass: utilization (start 52.6%), SLVT share (1.0%), clock
                            report at SS and FF, cross-ratio table and DR-9
   physical_cases   248 s   pass: 12 of 12 bad inputs rejected
   extract_cases    1 s     pass: 2 of 2 cases rejected as expected
   handoff          556 s   pass: 23 of 23 steps, models within 0.002 ps of flat
                            timing (tolerance 0.012), smallest port hold slack
                            28.0 ps at FF (scan_in[2])
   handoff_cases    139 s   pass: 10 of 10 bad inputs rejected
   ===============  ======  =========================================================

DR-9 at FF (``make physical``): +5.0 ps, ``u_egress.staging[2][24]`` to
``egr_iq[88]``, capture leaf 47.3 ps after the launch leaf, data path
55.4 ps through one hold buffer, uncertainty 8.0, hold time 8.0,
common-path credit 12.9 ps.

.. table:: Cross-ratio path groups, run 42 (slack in ps)

   ======================  =====  ========  ========  =====  ========  ========
   Launch to capture       SS     SS setup  SS hold   FF     FF setup  FF hold
                           paths                      paths
   ======================  =====  ========  ========  =====  ========  ========
   clk_fs to clk_div2      2      +367.7    +73.1     2      +625.7    +33.9
   clk_fs to clk_div4      144    +449.0    +25.6     144    +589.8    +5.0
   clk_div2 to clk_fs      273    +328.5    +132.7    273    +447.3    +109.6
   clk_div2 to clk_div4    0      no paths            0      no paths
   clk_div4 to clk_fs      75     +437.4    +80.4     75     +667.5    +23.7
   clk_div4 to clk_div2    421    +118.6    +112.7    421    +952.4    +15.0
   ======================  =====  ========  ========  =====  ========  ========

8 Not run, not judged, open
===========================

- The sign-off record (``runs/signoff.csv``) is still run 37's; run 42's
  figures lie within its bands (19 of 19), and it was not renewed.
- Three wrapper gates stand beside their pair at the top, 11 to 14 um
  from their pins (measured on run 41's tree stage, whose placement and
  tree inputs run 42 repeats), where a route could still detour; run 42's
  routes did not.
- The layout picture ``runs/run42_layout.png`` is this run's GDS
  (``flow/render_final.py``).
