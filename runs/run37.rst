..
   ===========================================================================
   run37.rst : first build of release 1.2 (run 37)
   ===========================================================================

=============================================
Nubrel-TAE: release 1.2, first build (run 37)
=============================================

1 Run
=====

Run 37 is a clean clone of commit bd404c5 with its build folder inside
the clone, on 12 threads (``FLOW_CORES``, ``signoff run -j 8``), with one
``make signoff``. It started at 22:00:18 and the flow reached GDS at
00:27:45 (UTC, 2026-12-22 and 23). The commit holds the changes of run 36
(``runs/run36.rst``): the SRAM clocks gated by their chip enable, the area
map for the units with 400 ps of slack, RVT scan flip-flops, and leaf
clusters of up to 30 sinks within 40 um with no dummy loads.

The sign-off command passed 28 checks and failed one, ``record``: 15 of
its 19 figures lay within 2% of ``runs/signoff.csv``, which held release
1.1's figures (power, cell area, synthesised cells and wire length moved
further, which is the purpose of the release). The project's clock report
misses one skew limit (section 5). Run 37 is therefore no release, and
release 1.1 remains the signed-off release.

The record was then renewed from run 37's database by ``signoff run
--record -D results=...`` in a second clone of bd404c5, which ended
"SIGNOFF PASS nubrel_tae: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record", with every figure equal to the first
run's. A third run of the sign-off command on the same database with the
renewed record is in section 4.

2 Stages
========

Times from the stage stamps of the build folder:

.. table:: Stages of run 37 (12 threads)

   ==================================  ===========  ==============================================
   Stage                               Time         Result
   ==================================  ===========  ==============================================
   synthesis                           2 min        62,296 cells, 10 macros
   floorplan and placement             11 min       starting utilization 52.6% (54.0% at freeze)
   tree, chain reorder, repair         3 min        580 tree cells, 1,353 hold buffers
   global route                        5 min        no overflow
   detailed route and fill             37 min       0 violations
   ECO repair steps                    8 min        setup +107.6 ps before the steps
   ECO route step                      52 min       one DRT-1231 retry; 62,024 of 62,541 routed
                                                    nets kept their wires (145 clock nets laid
                                                    again)
   closing round repair steps          3 min
   closing round route step            25 min
   fill, extraction, GDS               3 min
   ``make signoff``: sign-off command  16 min       SIGNOFF FAIL on record alone, 28 checks pass
   ==================================  ===========  ==============================================

3 Sign-off figures, release 1.1 against run 37
==============================================

The table sets run 37's sign-off figures beside release 1.1's (run 34) and
says why each moved.

.. table:: Sign-off figures

   ==============================  ============  ============  ==============================================
   Figure                          1.1 (run 34)  run 37        Why it moved
   ==============================  ============  ============  ==============================================
   power, func at SS               65.13 mW      57.60 mW      gated macro clocks (-3.65 mW), smaller trees
                                                               (-3.03 mW clock), RVT registers (-0.62 mW)
   of it, standard cells           22.75 mW      18.88 mW
   of it, macros (Liberty)         14.37 mW      10.73 mW      macro clocks stop while not enabled
   leakage                         2.03 mW       1.71 mW       fewer SLVT tree cells, RVT registers
   cell area                       9,528.5 um2   8,965.3 um2   area map (-434 um2 at synthesis), 1,049
                                                               fewer tree cells, 652 fewer hold buffers
   placed cells                    69,068        63,798
   synthesised cells               66,491        62,296        area map
   setup, func SS                  +104.1 ps     +107.2 ps     the Farrow engine keeps the delay map
   hold, FF (both modes)           +5.0 ps       +4.7 ps       the DR-9 egress pair held at the ECO's target
   hold, TT                        +15.1 ps      +14.3 ps
   hold, SS                        +25.2 ps      +29.8 ps
   clock slew, TT                  27.2 ps       42.3 ps       leaves of up to 30 sinks; limit 60 ps
   IR drop                         1.01%         0.93%         less power in the rows
   wire length                     396,319 um    368,618 um    fewer cells
   DRC, routing, LVS               pass          pass
   ==============================  ============  ============  ==============================================

The worst hold path is the same in both modes and at every corner:
``u_egress.staging[2][29]`` (clk_fs) into ``u_egress.egr_iq[93]``
(clk_div4), +4.7 ps at FF, +14.3 ps at TT and +29.8 ps at SS, one of the
coincident-edge transfers of DR-9, which the ECO holds at its 5 ps target
and the routes then moved by 0.3 ps.

4 Targets of release 1.2
========================

