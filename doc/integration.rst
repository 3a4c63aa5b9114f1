..
   ===========================================================================
   integration.rst : constraints, floorplan and flow of the block
   ===========================================================================

=============================
Nubrel-TAE: integration notes
=============================

1 Constraints
=============

1.1 Clocks
----------

The block is constrained in two modes, each with its own SDC file. Times
are in ps and loads in fF, as the ASAP7 Liberty files give them. The table
lists the clocks with their setup and hold uncertainty.

.. table:: Clocks

   ========  =====  =========================================  ======  =====  ====
   Clock     Mode   Source                                     Period  Setup  Hold
   ========  =====  =========================================  ======  =====  ====
   clk_fs    func   port ``clk_fs``                            941     28     8
   clk_div2  func   ``u_clock_root.u_gate_div2.u_cell*/GCLK``  1882    56.5   8
   clk_div4  func   ``u_clock_root.u_gate_div4.u_cell*/GCLK``  3764    113    8
   scan_clk  shift  port ``scan_clk``                          10000   300    8
   ========  =====  =========================================  ======  =====  ====

The divided clocks are generated clocks with master clk_fs and source
``clk_fs``, with edges {1 2 5} and {1 2 9}. Each is high for one clk_fs high
phase and rises with clk_fs. They are declared on the output of each root
gate, which is an ICGx1 and no register, because the tree builder stops on a
generated clock at a divider register's own output. The clock-tree stage may
clone the gates at the taps of the clk_fs tree. A clone must keep the gate's
instance name as a prefix (``u_clock_root.u_gate_div2.u_cell_tap3``), so
that the pattern above also declares the clock on it when the SDC is read
again after the tree.

Every path between clk_fs, clk_div2 and clk_div4 is timed as a single-period
transfer. There is no multicycle path, false path or clock group between
them. Setup uncertainty is 3% of each period, and the capturing clock's
value applies to a path between two clocks. The clocks are propagated once
``::clock_tree_built`` is set.

1.2 Mode and derates
--------------------

Case analysis sets the mode, as the table shows.

.. table:: Case analysis

   ======  =============  ===========
   Mode    ``scan_mode``  ``scan_en``
   ======  =============  ===========
   func    0              0
   shift   1              1
   ======  =============  ===========

Cell and net delays are derated by 0.95 early and 1.05 late in both modes.
The SRAM macros have a typical view only, so their cell delays are derated by
0.90 and 1.10 instead (``set_timing_derate -cell_delay`` on the library cells
``fakeram7_256x34`` and ``fakeram_256x64``).

1.3 Ports
---------

Every input is driven by BUFx2_ASAP7_75t_R and every output carries 5 fF.
Port budgets count from the mean arrival of the named clock at the block's
registers. Both SDC files source ``/opt/signoff/sdc.tcl`` after the clocks,
case analysis and loads, and take the clock through ``at_mean_arrival``,
which gives the plain clock before the tree and adds a reference pin near
the mean after it. The table gives the budgets.

.. table:: Port budgets

   ==================================  =====  ========  ======  ======
   Ports                               Mode   Clock     Max     Min
   ==================================  =====  ========  ======  ======
   ``ing_*`` inputs                    func   clk_div4  1700    0
   ``egr_*`` outputs                   func   clk_div4  1510    0
   ``div_sync`` input                  func   clk_fs    420     0
   ``scan_in`` inputs                  func   clk_fs    100     0
   ``scan_out`` outputs                func   clk_fs    100     0
   ``scan_in``, ``scan_en``,           shift  scan_clk  2000    0
   ``scan_mode`` inputs
   ``scan_out`` outputs                shift  scan_clk  2000    0
   ``ing_*``, ``div_sync`` inputs      shift  scan_clk  2000    0
   ``egr_*`` outputs                   shift  scan_clk  2000    0
   ==================================  =====  ========  ======  ======

The chain ends are static in functional mode and the functional ports are
idle in shift mode. Each still gets a budget, so that no port is left
unbounded in either mode. The specification's limits give only the
functional budgets of ``ing_*``, ``egr_*`` and ``div_sync``, so the sign-off
configuration must add the others from this table, and the driver and load
of every port.

