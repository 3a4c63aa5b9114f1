..
   ===========================================================================
   release_run34.rst : release 1.1, run 34
   ===========================================================================

=========================================
Nubrel-TAE: release 1.1 (run 34)
=========================================

1 Run
=====

Release 1.1 is run 34: a clean clone of commit 4585c6a with its build
folder inside the clone, on 12 threads (``FLOW_CORES`` in ``flow.mk``,
``signoff run -j 8``), with one ``make signoff`` and no move of the
checkout between stages. ``make signoff`` builds the flow to GDS, runs the
sign-off command and the project's own checks with their bad-input cases,
and writes and reads back the hand-off views (``make handoff`` and
``make handoff-cases`` are steps of ``scripts/signoff.sh``), so the
hand-off ran once, on the final database that sign-off judged. The run
started at 14:41:15 and ended at 17:48:13 on the run's clock (UTC,
2026-12-22), 3 hours 7 minutes, and ``make`` returned 0.

Against release 1.0 (run 29, ``runs/release.rst``) the release holds the
changes of 1.1's first build (``runs/release_1_1.rst``, section 1) and
those that run 33 judged (``runs/run33.rst``):

- the ECO locks every cell that a repair step does not add or resize
  while the new cells are legalised, routes each step's changes globally
  in increments, and lays again only the touched nets and the
  scan-enable nets. The endpoints that keep 15 ps of hold include the
  registers behind ``scan_in`` and the scan inputs launched from another
  leaf clock net. The VT-swap step is retired;
- a closing round repairs hold at FF in both modes once more on the ECO's
  routed database, with its own extraction, and routes what it touched;
- the tree stage pads each early tap gate along a ladder of slower gate
  masters and delay cells, and a gate left more than 8 ps from its target
  fails the stage; tree buffers over the macro band move to the nearest
  free side of their obstruction; the eight trunk nets have double
  spacing on M2 to M7;
- the SRAM derates are 1.575 late and 0.6745 early on delays and 1.575 on
  checks, the corner ratio times the 5% OCV (specification section 6);
- rtl/align_buffer.sv: the unreachable seed branch of ``flush_pending`` is
  removed (doc/design_review.rst, CR-17);
- the hand-off Liberty models carry the block's OCV in their input checks
  and an early arc on every output, and every read-back comparison is
  judged (doc/integration.rst, section 9);
- the own checks: an empty cross-ratio or skew group fails unless listed,
  the starting utilization is held to 54% as rounded, and
  ``make signoff`` runs ``make physical-cases``, ``make extract-cases``,
  ``make handoff`` and ``make handoff-cases``;
- one loader of database, SPEF and mode for the ECO and the measurement
  scripts, one set of verdict procs, and each flow stage fingerprinted on
  its own scripts and its own section of ``flow/config.mk``.

2 Stages
========

Times from the stage stamps and logs of the build folder:

.. table:: Stages of run 34 (12 threads)

   ==================================  ===========  ==============================================
   Stage                               Time         Result
   ==================================  ===========  ==============================================
   synthesis                           3 min        66,491 cells, 10 macros
   floorplan and placement             9 min        starting utilization 54.4%
   tree, chain reorder, repair         3 min
   global route                        5 min        no overflow
   detailed route and fill             43 min       0 violations
   ECO repair steps                    11 min       section 3
   ECO route step                      31 min       0 violations; 66,407 of 66,910 routed nets
                                                    kept their wires
   closing round repair steps          3 min        section 3
   closing round route step            27 min       0 violations; 68,529 of 68,864 kept
   fill, extraction, GDS               3 min
   ``make signoff``: sign-off command  17 min       SIGNOFF PASS, 29 checks pass
   own checks and their cases          16 min       7 of 7 steps pass
   hand-off and its cases              17 min       23 of 23 steps, 10 of 10 cases
   ==================================  ===========  ==============================================

The flow took 2 hours 17 minutes from the clean clone to GDS, 101 minutes
of it in the three detailed routes. Run 32, 1.1's first build, took
92 minutes with 36 minutes in its first detailed route; run 34's first
detailed route took 43 minutes on the same inputs, and the closing round
(30 minutes) did not exist in run 32.

3 ECO and closing round
=======================

Each repair step timed on a SPEF extracted from its input, with the nets
that earlier steps took up on placement estimates. Worst slack of the
step's mode and corner, before and after its repairs (touched nets on
estimates), from the step logs:

.. table:: ECO steps of run 34 (ps)

   ======================  ======  ==============  ==============  ======================================
   Step                    Corner  Before          After           Cells
   ======================  ======  ==============  ==============  ======================================
   ports                   none                                    2 output port buffers
   setup, slew, hold func  SS      setup +37.3,    setup +104.6,   158 new, moved or resized, 91 of them
                                   hold -15.3      hold +15.4      moved in off the macro band
   hold func               FF      hold -16.7      hold +5.1       752; 694 long endpoints under 15 ps,
                                                                   3 left under it
   hold shift              FF      hold -26.0      hold +5.1       167; 72 long endpoints, none left
   hold and slew shift     SS      hold -23.1      hold +22.2      2
   route                                                           159 scan-enable nets and the touched
                                                                   nets, 2,145 in all; 0 violations
   closing hold func       FF      hold +5.0       hold +5.2       24; 24 long endpoints, 3 left under
                                                                   15 ps
   closing hold shift      FF      hold +5.2       hold +5.2       7; 7 long endpoints, none left
   closing route                                                   175 scan-enable nets and the touched
                                                                   nets, 238 in all; 0 violations
   ======================  ======  ==============  ==============  ======================================

The ECO's route kept the wires of 66,407 of 66,910 routed nets and laid
503 again, 142 of them clock nets; the closing route kept 68,529 of
68,864 and laid 335 again, 116 of them clock nets (the route step's own
count, as ``scripts/wire_compare.tcl`` counts). Neither route stopped
with DRT-1231. No repair step touched a clock net: the clock nets were
laid again by the detailed router's search and repair where new wires
met them (section 10).

4 Sign-off
==========

The sign-off command in ``make signoff`` ended:

.. code-block:: none

   SIGNOFF PASS nubrel_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv held run 33's figures (renewed with ``--record`` on run
33's database), and the record check compared run 34 with them: every one
of its 19 items passed, wire length 396,319 um against 396,300 um,
setup slack 104.09 ps against 104.29 ps and hold slack 4.973 ps against
4.967 ps. The file is not renewed by this run.

Every check's figure in run 34's report (``build/signoff/nubrel_tae/report.json``):

.. table:: Sign-off checks of run 34

   ===========  =====  ==========================================================
   Check        Items  Figure
   ===========  =====  ==========================================================
   lock         2      the locked limits are unchanged
   design       14     design.json true of the sources
   bench        15     every run passes on the RTL; 4.0 samples per clk_div4
                       cycle, latency 9 cycles, correction refresh 3,072 cycles
   coverage     3      649 of 649 lines, 274 of 274 branches
   mutants      2      30 of 30 caught, 20 of 20 in control logic
   gatesim      22     every run passes on the synthesised and final netlists
   size         2      66,491 synthesised cells, 61,783 buffers and ties aside
   equiv        6      6,920 of 6,920 registers proved equal to the synthesis
   rtl          7      7,127 of 7,235 registers proved, 0 differences in 64 runs
   structure    6      pass
   crossings    6      pass
   placement    4      legal, taps within 12.42 um (at most 30)
   macros       11     pass
   grid         7      pass
   routing      6      0 violations, 0 of 68,991 signal nets open, 0 shorts
   power        4      65.13 mW, workload run, func, SS, 100% of pins annotated
   ir           2      VDD 1.005% (6.33 mV), VSS 1.011% (6.37 mV), at most 3%
   drc          3      0 markers in the judged rules (258 rules run)
   lvs          7      pass (traced; the kit has no LVS deck)
   corners      11     pass
   parasitics   3      0 of 68,927 loaded nets without parasitics
   slack        36     setup +104.1 ps at SS; hold +5.0 ps at FF (section 5)
   clocks       16     clock slew 27.2 ps at TT (at most 60); port skew
                       within every bound
   electrical   13     0 pins over 320 ps; worst 294.9 ps at SS (``_094182_/C``)
   sdc          21     pass
   constrained  19     pass
   exceptions   3      pass
   goals        6      pass
   record       19     every recorded figure within its band
   ===========  =====  ==========================================================

The other figures of the report: 69,068 placed cells, 9,528.5 um2 of
cells, 396,319 um of wire and 709,695 vias, 0 router violations, wire
capacitance 67.09 pF.