Release 1.2's own targets, against run 37's sign-off figures:

.. table:: Release 1.2 targets

   ===============================  ===============  ===========  =====
   Target                           Limit            Run 37       State
   ===============================  ===============  ===========  =====
   power, func at SS, the workload  at most 61.0 mW  57.60 mW     met
   cell area                        at most 9,050    8,965.3 um2  met
                                    um2
   setup, func at SS with OCV       at least +25 ps  +107.2 ps    met
   ===============================  ===============  ===========  =====

The power target asked for 4.13 mW, 18.2% of release 1.1's 22.75 mW of
standard-cell power, since the 28.0 mW stated for the macros cannot move.
Run 37 took 3.88 mW (17.0%) off the standard cells and 3.65 mW off the
macros' Liberty power, whose clock pins now toggle only while a macro is
enabled.

5 Project checks
================

``make signoff`` ran the project's steps after the sign-off command. The
physical checks failed on one limit:

.. code-block:: none

   FAIL  skew.clk_div2_to_clk_fs  worst 85.8  pairs 272  limit 80
         g_buffer[2].u_align_buffer.u_sram_odd.u_macro/clk to u_farrow_engine.capture_odd[76]$_SDFF_PP0_/D

The macro's clock now passes its wrapper's clock gate, which hangs on the
tap's gate branch, so the macro is clocked later than before against the
Farrow engine's capture registers. Run 36 had shown the risk at the tree
stage (80.7 ps), where release 1.1 read 79.0 ps and ended at 71.6 ps on
the routed block. The other clock figures at SS:

.. table:: Clock report at SS, run 37

   ========================  ==========  ==========  =====
   Figure                    1.1         run 37      Limit
   ========================  ==========  ==========  =====
   insertion, clk_fs         306.3 ps    293.4 ps    350
   insertion, clk_div2       312.8 ps    326.7 ps    420
   insertion, clk_div4       319.2 ps    314.4 ps    420
   skew within clk_fs        66.2 ps     60.6 ps     80
   skew within clk_div2      71.4 ps     64.5 ps     80
   skew within clk_div4      74.0 ps     71.8 ps     80
   clk_fs to clk_div2        44.1 ps     72.6 ps     80
   clk_fs to clk_div4        55.9 ps     57.4 ps     80
   clk_div2 to clk_fs        71.6 ps     85.8 ps     80 (missed)
   clk_div4 to clk_fs        58.0 ps     61.0 ps     80
   clk_div4 to clk_div2      65.3 ps     72.6 ps     80
   ========================  ==========  ==========  =====

The results of the other steps are in section 9.

6 Power and area breakdown, release 1.1 and run 37
==================================================

``make power-breakdown`` (``scripts/power_breakdown.sh``) ran on run 37's
results folder at commit 9d5f82f, with the workload activity of run 37's
own netlists; release 1.1's figures are those of
``runs/power_breakdown_run34.rst``. Its total at SS, 57.605 mW, stands
0.001 mW from sign-off's power_mw.

.. table:: Power by group, mW

   ================================  ========  ========  ========  ========  =========  ========
   Group                             1.1 SS    37 SS     1.1 TT    37 TT     1.1 place  37 place
   ================================  ========  ========  ========  ========  =========  ========
   Clock tree buffers and inverters  5.175     2.860
   Clock gates                       0.270     0.323
   Dummy clock loads                 0.766     0.000
   Register clock pins               3.738     3.495
   Clock network                     9.951     6.681     11.306    7.950     4.956      4.745
   Registers, less clock pins        3.455     3.076
   Combinational logic               9.348     9.119
   Macros, Liberty                   14.374    10.729    14.375    10.729    14.352     10.708
   Instance sum                      37.129    29.605    41.421    33.988    31.813     27.418
   Macros, stated                    28.000    28.000    28.000    28.000    28.000     28.000
   Total                             65.129    57.605    69.421    61.988    59.813     55.418
   ================================  ========  ========  ========  ========  =========  ========

The placed database has no tree yet, so it stands 5.32 mW under the final
figure for 1.1 and 2.19 mW under it for run 37, whose tree is smaller.

