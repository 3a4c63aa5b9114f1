..
   ===========================================================================
   release_1_1.rst : release 1.1, first build and development (runs 30 to 32)
   ===========================================================================

=========================================
Nubrel-TAE: release 1.1
=========================================

This file records release 1.1's first build, run 32, which was not
signed off. Release 1.1 is run 34, a clean clone of commit 4585c6a,
recorded in runs/release_run34.rst.

1 Run
=====

Release 1.1 is run 32: a clean clone of commit 4f99f43 with its build
folder inside the clone, on 12 threads
(``FLOW_CORES`` in ``flow.mk``, ``signoff run -j 8``), with one
``make signoff`` and no move of the checkout between stages.
``make signoff`` builds the flow to GDS, runs the sign-off command and the
project's own checks with their bad-input cases, and writes and reads back
the hand-off views (``make handoff`` and ``make handoff-cases`` are steps
of ``scripts/signoff.sh``), so the hand-off ran once, on the final database
that sign-off judged.

Against release 1.0 (run 29, ``runs/release.rst``) the release changes:

- the ECO: every cell that a repair step does not add or resize is
  locked while the new cells are legalised, each step adds its changes to
  the first route's global route incrementally, and the route step lays
  only the touched nets. New cells that the resizer leaves outside the
  core or over the macro band are moved in first, and a cell without a
  site frees its neighbours within 5 um, then 20 um. The endpoints that
  keep 15 ps of hold now include the registers behind ``scan_in`` and the
  scan inputs launched from another leaf clock net. The VT-swap step is
  retired;
- the SRAM derates: 1.575 late and 0.6745 early on delays, 1.575 on
  checks, the corner ratio times the 5% OCV (specification section 6);
- the tree: the eight trunk nets have double spacing on M2 to M7, and a
  tree buffer over the macro band moves to the nearest free side of its
  obstruction (section 3);
- rtl/align_buffer.sv: the unreachable seed branch of ``flush_pending`` is
  removed (doc/design_review.rst, CR-17);
- the hand-off Liberty models carry the block's OCV in their input checks
  and an early arc on every output, and every read-back comparison is
  judged (doc/integration.rst, section 9);
- the own checks: an empty cross-ratio group fails unless listed, the
  starting utilization is held to 54% as rounded, and ``make signoff``
  runs ``make physical-cases``, ``make extract-cases``, ``make handoff``
  and ``make handoff-cases``;
- one loader of database, SPEF and mode (``::nubrel::load_timing`` in
  ``constraints/read_mode.tcl``) for the ECO, ``scripts/route_drift.tcl``
  and ``scripts/load_corner.tcl``; one set of verdict procs
  (``scripts/verdict.tcl``); each flow stage fingerprinted on its own
  scripts and its own section of ``flow/config.mk``.

2 Development build, run 30
===========================

Run 30 built commit 7312bf5 (the SRAM derates, the trunk rule, the RTL
change) through detailed routing and then ran the ECO steps of the later
commits by hand on its routed database. Each stop below was mended in
``flow/eco.tcl`` or ``flow/clock_tree.tcl`` before the release.

- The tree stage first failed on a new check that a tap gate lies within
  the padding's 8 ps tolerance of its clock's target: 8 of 33 gates were
  9 to 23 ps early without a pad, and one 12.4 ps late. The smallest pad
  cell is 27 ps at SS, so no pad can mend a gap under about half of it.
  The stage now lists such gates and goes on; review row CR-5 stays open
  with these figures.
- The ECO's search for the long hold endpoints, filtered from every input
  port, ``scan_en`` among them, had not ended after 15 minutes in the
  shift-mode FF step (OpenSTA in ``findFilteredArrivals``). The port paths
  are now searched from ``ing_*``, ``div_sync`` and ``scan_in`` only, and
  the scan inputs are picked from one unfiltered search (3.5 minutes for
  the step).
- With the untouched cells locked, the legaliser found no site for five
  ``scan_in`` hold buffers (DPL-0036): the resizer had put them at their
  ports on the north edge, at y = 77.2 to 78.0 um, over the macro band and
  outside the core. Such cells are now moved into the core and south of
  the obstruction first; 286 of the step's 345 new cells were moved so.