1.4 Exceptions
--------------

``rst_n`` is asynchronous and enters a two-register synchroniser on clk_div4
(``u_reset_sync.u_rst_sync``). Its path to the first stage is bounded by
``set_max_delay 3764 -ignore_clock_latency``, one clk_div4 period, and has
no hold check (``set_false_path -hold``). The same pair stands in both modes.
These are the only timing exceptions. Each exception, case analysis and
generated clock has a comment right above it in the SDC.

1.5 Use in the flow
-------------------

The flow reads ``constraints/func.sdc`` and then ``flow/flow_timing.tcl``,
which makes two changes for the flow alone.

* OpenSTA passes no rising edge through an ICG cell whose ENA is tied high,
  because it then takes the cell's conditional fall-only arc. The registers
  behind ``u_gate_fs`` would be untimed. The ENA pin of every gate with a
  tied-high enable is therefore set to an unknown value (``set_logic_dc``).
* ``scan_en`` is left free, so that the scan chains are timed and
  hold-repaired with the functional paths. Sign-off holds it in each mode.

The flow writes its own SDC after the floorplan, so later stages inherit both
changes. A stage that reads ``constraints/func.sdc`` again, as the clock-tree
stage does once the tree is built, must source ``flow/flow_timing.tcl``
after it.

2 Floorplan
===========

2.1 Outline
-----------

The outline is 4:1, width to height, with a core margin m = 1.08 um (four
rows) on every side. Standard cells and macros fill 54% of the core at the
start, by the synthesised area A (cells and macros, ``Chip area`` in the
synthesis report, with the macros at their Liberty area). The die height H
follows from

   (4H - 2m)(H - 2m) = A / 0.54

and the core is then rounded to whole rows of 0.27 um and whole sites of
0.054 um. The table gives the outline for the synthesis of the frozen RTL
at LAGS = 3.

.. table:: Outline

   ================================  ===================
   Figure                            Value
   ================================  ===================
   synthesised area A                12,819 um2
   core, A / 0.54                    23,739 um2
   die                               313.20 x 78.30 um
   die area                          24,523.56 um2
   core                              311.04 x 76.14 um
   core rows                         282
   starting utilization              54.1%
   ================================  ===================