.. table:: Power and cell area by unit, 6_final.odb at SS

   =============================  =========  =========  =========  =========
   Unit                           1.1 (mW)   37 (mW)    1.1 (um2)  37 (um2)
   =============================  =========  =========  =========  =========
   Farrow engine                  19.363     15.994     5016.15    4895.93
   alignment buffers              13.312     10.336     529.78     512.61
   capture                        1.859      1.119      136.14     120.73
   correlator                     0.716      0.526      2194.31    1935.26
   egress                         0.524      0.455      223.07     208.63
   clock root                     0.496      0.474      37.65      35.72
   configuration and reply queue  0.474      0.347      1005.46    900.57
   ingress                        0.261      0.250      147.81     162.85
   tracker                        0.081      0.067      226.75     181.91
   the rest                       0.042      0.036      11.34      11.11
   Total                          37.129     29.605     9528.45    8965.33
   =============================  =========  =========  =========  =========

.. table:: Cell area and count by kind, 6_final.odb

   ===============================  ======  =========  ======  =========
   Kind                             1.1                run 37
   -------------------------------  -----------------  -----------------
   \                                Cells   Area(um2)  Cells   Area(um2)
   ===============================  ======  =========  ======  =========
   Registers                         6,915    2527.02   6,915    2528.07
   Logic                            54,879    6197.26  51,287    5820.64
   Setup and design repair buffers   2,395     236.82   2,418     236.47
   Hold buffers                      2,818     205.43   2,166     157.92
   Tree buffers and gates            1,722     337.05     673     197.35
   Port buffers                        339      24.87     339      24.87
   Standard cells                   69,068    9528.45  63,798    8965.33
   ===============================  ======  =========  ======  =========

By count the standard cells of run 37 are 87.3% RVT, 11.7% LVT and 1.0%
SLVT (1.1: 71.0%, 27.0% and 2.0%), and by area 88.7%, 9.3% and 2.0%.
Leakage at SS is 0.098 mW in RVT, 0.086 mW in LVT, 0.242 mW in the 625
SLVT cells and 1.289 mW in the macros.

7 Route drift of run 37
=======================

``scripts/route_drift.tcl`` was run at FF on the ECO's last repair step
(``5_8_eco_shift.odb`` with its SPEF) and on the final database, as for
runs 27 and 30 (``runs/eco_margins.rst``). Between the two lie the ECO's
route, the closing round and its route.

.. code-block:: none

   func:  5101 endpoints under 30 ps in both; change min -3.8, 1st percentile -1.3,
          5th -0.5, median 0.0; 0 endpoints lost more than 5 ps
   shift: 5153 endpoints; change min -12.2, 1st percentile -2.0, median 0.0;
          6 lost more than 5 ps, all in the 15 ps class:
          u_ingress.port_iq[122] 27.5 -> 15.3, port_iq[117] 27.6 -> 15.7,
          u_reset_sync.rst_div2 SI 25.4 -> 15.8, port_iq[119] 25.9 -> 17.2,
          port_iq[124] 27.0 -> 21.1, port_iq[125] 22.4 -> 17.2
   slew:  77 pins over 200 ps in both, ratio at most 1.01, none over 320 ps

The largest drift of an endpoint in the 5 ps class was -3.8 ps, and the
15 ps class lost at most 12.2 ps, as in runs 27 (-11.8 ps) and 30. The
margins stay as they are.

The drift was then split between the two routes, with the same script at
FF on four databases of run 37: the ECO's last repair step against the
ECO's route (``5_9_eco_route.odb``, timed on the SPEF that the closing
round extracted from it), and the closing round's last repair step
(``5_11_closing_shift.odb``) against the final database:

.. code-block:: none

   func,  ECO route:     5105 endpoints; change min -5.1, 1st percentile -1.9;
                         1 lost more than 5 ps (u_sram_odd wd_in[26] of
                         g_buffer[2], 16.5 -> 11.4)
   func,  closing route: 5112 endpoints; change min -2.6, 1st percentile -0.8; none
   shift, ECO route:     5165 endpoints; change min -17.6, 1st percentile -2.8;
                         17 lost more than 5 ps, 14 of them ingress port
                         registers (port_iq[125] 22.4 -> 4.8, port_iq[124]
                         27.0 -> 10.4, port_iq[28] 27.9 -> 12.5)
   shift, closing route: 5180 endpoints; change min -2.7, 1st percentile -0.8; none

The ECO's route alone moved shift-mode endpoints by up to 17.6 ps, more
than the 15 ps class's margin, but each of them had started above that
margin and none fell below zero (the lowest endpoint after the ECO's
route held +2.1 ps, shift mode, ``u_config_regs.u_reply_queue.count[1]``
SE; +5.3 ps in the functional mode); the closing round repaired them again on
the extracted routes, and its own route moved no endpoint by more than
2.7 ps. The margins therefore rest on the closing round as well as on the
classes: the classes keep the first route's misses few, and the closing
round's 5 ps covers what its own route moves.

