..
   ===========================================================================
   run35.rst : development build of the clock nets held FIXED (run 35)
   ===========================================================================

=========================================
Nubrel-TAE: run 35
=========================================

1 Build
=======

Run 35 is a development build of one change after release 1.1: the ECO's
route step and the closing round's route step hold every routed clock
net FIXED while the detailed router runs, and set them back to ROUTED
after it. It is no release, and the change was not adopted: sign-off
found a short at a held clock wire that the router had not reported
(section 4). The repository keeps release 1.1's route steps; the
procedures as run are in section 6.

- It started from release 1.1's build (run 34, ``runs/release_run34.rst``)
  at the ECO's last repair step: ``5_8_eco_shift.odb`` and the ECO's
  change list, byte for byte the release's.
- The ECO's route step ran on 6 threads (the flow pins 12), beside the
  release's own sign-off, because two detailed routes of this block do
  not fit in memory together (about 20 GB each). A first try on 3
  threads, during the release's closing route, was stopped with 4 GB of
  the machine's memory left.
- ``make final`` then ran the closing round, fill, extraction and GDS on
  12 threads, with the ECO stages' stamps set by hand to the new
  fingerprints, so that it did not run the ECO again.
- Sign-off (``signoff run -j 8``) and ``scripts/physical_checks.sh``
  ran on its final database by hand, in the clone of 4585c6a that held
  the change.

2 Why the clock nets were laid again
====================================

In runs 30 and 32 to 34 no repair touched a clock net, yet each route
step laid 115 to 148 of them again. The detailed router's search and
repair takes up any wire of type ROUTED that stands in the way of a net
it is routing, and lays it again; wires of type FIXED it treats as
obstacles. OpenROAD's ``detailed_route`` has no option to keep a net,
and the flow's Tcl cannot set a wire's type, so ``set_wire_type``
decodes a net's wire and encodes it again with the other type. It
replays paths, junctions, points with and without extensions, vias,
rectangles, pins and the non-default rule of the trunk nets; the
decoder's binding cannot return a rectangle's offsets, which are read
from the wire's data instead. After each replay the wire must read back
with the same opcodes, points, layers and vias, or the step stops.

Before the change was run on the block, it was tried on the flow's
example design (gcd, ASAP7, 6 clock nets): every signal wire taken up and
the design routed again, with the clock nets ROUTED 3 of 6 were laid
again, with them FIXED none, and the DEF of the replayed database was
the original but for ``ROUTED`` written as ``FIXED``. That trial is not
part of the repository.

3 Routes
========

.. table:: Route steps of run 34 and run 35

   ==========================  ====================  ====================
   Figure                      Run 34 (release 1.1)  Run 35
   ==========================  ====================  ====================
   ECO route: nets to route    2,145                 2,145
   clock nets held FIXED       none                  1,049
   threads                     12                    6
   violations by iteration     8,496, 915, 676, 13,  8,162, 645, 371, 21,
                               1, 0 (6 iterations)   2, 2, then 1 from the
                                                     7th to the 22nd, 0 at
                                                     the 23rd
   time                        31 min                55 min
   routed nets kept            66,407 of 66,910      66,647 of 66,910
   laid again                  503, 142 clock nets   263, 0 clock nets
   closing route: to route     238                   238
   clock nets held FIXED       none                  1,057
   violations by iteration     3,673, 509, 312, 0    3,629, 382, 99, 6, 6,
                                                     then 1 from the 5th to
                                                     the 22nd, 0 at the 23rd
   time                        27 min                27 min
   routed nets kept            68,529 of 68,864      68,710 of 68,864
   laid again                  335, 116 clock nets   154, 0 clock nets
   ==========================  ====================  ====================

No clock net was laid again in either route. In both routes one short
on M2, at (211.3, 24.5) um, between a held clock wire of the correlator's
stream gate tree (``clknet_4_3_0_`` and ``clknet_4_6_0_`` of
``u_correlator.u_stream_gate.u_cell_tap5_net``) and ``net8553``, the
output net of the ECO hold buffer ``hold8560`` placed under them, stayed
through 16 to 18 search-and-repair iterations, and the router's count
then fell to 0 at the 23rd. The clock nets counted 1,049 in the ECO's
route and 1,057 in the closing round's.

4 Sign-off
==========

``signoff run signoff/nubrel_tae.toml -j 8`` on run 35's final database
(17 minutes) ended:

.. code-block:: none

   FAIL  lvs          6 of 7 items passed, 184 s
           fail shorts: 1 shorts: clknet_4_6_0_u_correlator.u_stream_gate.u_cell_tap5_net to net8553
   FAIL  routing      4 of 6 items passed, 840 s
           fail rules/Short/M2: 1 in build/signoff/nubrel_tae/routing/violations.txt: clknet_4_6_0_u_correlator.u_stream_gate.u_cell_tap5_net and net8553 at 211.365 24.345 um
           fail shorts: 1 shorts: clknet_4_6_0_u_correlator.u_stream_gate.u_cell_tap5_net to net8553 on M2 at 211.365 24.345 um
   SIGNOFF FAIL nubrel_tae (not signed off): 27 passed; failed: routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

