..
   ===========================================================================
   release.rst : release run 29, sign-off and hand-off
   ===========================================================================

=========================================
Nubrel-TAE: release run 29
=========================================

1 Run
=====

Run 29 was made from a clean clone of the repository, with its build
folder inside the clone, on 8 threads (``FLOW_CORES`` in ``flow.mk``,
``signoff run -j 8``). Against run 27 it changes only the stages after
routing: the ECO times unwired nets on placement estimates, buffers its
output ports in a step of its own, repairs shift-mode hold at FF and
keeps margins measured on run 27's route (``runs/eco_margins.rst``), and a
VT-swap step after the ECO's route mends the hold misses that the route
leaves without touching a wire (``flow/eco_vt.tcl``).

The checkout moved twice, each time by a fast-forward ``git pull`` in the
clone while no stage ran:

- commit 8c95d5c: ``make route``, synthesis through detailed routing;
- commit 618b000: ``make final``, the ECO and the final stage. Only the
  ECO's inputs had changed (``flow/eco.tcl``, ``flow.mk``), so the stages
  through routing kept their fingerprints and did not run again. A
  sign-off run with ``--record`` on this database (``build/signoff/predict``)
  found one hold miss, -3.1 ps at FF in shift mode, and ``make handoff``
  passed 21 of 21 steps on it;
- commit 83cbafd: ``make final`` again, which ran only the new VT-swap
  step and the final stage. A sign-off run with ``--record`` on this
  database (``build/signoff/predict2``) passed every check; ``drc``,
  ``slack``, ``electrical`` and ``record`` failed only on their pending
  rows. Its ``runs/signoff.csv`` and the removal of ``signoff/pending``
  are commit a9efb23. ``make handoff`` ran on this database in parallel
  with that sign-off run;
- commit a9efb23: ``make signoff``, which found every stage up to date
  and ran the sign-off command and the project's own checks.

.. table:: Stages of run 29

   ==================================  ===========  ======================================
   Stage                               Time         Result
   ==================================  ===========  ======================================
   synthesis                           4 min        66,343 cells, 10 macros
   floorplan and placement             13 min
   tree, chain reorder, repair         5 min
   global route                        8 min        no overflow
   detailed route and fill             72 min       0 violations, no antenna fault
   ECO repair steps                    11 min       section 2
   ECO route step                      87 min       router: 0 violations, no antenna fault
   fill, extraction, GDS               4 min
   VT-swap step                        4 min        1 cell
   fill, extraction, GDS               4 min
   sign-off with --record (8 cores)    22 min       every check passes but for the rows
   hand-off views and read-back        15 min       21 of 21 steps pass
   ``make signoff``: sign-off command  23 min       SIGNOFF PASS, 29 checks pass
   ``make signoff``: own checks        16 min       6 of 6 steps pass
   ==================================  ===========  ======================================

The stages through routing gave the same database as run 27's, to the
figure: the ECO's first step reported run 27's setup slack (+111.32 ps),
its 30 slew misses and 139 long wires, as run 28 on run 27's database
had.

2 ECO
=====

The repair steps are those of run 28 (``runs/eco_margins.rst``
section 5), with the same figures:

.. table:: ECO steps of run 29, worst slack (ps), touched nets on estimates

   ==========================  =================  =================  ============================
   Step                        Before             After              Cells
   ==========================  =================  =================  ============================
   ports                                                             3 output port buffers
   SS setup, slew, hold, func  setup +111.3,      setup +111.3,      171 buffers on 154 nets
                               hold -2.9          hold +13.6         (139 long wires), 12 sized
   FF hold, func               -17.0              +5.0               305 buffers (196 at 253
                                                                     SRAM and port endpoints)
   FF hold, shift              -29.8              +5.0               284 buffers (140 at 140
                                                                     SRAM and port endpoints)
   SS hold and slew, shift     +13.5              +13.5              1 long-wire buffer
   route                                                             every signal wire again
   ==========================  =================  =================  ============================

After the route, sign-off found one miss: hold at FF in shift mode,
-3.1 ps, from ``scan_in[0]`` through one LVT buffer (``wire7991``,
BUFx4f_ASAP7_75t_L) into the SI pin of a Farrow flop. The ECO's 15 ps
margin covers the SRAM inputs and the registers behind ``ing_*`` and
``div_sync``; ``scan_in`` is an input port too and was left out of that
list. Every other figure passed, slew among them (worst 268.7 ps at SS
against 320, where run 27 had 25 pins over), and DRC: the V1.S.2 marker
of run 27 did not recur.

The VT-swap step gave ``wire7991`` its RVT twin, BUFx4f_ASAP7_75t_R,
which the kit draws with the same outline and pin shapes, so no wire
moved. Its own report:

::

   eco_vt: shift at FF, worst hold before -3.08 ps
   eco_vt: wire7991 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_R
   eco_vt: pass 0, 1 endpoints under 0 ps, 1 cells swapped
   eco_vt: shift at FF, worst hold after 0.25 ps, worst setup 3728.35 ps
   eco_vt: func  SS wire7991/Y         setup    648.1 hold     28.1
   eco_vt: func at SS, worst setup 106.3, worst hold 13.9
   eco_vt: 1 cells swapped, 0 of their pins miss setup at SS in func

3 Sign-off
==========

``make signoff`` on commit a9efb23 found every stage up to date, ran the
sign-off command once (``build/signoff/nubrel_tae``, 1,353 s on 8 cores)
and the project's own checks, and ended with status 0. The sign-off
command's last line:

::

   SIGNOFF PASS nubrel_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds no row. The ``record`` check passed 19 of 19