- The route step kept 66,384 of 66,725 signal wires (99.49%) and ended
  with no violation in 26 minutes of detailed routing, against 87 minutes
  for run 29's full route. The router laid 139 of the 1,051 clock nets
  again where new wires met them (``scripts/wire_compare.tcl``), although
  no repair touched a clock net. The step's own count of kept wires
  compared swig handles and printed 0; it now counts as
  ``wire_compare.tcl`` does.
- Hold drift across that route (``runs/eco_margins.rst``, section 7):
  1st percentile -4.8 ps, worst -14.8 ps at an ingress register, every
  loss over 5 ps at an SRAM input, an ingress register, a scan input or
  the ``div_sync`` register.
- Sign-off of run 30 (checks run separately, ``-j 4``): slack 36 of 36
  (setup +95.6 ps at SS, hold +4.8 ps at FF), electrical, parasitics,
  placement, grid, structure, equiv, crossings, macros, lvs, corners,
  power, routing, exceptions, constrained, sdc and ir passed. clocks
  failed:

  .. code-block:: none

     FAIL  clocks       14 of 16 items passed, 400 s
             fail slew/func/TT: 61.331 ps (at most 60), u_ingress.port_iq[28]$_SDFF_PP0_/CLK; 7 of 6915 pins over

  The seven pins are the twelve-register leaf of
  ``clkbuf_3_5__f_clock_div4_tap1_net``. The tree builder had put the leaf
  buffer over the west end of the macro band, and the tree stage moved it
  south of the band to (44.8, 31.9) um, 43 um from its registers at the
  north edge. The first route gave those pins 59.8 ps at TT, the ECO's
  route, which laid the leaf again, 61.3 ps. The tree stage now moves such
  a buffer to the nearest free side of its obstruction; on run 30's
  placement the buffer stands at (43.8, 66.7) um, 9 um from its registers,
  and 20 clock nets reach a sink over 30 um from their driver, against 23
  (review row CR-21).

Run 31, a release of commit 7751c3f, was stopped in its detailed route
once run 30's clock slew miss was traced; it gave no figure. Run 32 is the
release of 4f99f43, which holds every fix above.

3 ECO of run 32
===============

Each repair step timed on a SPEF extracted from its input, with the nets
that earlier steps took up on placement estimates. Worst slack of the
step's mode and corner, before and after its repairs (touched nets on
estimates):

.. table:: ECO steps of run 32 (ps)

   ======================  ==========  ==============  ==============  ===================================
   Step                    Corner      Before          After           Cells
   ======================  ==========  ==============  ==============  ===================================
   ports                   none                                        2 output port buffers
   setup, slew, hold func  SS          setup +43.2,    setup +105.8,   165 new or resized, 96 of them
                                       hold -16.3      hold +15.8      moved in off the macro band
   hold func               FF          hold -17.3      hold +5.2       755; 712 long endpoints under
                                                                       15 ps, 6 left under it
   hold shift              FF          hold -27.8      hold +5.2       167; 76 long endpoints
   hold and slew shift     SS          hold +20.3      hold +20.3      2
   ======================  ==========  ==============  ==============  ===================================

The route step kept 66,500 of 66,870 signal wires (99.45%) and laid 370
again, 148 of them clock nets (``scripts/wire_compare.tcl`` on
``5_8_eco_shift.odb`` and ``5_9_eco_route.odb``). No trunk net was laid
again. Its detailed route ended with no violation and no DRT-1231 stop.

4 Stages
========

.. table:: Stages of run 32 (12 threads)

   ==================================  ===========  ======================================
   Stage                               Time         Result
   ==================================  ===========  ======================================
   synthesis                           2 min        66,491 cells, 10 macros
   floorplan and placement             9 min
   tree, chain reorder, repair         4 min        26 pads, 8 gates outside the tolerance
   global route                        3 min        no overflow
   detailed route and fill             36 min       0 violations
   ECO repair steps                    10 min       section 3
   ECO route step                      25 min       0 violations, 99.45% of wires kept
   fill, extraction, GDS               3 min
   ``make signoff``: sign-off command  16 min       SIGNOFF FAIL on record alone
   own checks and physical cases       14 min       physical fails one skew item
   hand-off and its cases              14 min       23 of 23 steps, 10 of 10 cases
   ==================================  ===========  ======================================