8 DR-9 path
===========

``scripts/physical_checks.sh`` of the head after bd404c5, which runs
``scripts/dr9_path.tcl`` as a step of ``make physical``, was run on run
37's final database and SPEF (its other steps gave run 37's own figures,
the clock report's miss among them). The clk_fs-to-clk_div4 group holds
+4.7 ps at FF (release 1.1: +5.2 ps):

.. table:: DR-9 worst hold path at FF, run 37

   ==============================  ==========  ==========================================
   Figure                          Value (ps)  Pin
   ==============================  ==========  ==========================================
   hold slack                      +4.7
   launch leaf arrival, clk_fs     148.9       ``u_egress.staging[2][29]`` CLK
   capture leaf arrival, clk_div4  190.0       ``u_egress.egr_iq[93]`` CLK
   capture after launch            41.1        (release 1.1: 44.8)
   data path                       47.2        flop 39.7, NOR2 7.4
   uncertainty                     8.0
   hold time                       7.0
   common-path credit              13.7
   ==============================  ==========  ==========================================

The RVT flop's slower clock-to-output (39.7 ps against 29.8 ps) took the
place of the ECO's hold buffer on this path. The five worst endpoints of
the group hold +4.7 to +5.2 ps.

The head's physical cases (``scripts/physical_checks.sh --cases``) on run
37's final database rejected 12 of 12 bad inputs, the two DR-9 cases
among them.

9 Own steps
===========

``make signoff`` ended at 01:09:50 after 3 hours 9 minutes, with 8 of its
10 steps passed. The table gives each step.

.. table:: Steps of ``make signoff``, run 37

   ===============  ======  =========================================================
   Step             Time    Result
   ===============  ======  =========================================================
   signoff          952 s   FAIL: record alone (section 1), 28 checks passed
   scan_shift       152 s   pass: 8 of 8 chains, 6,915 flip-flops, 1,389 shift cycles
   xcheck           103 s   pass: no unknown control output after reset
   divider          23 s    pass on the RTL, with its bad-input runs failing as expected
   divider_net      117 s   pass on the final netlist
   physical         157 s   FAIL: skew.clk_div2_to_clk_fs 85.8 ps against 80 at SS;
                            utilization, SLVT share (1.0%), the clock report at FF and
                            the cross-ratio table pass
   physical_cases   224 s   pass: 10 of 10 bad inputs rejected
   extract_cases    2 s     pass: 1_synth.odb and 3_place.odb fail as expected
   handoff          652 s   pass: 23 of 23 steps, models within 0.003 ps of flat
                            timing (tolerance 0.012 ps), smallest port hold slack
                            26.2 ps at FF
   handoff_cases    143 s   pass: 10 of 10 bad inputs rejected
   ===============  ======  =========================================================

The cross-ratio table (``scripts/cross_ratio.tcl``) gives every group
positive at SS and FF; the smallest figure is the DR-9 group's +4.7 ps of
hold at FF.

.. table:: Cross-ratio path groups, run 37 (slack in ps)

   ======================  =====  ========  ========  =====  ========  ========
   Launch to capture       SS     SS setup  SS hold   FF     FF setup  FF hold
                           paths                      paths
   ======================  =====  ========  ========  =====  ========  ========
   clk_fs to clk_div2      2      +386.8    +68.3     2      +615.0    +26.2
   clk_fs to clk_div4      144    +459.1    +29.8     144    +596.8    +4.7
   clk_div2 to clk_fs      273    +309.1    +131.7    273    +436.2    +121.1
   clk_div2 to clk_div4    0      no paths            0      no paths
   clk_div4 to clk_fs      75     +425.5    +73.9     75     +655.5    +21.4
   clk_div4 to clk_div2    421    +136.4    +117.7    421    +991.7    +15.0
   ======================  =====  ========  ========  =====  ========  ========

A third run of the sign-off command on run 37's database, in the second
clone with the renewed record, ended "SIGNOFF PASS nubrel_tae: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults".

10 Not run, not judged, open
============================

- Run 37 is no release: its clock report misses the clk_div2-to-clk_fs
  skew (CR-27), and the record it passed against was renewed after it.
  Run 38 tried a fix at the tree stage; no routed build carries it.
- The head after bd404c5 also changes the ECO's move of new cells off the
  macro band; its route step has not run to the end on any database.
- The power figures rest on the macros' typical-only Liberty and on the
  stated macro power, as in release 1.1; glitch power is left out.
- The detailed router laid 145 clock nets again in the ECO's route, where
  new wires met them (CR-19, as in release 1.1).
