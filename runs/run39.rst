..
   ===========================================================================
   run39.rst : second build of release 1.2 (run 39)
   ===========================================================================

==============================================
Nubrel-TAE: release 1.2, second build (run 39)
==============================================

1 Run
=====

Run 39 is a clean clone of commit 5889f5e with its build folder inside
the clone, on 12 threads (``FLOW_CORES``, ``signoff run -j 8``), with one
``make signoff``. It started at 02:22:41 (UTC, 2026-12-23), reached GDS
at 04:29:52 and ended at 05:15:48, after 2 hours 53 minutes (peak memory
23.8 GB, in the first detailed route). Against run 37 the commit adds run
38's tree-stage fix (a tap gate of four bank gates or fewer drives them
straight), the ECO's shared macro-band move (``flow/macro_band.tcl``) and
kept-wire count, the DR-9 path report in ``make physical``, and the
record renewed from run 37.

The sign-off command ended "SIGNOFF FAIL nubrel_tae (not signed off): 28
passed; failed: electrical", and ``make signoff`` passed 8 of its 10
steps. Two limits are missed (sections 4 and 5):

- electrical: two pins over the 320 ps slew limit at SS in both modes,
  the select inputs of the clock mux (``u_clock_root.u_clock_mux.u_select``
  A2 and ``u_select_inv`` A), 384.2 ps, on the net of the scan_mode port;
- the project's clock report: skew from clk_div2 to clk_fs at SS, 89.8 ps
  against 80 (run 37: 85.8 ps).

