..
   ===========================================================================
   release_run24.rst : release run 24, sign-off and hand-off
   ===========================================================================

=========================================
Nubrel-TAE: release run 24
=========================================

1 Run
=====

Run 24 was made from a clean clone of the repository in a build folder of
its own, on 8 threads (FLOW_CORES in flow.mk, ``signoff run -j 8``). The
flow through detailed routing ran from commit 8da038d. Two faults of the
ECO stage then showed on this run, and their fixes were pulled into the
same checkout before the ECO ran again (commits 9ec32b0 to c1cc3d2). Each
time, the stage fingerprints of synthesis through routing matched their
stamps, so those stages were not run again. The route stage's own
``make`` was stopped while the router ran, to take the new ECO targets,
and its stamp was written by hand from its fingerprint once the router
had finished, as the recipe would have done. ``make signoff`` and
``make handoff`` then ran once each from commit c1cc3d2.

.. table:: Stages of run 24

   ===============================  ===========  ===============================
   Stage                            Time         Result
   ===============================  ===========  ===============================
   synthesis                        4.5 min      65,795 cells
   floorplan and placement          14 min
   tree, chain reorder, repair      4.5 min      1,966 hold buffers at FF
   global route                     8 min        no overflow
   detailed route                   55 min       0 violations, no antenna fault
   ECO, first form                  20 min       stopped, see section 2
   ECO repair steps                 3 min        3 port and 589 hold buffers
   ECO route step                   62 min       router: 0 violations
   fill, extraction, GDS            3 min
   sign-off command (8 cores)       26 min       21 pass, 3 fail, 5 open
   project's own checks             20 min       scan, four-state, divider pass
   hand-off views and read-back     14 min       21 of 21 steps pass
   ===============================  ===========  ===============================

2 ECO
=====

The first form of the ECO took up the wires of the nets it had touched
(71 after its SS step) and asked the detailed router to finish them on
the routed database. The router laid every net again over its old wires:

::

   [INFO DRT-0184] Done with 283248 vertical wires in 11 frboxes and 191956 horizontal wires
       Completing 90% with 1677517 violations.

That round was stopped. The ECO was then split into repair steps, which
only take up the wires of the nets they touch, and a route step that lays
every signal wire again from a new global route (commit 4aaa292).

The repair steps timed without wire parasitics. ``extract_parasitics``
does not annotate the timer by itself (the flow's final report writes and
reads back a SPEF), so the steps saw only pin loads. The SS step read
div_sync at +5.33 ps, where sign-off found -142 ps; the same database
reads -144.9 ps once its SPEF is read back. The fix (commit 3b0a09e) came
after run 24 and has not been run.

The route step's router reported 0 violations and no antenna fault, but
sign-off finds the result far from clean, while the same run's routed
database before the ECO passes routing, DRC and LVS:

::

   fail rules/Min_Area/M2: 16489 in build/signoff/nubrel_tae/routing/violations.txt
   fail rules/Corner_Spacing/M3: 4585 in build/signoff/nubrel_tae/routing/violations.txt
   fail rule/V1.M2.EN.2: 17831 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS

The router ran in the same session as the new global route and pin
access, with the flow's detailed-route arguments. Why its result breaks
rules that the flow's own route stage keeps has not been found. Until it
is, the ECO's route step makes the block worse than its input.

3 Sign-off
==========

Run 24 before its ECO was judged as well, on a copy of its routed
database with the flow's final stage (``signoff run -D results=...``,
4 cores): SIGNOFF OPEN, 24 checks pass, and rtl, slack, clocks,
electrical and record stay open. The table gives both.