5 Hold by mode and corner
=========================

Worst hold slack of each mode and corner at sign-off, with 5% OCV and the
specification's uncertainty (register and port paths), from the slack
check's items:

.. table:: Hold of run 34 (ps)

   =====  ======  ======  ==================================================================
   Mode   Corner  Slack   Worst path
   =====  ======  ======  ==================================================================
   func   SS      +25.2   ``u_config_regs.u_reply_queue.g_entry[1].stored[18]`` to
                          ``u_tracker.integrator_held[0]`` (SI)
   func   TT      +15.1   ``u_farrow_engine.mu_stage[0][24]`` to ``mu_stage[0][36]``
   func   FF      +5.0    ``u_farrow_engine.u_channel_q.u_subfilter_2.stage3_carry[27]`` to
                          ``stage4_high_carry[13]``
   shift  SS      +25.2   as func
   shift  TT      +15.1   as func
   shift  FF      +5.0    as func
   =====  ======  ======  ==================================================================

The output hold paths keep +23.4 ps (func, FF, ``egr_status[0]``) and
more. Setup: +104.1 ps at SS in the functional mode
(``u_farrow_engine.mu_stage[0][63]`` to
``u_channel_i.u_step_2.stage_sum[8]``), +327.7 ps at TT and +365.2 ps at
FF; the shift mode keeps +3,719.7 ps and more. Hold closed at every
corner and mode from the ECO's own margins and its closing round: no step
runs after the closing round's route but fill, extraction and GDS. The
worst path sits at the ECO's 5 ps target.

6 Own checks
============

``scripts/signoff.sh`` ran these steps after the sign-off command, on run
34's final database and SPEF, and ended with 10 of 10 steps passed:

.. table:: Own checks of run 34

   ======================  ==========  ============================================================
   Step                    Result      Figure
   ======================  ==========  ============================================================
   signoff                 pass        SIGNOFF PASS, 1,010 s
   scan_shift              pass        8 of 8 chains, 6,915 of 6,915 scan flip-flops
   xcheck                  pass        four-state simulation of the final netlist
   divider                 pass        ten div_sync pulses on the RTL
   divider_net             pass        the same on the final netlist
   physical                pass        7 of 7 scripts (below)
   physical_cases          pass        10 of 10 bad inputs rejected
   extract_cases           pass        1_synth.odb and 3_place.odb fail as expected, no SPEF left
   handoff                 pass        23 of 23 steps (section 6.1)
   handoff_cases           pass        10 of 10 bad inputs rejected
   ======================  ==========  ============================================================

The physical step's items at SS (``scripts/clock_report.tcl``,
``scripts/cross_ratio.tcl``, ``scripts/slvt_share.tcl``,
``scripts/utilization.tcl``):

.. code-block:: none

   pass  utilization.floorplan           54.4%, 54.0% +/- 0.5 required
   pass  slvt_share                       2.0% of 69068 cells, limit 28%
   pass  insertion_delay.clk_fs         max  306.3  mean  283.1  sinks   4577  limit 350
   pass  insertion_delay.clk_div2       max  312.8  mean  278.0  sinks     81  limit 420
   pass  insertion_delay.clk_div4       max  319.2  mean  297.9  sinks   2267  limit 420
   pass  skew.clk_fs                    worst   66.2  pairs    49695  limit 80
   pass  skew.clk_div2                  worst   71.4  pairs      228  limit 80
   pass  skew.clk_div4                  worst   74.0  pairs    84755  limit 80
   pass  skew.clk_fs_to_clk_div2        worst   44.1  pairs        3  limit 80
   pass  skew.clk_fs_to_clk_div4        worst   55.9  pairs      142  limit 80
   pass  skew.clk_div2_to_clk_fs        worst   71.6  pairs      272  limit 80
   pass  skew.clk_div2_to_clk_div4      no register pairs, none expected: no clk_div2 register feeds a clk_div4 register
   pass  skew.clk_div4_to_clk_fs        worst   58.0  pairs       77  limit 80
   pass  skew.clk_div4_to_clk_div2      worst   65.3  pairs     3317  limit 80