Run 39 is therefore no release, and release 1.1 remains the signed-off
release. Every other figure passes, the record among them (19 of 19
figures within 2% of run 37's).

2 Stages
========

Times from the stage logs of the build folder:

.. table:: Stages of run 39 (12 threads)

   ==================================  ===========  ==============================================
   Stage                               Time         Result
   ==================================  ===========  ==============================================
   synthesis                           2 min        62,296 cells, 10 macros
   floorplan and placement             8 min        starting utilization 52.6% (54.0% at freeze)
   tree, chain reorder, repair         2 min        1,322 hold buffers at the tree stage
   global route                        5 min        no overflow
   detailed route and fill             38 min       0 violations
   ECO repair steps                    9 min        2 output port buffers; 217, 462, 428 and 3
                                                    cells changed by the setup, hold, shift-FF and
                                                    shift steps
   ECO route step                      30 min       no DRT-1231 stop; 62,000 of 62,454 routed
                                                    signal nets kept their wires, 137 of 641
                                                    clock nets laid again
   closing round repair steps          3 min        26 and 16 cells changed
   closing round route step            27 min       63,985 of 64,319 nets kept, 98 of 651 clock
                                                    nets laid again
   fill, extraction, GDS               3 min
   ``make signoff``: sign-off command  16 min       SIGNOFF FAIL on electrical, 28 checks pass
   ``make signoff``: own steps         30 min       8 of 10 steps pass
   ==================================  ===========  ==============================================

The flow took 2 hours 7 minutes to GDS, 20 minutes less than run 37,
whose ECO route had stopped once on DRT-1231 and was run again.

3 Sign-off figures
==================

.. table:: Sign-off figures, release 1.1, run 37 and run 39

   ==============================  ============  ============  ============  ==========================================
   Figure                          1.1 (run 34)  run 37        run 39        Why run 39 moved from run 37
   ==============================  ============  ============  ============  ==========================================
   power, func at SS               65.13 mW      57.60 mW      57.55 mW      17 fewer tree cells (run 38's change)
   cell area                       9,528.5 um2   8,965.3 um2   8,971.9 um2   82 more hold buffers, 17 fewer tree cells
   placed cells                    69,068        63,798        63,885
   synthesised cells               66,491        62,296        62,296        same synthesis
   setup, func SS                  +104.1 ps     +107.2 ps     +101.1 ps     same Farrow path; the routed clocks
                                                                             differ
   hold, FF (both modes)           +5.0 ps       +4.7 ps       +5.1 ps       DR-9 egress pair at the ECO's target
   hold, TT                        +15.1 ps      +14.3 ps      +13.5 ps
   hold, SS                        +25.2 ps      +29.8 ps      +26.4 ps
   clock slew, TT                  27.2 ps       42.3 ps       42.3 ps
   worst slew, SS                  294.9 ps      278.5 ps      384.2 ps      scan_mode's net (section 4): missed
   IR drop                         1.01%         0.93%         0.93%
   wire length                     396,319 um    368,618 um    366,608 um
   SLVT share                      2.0%          1.0%          1.0%
   DRC, routing, LVS               pass          pass          pass
   ==============================  ============  ============  ============  ==========================================

Hold by mode and corner, from the slack check's items (5% OCV and the
specification's uncertainty):

.. table:: Hold of run 39 (ps)

   =====  ======  ======  ==================================================================
   Mode   Corner  Slack   Worst path
   =====  ======  ======  ==================================================================
   func   SS      +26.4   ``u_egress.staging[3][22]`` to ``u_egress.egr_iq[118]``
   func   TT      +13.5   ``u_egress.staging[3][22]`` to ``u_egress.egr_iq[118]``
   func   FF      +5.1    ``u_egress.staging[3][6]`` to ``u_egress.egr_iq[102]``
   shift  SS      +26.4   as func
   shift  TT      +13.5   as func
   shift  FF      +5.1    as func
   =====  ======  ======  ==================================================================

The output hold paths keep +33.7 ps (func, FF, ``egr_iq[106]``) and more.
Setup at SS is +101.1 ps in the functional mode
(``u_farrow_engine.mu_stage[0][63]`` to
``u_channel_i.u_step_2.stage_sum[8]``, run 37's path), +311.3 ps at TT and
+348.2 ps at FF; the shift mode keeps +3,677.6 ps and more.

4 The slew miss: scan_mode's net
================================

The scan_mode port, on the west edge at y = 65.4 um, drives the clock
mux's select pins at x = 156.6 um with no buffer between: the flow's port
buffering skips an input under case analysis, which each mode's SDC
puts on scan_mode. Run 37's first route laid the net straight along M6
(about 160 um of wire) and its slew passed. Run 39's first route, on a
placement identical to run 37's but a different tree, laid it round
congestion down to y = 37 um on M2 to M6, about 2.5 times as long, and
the pins read 384.2 ps at SS (301.3 ps at TT, 266.0 ps at FF).

The ECO's setup step saw the miss (358 ps on its extraction), and its
repair_design left it. With a buffer at the port the design repair still
left the net (run 40's first setup step: 329 ps on the estimate, while it
mended 59 other pins), and it mended it once scan_mode was free of case
analysis: case analysis holds scan_mode constant in both modes, and a
constant net is no net for repair_design. No step after the first route
could therefore mend it. The fix is in ``flow/eco.tcl`` after 5889f5e:
the ports step buffers an input port whose net spans more than
``ECO_MAX_WIRE`` (100 um) straight to its loads (scan_mode and scan_in 0,
1, 2 and 5 on this placement), and the design repair runs with scan_mode
free of case analysis. It is judged in run 40 (``runs/run40.rst``).

5 The skew miss: an SRAM's gated clock net
==========================================

The project's clock report at SS (``make physical``):

.. table:: Clock report at SS, runs 37 and 39

   ========================  ==========  ==========  ==========  =====
   Figure                    1.1         run 37      run 39      Limit
   ========================  ==========  ==========  ==========  =====
   insertion, clk_fs         306.3 ps    293.4 ps    294.8 ps    350
   insertion, clk_div2       312.8 ps    326.7 ps    334.6 ps    420
   insertion, clk_div4       319.2 ps    314.4 ps    312.1 ps    420
   skew within clk_fs        66.2 ps     60.6 ps     66.1 ps     80
   skew within clk_div2      71.4 ps     64.5 ps     72.7 ps     80
   skew within clk_div4      74.0 ps     71.8 ps     65.2 ps     80
   clk_fs to clk_div2        44.1 ps     72.6 ps     57.3 ps     80
   clk_fs to clk_div4        55.9 ps     57.4 ps     62.1 ps     80
   clk_div2 to clk_fs        71.6 ps     85.8 ps     89.8 ps     80 (missed)
   clk_div4 to clk_fs        58.0 ps     61.0 ps     65.0 ps     80
   clk_div4 to clk_div2      65.3 ps     72.6 ps     75.5 ps     80
   ========================  ==========  ==========  ==========  =====

The worst pair is ``g_buffer[1].u_align_buffer.u_sram_even`` (clock pin)
to ``u_farrow_engine.capture_even[52]``. The clock report on run 39's
tree-stage database (placement estimates) gave 70.6 ps for the group, as
run 38 had; on the ECO's routed database, before the closing round, it
gave 89.8 ps. Every other clock sped up from the estimate to the route
(mean insertion of clk_fs 294.1 to 274.7 ps, of clk_div2 323.8 to 301.9
ps), but the latest macro clock pin did not (331.3 to 334.6 ps).

The clock path to that macro at SS, tree stage against route:

.. table:: Capture clock path of a setup check at g_buffer[1]'s even SRAM, arrival in ps

   ==========================================  =========  =========
   Pin                                         tree       routed
   ==========================================  =========  =========
   ``clock_htree_eighth1/Y``                   136.1      124.1
   tap gate ``u_cell_tap2_gates/GCLK``         213.1      194.2
   wrapper gate ``u_sram_even.u_gate.u_cell``  251.9      234.6
   macro clock pin                             270.7      273.4
   of it, the gate-to-pin wire                 18.8       38.9
   ==========================================  =========  =========

(arrivals from the clk_div2 edge, source latency and the root's 3 ps
included; the clock report adds the generated clock's own source latency).

The wrapper's gate stands where global placement left it, 12 to 73 um
from its macro's clock pin across the macros: the macros stand in mirrored
pairs whose pins face a 10 um channel, and the clock pins sit at the top
of it. Run 37's route laid ``g_buffer[1]``'s gated net straight on M6 over
the macro (about 23 um). Run 39's laid it down the channel on M3 and M5 to y =
54.1 um and back up on M5 and M6, about twice as long, with 106 ps of slew at
the pin. The tree stage's estimate sees the straight wire, so its padding
cannot allow for the detour.

The fix after 5889f5e puts each gate whose sinks are all macro clock pins
beside its pin, in the channel, at the tree stage, so that the gated net
is a few microns long. It is judged in run 41 (``runs/run40.rst``).

6 Power and area breakdown
==========================

``make power-breakdown`` on run 39's results folder, in a second clone
of 5889f5e (10 min 21 s): 57.553 mW at SS, 0.001 mW over sign-off's
57.552 mW.

.. table:: Power by group, mW

   ================================  ========  ========  ========  ========  ========  ========
   Group                             1.1 SS    37 SS     39 SS     1.1 TT    37 TT     39 TT
   ================================  ========  ========  ========  ========  ========  ========
   Clock tree buffers and inverters  5.175     2.860     2.753
   Clock gates                       0.270     0.323     0.366
   Dummy clock loads                 0.766     0.000     0.000
   Register clock pins               3.738     3.495     3.496
   Clock network                     9.951     6.681     6.618     11.306    7.950     7.890
   Registers, less clock pins        3.455     3.076     3.076
   Combinational logic               9.348     9.119     9.130
   Macros, Liberty                   14.374    10.729    10.729    14.375    10.729    10.729
   Instance sum                      37.129    29.605    29.553    41.421    33.988    33.942
   Macros, stated                    28.000    28.000    28.000    28.000    28.000    28.000
   Total                             65.129    57.605    57.553    69.421    61.988    61.942
   ================================  ========  ========  ========  ========  ========  ========

The placed database is run 37's, so its estimate is run 37's, 55.418 mW.
By unit at SS (mW, 1.1 / 37 / 39): Farrow engine 19.363 / 15.994 /
15.991, alignment buffers 13.312 / 10.336 / 10.291, capture 1.859 / 1.119
/ 1.110, correlator 0.716 / 0.526 / 0.526, configuration and reply queue
0.474 / 0.347 / 0.349, egress 0.524 / 0.455 / 0.427, clock root 0.496 /
0.474 / 0.511, ingress 0.261 / 0.250 / 0.243, tracker 0.081 / 0.067 /
0.067.

By kind (run 39): registers 6,915 cells and 2,528.2 um2, logic 51,287
and 5,820.7, setup and design repair buffers 2,440 and 241.6, hold
buffers 2,248 and 163.9, tree buffers and gates 656 and 192.7, port
buffers 339 and 24.9. By count the standard cells are 87.3% RVT, 11.7%
LVT and 1.0% SLVT. Leakage at SS: 0.098 mW RVT, 0.086 LVT, 0.237 in the
608 SLVT cells, 1.289 in the macros.

7 Route drift
=============

``scripts/route_drift.tcl`` at FF, as for run 37, split between the
ECO's route and the closing round's:

.. code-block:: none

   func,  ECO route:     5059 endpoints; change min -16.9, 1st percentile -2.4;
                         13 lost more than 5 ps, 12 of them address pins of
                         g_buffer[2]'s SRAMs (addr_in[0] of the odd one
                         18.5 -> 1.6, addr_in[5] 22.7 -> 7.7)
   func,  closing route: 5068 endpoints; change min -2.8; none over 5 ps
   shift, ECO route:     5138 endpoints; change min -16.9, 1st percentile -3.3;
                         29 lost more than 5 ps
   shift, closing route: 5164 endpoints; change min -6.0; 1 over 5 ps
   func,  both:          5048 endpoints; change min -6.4; 4 over 5 ps (three
                         SRAM address pins, one scan input)
   shift, both:          5130 endpoints; change min -9.4; 15 over 5 ps (ingress
                         port registers, SRAM address pins, scan inputs and
                         the reply queue's scan enables)

No endpoint fell below zero after the ECO's route (lowest +1.6 ps, an
SRAM address pin, which the ECO holds at 15 ps); the closing round
repaired it. Its own route moved one scan input
(``u_channel_q.u0_stage6[8]`` SI, 24.6 to 18.6 ps in shift mode) by 6.0
ps and no other endpoint by more than 2.8 ps. Over both routes the
endpoints that lost more than 5 ps are SRAM address pins, ingress port
registers, scan inputs and scan enables; which margin class each scan
input falls in was not listed. As in run 37 the ECO's route alone moved
some endpoints by more than the 15 ps margin (16.9 ps) and left them
positive; the classes and the closing round are kept.

8 Own steps
===========

.. table:: Steps of ``make signoff``, run 39

   ===============  ======  =========================================================
   Step             Time    Result
   ===============  ======  =========================================================
   signoff          976 s   FAIL: electrical (section 4); 28 checks pass, record
                            19 of 19
   scan_shift       156 s   pass: 8 of 8 chains, 6,915 flip-flops, 1,389 shift cycles
   xcheck           92 s    pass
   divider          24 s    pass on the RTL, its bad-input runs failing as expected
   divider_net      149 s   pass on the final netlist
   physical         211 s   FAIL: skew.clk_div2_to_clk_fs 89.8 ps at SS (section 5);
                            utilization (start 52.6%), SLVT share (1.0%), clock
                            report at FF, cross-ratio table and DR-9 pass
   physical_cases   282 s   pass: 12 of 12 bad inputs rejected
   extract_cases    3 s     pass
   handoff          687 s   pass: 23 of 23 steps, models within 0.002 ps of flat
                            timing (tolerance 0.012), smallest port hold slack
                            25.7 ps at FF (scan_in[6])
   handoff_cases    176 s   pass: 10 of 10 bad inputs rejected
   ===============  ======  =========================================================

DR-9 at FF (``make physical``): +5.1 ps, ``u_egress.staging[3][6]`` to
``egr_iq[102]``, capture leaf 49.4 ps after the launch leaf, data path
56.2 ps through one hold buffer, uncertainty 8.0, hold time 7.8,
common-path credit 14.2 ps.

.. table:: Cross-ratio path groups, run 39 (slack in ps)

   ======================  =====  ========  ========  =====  ========  ========
   Launch to capture       SS     SS setup  SS hold   FF     FF setup  FF hold
                           paths                      paths
   ======================  =====  ========  ========  =====  ========  ========
   clk_fs to clk_div2      2      +400.8    +71.6     2      +631.5    +29.4
   clk_fs to clk_div4      144    +471.8    +26.4     144    +598.2    +5.1
   clk_div2 to clk_fs      273    +311.6    +119.3    273    +435.0    +116.9
   clk_div2 to clk_div4    0      no paths            0      no paths
   clk_div4 to clk_fs      75     +420.9    +77.4     75     +668.4    +20.9
   clk_div4 to clk_div2    421    +117.5    +127.4    421    +970.3    +15.3
   ======================  =====  ========  ========  =====  ========  ========

9 Not run, not judged, open
===========================

- Run 39 is no release: the electrical check and the clock report miss
  one limit each. Both fixes come after 5889f5e and are judged in runs 40
  and 41 (``runs/run40.rst``), not in a clean-clone build.
- The layout picture ``runs/run39_layout.png`` is this run's GDS
  (``flow/render_final.py``).
