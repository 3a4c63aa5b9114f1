..
   ===========================================================================
   run33.rst : development build of the tap padding ladder (run 33)
   ===========================================================================

=========================================
Nubrel-TAE: run 33
=========================================

1 Build
=======

Run 33 is a development build of the changes made after release 1.1's
first build (run 32, ``runs/release_1_1.rst``). It started from a clone of
bd2dad8 with run 32's build folder copied in, so synthesis, floorplan and
placement were run 32's, and it reran every stage from the clock tree on
12 threads. The stages were rerun in place as each change below was made,
so run 33 is no release: its figures judge the changes, and the release
that follows rebuilds them from one clean checkout.

The build inputs that differ from run 32's, each in its commit:

.. table:: Changes built in run 33

   ==================  ==========================================================
   Commit              Change
   ==================  ==========================================================
   c030d09             tap gates padded along a ladder of gate masters and delay
                       cells; a gate left more than 8 ps from its target fails
                       the tree stage
   4d1fbba             the ECO's route step lays the scan-enable nets again
   8627733             closing round: hold at FF in both modes repaired once
                       more on the ECO's routed database, and routed; the
                       timing loader's estimate kept to unwired nets
   ==================  ==========================================================

2 Tree stage
============

Run 32's tree stage left 8 of 33 tap gates 9 to 23 ps from their target,
because the smallest delay cell takes 27 ps at SS. The ``fs,4_clones`` gate
was 22.8 ps early, and the history bank gate's clone under it clocked
``u_farrow_engine.g_history[3].u_history.iq[0][16]``, whose capture
``iq[0][80]`` hangs on the original gate at tap 2, one tree level deeper.
That pair missed the skew limit within clk_fs at SS by 2.0 ps after the
route.

The tree stage was run four times on run 32's placement (``make cts-tree``,
about 1.5 minutes each):

.. table:: Tree stage trials of run 33

   ==================================================  =========  ==========================================
   Ladder                                              Tolerance  Result
   ==================================================  =========  ==========================================
   six gate masters, then the delay cells alone        8 ps       3 gates outside after 12 rounds
                                                                  (div2,0 -8.8, div2,3 +8.9, div4,7_gates
                                                                  -12.5 ps); div4,7_gates stepped between
                                                                  BUFx2_R and HB1xp67_L, 22 ps apart in
                                                                  place against 10 ps in the table
   six gate masters, then each delay cell with the     8 ps       every gate within 7.5 ps after 6 rounds
   first three gate masters (kept)
   the same                                            5 ps       3 gates stepping between two steps for 20
                                                                  rounds (fs,0, fs,5, div2,6)
   ==================================================  =========  ==========================================

The kept ladder pads 31 of the 33 gates: 6 with a slower gate master
alone (``ICGx8DC`` in RVT, ``ICGx4DC`` in LVT or RVT), 19 with a delay
cell and a slower gate master, and 6 with a delay cell alone. Every gate
ends from 7.4 ps early to 7.5 ps late of its target.

3 Skew
======

``scripts/clock_report.tcl`` at SS, on the tree database with placement
parasitics and on the final database with its SPEF (run 33's after its
closing round, section 6):

.. table:: Clock figures of runs 32 and 33 at SS (ps)

   ==========================  ==========  ==========  ==========  ==========
   Figure                      Run 32      Run 33      Run 32      Run 33
                               tree        tree        routed      routed
   ==========================  ==========  ==========  ==========  ==========
   insertion clk_fs            319.2       319.1       305.8       306.0
   insertion clk_div2          334.3       334.2       315.1       312.4
   insertion clk_div4          335.3       331.5       319.1       319.2
   skew within clk_fs          77.3        58.9        82.0        65.9
   skew within clk_div2        78.1        74.8        76.7        70.9
   skew within clk_div4        69.9        68.1        74.7        74.0
   skew clk_fs to clk_div2     34.8        34.8        45.4        44.0
   skew clk_fs to clk_div4     71.3        56.1        69.2        55.9
   skew clk_div2 to clk_fs     77.9        77.9        73.8        71.5
   skew clk_div4 to clk_fs     61.5        64.7        58.2        57.1
   skew clk_div4 to clk_div2   63.8        64.2        65.3        64.0
   spread of clk_fs sinks      49.1        41.8        55.4        44.2
   ==========================  ==========  ==========  ==========  ==========