The outline was first derived from a synthesised area of 12,798 um2. The
frozen RTL adds 21 um2 (the tracker's update registers), which moves the
starting utilization by 0.1 point, so the outline stands. The floorplan
check allows 54 +/- 3% at the start and at most 70% with the
placed cells, taps and macros.

2.2 Macro rows
--------------

The ten macros stand in one band flush with the north core edge, 42 um tall,
which leaves about 33 um of rows below them. Each panel's two alignment macros
face each other across a channel: the even macro on the west is mirrored
(MY), so its pins, which are all on the left edge on M4, face east, and the
odd macro on the east is unrotated (R0). Two pairs stand back to back with a
2 um gap, so a group of four is 57.72 um wide. The groups are centred at 0.24
and 0.76 of the core width, within the planned bands of 0.14 to 0.34 and
0.66 to 0.86. The capture pair, built the same way from the reference (MY)
and test (R0) macros, is flush with the east core edge. Where the east group
would leave a gap narrower than 14 um plus two halos before the capture pair,
it backs onto the capture pair instead, which is the case at this outline.
The table gives the columns.

.. table:: Macro columns

   =====================================================  ===========  =================  ======
   Instance                                               Master       x (um)             Orient
   =====================================================  ===========  =================  ======
   ``g_buffer[0].u_align_buffer.u_sram_even.u_macro``     256x34       46.87 to 55.80     MY
   ``g_buffer[0].u_align_buffer.u_sram_odd.u_macro``      256x34       65.80 to 74.73     R0
   ``g_buffer[1].u_align_buffer.u_sram_even.u_macro``     256x34       76.73 to 85.66     MY
   ``g_buffer[1].u_align_buffer.u_sram_odd.u_macro``      256x34       95.66 to 104.59    R0
   ``g_buffer[2].u_align_buffer.u_sram_even.u_macro``     256x34       208.96 to 217.89   MY
   ``g_buffer[2].u_align_buffer.u_sram_odd.u_macro``      256x34       227.89 to 236.82   R0
   ``g_buffer[3].u_align_buffer.u_sram_even.u_macro``     256x34       238.82 to 247.75   MY
   ``g_buffer[3].u_align_buffer.u_sram_odd.u_macro``      256x34       257.75 to 266.68   R0
   ``u_capture.u_sram_ref.u_macro``                       256x64       268.68 to 285.40   MY
   ``u_capture.u_sram_test.u_macro``                      256x64       295.40 to 312.12   R0
   =====================================================  ===========  =================  ======

The Farrow engine takes the full height between the groups (x = 0.35 to 0.65
of the width, 109.9 to 203.3 um). The farthest alignment macro pins lie
about 55 um from the engine's edge, within the 100 um that the clk_div2 to
clk_fs read path allows.

2.3 Channels and keep-outs
--------------------------

Each facing pair has a 10 um channel that carries the macro pins' routes
south. The table lists the keep-outs.

.. table:: Keep-outs

   ==========================  ======  ===================================================
   Keep-out                    Kind    Extent
   ==========================  ======  ===================================================
   macro halo                  hard    1.08 um around each macro, up to the core edge
   channel                     hard    between the facing macros, from 1.08 um below them
                                       to the core edge
   channel mouth               soft    4 um below the channel halo, across the pair
   row cut                     rows    no row within 1.08 um of a macro, none narrower
                                       than 14 um
   ==========================  ======  ===================================================

The channels are kept free of cells so that the pin routes meet no
obstruction. The soft mouths keep the placer from packing the channel exits,
and leave room for the hold buffers that the macro inputs need (about five
an input). Rows narrower than 14 um would hold cells out of a tap cell's
reach, so the tap cell step removes them. Tap cells stand 25 um apart.

2.4 Pin edges
-------------

Pins are placed by group on the edges that face the neighbours, on M5 on the
north and south edges and on M4 on the west edge, each on its layer's track
grid. The table gives the edges.

.. table:: Pin edges

   ======================================  =====  ==============================================
   Ports                                   Edge   Place
   ======================================  =====  ==============================================
   ``div_sync``, ``clk_fs``, ``rst_n``     north  within 3 um of the centre, in that order
   ``ing_iq``, ``ing_valid``,              north  lane p over panel p's macro pair, bits in
   ``ing_ctrl`` of lane p                         order, then valid and ctrl
   ``ing_time``                            north  x = 0.38 to 0.46 of the width
   ``egr_iq``, ``egr_valid``               south  lanes 0 to 3 in order over x = 0.30 to 0.70
   ``egr_status``, ``egr_status_valid``    south  x = 0.10 to 0.22, below the configuration logic
   ``scan_*``                              west   from 8 um below the top to 8 um above the
                                                  bottom
   ======================================  =====  ==============================================

2.5 Power grid
--------------

Signals route on M2 to M7. M8 and M9 carry only the supplies, and the M9
straps are the block's supply pins, where the top's grid lands. The table
gives the straps.

.. table:: Power grid

   =====  =========  ===========  ========  ============================================
   Layer  Width      Pitch        Offset    Connection
   =====  =========  ===========  ========  ============================================
   M1     0.018      0.54         0         follow-pin rails
   M2     0.018      0.54         0         follow-pin rails
   M5     0.12       5.4          0.30      to M2, and to the macros' M4 supply bars
   M6     0.288      5.4          0.513     to M5
   M7     0.544      10.8         2.0       to M6, cut pitch 0.078
   M8     1.6        10.8         2.0       to M7
   M9     1.6        21.6         4.0       to M8, cut pitch 0.114, block pins
   =====  =========  ===========  ========  ============================================

The generated V6 and V8 arrays stand closer than the DRC deck allows, so
their cut pitch is set by hand.

2.6 Scan chains
---------------

Every flip-flop is swapped for its scan twin after the floorplan (DFFHQNx1
to x3 to SDFHx1 to x3 of the same threshold flavour). Both have an inverting
output only, so each chain inverts at every stage. The scan enable of each
flip-flop joins ``scan_en``. After global placement the flip-flops are
stitched into eight chains. Each clock gets at least one chain, and each
further chain goes to the clock whose chains are longest, so the chains of
one clock differ by at most one flip-flop. A clock's flip-flops are cut into
vertical slices of equal count and each slice is walked as a serpentine. No
chain ends on a stage of the reset synchroniser. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, with the clk_fs chains first, then
clk_div2 and clk_div4. The order of every chain is written to
``scan_chains.txt`` in the flow's reports.

2.7 Clock trees
---------------

The three clocks share one distribution. The clock-tree stage
(``flow/clock_tree.tcl``) moves the root mux to the clk_fs pin at the north
edge centre and builds an H-tree of BUFx12f buffers from it: a trunk down to
the centre of the H, a quarter of the core height up, then three levels of
equal spans to eight taps at 1/16, 3/16 and so on to 15/16 of the core
width. At each tap the three root gates are cloned (ICGx4, named
``u_clock_root.u_gate_fs.u_cell_tap3`` and so on) wherever that tap's column
has sinks of the gate's clock, and every sink moves to the gate of its
nearest tap. The clones share the divider's enable nets, and each clone of
the always-enabled clk_fs gate gets its own tie cell. The divider's own
registers hang on the trunk. The bank clock gates are resized to ICGx4
because each drives the root of a local tree.

The tree builder then builds the local trees from the tap-gate nets and the
bank-gate nets, given as its list of clock nets, so the H-tree is not
buffered again. The SRAMs stay on their tap's tree, since an SRAM clocked
early only eases the 55 ps of hold at its inputs. The stage then measures
the mean arrival of every tap gate's sinks at SS and pads each earlier gate
with a chain of BUFx2 cells at its clock pin, up to the latest gate's mean.

Repair follows in sessions with one corner loaded: setup at SS, then hold
at FF. With both corners in one session, OpenSTA gives a divided clock the
slow corner's latency up to its tap gate at the fast corner too, and hold
repair then chases misses that do not exist. For the same reason the flow's
repair after global routing is off.

2.8 Flow stages
---------------

The flow is OpenROAD-flow-scripts with the settings in ``flow/config.mk``
and the hooks in ``flow/``. Make targets run each stage, and a stage runs
again only when the content of its inputs changes. Every stage saves its
database. The table lists the targets.

.. table:: Flow targets

   ====================  =========================================================
   Target                Result
   ====================  =========================================================
   ``synth``             synthesised netlist, at LAGS given on the command line
   ``floorplan``         outline, pins, scan flip-flops, macros, taps, power grid
   ``global-place``      timing-driven global placement with stitched chains
   ``place``             resized and legal placement
   ``cts``               H-tree, tap gates, local trees, setup and hold repair
   ``global-route``      global routing on M2 to M7, antenna repair
   ``route``             detailed routing, antenna repair, filler cells
   ``final``             metal fill, extraction, final netlist, GDS
   ``place-report``      setup per clock pair at the slow corner, area, pictures
   ``check-floorplan``   the placed block held to the rules of this section
   ====================  =========================================================

The flow runs on eight threads, so that runs repeat exactly. Synthesis maps
at the slow corner without the stock adder map. Each unit under the top is
mapped by ABC on its own and the netlist is flattened afterwards, because
ABC relaxes every path of a module to the longest one in it. Mapped as one
module, the Farrow engine's final adders were relaxed to the depth of the
clk_div4 logic. Synthesis maps with LVT and RVT cells only, and SLVT is left
to timing repair, which spends it where slack is short, to keep SLVT under
28% of the cells. DFFHQx4 is kept out of synthesis because it has no scan
twin. Placement and repair see the slow and the fast corner, with the
macros' typical view in both.

``tests/cases/floorplan_bad.mk`` holds flow settings that the floorplan check
must reject (a 3:1 die and signals up to M9). It is run by pointing
``CHECK_CONFIG`` at it in place of ``flow/config.mk``.
