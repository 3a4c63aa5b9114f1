..
   ===========================================================================
   run40.rst : fixes of run 39's two misses (runs 40 and 41)
   ===========================================================================

===================================
Nubrel-TAE: runs 40 and 41
===================================

Run 39 (``runs/run39.rst``), release 1.2's second build, missed the slew
limit on scan_mode's net and the clk_div2-to-clk_fs skew. Each fix was
judged on copies of run 39's build folder, rerun in place by ``make
signoff`` from the first stage that its change touches (12 threads). They
are development runs, not releases: release 1.2 needs one clean clone of
the head built with one ``make signoff``.

1 Run 40: long input port nets in the ECO
=========================================

Change (``flow/eco.tcl``): the ports step buffers each input port whose
net spans more than ``ECO_MAX_WIRE`` (100 um) straight to its loads,
clock ports aside, and the repair steps run repair_design with scan_mode
free of case analysis, setting the mode's value again after it. On run
39's routed database the ports step buffered scan_mode (167.6 um of span)
and scan_in 0, 1, 2 and 5 (105.4 to 167.4 um).

A first form with the port buffer alone was stopped after its setup step:
repair_design mended 59 slew misses and left the select pins at 329.2 ps
on the estimate, since case analysis holds the buffer's output constant.
With scan_mode free, the setup step found 60 misses and left none.

Run 40 ran the ECO (05:15 to 06:10, its route slowed by run 41 beside
it), the closing round (to 06:42), fill and GDS (06:46) and the sign-off
command, which ended
"SIGNOFF FAIL nubrel_tae (not signed off): 28 passed; failed: structure".