The short is the one the router held for 16 to 18 iterations, at
``hold8560``. runs/run35_short.png draws run 35's final GDS from 210.765
to 211.965 um in x and 23.895 to 24.795 um in y (M1 grey, M2 blue, M3
green, M4 orange, M5 red), with the short at the picture's centre;
runs/run34_short_window.png draws the same window of run 34, which has no
M2 wire at that spot. Both are made by
``flow/render_final.py GDS PICTURE 210.765 23.895 211.965 24.795``. The router's count of 0 at its 23rd iteration did not
include it, while sign-off's routing and LVS checks trace every shape.
The router's check has a rule that passes over some shorts against fixed
shapes (``checkMetalSpacing_short_skipFixed`` among the symbols of the
installed binary); that this rule is what passed over this short was not
traced. The route step had nothing to act on, since the router's final
report was empty.

Every other check passed. Setup +104.4 ps at SS, hold +4.8 ps at FF,
+15.2 ps at TT and +25.1 ps at SS in both modes, 0 pins over the slew
limit (worst 294.9 ps at SS), clock slew 27.2 ps at TT, 65.13 mW,
IR drop 1.011%, 69,068 cells, 9,528.5 um2, 396,307 um of wire, and the
record's 19 items within their bands. ``scripts/physical_checks.sh``
passed 7 of 7: insertion 306.2, 312.6 and 319.2 ps, skew within 66.1,
71.2 and 74.0 ps and between 44.5 to 71.2 ps at SS, every cross-ratio
group positive (clk_fs to clk_div4 hold +5.3 ps at FF), SLVT 2.0%.

5 Result and the next form
==========================

This is the third well-founded attempt at a route that keeps the clock
wires (after run 27's route of every net and the incremental route of
runs 30 and 32 to 34), and it missed: holding the clock nets FIXED kept
every clock wire, but it let a new cell's net end in a short against a
held wire that the router neither cleared nor reported. The timing
figures moved by less than 0.3 ps against run 34. A later form would have
to keep held wires off the new cells before the route (let go the clock
nets whose wires cross a new or moved cell, and hold the rest), and
check the routed database for shorts against held wires itself rather
than rest on the router's count. Neither was built.

6 The procedures as run
=======================

The route step set each routed clock net's wire to FIXED with the
procedures below before ``detailed_route``, and to ROUTED after it,
between the step's scan-enable take-up and its route. The replay was
checked on the example design before the run: after a replay of every
signal net to FIXED and back its DEF was unchanged.

.. code-block:: tcl

   proc wire_ops {wire} {
       set decoder [odb::dbWireDecoder]
       $decoder begin $wire
       set ops {}
       while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
           switch -- $op \
               $odb::dbWireDecoder_PATH {
                   lappend ops [list PATH [$decoder getLayer]]
               } $odb::dbWireDecoder_JUNCTION {
                   lappend ops [list JUNCTION [$decoder getJunctionValue]]
               } $odb::dbWireDecoder_SHORT {
                   lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer]]
               } $odb::dbWireDecoder_VWIRE {
                   lappend ops [list VWIRE [$decoder getJunctionValue] [$decoder getLayer]]
               } $odb::dbWireDecoder_POINT {
                   lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
               } $odb::dbWireDecoder_POINT_EXT {
                   lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
               } $odb::dbWireDecoder_VIA {
                   lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]]
               } $odb::dbWireDecoder_TECH_VIA {
                   lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]]
               } $odb::dbWireDecoder_RECT {
                   set at [$decoder getJunctionId]
                   lappend ops [list RECT {*}[lmap i {0 1 2 3} {$wire getData [expr {$at + $i}]}]]
               } $odb::dbWireDecoder_ITERM {
                   lappend ops [list ITERM [$decoder getITerm]]
               } $odb::dbWireDecoder_BTERM {
                   lappend ops [list BTERM [$decoder getBTerm]]
               } $odb::dbWireDecoder_RULE {
                   lappend ops [list RULE [$decoder getRule]]
               } default {
                   error "eco: wire of [[$wire getNet] getName]: opcode $op not handled"
               }
       }
       return $ops
   }

   proc set_wire_type {net type} {
       set wire [$net getWire]
       set ops [wire_ops $wire]
       set encoder [odb::dbWireEncoder]
       $encoder begin $wire
       set ids [dict create]
       for {set i 0} {$i < [llength $ops]} {incr i} {
           set args [lassign [lindex $ops $i] kind]
           set rule {}
           if {[lindex $ops [expr {$i + 1}] 0] eq "RULE"} {
               set rule [list [lindex $ops [incr i] 1]]
           }
           switch -- $kind {
               PATH     { $encoder newPath [lindex $args 0] $type {*}$rule }
               JUNCTION { $encoder newPath [dict get $ids [lindex $args 0]] $type {*}$rule }
               SHORT    { $encoder newPathShort [dict get $ids [lindex $args 0]] [lindex $args 1] $type {*}$rule }
               VWIRE    { $encoder newPathVirtualWire [dict get $ids [lindex $args 0]] [lindex $args 1] $type {*}$rule }
               POINT    { dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
               VIA      { dict set ids [lindex $args 0] [$encoder addVia [lindex $args 1]] }
               TECH_VIA { dict set ids [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
               RECT     { $encoder addRect {*}$args }
               ITERM    { $encoder addITerm [lindex $args 0] }
               BTERM    { $encoder addBTerm [lindex $args 0] }
               RULE     { error "eco: wire of [$net getName]: a rule with no path before it" }
           }
       }
       $encoder end
       if {[wire_ops [$net getWire]] ne $ops} {
           error "eco: wire of [$net getName] reads back changed after its type was set to $type"
       }
   }

The read-back check at the end was seen to fail once: with one point
left out of a replay of a clock net of run 34's first route, it stopped;
with the check taken out, the same replay was accepted.
