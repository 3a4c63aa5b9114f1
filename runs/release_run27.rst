..
   ===========================================================================
   release_run27.rst : release run 27, sign-off and hand-off
   ===========================================================================

=========================================
Nubrel-TAE: release run 27
=========================================

1 Run
=====

Run 27 was made from a clean clone of the repository in a build folder of
its own, on 8 threads (FLOW_CORES in flow.mk, ``signoff run -j 8``). It
carries four changes against run 24: synthesis maps the Farrow carry-save
arrays to flops as written (commit 0fc869f), every session after the tree
reads a mode's constraints in one order (7047859), the ECO takes its
parasitics from a session that writes no database (20175aa), and bank
gates of more than 16 sinks drive a tree with clk_div2 padded to clk_fs's
target (6fbbc05).

The flow through detailed routing ran from commit 6fbbc05. Its ``make``
was then stopped and the checkout moved to 209ba39, whose ECO route step
kept the untouched wires. There ``make final`` failed at once, because an
extraction session of the stopped ``make`` was still running on the same
SPEF, and ``make signoff`` ran the ECO from its start, until its route step
stopped with DRT-1231 (section 2). The checkout then moved to fa316ae,
where ``make final`` ran the ECO again. ``make handoff`` and ``make
signoff`` were started side by side; ``make signoff`` failed at once on a
stamp file that both were writing, and was started again alone, after
which both ran to their end. Between 6fbbc05 and fa316ae only
``flow/eco.tcl``, ``flow.mk``'s ECO recipes and documents changed, so the
stages through routing kept their fingerprints and were not run again.

.. table:: Stages of run 27

   ===============================  ===========  ===============================
   Stage                            Time         Result
   ===============================  ===========  ===============================
   synthesis                        4 min        66,343 cells, 10 macros
   floorplan and placement          12 min
   tree, chain reorder, repair      4 min        1,838 hold buffers at FF
   global route                     8 min        no overflow
   detailed route                   74 min       0 violations, no antenna fault
   ECO, route of touched nets       37 min       stopped, DRT-1231
   ECO repair steps                 10 min       3 port, 6 slew and 146 hold buffers
   ECO route step                   72 min       router: 0 violations, no antenna fault
   fill, extraction, GDS            3 min
   sign-off command (8 cores)       20 min       22 pass; verdict FAIL on stale rows
   project's own checks             12 min       scan, four-state, divider, physical pass
   hand-off views and read-back     14 min       21 of 21 steps pass
   ===============================  ===========  ===============================

The detailed route shared the machine with an 18-minute CI run of 14
threads, which lengthened it against run 24's 55 minutes.

2 ECO
=====

The repair steps now time on a SPEF that ``flow/extract.tcl`` writes in a
session of its own. Run 24 had extracted in the repair session and written
the database afterwards, and ``extract_parasitics`` drops the detailed
router's patch shapes from the wires it reads: 4,000 nets of run 24's
route before the ECO held 5,229 patch shapes, and the same nets after its
ECO none. That is the cause of run 24's 16,489 M2 min-area and 17,831
V1.M2.EN.2 markers.

With wire parasitics the repair steps saw the misses that run 24's ECO
had missed. Their own reports on run 27 (touched nets unextracted after
each step):

.. table:: ECO repair steps of run 27, worst slack (ps)

   ========================  ==============  ==============  ======================
   Step                      Before          After           Cells
   ========================  ==============  ==============  ======================
   SS setup and hold, func   setup +111.3,   setup +111.3,   3 port and 6 slew
                             hold +6.7       hold +6.7       buffers
   FF hold, func             -33.9           +5.0            136 hold buffers
   SS hold, shift            -32.1           +5.2            10 hold buffers
   ========================  ==============  ==============  ======================

The first form of the route step (commit 209ba39) laid only the 293 nets
that the repairs had taken up and kept every other wire. Its router
started at 682 violations and had 301 after the second pass, and in the
third it stopped:

::

   [ERROR DRT-1231] Pin u_tracker.g_integrator\[2\].stored\[16\]$_DFF_P_/SE does not have access point

The pin's net (net5837, 35 pins) and its neighbours had not been touched
by the repairs. The route step went back to a new route of every signal
wire (commit fa316ae), and the ECO's hold margin grew from 2 to 5 ps
because every hold path then gets new wires.

3 Sign-off
==========

``make signoff`` ran the sign-off command once, with ``signoff/pending``
as committed at fa316ae, which still held run 24's rows. Routing, LVS and
clocks passed under their old rows, so that run ended SIGNOFF FAIL on
those stale rows alone. The rows were then brought to run 27's results
and the sign-off command was run again on the same build, without the
flow (``--out build/signoff/nubrel_tae_verdict``). That run read the
pending file of commit 62b1f9e, before the row for its one DRC marker
was added, and ended:

::

   SIGNOFF FAIL nubrel_tae (not signed off): 25 passed; failed: drc; open: slack, electrical, record

A third run with the DRC row (commit 03c4f04) was started at the end of
this pass (``--out build/signoff/nubrel_tae_verdict2``, 15 minutes on 12
threads) and ended:

::

   SIGNOFF OPEN nubrel_tae (not signed off): 25 passed; open: drc, slack, electrical, record

.. table:: Sign-off checks of run 27 against run 24

   ============  =========================  ============================================
   Check         Run 24                     Run 27
   ============  =========================  ============================================
   rtl           618 of 7,239 differ        pass, 7,126 of 7,235 proved, rest by random runs
   routing       16,489 M2 min-area and     pass, 0 violations, 0 opens, 0 shorts
                 more after the ECO
   lvs           5 M2 shapes missing        pass
   drc           17,831 V1.M2.EN.2 and      one V1.S.2 marker at (23.28, 55.79) um
                 more
   clocks        TT clock slew 86.8 ps      pass, TT clock slew 34.1 ps
   slack         setup -95.9 ps, hold       setup +111.9 ps; hold -2.0 ps FF func (1),
                 -32.3 ps shift             -7.7 ps TT and -16.9 ps FF shift (ing_*)
   electrical    6 pins over 320 ps         25 pins over 320 ps at SS, worst 411 ps
   power, ir     64.9 mW, 1.01%             65.1 mW, 1.01%
   record        not written                not written
   ============  =========================  ============================================

The project's own clock report on the final database and SPEF passes every
item:

::

   pass  insertion_delay.clk_fs         max  295.5  mean  278.0  sinks   4577  limit 350
   pass  insertion_delay.clk_div2       max  313.2  mean  287.7  sinks     81  limit 420
   pass  insertion_delay.clk_div4       max  318.4  mean  303.2  sinks   2267  limit 420
   pass  skew.clk_div2_to_clk_fs        worst   60.6  pairs      272  limit 80
   pass  skew.clk_div4_to_clk_div2      worst   64.9  pairs     3317  limit 80
   pass  skew.clk_fs_to_clk_div4        worst   64.1  pairs      142  limit 80

The remaining misses have one cause in common: the ECO repairs on the
first route's wires and then lays every wire again, and it repairs shift
mode at SS only. The hold miss at FF in the functional mode (-2.0 ps)
came from a path that the ECO had closed with its 5 ps margin. The shift
misses at TT and FF lie at the ``ing_*`` inputs, whose hold at SS passes.
The slew misses sit on nets that the ECO created or took up and timed
without wires, its output port buffers among them. The DRC marker lies in
a window that the router reported clean and is not traced.

4 Hand-off
==========

``make handoff`` passed 21 of 21 steps in 14 minutes. The Liberty models
agree with flat timing within 15.6 ps at SS and 15.5 ps at FF (tolerance
20 ps, worst at ``scan_out[2]`` setup), and the netlist, SDC, LEF, GDS
and LVS netlist read back. The views carry run 27's misses above.