.. table:: Sign-off of run 24

   ===========  ====================  =========================================
   Check        Before the ECO        After the ECO (release)
   ===========  ====================  =========================================
   structure    pass                  pass
   equiv        pass                  pass
   gatesim      pass                  pass
   bench        pass (15 of 15)       pass (15 of 15)
   coverage     pass                  pass
   mutants      pass                  pass
   constrained  pass                  pass
   crossings    pass                  pass
   power        pass, 64.9 mW         pass, 64.9 mW
   ir           pass                  pass
   routing      pass                  fail, 16,489 M2 min-area and more
   drc          pass                  fail, 17,831 V1.M2.EN.2 and more
   lvs          pass                  fail, 5 M2 shapes missing from the GDS
   slack        setup -142 ps SS      setup -95.9 ps SS (div_sync); hold
                (div_sync); hold      -6.7 ps FF (30 endpoints), -32.3 ps
                -9.1 ps FF, -30.8 ps  shift at SS (scan_en SE pins)
                shift at TT
   electrical   10 slew pins at SS,   6 slew pins at SS (clock-gate SE pins,
                3 unbuffered ports    worst 344 ps), ports buffered
   clocks       clock slew 88.8 ps    clock slew 86.8 ps at TT at 283 pins
                at TT at 273 pins
   rtl          618 registers         618 registers
   record       not written           not written
   ===========  ====================  =========================================

The verdict of the release's own sign-off run was:

::

   SIGNOFF FAIL nubrel_tae (not signed off): 21 passed; failed: routing, drc, lvs; open: rtl, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

4 Project checks
================

``scripts/signoff.sh`` ran the project's own checks on the final database
after the sign-off command.

.. table:: Project checks of run 24

   =========================  =======  =================================================================
   Check                      State    Figure
   =========================  =======  =================================================================
   scan shift                 pass     8 of 8 chains, 6,915 flip-flops, 1,389 shift cycles (353 s)
   four-state, final netlist  pass     (250 s)
   divider, RTL               pass     11 runs, 0 unexpected; 10 of 10 pulses at seeds 2 and 19
   divider, final netlist     pass     3 runs, 0 unexpected; 10 of 10 pulses at seeds 2 and 19
   insertion delay, SS        pass     307.4, 333.9, 327.4 ps (clk_fs, clk_div2, clk_div4)
   skew, SS                   fail     74.4, 71.8, 75.1 ps within; clk_div2 to clk_fs 85.9 and
                                       clk_div4 to clk_div2 87.5 ps against 80, both at the align
                                       buffers' SRAMs
   clock report, FF           pass     information only
   SLVT share                 pass     1.8% of 67,745 cells
   cross-ratio table          pass     runs/cross_ratio_run24.rst
   =========================  =======  =================================================================

The insertion and skew figures are extracted, at SS with 5% OCV:

::

   pass  insertion_delay.clk_fs         max  307.4  mean  288.9  sinks   4577  limit 350
   pass  insertion_delay.clk_div2       max  333.9  mean  316.2  sinks     81  limit 420
   pass  insertion_delay.clk_div4       max  327.4  mean  299.1  sinks   2267  limit 420
   FAIL  skew.clk_div2_to_clk_fs        worst   85.9  pairs      272  limit 80
   FAIL  skew.clk_div4_to_clk_div2      worst   87.5  pairs     3317  limit 80

5 Hand-off views
================

``make handoff`` wrote and read back every view of the final database in
14 min 11 s: 21 of 21 steps pass. The Liberty models agree with flat
timing within 11.7 ps at SS and 11.4 ps at FF (tolerance 20 ps). The
measured mean arrivals written into the hand-off SDC are 265.4 ps
(clk_fs) and 273.1 ps (clk_div4) at SS, 180.6 and 184.3 ps at FF.

::

   pass  lef.pins                       357 pins for 357 ports
   pass  lef.supply                     VDD 14 straps on M9, VSS 15 straps on M9
   pass  model.ss                       351 ports, worst difference 11.695 ps at scan_out[4] setup
   pass  model.ff                       351 ports, worst difference 11.368 ps at scan_out[4] setup
   21 passed, 0 failed, 14 min 11 s

The views are those of the ECO's result, with its routing faults.