The worst clk_fs pair is the same history pair at 65.9 ps. The worst
figure left is skew within clk_div4, 74.0 ps, from the ingress port
registers at tap 6 to the reply queue entries under the tap 0 gate
cluster, which the ladder does not touch. The routed insertion delay stays
within 1 ps of run 32's at its worst sink.

4 ECO route stops
=================

The ECO's route step stopped twice with DRT-1231, each time in the second
optimisation iteration of a full detailed route, at the SE pin of an
untouched scan flip-flop on a kept scan-enable net:

.. code-block:: none

   eco: DRT-1231 at u_config_regs.g_seed\[3\].stored\[7\]$_SDFF_PP0_/SE, attempt 1
   eco:   wires of net5839 taken up
   eco: DRT-1231 at u_correlator.history\[0\]\[65\]$_SDFF_PP0_/SE, attempt 2
   eco:   changed within 1 um: hold hold8715 BUFx2_ASAP7_75t_R
   eco:   wires of net5938 taken up

net5839 and net5938 are scan-enable nets driven by placement buffers
(BUFx5, 46 and 50 SE pins). The first stop had no ECO cell within a micron
of its pin. Run 27's stop was of the same kind. Each retry costs a full
detailed route (about 20 minutes), so the third attempt was stopped by
hand and the route step changed to take up the wires of every net with a
scan flip-flop's SE pin before it routes (commit 4d1fbba). scan_en is held
by case analysis in each mode, so their wires time no path. The route step
then took up 159 such nets, routed 2,143 nets in all, ended with no
violation and no stop, and kept the wires of 66,404 of 66,911 routed nets
(507 laid again, 141 of them clock nets). The step and the final stage
took 32 minutes.

5 Hold at ing_iq[121]
=====================

Sign-off of that database (``signoff run --record``, ``-j 12``, 13
minutes) passed every check but slack, which missed hold at one endpoint
in shift mode:

.. code-block:: none

   fail  hold/shift/SS: -0.013153 ns (at least 0), ing_iq[121] to u_ingress.port_iq[121]$_SDFF_PP0_/D
   fail  hold/shift/TT: -0.013358 ns (at least 0), ing_iq[121] to u_ingress.port_iq[121]$_SDFF_PP0_/D
   fail  hold/shift/FF: -0.016729 ns (at least 0), ing_iq[121] to u_ingress.port_iq[121]$_SDFF_PP0_/D

The ECO had judged the endpoint in its shift-mode FF step and left it
alone. The port ``ing_iq[121]`` stands at x = 259.7 um on the north edge
and its input buffer ``input94`` at x = 167.8 um, so the port net runs
92 um. Its extraction, and with it the delay of the port's driver, moved
as the wires of its neighbours were taken up and laid again:

.. table:: The ing_iq[121] port net at FF in shift mode

   ============================================  ===========  ==========  ==========
   View                                          Net C (fF)   Port (ps)   Slack (ps)
   ============================================  ===========  ==========  ==========
   input of the ECO's shift-mode FF step         19.4         47.3        +18.2
   output of that step, extracted again          6.4          15.2        -25.1
   final database, sign-off's extraction         8.9          21.4        -16.7
   ============================================  ===========  ==========  ==========

In the first extraction 16.6 fF of the net's 19.4 fF is coupling to two
neighbour nets over one 2.7 kohm segment. The capture register's clock
and the input delay's reference register are the same in the three views
within 14 ps, so the port net's load sets the change. The ECO's margins
for port endpoints (15 ps) came from drift measured across routes with
the neighbours in place, and do not cover a neighbour's wire taken up.

6 Closing round
===============

The flow now ends its ECO with a closing round (``flow.mk``, commit
8627733): the ECO's hold steps at FF, functional and then shift mode,
run once more on the routed database with their own extraction, and a
route step lays what they touched. On run 33:

.. table:: Closing round of run 33 (ps, FF)

   ======================  ==============  ==============  ===================================
   Step                    Before          After           Cells
   ======================  ==============  ==============  ===================================
   hold func               hold +5.0       hold +5.1       24 new or resized; 25 long endpoints
                                                           under 15 ps, 4 left under it
   hold shift              hold +5.1       hold +5.1       12; 12 long endpoints, none left
   route                                                   175 scan-enable nets and 73 touched
                                                           nets laid, 0 violations
   ======================  ==============  ==============  ===================================