- electrical passed 13 of 13 items: worst slew at SS 256.5 ps (run 39:
  384.2 ps at the clock mux's select pins). An OpenSTA session on the
  final database at SS (``scripts/load_corner.tcl``) gave 40.5 ps at
  ``u_select/A2`` and no slew miss.
- structure failed two items: "5 nets with drivers that can fight:
  scan_in[0], scan_in[1], scan_in[2], scan_in[5], scan_mode" and "5
  undriven nets and pins: eco_input_buffer_2.A, eco_input_buffer_4.A,
  hold8565.A, hold8582.A, hold8587.A". The ports step had moved each port
  to a new net and left the buffer driving the port's old net, whose name
  is the port's; the netlist names a port's net after the port, so the
  written netlist had each buffer driving its own port and the buffers'
  inputs, with the hold buffers that the ECO put behind them, undriven.
  The database's connectivity was right, and the timing checks read it
  so. The head keeps the port on its own net and moves the loads to the
  buffer's new net; its ports step on run 39's database wrote a netlist
  in which each port drives its buffer's input alone and each buffer its
  new net (``eco_input_buffer_4 (.A(scan_mode), .Y(eco_input_buffer_4_net))``).
  No sign-off run has read that form.
- Every other check passed, the record among them: power 57.55 mW, cell
  area 8,970.1 um2 (63,865 cells), setup +100.9 ps at SS, hold +5.1 ps at
  FF, +13.3 ps at TT and +26.2 ps at SS in both modes, clock slew at TT
  42.5 ps, IR drop 0.93%.

Run 40 carries run 39's tree, so the clock report misses the same skew.
``runs/run40_layout.png`` is run 40's GDS (``flow/render_final.py``).
Run 41 reached no GDS, so it has no picture.

2 Run 41: the SRAM wrappers' gates at their macros' pins
========================================================

Change (``flow/clock_tree.tcl``): at the tree stage, a gate whose sinks
are all macro clock pins is put at its pin, on the macro's channel side;
the channel is blocked to cells, so the macro-band move takes it to the
nearest free place. Of the ten wrapper gates, five went to the mouth of
their channel under the macro pair (y = 32.9 um) and three stayed beside
their pair at the top, 11 to 14 um from the pin (the two capture gates
are not listed below).

Run 41 reran run 39's build from the tree stage through the first route
(05:10 to 06:14), and its first route was extracted and judged by the
project's clock report at SS beside run 39's first route, extracted the
same way:

.. table:: Clock report at SS on the first route (5_3_fillcell.odb), ps

   ========================  ==========  ==========  =====
   Figure                    run 39      run 41      Limit
   ========================  ==========  ==========  =====
   insertion, clk_fs         293.2       291.9       350
   insertion, clk_div2       330.3       291.9       420
   insertion, clk_div4       310.2       311.9       420
   skew within clk_fs        66.1        65.3        80
   skew within clk_div2      70.7        59.0        80
   skew within clk_div4      64.6        65.8        80
   clk_fs to clk_div2        56.4        39.5        80
   clk_fs to clk_div4        62.0        61.7        80
   clk_div2 to clk_fs        87.4        57.7        80
   clk_div4 to clk_fs        64.0        62.0        80
   clk_div4 to clk_div2      73.1        67.5        80
   ========================  ==========  ==========  =====

At the tree stage (placement estimates) the group read 59.9 ps in run 41
against 70.6 ps in run 39, so the estimate and the route now agree within
2.2 ps, where run 39's route came out 16.8 ps over its estimate. The tree
stage placed 1,078 hold buffers (run 39: 1,322), global routing had no
overflow and the first route no violation.

Distance from each alignment macro's clock pin to its gate, first route:

.. table:: Wrapper gates, run 39 and run 41 (um)

   ============  =========  =========
   Macro         run 39     run 41
   ============  =========  =========
   g_buffer[0]   14.8 even  13.8 even
                 24.6 odd   44.6 odd, channel mouth
   g_buffer[1]   23.1 even  45.2 even, channel mouth
                 11.9 odd   11.1 odd
   g_buffer[2]   14.0 even  14.0 even
                 25.1 odd   44.6 odd, channel mouth
   g_buffer[3]   67.1 even  43.6 even, channel mouth
                 73.4 odd   44.6 odd, channel mouth
   ============  =========  =========

A net from the channel's mouth runs straight up the channel to the pin at
its top, which the estimate sees as it is routed.

Run 41 was then continued from its first route with the ECO of run
40's first form (06:30). Its ECO route stopped once on DRT-1231 at a scan
flip-flop's SI pin in the Farrow engine, took up that net's wires, ran
again and ended at 07:42 (61,784 of 62,245 routed signal nets kept, 141
of 641 clock nets laid again). The clock report at SS on the ECO's routed
database, with the extraction that the closing round made of it:

.. table:: Clock report at SS after the ECO's route (5_9_eco_route.odb), ps

   ========================  ==========  ==========  =====
   Figure                    run 39      run 41      Limit
   ========================  ==========  ==========  =====
   insertion, clk_fs         294.8       292.5       350
   insertion, clk_div2       334.6       293.5       420
   insertion, clk_div4       311.9       311.0       420
   skew within clk_fs        66.0        67.0        80
   skew within clk_div2      72.8        60.1        80
   skew within clk_div4      65.2        66.5        80
   clk_fs to clk_div2        57.3        40.2        80
   clk_fs to clk_div4        62.4        62.5        80
   clk_div2 to clk_fs        89.8        60.1        80
   clk_div4 to clk_fs        65.0        63.2        80
   clk_div4 to clk_div2      75.7        68.6        80
   ========================  ==========  ==========  =====

Every figure passes, the clk_div2-to-clk_fs group by 19.9 ps. The closing
round's hold step read +4.65 ps at FF on that database before its repair
(run 39: +1.61 ps). The closing round was still running when these
records were written; no sign-off figure of run 41 is given, and its
netlist carries the first form of the input port buffers, which fails
sign-off's structure check (section 1).

3 Not run, not judged, open
===========================

- Neither run is a release. Release 1.2 needs a clean clone of the head,
  which carries both changes, built with one ``make signoff``.
- Run 41's fix was judged by the clock report on its first route and
  after the ECO's route; its closing round, final database and sign-off
  figures are not measured.
- The corrected connection of the input port buffers was checked on the
  netlist of the ports step alone; no sign-off run has read it.
