..
   ===========================================================================
   eco_margins.rst : how far the ECO's route moves hold and slew
   (runs 27 and 30)
   ===========================================================================

=========================================
Nubrel-TAE: ECO margins
=========================================

1 Question
==========

The ECO repairs on the wires of the first route and then lays every signal
wire again (``flow/eco.tcl`` says why). Run 27's ECO kept a hold margin of
5 ps everywhere and no slew margin, and after its route sign-off found
hold misses of 2.0 ps (FF, functional) and 16.9 ps (FF, shift), and 25
pins over the 320 ps slew limit at SS (``runs/release_run27.rst``). This record
measures how far the new route moved each figure, and from which kind of
net, to set the ECO's margins from measured figures.

2 Method
========

``scripts/route_drift.tcl`` writes, for one database, every hold endpoint
under 30 ps in one mode at one corner and every pin over 200 ps of slew;
nets without wires are timed on placement estimates, as the ECO now times
them. ``scripts/route_drift.py`` compares two such files. The two
databases are run 27's, both from its release clone:

- before: the ECO's last repair step (``5_6_eco_shift.odb`` of run 27), with
  a SPEF extracted from it by ``flow/extract.tcl``;
- after: the final database (``6_final.odb``) and its SPEF, which sign-off
  read.

Between the two only the route step ran, so every change is the new
route's. Commands (flow environment, ``CORNERS=`` empty, 2 threads):

.. code-block:: none

   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk ... CORNER=BC run \
       RUN_SCRIPT=scripts/route_drift.tcl DRIFT_DB=... DRIFT_SPEF=... \
       DRIFT_MODE=func DRIFT_OUT=pre_func_BC.txt
   scripts/route_drift.py pre_func_BC.txt fin_func_BC.txt

3 Result, run 27
================

Hold at FF, functional mode (scan_en held at 0, as sign-off times it):

.. code-block:: none

   hold: 7971 endpoints under 30 ps in both
     change (ps): min -11.2, 1st percentile -2.0, 5th -0.8, median 0.0
     13 endpoints lost more than 5 ps:
       g_buffer[3].u_align_buffer.u_sram_odd.u_macro/ce_in          28.7 -> 17.5 (-11.2)
       u_ingress.port_iq[109]$_SDFF_PP0_/D                          23.9 -> 13.2 (-10.6)
       g_buffer[0].u_align_buffer.u_sram_odd.u_macro/wd_in[31]      17.0 ->  7.7 (-9.3)
       g_buffer[0].u_align_buffer.u_sram_even.u_macro/wd_in[33]     24.1 -> 15.2 (-8.9)
       u_ingress.port_iq[118]$_SDFF_PP0_/D                          27.1 -> 18.7 (-8.4)
       g_buffer[1].u_align_buffer.u_sram_even.u_macro/addr_in[5]    21.0 -> 12.8 (-8.2)
       g_buffer[0].u_align_buffer.u_sram_even.u_macro/addr_in[3]    20.5 -> 12.4 (-8.1)
       g_buffer[0].u_align_buffer.u_sram_odd.u_macro/addr_in[1]     27.7 -> 20.0 (-7.7)
       u_farrow_engine.u_channel_i.u_subfilter_3.stage4_high_sum[3]$_DFF_P_/SI
                                                                    27.6 -> 19.9 (-7.7)
       u_capture.u_sram_ref.u_macro/wd_in[46]                       28.9 -> 21.3 (-7.6)
       g_buffer[3].u_align_buffer.u_sram_odd.u_macro/addr_in[2]     12.0 ->  5.2 (-6.9)
       u_ingress.port_iq[100]$_SDFF_PP0_/D                          16.7 -> 11.1 (-5.6)
       g_buffer[3].u_align_buffer.u_sram_odd.u_macro/wd_in[29]      15.3 ->  9.9 (-5.4)

Hold at FF, shift mode: 8,058 endpoints, change min -11.8 ps, 1st
percentile -2.1 ps, median 0.0 ps; 18 endpoints lost more than 5 ps, all
SRAM inputs and ``u_ingress.port_iq`` registers but the same Farrow SI pin.
The worst, ``u_ingress.port_iq[119]``, went from 20.4 to 8.6 ps.