items against ``runs/signoff.csv``, which the ``--record`` run on the same
database wrote (section 1). Every other check matched the ``--record``
run's result.

After the documents of the release were committed (6ff45f2), the sign-off
command was run once more on the same database with the release bars
(``signoff run --release -j 6``, ``build/signoff/release``, 24 minutes
beside a CI run), under which nothing may be open. It ended:

::

   SIGNOFF PASS nubrel_tae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. table:: Sign-off checks of run 29 against run 27

   ============  =========================================  ============================================
   Check         Run 27                                     Run 29
   ============  =========================================  ============================================
   slack         setup +111.9 ps; hold -2.0 ps FF func,     setup +106.3 ps (SS, func); hold +0.25 ps
                 -7.7 ps TT and -16.9 ps FF shift           (FF, both modes), +7.0 ps (TT shift),
                                                            +10.3 ps (TT func), +13.9 ps (SS)
   electrical    25 pins over 320 ps at SS, worst 411 ps    0 pins over, worst 268.7 ps at SS
   drc           one V1.S.2 marker                          pass, 0 markers in the judged rules
   routing, lvs  pass                                       pass, 0 violations, opens or shorts
   clocks        pass, TT clock slew 34.1 ps                pass, TT clock slew 33.9 ps
   power, ir     65.1 mW, 1.01%                             65.2 mW, 1.01% (6.37 mV, VSS)
   record        not written                                written by the --record run (a9efb23)
   ============  =========================================  ============================================

The worst path of each mode and corner (sign-off's own lines):

::

   setup/func/SS   +106.3 ps  u_farrow_engine.mu_stage[0][64] to u_channel_i.u_step_2.stage_sum[8]/D
   setup/func/TT   +315.1 ps  u_clock_root.count[1] to u_farrow_engine.u_gate_history.u_cell_tap1/ENA
   setup/func/FF   +372.8 ps  div_sync to u_clock_root.sync_sample/D
   hold/func/SS     +13.9 ps  u_channel_i.u0_stage8[0] to u_channel_i.u0_stage9[0]/D
   hold/func/TT     +10.3 ps  u_tracker.g_integrator[0].stored[11] to u_tracker.cycle[5]/SI
   hold/func/FF      +0.25 ps u_tracker.seed_in_compute to u_config_regs.g_seed[1].stored[11]/SI
   setup/shift/SS  +3691.6 ps rst_n to u_reset_sync.u_rst_sync.stage1/D
   hold/shift/SS    +13.9 ps  u_channel_i.u0_stage8[0] to u_channel_i.u0_stage9[0]/D
   hold/shift/TT     +7.0 ps  scan_in[0] to u_channel_q.u_subfilter_1.stage3_sum[26]/SI
   hold/shift/FF     +0.25 ps u_tracker.seed_in_compute to u_config_regs.g_seed[1].stored[11]/SI

The project's own checks (``scripts/signoff.sh``) on the final database
and SPEF all passed: scan shift of 8 of 8 chains (6,915 flip-flops, 1,389
shift cycles), the four-state simulation of the final netlist, the
divider simulation on the RTL (11 runs) and on the final netlist (3 runs,
``runs/divider_result.rst`` section 6), and the physical checks. The
clock report:

::

   pass  insertion_delay.clk_fs         max  295.1  mean  278.2  sinks   4577  limit 350
   pass  insertion_delay.clk_div2       max  311.3  mean  289.6  sinks     81  limit 420
   pass  insertion_delay.clk_div4       max  317.2  mean  303.3  sinks   2267  limit 420
   pass  skew.clk_fs                    worst   60.5  pairs    49711  limit 80
   pass  skew.clk_div2                  worst   64.3  pairs      228  limit 80
   pass  skew.clk_div4                  worst   64.7  pairs    84730  limit 80
   pass  skew.clk_fs_to_clk_div2        worst   44.6  pairs        3  limit 80
   pass  skew.clk_fs_to_clk_div4        worst   64.4  pairs      142  limit 80
   pass  skew.clk_div2_to_clk_fs        worst   64.3  pairs      272  limit 80
   pass  skew.clk_div4_to_clk_fs        worst   65.4  pairs       77  limit 80
   pass  skew.clk_div4_to_clk_div2      worst   64.3  pairs     3317  limit 80

The cross-ratio table of the final database stands in
``runs/cross_ratio_run29.rst`` and integration notes section 3.4: every
group positive at SS and FF, the least +4.3 ps hold from clk_fs to
clk_div4 at FF. SLVT is 2.1% of 68,545 cells, and the final utilization
58.6%.

4 Hand-off
==========

``make handoff`` passed 21 of 21 steps in 15 minutes on the final
database of commit 83cbafd, the one ``make signoff`` judged. The Liberty
models agree with flat timing within 13.2 ps at SS and 9.3 ps at FF
(tolerance 20 ps, worst at ``ing_iq[113]`` hold), and the netlist, SDC,
LEF, GDS and LVS netlist read back.

5 Weaknesses seen in this run
=============================

- The worst hold path at FF keeps 0.25 ps, on a scan SI path that the ECO
  had closed with its 5 ps margin and the route then moved by -4.75 ps.
  It passes; a later route could take it below zero, and the VT-swap step
  would then have to find an LVT or SLVT buffer on that path.
- ``scan_in`` ports are not among the endpoints that keep the ECO's 15 ps
  margin; the VT-swap step mended the one miss this left.
- The VT-swap step swaps only buffers and inverters, and only to the RVT
  twin; a miss on a path without such a cell would stay.
- The release's checkout moved across four commits (section 1), each move
  a fast-forward between stages whose fingerprints show which stages
  reran.