The flow took 92 minutes from the clean clone to GDS, against about three
and a half hours for run 29 on 8 threads; the two routes took 61 minutes
against 159. The whole ``make signoff`` took 2 hours 16 minutes (21:34 to
23:50 on the run's clock).

5 Sign-off
==========

The sign-off command in ``make signoff`` ended:

.. code-block:: none

   FAIL  record       18 of 19 items passed, 0 s
           fail wire_length_um: 3.9509e+05, recorded as 3.801e+05 (within 7.6e+03)
   SIGNOFF FAIL nubrel_tae (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv held release 1.0's figures. A run with ``--record`` on
the same database (a second clean clone of 4f99f43 with run 32's build
folder, ``-j 6``, beside ``make signoff``'s own checks) wrote the new
figures and ended:

.. code-block:: none

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nubrel_tae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A third run on the same database, without ``--record`` and with the
renewed file, ended:

.. code-block:: none

   SIGNOFF PASS nubrel_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check's figure in ``make signoff``'s run:

.. table:: Sign-off checks of run 32

   ===========  =====  ==========================================================
   Check        Items  Figure
   ===========  =====  ==========================================================
   lock         2      the locked limits are unchanged
   design       14     design.json true of the sources
   bench        15     11 of 11 runs pass on the RTL
   coverage     3      649 of 649 lines, 274 of 274 branches
   mutants      2      30 of 30 caught, 20 of 20 in control logic
   gatesim      22     every run passes on the synthesised and final netlists
   size         2      66,491 synthesised cells
   equiv        6      6,920 of 6,920 registers proved equal to the synthesis
   rtl          7      7,127 of 7,235 registers proved, 0 differences in 64 runs
   structure    6      pass
   crossings    6      pass
   placement    4      legal, taps within 12.42 um (at most 30)
   macros       11     pass
   grid         7      pass
   routing      6      0 violations, 0 of 68,924 nets open, 0 shorts
   power        4      65.18 mW, workload run, func, SS
   ir           2      VDD 1.005% (6.33 mV), VSS 1.011% (6.37 mV), at most 3%
   drc          3      0 markers in the judged rules, 52 of 256 windows
   lvs          7      pass (traced; the kit has no LVS deck)
   corners      11     pass
   parasitics   3      0 of 68,896 loaded nets without parasitics
   slack        36     setup +106.1 ps at SS; hold +4.6 ps at FF (section 6)
   clocks       16     clock slew 26.8 ps at TT (at most 60); port skew within
   electrical   13     0 pins over 320 ps; worst 298.3 ps at SS
   sdc          21     pass
   constrained  19     pass
   exceptions   3      pass
   goals        6      pass
   record       19     18 pass; wire length 395,088 um against 1.0's 380,102
   ===========  =====  ==========================================================

6 Hold by mode and corner
=========================

Worst hold slack of each mode and corner at sign-off, with 5% OCV and the
specification's uncertainty (register and port paths):

.. table:: Hold of run 32 (ps)

   =====  ======  ======  ==================================================================
   Mode   Corner  Slack   Worst path
   =====  ======  ======  ==================================================================
   func   SS      +20.3   ``u_egress.g_held[1].word[21]`` to ``u_egress.staging[1][21]``
   func   TT      +14.6   ``u_egress.g_held[1].word[20]`` to ``u_egress.staging[1][20]``
   func   FF      +4.6    ``u_channel_i.u_subfilter_1.stage3_sum[23]`` to ``stage4_high_sum[8]``
   shift  SS      +20.3   ``u_egress.g_held[1].word[21]`` to ``u_egress.staging[1][21]``
   shift  TT      +14.6   ``u_egress.g_held[1].word[20]`` to ``u_egress.staging[1][20]``
   shift  FF      +4.6    ``u_channel_i.u_subfilter_1.stage3_sum[23]`` to ``stage4_high_sum[8]``
   =====  ======  ======  ==================================================================

The output hold paths keep +32.8 ps (func, FF) and more. Hold closed at
every corner and mode from the ECO's own margins: no step runs after its
route. The worst path sits at the ECO's 5 ps target less 0.4 ps of the
route's drift.

7 Own checks
============

``make signoff`` ended with 8 of its 10 steps passed; the two that failed
are the sign-off command (record alone, section 5) and the physical step
(one skew item, below).

``scripts/signoff.sh`` ran these steps after the sign-off command, on run
32's final database and SPEF:

.. table:: Own checks of run 32

   ======================  ==========  ============================================================
   Step                    Result      Figure
   ======================  ==========  ============================================================
   scan_shift              pass        8 of 8 chains, 6,915 flip-flops, 1,389 shift cycles
   xcheck                  pass        four-state simulation of the final netlist
   divider                 pass        ten div_sync pulses on the RTL
   divider_net             pass        the same on the final netlist
   physical                FAIL        clock_report slow: skew.clk_fs 82.0 ps (limit 80); the rest pass
   physical_cases          pass        7 of 7 bad inputs rejected
   extract_cases           pass        1_synth.odb and 3_place.odb fail as expected
   handoff                 pass        23 of 23 steps (section 7.1)
   handoff_cases           pass        10 of 10 bad inputs rejected
   ======================  ==========  ============================================================

The physical step's items at SS (``scripts/clock_report.tcl``,
``scripts/cross_ratio.tcl``, ``scripts/slvt_share.tcl``,
``scripts/utilization.tcl``):

.. code-block:: none

   pass  insertion_delay.clk_fs         max  305.8  mean  275.9  sinks   4577  limit 350
   pass  insertion_delay.clk_div2       max  315.1  mean  275.2  sinks     81  limit 420
   pass  insertion_delay.clk_div4       max  319.1  mean  295.2  sinks   2267  limit 420
   FAIL  skew.clk_fs                    worst   82.0  pairs    49695  limit 80
   pass  skew.clk_div2                  worst   76.7  pairs      228  limit 80
   pass  skew.clk_div4                  worst   74.7  pairs    84755  limit 80
   pass  skew between clocks            45.4 to 73.8, limit 80
   pass  cross_ratio                    every group positive at SS and FF (runs/cross_ratio_run32.rst)
   pass  slvt_share                     2.1% of 69001 cells, limit 28%
   pass  utilization.floorplan          54.4%; utilization.final 58.8%

The skew miss: the worst pair is
``u_farrow_engine.g_history[3].u_history.iq[0][16]`` launching into
``iq[0][80]``. The launch hangs on the clone of the history bank gate at
tap 4, two tree levels below it, and arrives 209.4 ps early; the capture
hangs on the original gate at tap 2, three levels below it with a BUFx8
leaf of 42 to 50 ps at the end of a 59 um net, and arrives 305.1 ps late.
Less the 13.7 ps common-path credit, that is 82.0 ps. Run 30's first route
(before any ECO) had the same pair at 77.2 ps and its final database at
77.0 ps, so the skew comes from the tree and not from the ECO; run 32's
tree and route, with the tree buffers moved off the macro band by the
nearest side, give 82.0 ps. The tree builder balances a bank gate's clones only
through their tap gates' padding, and one register group split over two
taps can end a tree level apart. The next release must either keep one
register group on one clone or balance the clones' trees against each
other; the figure stands in signoff/pending.

7.1 Hand-off
------------

``make handoff`` ran once, as a step of ``make signoff``, on the final
database that sign-off judged, in 11 minutes. The model comparisons of the
read-back, each judged against the derived tolerance of 0.012 ps:

.. code-block:: none

   pass  model.ss.inputs      178 ports, worst difference 0.002 ps at ing_iq[113] setup
   pass  model.ss.outputs     173 ports, worst difference 0.001 ps at egr_iq[104] setup
   pass  model.ss.output_hold 173 ports, worst difference 0.001 ps at egr_iq[109] hold
   pass  model.ss.margin      tolerance 0.012 ps, smallest port hold slack 45.328 ps at div_sync
   pass  model.ff.inputs      178 ports, worst difference 0.002 ps at ing_iq[14] setup
   pass  model.ff.outputs     173 ports, worst difference 0.001 ps at egr_iq[0] setup
   pass  model.ff.output_hold 173 ports, worst difference 0.001 ps at egr_iq[10] hold
   pass  model.ff.margin      tolerance 0.012 ps, smallest port hold slack 15.567 ps at div_sync
   pass  model.ff.corner      1 scenes, 17 libraries
   pass  model.ff.driver      0 set_driving_cell lines in the constraints that wrote the model

8 Clock tree and the trunk's rule
=================================

The eight trunk nets carry double spacing on M2 to M7 (review row CR-18).
In run 32 they run 531 um on M4, 287 um on M5, 14 um on M3 and 4 um on M2
and M6 (``6_final.def``). Double spacing takes about one track beside
each wire on each side, so about 1,640 um of track, 0.4% of the block's
395,088 um of wire. Sign-off's routing and DRC pass, and the ECO's route
laid no trunk net again. Sign-off's routing check notes that it holds nets
with a non-default rule to the LEF's spacing, not to the rule's, so the
double spacing itself rests on the router's own clean result. The rule's own effect on insertion and skew is
not isolated: against run 29 the synthesis, placement and tree also
differ.

.. table:: Clock figures, routed and extracted, SS (ps)

   ========  ===================  ==================  ==============
   Run       Insertion            Skew within         Skew between
   ========  ===================  ==================  ==============
   29 (1.0)  295.1, 311.3, 317.2  60.5, 64.3, 64.7    44.6 to 65.4
   32 (1.1)  305.8, 315.1, 319.1  82.0, 76.7, 74.7    45.4 to 73.8
   ========  ===================  ==================  ==============

Clock slew at TT is 26.8 ps (run 29: 33.9 ps, run 30: 61.3 ps).

9 DR-9: coincident edges
========================

The clk_fs-to-clk_div4 group holds +5.5 ps at FF in run 32 (run 29:
+4.3 ps). In run 30 its worst path was ``u_egress.staging[3][32]`` into
``u_egress.egr_valid[3]``: the clk_fs launch leaf (tap 5 clones gate, the
egress staging bank gate and two tree levels) arrives at 153.3 ps, the
clk_div4 capture leaf (tap 5 gate and three tree levels) at 188.0 ps, and
the data path is the flop and one NOR2 (37.9 ps) against 8 ps of
uncertainty and a 4.7 ps hold time. The 35 ps by which the capture leaf
is later comes from the deeper clk_div4 tree and its later padding target
(334.5 against 313.1 ps at SS on the tree), so the path sits at the ECO's
5 ps hold target. Release 1.1 moves neither the taps nor the targets, so
the group stays at the hold target; it is the block's worst hold group in
run 30 and its second worst in run 32.

10 Release 1.0 against 1.1
==========================

.. table:: Figures of release 1.0 (run 29) and 1.1 (run 32)

   ==============================  ==================  ==================  ==========================================
   Figure                          1.0                 1.1                 Why it moved
   ==============================  ==================  ==================  ==========================================
   setup, SS                       +106.3 ps           +106.1 ps           another worst path (Farrow mu_stage)
   hold, FF (both modes)           +0.25 ps            +4.6 ps             ECO keeps wires; no VT swap needed
   hold, TT                        +7.0 ps             +14.6 ps            same
   hold, SS                        +13.9 ps            +20.3 ps            same
   worst slew, SS                  268.7 ps            298.3 ps            A2 input of the clock mux
   clock slew, TT                  33.9 ps             26.8 ps             tree buffers kept near their sinks
   skew within clk_fs, SS          60.5 ps             82.0 ps             split history bank (section 7)
   power                           65.2 mW             65.2 mW
   IR drop                         1.01% (6.37 mV)     1.01% (6.37 mV)
   cells                           68,545              69,001              more hold buffers at the long endpoints
   cell area                       9,482 um2           9,526 um2           same
   wire length                     380,102 um          395,088 um          new placement and ECO buffers
   coverage, lines and branches    99.7%, 99.6%        100%, 100%          unreachable branch removed
   routes (flow and ECO)           72 + 87 min         31 + 25 min         12 threads; ECO lays touched nets only
   ==============================  ==================  ==================  ==========================================

11 Not run or not judged
========================

- The DRC deck ran on 52 of the die's 256 windows, as sign-off draws them.
- The trunk rule's own effect on the clock figures was not isolated.
- DRT-1231 did not occur, so the route step's retry has not run on a real
  stop.
- The hold drift of run 32's own ECO route was not measured; runs 27 and
  30 are the two routes the margins rest on (``runs/eco_margins.rst``).