The worst pair within clk_fs is still the Farrow history pair
``g_history[3].u_history.iq[0][16]`` to ``iq[0][80]`` (66.2 ps, run 33:
65.9 ps); within clk_div4 the ingress port registers at tap 6 to the reply
queue entries at tap 0 (``u_ingress.port_iq[125]`` to
``u_config_regs.u_reply_queue.g_entry[7].stored[14]``, 74.0 ps). The
cross-ratio table is runs/cross_ratio_run34.rst (section 8).

The bad-input cases of the physical step: a late macro clock, a long
cross-ratio path, an empty group in each script, a listed group that has
paths in each script, a stale SPEF, an SLVT swap, a short core and a
trimmed core; each was rejected.

6.1 Hand-off
------------

``make handoff`` ran once, as a step of ``make signoff``, on the final
database that sign-off judged, in 13 minutes 39 seconds. The read-back
judged every comparison:

.. code-block:: none

   pass  netlist.func_ss   355 ports, worst difference 0.000 ps, tolerance 0.010 ps
   pass  sdc.func_ss       355 ports, worst difference 0.001 ps at egr_iq[125] setup, tolerance 0.011 ps
   pass  netlist.func_ff   355 ports, worst difference 0.000 ps, tolerance 0.010 ps
   pass  sdc.func_ff       355 ports, worst difference 0.001 ps at egr_iq[101] setup, tolerance 0.011 ps
   pass  netlist.shift_ss  355 ports, worst difference 0.000 ps, tolerance 0.010 ps
   pass  sdc.shift_ss      355 ports, worst difference 0.001 ps at egr_iq[5] setup, tolerance 0.011 ps
   pass  netlist.shift_ff  355 ports, worst difference 0.000 ps, tolerance 0.010 ps
   pass  sdc.shift_ff      355 ports, worst difference 0.001 ps at div_sync setup, tolerance 0.011 ps
   pass  model.ss.inputs       178 ports, worst difference 0.002 ps at ing_iq[111] setup, tolerance 0.012 ps
   pass  model.ss.outputs      173 ports, worst difference 0.001 ps at egr_iq[100] setup, tolerance 0.012 ps
   pass  model.ss.output_hold  173 ports, worst difference 0.001 ps at egr_iq[0] hold, tolerance 0.012 ps
   pass  model.ss.margin       tolerance 0.012 ps, smallest port hold slack 56.972 ps at scan_in[1]
   pass  model.ff.inputs       178 ports, worst difference 0.002 ps at ing_iq[4] setup, tolerance 0.012 ps
   pass  model.ff.outputs      173 ports, worst difference 0.001 ps at egr_iq[0] setup, tolerance 0.012 ps
   pass  model.ff.output_hold  173 ports, worst difference 0.000 ps, tolerance 0.012 ps
   pass  model.ff.margin       tolerance 0.012 ps, smallest port hold slack 23.360 ps at egr_status[0]

The layout views: a LEF of class BLOCK, 313.2 x 78.3 um, 357 pins for 357
ports (171 north and 165 south on M5, 19 west on M4), the M9 supply
straps, no metal outside obstructions and pins; the GDS's top cell of the
same size with 357 pin labels and the two SRAM masters as empty cells;
the LVS netlist with 151,779 cells for the database's 151,779. Each of the
ten hand-off cases of ``scripts/handoff.sh --cases`` was rejected: a LEF
pin removed, four delay tables of an output moved 60 ps, two hold
constraints of an input 5 ps short, the early arcs removed, the FF
model's output pins taken from the SS model, a model session with two
scenes, a driving cell added to a model session's SDC, a port hold slack
set to 0.005 ps, a SPEF net removed and an SDC input budget moved 5 ps.

7 DR-9: coincident edges
========================