Slew at SS, functional mode:

.. code-block:: none

   slew: 1436 pins over 200 ps in both
     ratio after/before: median 1.01, 90th percentile 1.09, 99th 1.32, max 1.42
     25 pins over 320 ps after:
       eco_port_buffer_1/A           537.7 -> 411.1
       _063385_/A                    257.6 -> 366.1
       _070382_/A1                   under 200 -> 349.0
       (8 more loads of net4391)     under 200 -> 338.4 to 348.8
       _093575_/B                    250.4 -> 346.7
       _064102_/Y                    247.3 -> 341.1
       g_buffer[2].u_align_buffer.read_age_ok[1]$_SDFF_PP0_/QN
                                     252.7 -> 340.1
       _068362_/A                    under 200 -> 334.9
       (8 more loads of net4428)     under 200 -> 329.9 to 334.7
       _093942_/C                    280.7 -> 326.8

The seven nets behind the 25 pins, with the half-perimeter of their pins
in run 27's final database: ``_001518_`` (the port buffer's input) 252 um,
net4391 142 um, net4428 125 um, ``_001516_`` 87 um,
``g_buffer[3].u_align_buffer.read_shift[0]`` 69 um, ``_036450_`` 63 um,
and the read_age_ok net. net4391's driver sits 120 um from its nine loads;
its wire capacitance grew only from 30.4 to 33.9 fF, so the slew came from
resistance, the new route taking lower layers. The port buffer's input
net had been timed with no wire at all in run 27's ECO.

4 Margins taken
===============

From section 3 (``flow.mk``, ``FLOW_ECO_*``):

- hold: 5 ps over the SDC's uncertainty everywhere, as before, and 15 ps
  at the SRAM macros' data inputs and at the registers behind the input
  ports (``ing_*``, ``div_sync``), the endpoints whose wires run long.
  15 ps covers the worst measured loss, 11.8 ps. One endpoint of another
  kind lost 7.7 ps, beyond the 5 ps margin; none like it sat at the margin
  in run 27, and it is listed as a weakness of the general margin.
- slew: repairs aim 25 % under the limit (240 ps at SS), above the 99th
  percentile growth of 32 % only for the nets that also exceed the longest
  wire, and every net longer than 100 um gets buffered (140 nets of run 27
  were longer). repair_design warns that wires under 151 um (SS) add
  delay; the slew limit, not delay, sets this figure.
- every net the ECO leaves without wires is timed on a placement estimate
  in the next step, and every net a repair changes is estimated again at
  once (run 27 timed them with no wire).

5 ECO of run 28
===============

Run 28 is the new ECO's repair steps on run 27's routed database
(``5_3_fillcell.odb``), without the route step, to see the repairs before
the release spends a route on them.

.. table:: Repair steps of run 28, worst slack (ps), touched nets on estimates

   ==========================  =================  =================  ============================
   Step                        Before             After              Cells
   ==========================  =================  =================  ============================
   ports                                                             3 output port buffers
   SS setup, slew, hold, func  setup +111.3,      setup +111.3,      171 buffers on 154 nets
                               hold -2.9          hold +13.6         (139 long wires), 12 sized
   FF hold, func               -17.0              +5.0               3 long-wire and 302 hold
                                                                     buffers (196 of them at 253
                                                                     SRAM and port endpoints;
                                                                     1 left under 15 ps)
   FF hold, shift              -29.8              +5.0               1 long-wire and 283 hold
                                                                     buffers (140 at 140 SRAM
                                                                     and port endpoints)
   SS hold and slew, shift     +13.5              +13.5              1 long-wire buffer
   ==========================  =================  =================  ============================

The setup step's hold figure before its repairs differs from run 27's
(+6.7 ps) because the SPEF is now read ahead of the SDC, so the port
budgets count from the clocks' extracted mean arrival, as sign-off reads
them.

Timed on a SPEF of the last step's database, its unrouted nets on
placement estimates, before any route. The session read the database as
``route_drift.tcl`` does (estimates, SPEF, mode, scan_en held at 0 in the
functional mode) and reported the worst slacks and the slew violators;
that short script is not in the repository.