The round's route kept the wires of 68,524 of 68,858 routed nets and laid
334 again, 115 of them clock nets. The round took 31 minutes, 27 of them
in its detailed route. Its first attempt stopped in ``repair_design``
with EST-0104 on the routed database, where every net has wires: the
timing loader gave all nets a placement estimate ahead of the SPEF. It
now does so only where some net has no wires.

7 Sign-off
==========

``signoff run signoff/nubrel_tae.toml -j 8 --record`` on the final
database (16 minutes) ended:

.. code-block:: none

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nubrel_tae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it wrote are those of runs/signoff.csv from this record's
commit on. Worst slack of each mode and corner, with 5% OCV and the
specification's uncertainty:

.. table:: Slack of run 33 (ps)

   =====  ======  =======  =======  ==================================================================
   Mode   Corner  Setup    Hold     Worst hold path
   =====  ======  =======  =======  ==================================================================
   func   SS      +104.3   +25.2    ``u_config_regs.u_reply_queue.g_entry[1].stored[18]`` to
                                    ``u_tracker.integrator_held[0]``
   func   TT      +326.8   +15.2    ``u_farrow_engine.mu_stage[0][24]`` to ``mu_stage[0][36]``
   func   FF      +364.4   +5.0     ``u_farrow_engine.u_channel_q.u_subfilter_2.stage3_carry[27]``
                                    to ``stage4_high_carry[13]``
   shift  SS      +3719.7  +25.2    as func
   shift  TT      +3733.1  +15.2    as func
   shift  FF      +3739.7  +5.0     as func
   =====  ======  =======  =======  ==================================================================

The other figures: 649 of 649 lines and 274 of 274 branches covered,
mutants 30 of 30 and 20 of 20, 7,127 of 7,235 registers proved against
the RTL with no difference in 64 random runs, routing with 0 violations
and 0 of 68,995 nets open, DRC with no marker in the judged rules on 52 of
256 windows, LVS traced, 65.13 mW at SS, IR drop 1.005% (VDD) and 1.011%
(VSS), clock slew 27.2 ps at TT, no pin over the 320 ps slew limit (worst
296.4 ps at SS), 9,528.7 um2 of cells and 396,300 um of wire.

The project's own steps of ``scripts/signoff.sh`` ran after it on the
same database, with the commit's scripts (9 of 9 steps passed, 31
minutes):

.. table:: Own checks of run 33

   ======================  ==========  ============================================================
   Step                    Result      Figure
   ======================  ==========  ============================================================
   scan_shift              pass        8 of 8 chains, 6,915 flip-flops, 1,389 shift cycles
   xcheck                  pass        four-state simulation of the final netlist
   divider                 pass        ten div_sync pulses on the RTL
   divider_net             pass        the same on the final netlist
   physical                pass        insertion 306.0, 312.4, 319.2 ps; skew within 65.9, 70.9,
                                       74.0 ps and between 44.0 to 71.5 ps; cross-ratio groups all
                                       positive (clk_fs to clk_div4 hold +5.2 ps at FF); SLVT 2.0%
                                       of 69,072 cells; starting utilization 54.4%
   physical_cases          pass        10 of 10 bad inputs rejected
   extract_cases           pass        both bad inputs rejected
   handoff                 pass        23 of 23 steps in 12 minutes; models within 0.002 ps of
                                       flat timing at SS and FF (tolerance 0.012 ps), smallest
                                       port hold slack 23.4 ps at FF (egr_status[0])
   handoff_cases           pass        10 of 10 bad inputs rejected
   ======================  ==========  ============================================================

8 Not run or not judged
=======================

Run 33 is no release. Its stages ran in four pieces in one folder, with
the stamps of the stages already built set by hand where a change did
not touch them (the ECO's repair steps, when only its route step and the
timing loader changed), so its ``make`` did not rebuild it from committed
files in one pass. The release build of the commit that holds these
changes, one clean checkout and one ``make signoff``, has not run. The
layout picture runs/routed_layout.png is run 33's final GDS
(``flow/render_final.py``).