The clk_fs-to-clk_div4 group holds +5.2 ps at FF in run 34 (run 29:
+4.3 ps; run 32: +5.5 ps). A report of the group's worst hold path on the
final database and SPEF at FF (``report_checks -path_delay min`` after
``scripts/load_corner.tcl``, run by hand on run 34's database):
``u_egress.staging[3][12]`` (clk_fs) into ``u_egress.egr_iq[108]``
(clk_div4). The clk_fs launch leaf (tap 4 clones gate, the egress staging
bank gate and two tree levels) arrives at 146.4 ps; the clk_div4 capture
leaf (the tap 5 pad buffer ``clock_pad_div4_5``, the tap 5 gate and three
tree levels) at 191.2 ps, 44.8 ps later. The data path is the flop
(29.8 ps), an ECO hold buffer (13.5 ps) and one NOR2 (5.4 ps), 48.8 ps
against 8 ps of uncertainty, a 4.9 ps hold time and 14.2 ps of common-path
credit. The later capture comes from the deeper clk_div4 tree and its
later padding target, and hold repair holds the path at its 5 ps target.
Release 1.1 moves neither the taps nor the targets, so the group stays at
the hold target; the five worst endpoints of the group (``egr_iq[108]``,
``egr_valid[3]``, ``egr_iq[110]``, ``egr_iq[109]``, ``egr_iq[72]``) hold
+5.2 to +6.1 ps.

8 Cross-ratio table
===================

runs/cross_ratio_run34.rst is ``scripts/cross_ratio.tcl``'s table of run
34 (generated). Every group is positive at SS and FF, clk_div2 to
clk_div4 has no paths and is listed with its reason, and the smallest
figure is the DR-9 group's +5.2 ps hold at FF (section 7).

9 Release 1.0 against 1.1
=========================

.. table:: Figures of release 1.0 (run 29) and 1.1 (run 34)

   ==============================  ==================  ==================  ==========================================
   Figure                          1.0                 1.1                 Why it moved
   ==============================  ==================  ==================  ==========================================
   verdict                         SIGNOFF PASS        SIGNOFF PASS
   setup, SS                       +106.3 ps           +104.1 ps           another worst path (Farrow mu_stage);
                                                                           SRAM derates carry OCV
   hold, FF (both modes)           +0.25 ps            +5.0 ps             ECO keeps wires and margins, closing
                                                                           round; no VT swap
   hold, TT                        +7.0 ps             +15.1 ps            same
   hold, SS                        +13.9 ps            +25.2 ps            same
   worst slew, SS                  268.7 ps            294.9 ps            another worst pin; within 320 ps
   clock slew, TT                  33.9 ps             27.2 ps             tree buffers kept near their sinks
   insertion, SS (fs, div2, div4)  295.1, 311.3,       306.3, 312.8,       tap padding ladder
                                   317.2 ps            319.2 ps
   skew within, SS                 60.5, 64.3,         66.2, 71.4,         split history bank (fs), reply queue
                                   64.7 ps             74.0 ps             at tap 0 (div4)
   DR-9 hold, FF                   +4.3 ps             +5.2 ps             held at the ECO's 5 ps target
   power                           65.2 mW             65.13 mW
   IR drop                         1.01% (6.37 mV)     1.01% (6.37 mV)
   cells                           68,545              69,068              more hold buffers at the long endpoints
   cell area                       9,482 um2           9,528 um2           same
   wire length                     380,102 um          396,319 um          new placement, trunk rule, ECO buffers
   coverage, lines and branches    99.7%, 99.6%        100%, 100%          unreachable branch removed
   hand-off model agreement        within 13.2 ps      within 0.002 ps     port nets modelled; tolerance derived
                                   (tolerance 20 ps)   (tolerance 0.012)   from the smallest port hold slack
   routes after the first          87 min (full)       31 + 27 min         ECO lays touched nets only; closing
                                                                           round added
   flow, clean clone to GDS        about 3.5 hours     2 hours 17 min      12 threads against 8
                                   (8 threads)         (12 threads)
   ==============================  ==================  ==================  ==========================================

10 Not run, not judged, open
============================

- The detailed router laid 142 clock nets again in the ECO's route and
  116 in the closing round's, where the new wires met them, although no
  repair touched a clock net. Run 27's route of every net (DRT-1231
  stop) and the incremental route of runs 30 and 32 to 34 (clock nets
  laid again) are the two forms tried up to this release; release 1.1
  carries the second. The third, the clock nets held FIXED while the
  router runs, was built after the release from this run's ECO database
  (run 35, runs/run35.rst): it laid no clock net again, but left a short
  against a held wire that the router did not report, failed sign-off's
  routing and LVS checks, and was not adopted.
- The DRC deck ran as sign-off draws it; 0 markers in the judged rules.
- The trunk rule's own effect on the clock figures was not isolated.
- DRT-1231 did not occur, so the route step's retry has not run on a real
  stop in this run.
- The hold drift of run 34's own routes was not measured; runs 27 and 30
  are the two routes the margins rest on (``runs/eco_margins.rst``).
- The DR-9 path report (section 7) was run by hand on the release's
  database, outside ``make signoff``.