.. table:: Run 28 after its repair steps, before a route (ps)

   =====  ======  ==============  ==============  =====================
   Mode   Corner  Setup           Hold            Pins over 320 ps slew
   =====  ======  ==============  ==============  =====================
   func   SS      +112.1          +13.5           0
   func   TT      +342.8          +8.5            0
   func   FF      +370.3          +5.0            0
   shift  SS      +3,686.9        +13.5           0
   shift  TT      +3,713.1        +8.5            0
   shift  FF      +3,725.6        +5.0            0
   =====  ======  ==============  ==============  =====================

Run 28 was not routed: the release run (``runs/release.rst``) routes the
same ECO on its own database, and its sign-off figures are the measure of
these margins.

6 Result in run 29
==================

The release run 29 (``runs/release.rst``) ran the same ECO on a database
equal to run 27's and routed it. After the route, at sign-off:

- slew: 0 pins over 320 ps at any corner, worst 268.7 ps at SS (run 27:
  25 pins over, worst 411 ps);
- hold at FF: one miss, -3.1 ps in shift mode from ``scan_in[0]`` into a
  Farrow flop's SI. ``scan_in`` is an input port but was not in the list
  of endpoints that keep 15 ps, and the route moved that path by more
  than 5 ps. The VT-swap step (``flow/eco_vt.tcl``) mended it without a
  wire change. The worst hold after it is +0.25 ps at FF, a scan SI path
  that the ECO had left at 5 ps or more: a loss of at least 4.75 ps,
  within the -7.7 ps that run 27's one non-port, non-SRAM outlier lost;
- hold at TT: +7.0 ps in shift mode and +10.3 ps in the functional mode
  (run 27: -7.7 ps in shift mode);
- setup at SS: +106.3 ps (run 27: +111.9 ps).

The margins held but for the port list; ``scan_in`` belongs in it, which
``flow/eco.tcl`` does not yet do, since a change there would run the ECO
and its 87-minute route again.

7 Second route: run 30, wires kept
==================================

From release 1.1 the ECO holds every untouched cell on its site and routes
only the nets that its repairs touched (``flow/eco.tcl``). Run 30, the
development build of release 1.1, was measured the same way as section 2:
its last repair step (``5_8_eco_shift.odb``) and the route step's result
(``5_9_eco_route.odb``), each with a SPEF that ``flow/extract.tcl`` wrote,
at FF, 2 threads. ``scripts/wire_compare.tcl`` counted the wires the route
kept.

.. code-block:: none

   wire_compare: 66384 of 66725 routed signal nets kept (99.49%), 341 laid again
   wire_compare: clock nets laid again: 139 of 1051

   func   hold: 7836 endpoints under 30 ps in both
            change (ps): min -8.5, 1st percentile -4.5, 5th -0.4, median 0.0
            66 endpoints lost more than 5 ps
   shift  hold: 7885 endpoints under 30 ps in both
            change (ps): min -14.8, 1st percentile -4.8, 5th -0.5, median 0.0
            74 endpoints lost more than 5 ps
   func   slew: 87 pins over 200 ps in both
            ratio after/before: median 1.00, 99th percentile 1.10, max 1.10
            0 pins over 320 ps after

Of the 74 endpoints that lost more than 5 ps in shift mode, 65 are SRAM
inputs (most on the odd macros of buffers 1 and 2, whose address and data
nets took hold buffers and were laid again), 6 are ``u_ingress.port_iq``
registers (-9.0 to -14.8 ps), two are Farrow SI pins (-10.8 and -8.2 ps)
and one is ``u_clock_root.sync_sample`` (-6.7 ps, behind ``div_sync``).
These are the classes that keep ``ECO_LONG_MARGIN`` (15 ps), and no loss
exceeded it; the worst, 14.8 ps, left 0.2 ps of it. The rest of the block
moved by less than 5 ps.

The router still laid 139 clock nets again where the new cells' wires
met them, although no repair touched a clock net. ``detailed_route`` has
no setting that keeps a net's wires, and FIXED wires have stalled it on
this machine, so this stays open. The two routes agree on the
classes; the margins are kept.
