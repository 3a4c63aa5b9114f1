..
   ===========================================================================
   integration.rst : pins, clocks, constraints and views for the top
   ===========================================================================

=============================
Nubrel-TAE: integration notes
=============================

1 Block
=======

Nubrel-TAE is one flat hard block in ASAP7 with ten SRAM macros. Its die is
313.20 x 78.30 um (4:1) and its core runs from 1.08 to 312.12 um in x and
from 1.08 to 77.22 um in y. Signals use M2 to M7 inside the block, and M8
and M9 carry the supplies only. The block is placed between the fronthaul
deframer to the north and the digital front end to the south.

Release 1.2.1 (commit b430613, run 44) is signed off: its clean-checkout
``make signoff`` ended with SIGNOFF PASS and passed every step of the
project's own checks, the hand-off views among them
(runs/release_run44.rst). It is release 1.2 with one fix in the tracker's
logic. Releases 1.2 (run 42, runs/release_run42.rst), 1.1 (run 34,
runs/release_run34.rst) and 1.0 (run 29) were signed off before it; 1.2.1
keeps their pins, ports, outline and grid. Most tables below were written
from release 1.1's database (run 34); every figure in this document names
the run that it comes from, and runs/release_run44.rst gives release
1.2.1's.

2 Pins
======

2.1 Signal pins
---------------

Every signal pin is a 0.024 x 0.192 um rectangle at the die edge, on M5 on
the north and south edges and on M4 on the west edge, centred on its
layer's track grid. The east edge has no pins. The table gives the centre
of each pin group, in um from the die origin, as placed in the current
placement database (``3_place.odb``). The pin plan is fixed in
``flow/pins.tcl`` and ``flow/geometry.tcl`` and does not move with the
cells.

.. table:: Signal pins

   ======================  =====  =====  ===  =======================  ========
   Ports                   Side   Layer  Dir  Position (um)            Clock
   ======================  =====  =====  ===  =======================  ========
   ``div_sync``            north  M5     in   x = 154.620              clk_fs
   ``clk_fs``              north  M5     in   x = 156.588              clock
   ``rst_n``               north  M5     in   x = 158.604              none
   ``ing_iq[31:0]``        north  M5     in   x = 47.292 to 72.684     clk_div4
   ``ing_valid[0]``,       north  M5     in   x = 73.500, 74.316       clk_div4
   ``ing_ctrl[0]``
   ``ing_iq[63:32]``       north  M5     in   x = 77.148 to 102.540    clk_div4
   ``ing_valid[1]``,       north  M5     in   x = 103.356, 104.172     clk_div4
   ``ing_ctrl[1]``
   ``ing_time[31:0]``      north  M5     in   x = 119.388 to 143.676    clk_div4
   ``ing_iq[95:64]``       north  M5     in   x = 209.388 to 234.780    clk_div4
   ``ing_valid[2]``,       north  M5     in   x = 235.596, 236.412     clk_div4
   ``ing_ctrl[2]``
   ``ing_iq[127:96]``      north  M5     in   x = 239.244 to 264.636    clk_div4
   ``ing_valid[3]``,       north  M5     in   x = 265.452, 266.268     clk_div4
   ``ing_ctrl[3]``
   ``egr_status[31:0]``    south  M5     out  x = 31.884 to 67.212     clk_div4
   ``egr_status_valid``    south  M5     out  x = 68.316               clk_div4
   ``egr_iq[31:0]``        south  M5     out  x = 94.428 to 123.852    clk_div4
   ``egr_valid[0]``        south  M5     out  x = 124.812              clk_div4
   ``egr_iq[63:32]``       south  M5     out  x = 125.772 to 155.196    clk_div4
   ``egr_valid[1]``        south  M5     out  x = 156.108              clk_div4
   ``egr_iq[95:64]``       south  M5     out  x = 157.068 to 186.492    clk_div4
   ``egr_valid[2]``        south  M5     out  x = 187.452              clk_div4
   ``egr_iq[127:96]``      south  M5     out  x = 188.412 to 217.836    clk_div4
   ``egr_valid[3]``        south  M5     out  x = 218.748              clk_div4
   ``scan_clk``            west   M4     in   y = 68.652               clock
   ``scan_mode``           west   M4     in   y = 65.388               scan_clk
   ``scan_en``             west   M4     in   y = 62.124               scan_clk
   ``scan_in[7:0]``        west   M4     in   y = 12.924 to 58.812     scan_clk
   ``scan_out[7:0]``       west   M4     out  y = 9.660 to 55.548      scan_clk
   ======================  =====  =====  ===  =======================  ========

North pins are centred at y = 78.204 um, south pins at y = 0.096 um and west
pins at x = 0.096 um. Bits of a bus run in index order from west to east.
The scan pins run from north to south in the order ``scan_clk``,
``scan_mode``, ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for each
chain k, and section 6 gives their positions. In the functional mode the
scan ports are bounded against clk_fs (section 4.3).

2.2 Power pins
--------------

The supply pins are the block's M9 straps, 1.6 um wide, which run the full
core height (y = 1.071 to 77.229 um). Each net has a pitch of 21.6 um, and
the two nets alternate every 10.8 um. The table gives the first and last
strap of each net by its west edge.

.. table:: Power pins

   ======  =====  =======  ==================  =================
   Net     Layer  Straps   First strap (x um)  Last strap (x um)
   ======  =====  =======  ==================  =================
   VDD     M9     14       15.080              295.880
   VSS     M9     15       4.280               306.680
   ======  =====  =======  ==================  =================

The top's grid must land on these straps.

3 Clocks
========

3.1 Entry point and transition
------------------------------

clk_fs enters at the ``clk_fs`` pin in the middle of the north edge. The
scan clock mux (AO22x2_ASAP7_75t_SL) stands directly below the pin, so the
pin drives one mux input and the wire to it. ``scan_clk`` enters on the west
edge and reaches the other input of the same mux. Both modes constrain every
input, the two clocks included, with BUFx2_ASAP7_75t_R as the driving cell.
Into the mux at the ``clk_fs`` pin this gives a transition of about 14 ps at
SS, which is the transition the block is timed with. The top must deliver
clk_fs at the pin with a transition of at most 14 ps at SS, because a slower
edge adds insertion delay and mux delay that the block was not timed with.

3.2 Insertion delay
-------------------

The three clocks share one distribution from the mux (specification
section 2.4). The insertion delay is the mean arrival from the ``clk_fs`` pin
to the block's register clock pins at SS. The top must balance its own
clk_fs tree so that this arrival at the block lines up with the arrival at
the neighbours' registers, since the port budgets of section 4.3 count from
it. On release run 29, routed and extracted at SS, the mean arrivals are
278.2 ps (clk_fs), 289.6 ps (clk_div2) and 303.3 ps (clk_div4).
The table gives the
worst sink of each clock, measured so far, each with its run, stage and
parasitics.

.. table:: Insertion delay and skew at SS

   ====================  ========  ========  ========  ===================  =============
   Source                clk_fs    clk_div2  clk_div4  Skew within          Skew between
   ====================  ========  ========  ========  ===================  =============
   limit                 350       420       420       80                   80
   run 13, routed,       467       472       455       93 (clk_fs),         86 to 96
   extracted                                           120 (clk_div4)
   run 18, tree stage,   330.1     300.9     328.4     80.9, 80.6, 73.3     47.5 to 87.8
   placement parasitics
   run 23, tree stage,   318.4     324.9     321.8     75.4, 64.5, 64.1     33.3 to 74.5
   placement parasitics
   run 24, routed,       307.4     333.9     327.4     74.4, 71.8, 75.1     56.0 to 87.5
   extracted
   run 26, tree stage,   317.9     322.4     336.0     73.3, 64.9, 64.2     42.1 to 76.9
   placement parasitics
   run 27, routed,       295.5     313.2     318.4     61.1, 66.7, 65.0     42.6 to 64.9
   extracted
   run 29, routed,       295.1     311.3     317.2     60.5, 64.3, 64.7     44.6 to 65.4
   extracted (release)
   run 30, first route,  304.8     302.7     318.3     77.2, 69.6, 75.1     41.6 to 69.3
   extracted
   run 32, routed,       305.8     315.1     319.1     82.0, 76.7, 74.7     45.4 to 73.8
   extracted (1.1, 1st)
   run 33, routed,       306.0     312.4     319.2     65.9, 70.9, 74.0     44.0 to 71.5
   extracted
   run 34, routed,       306.3     312.8     319.2     66.2, 71.4, 74.0     44.1 to 71.6
   extracted (1.1)
   ====================  ========  ========  ========  ===================  =============

All figures are in ps. Runs 13, 24, 27 and 29 come from
``scripts/physical_checks.sh`` on their final database and SPEF, and runs
18, 23 and 26 from ``scripts/clock_report.tcl`` on their tree databases.
Run 13 used the earlier tree (BUFx12f trunk, ICGx4 tap gates, BUFx2 pad
chains). Runs 18 to 24 drive bank gates of up to 48 sinks without a tree,
and runs 23 and 24 pad clk_div2 to the latest clock. Runs 26, 27 and 29 give
every bank gate of more than 16 sinks a tree and pad clk_div2 to the
clk_fs target (specification section 2.4). Run 29 has run 27's tree; only
the stages after routing differ. Runs 30 and 32 add double spacing on the
trunk, and run 32 moves tree buffers off the macro band by their nearest
side. Runs 27 and 29 meet every insertion and skew item, routed and
extracted. Run 32 misses skew within clk_fs by 2.0 ps: a pair of
``u_farrow_engine.g_history[3]`` registers hangs on two clones of the
history bank gate, at taps 4 and 2, and the capture branch has one tree
level more, a BUFx8 leaf of 42 to 50 ps at the end of a 59 um net. The
launch is 209.4 ps early and the capture 305.1 ps late, 82.0 ps after the
common-path credit. Run 30's first route had the same pair at 77.2 ps.
Run 33 pads each early tap gate along a ladder of slower gate masters and
delay cells, which leaves every tap gate within 7.5 ps of its clock's
target (run 32: 9 to 23 ps early at 8 of 33 gates), and the same pair
comes to 65.9 ps (specification section 2.4); release 1.1 (run 34) has it
at 66.2 ps.

3.3 clk_div4 phase contract
---------------------------

clk_div2 and clk_div4 are made in the block by gating clk_fs. Their rising
edges coincide with clk_fs rising edges, and each is high for one clk_fs
high phase. The block takes its divider phase from ``div_sync``
(specification section 2.3). If E is the clk_fs edge at which the block
samples ``div_sync`` high, clk_div4 rises at edge E + 1 and on every fourth
edge after it. A pulse that finds the divider in phase changes nothing. A
pulse that finds it out of phase holds the divider for 1 to 3 clk_fs cycles,
so no divided period is ever shorter than nominal, sets ``PHASE_SLIP`` and
resets the data path for 16 clk_div4 cycles.

The top's ``div_sync`` distribution must guarantee the following:

* the pulse is exactly one clk_fs cycle wide and is launched by a clk_fs
  register of the top
* every block samples the same pulse on the same clk_fs edge E, so the
  pulse must reach each block's pin within the 420 ps budget against that
  block's mean clk_fs arrival, and change no earlier than that arrival for
  the launching edge (minimum delay 0 ps)
* the neighbours' dividers follow the same contract, rising at E + 1
* the first pulse is sent while ``rst_n`` is low, and later pulses only
  where a phase change and its 16-cycle data-path reset are acceptable

No check of the block can confirm the top's side of this contract, which
stays open until the top's divider distribution is built (section 10).

3.4 Cross-ratio paths
---------------------

The table gives the worst slack of each path group between the three
clocks on release 1.1's final database and SPEF (run 34), in the functional
mode with 5% OCV and the specification's uncertainty. It is generated by
``scripts/cross_ratio.tcl`` (``make physical``), one session per corner,
and stands in runs/cross_ratio_run34.rst as well (run 29's, release 1.0,
in runs/cross_ratio_run29.rst). No register of clk_div2 feeds one of
clk_div4, and the script fails that group if it ever has a path. Slacks of
paths that start or end at an SRAM rest on the macros' typical-only model
and are estimates.

.. table:: Cross-ratio path groups, run 34 (slack in ps)

   ======================  =====  ========  ========  =====  ========  ========
   Launch to capture       SS     SS setup  SS hold   FF     FF setup  FF hold
                           paths                      paths
   ======================  =====  ========  ========  =====  ========  ========
   clk_fs to clk_div2      2      +552.4    +74.4     2      +664.1    +31.2
   clk_fs to clk_div4      144    +467.9    +32.1     144    +587.5    +5.2
   clk_div2 to clk_fs      273    +335.2    +134.2    273    +433.9    +109.6
   clk_div2 to clk_div4    0      no paths            0      no paths
   clk_div4 to clk_fs      75     +551.3    +68.8     75     +664.0    +24.9
   clk_div4 to clk_div2    413    +398.9    +116.2    413    +1086.0   +15.1
   ======================  =====  ========  ========  =====  ========  ========

The clk_fs-to-clk_div4 group holds +5.2 ps at FF (run 29: +4.3 ps; run 32:
+5.5 ps). Its paths are the coincident-edge transfers of DR-9, such as
``u_egress.staging[3][12]`` into ``u_egress.egr_iq[108]``, the worst in
run 34: the clk_div4 capture leaf arrives 44.8 ps after the clk_fs launch
leaf at FF (191.2 against 146.4 ps), one tree level deeper and padded to
the later clk_div4 target, so hold repair holds these paths at its 5 ps
target and no more (runs/release_run34.rst, section 7). The changes of release
1.1 keep that: they move neither the taps nor the padding targets.
``make physical`` reports the group's worst hold path at FF figure by
figure (``scripts/dr9_path.tcl``, ``dr9_path.rst`` in its out folder), and
fails when the group has no path or a figure cannot be read from it.

4 Constraints
=============

4.1 Clocks
----------

The block is constrained in two modes, each with its own SDC file, in ps
and fF. The table lists the clocks with their setup and hold uncertainty.

.. table:: Clocks

   ========  =====  ===========================================  ======  =====  ====
   Clock     Mode   Source                                       Period  Setup  Hold
   ========  =====  ===========================================  ======  =====  ====
   clk_fs    func   port ``clk_fs``                              941     28     8
   clk_div2  func   ``u_clock_root.u_gate_div2.u_cell*/GCLK``    1882    56.5   8
   clk_div4  func   ``u_clock_root.u_gate_div4.u_cell*/GCLK``    3764    113    8
   scan_clk  shift  port ``scan_clk``                            10000   300    8
   ========  =====  ===========================================  ======  =====  ====

The divided clocks are generated clocks with master clk_fs, source port
``clk_fs`` and edges {1 2 5} and {1 2 9}. In the RTL each is declared on the
output of one ICGx1 root gate. The tree stage replaces every root gate by
gates at the taps whose names keep the root gate's name as a prefix
(``u_clock_root.u_gate_div2.u_cell_tap3_clones``, for example), so the same
pattern declares the clock on every one of them when the SDC is read again
after the tree. Every path between clk_fs, clk_div2 and clk_div4 is timed as
a single-period transfer, with the capturing clock's setup uncertainty.
There is no multicycle path, false path or clock group between them. The
clocks are propagated once ``::clock_tree_built`` is set.

4.2 Modes and derates
---------------------

Case analysis sets the mode, as the table shows.

.. table:: Case analysis

   ======  =============  ================================
   Mode    ``scan_mode``  ``scan_en``
   ======  =============  ================================
   func    0              0
   shift   1              timed against scan_clk, not held
   ======  =============  ================================

In shift mode ``scan_en`` is timed with the scan ports' budget, because it
drives the select of every scan flip-flop and the test enable of every clock
gate. Held at 1, it made OpenSTA take the clock gates' conditional
fall-only arc, and no register behind a gate saw a rising scan_clk edge.

Cells and nets are derated by 0.95 early and 1.05 late in both modes. The
SRAM macros have a typical view only, so they are derated by the kit's own
ratio between corners times the same variation. Their delays take 0.6745
early and 1.575 late, and their setup and hold checks 1.575. Specification
section 6 derives the factors, and every figure that rests on them is an
estimate.

4.3 Port budgets
----------------

Every input is driven by BUFx2_ASAP7_75t_R (section 3.1), and every output
carries 5 fF. Port budgets count from the mean arrival of the named clock
at the block's registers, which the SDC takes through ``at_mean_arrival``
of ``/opt/signoff/sdc.tcl``. That call names the register whose clock
arrival lies nearest the mean as the reference of each delay, and the
timer counts the budget from that register's clock arrival with the
derates of section 4.2. It also takes credit for the clock path that the
reference register shares with the register at the block's end of a
port's path (common path pessimism removal). Minimum delays are 0 ps.

The hand-off SDC files of section 9 hold the budgets as numbers on
virtual clocks, a pair for each port, with the credit of the port's worst
path in its numbers. They give every port the slack that the committed SDC
gives it on the same database, which the read-back holds to 0.011 ps. The
table gives the budgets, the worst slack of each port group and the
largest credit in the group on the development build of commit 7312bf5
(with a working-tree change to ``flow/clock_tree.tcl``), extracted and
timed from its final database by ``scripts/handoff.sh``.

.. table:: Port budgets and slack, development build of 7312bf5

   ================================  =====  ========  ====  ===================  ===============
   Ports                             Mode   Clock     Max   Worst slack, setup   Credit, SS / FF
                                                      (ps)  SS / hold FF (ps)    (ps)
   ================================  =====  ========  ====  ===================  ===============
   ``ing_*`` inputs                  func   clk_div4  1700  +1587.7 / +31.2      21.5 / 13.6
   ``egr_*`` outputs                 func   clk_div4  1510  +1908.2 / +26.2      18.0 / 11.2
   ``div_sync`` input                func   clk_fs    420   +284.4 / +21.5       0 / 0
   ``scan_in`` inputs                func   clk_fs    100   +483.2 / +20.0       0 / 0
   ``scan_out`` outputs              func   clk_fs    100   +528.4 / +90.1       0 / 0
   ``ing_*``, ``div_sync`` inputs    shift  scan_clk  2000  +7318.4 / +6.3       0 / 0
   ``scan_in`` inputs                shift  scan_clk  2000  +7430.3 / +13.1      0 / 0
   ``scan_en`` input                 shift  scan_clk  2000  +4842.9 / +26.7      0 / 0
   ``scan_out`` outputs              shift  scan_clk  2000  +7424.5 / +87.0      0 / 0
   ``egr_*`` outputs                 shift  scan_clk  2000  +7465.1 / +47.7      0 / 0
   ``rst_n`` input                   both   none      3764  +3719.8 (max delay)  0 / 0
   ================================  =====  ========  ====  ===================  ===============

Only the ports against clk_div4 take a credit on this database, and
without it their slack would be lower by as much. The hand-off SDC files of
run 29 counted every budget from the mean clock arrival of all registers
instead, which differed from sign-off by the reference register's offset
from the mean, its derate and the credit.

The chain ends are static in the functional mode and the functional ports
are idle in shift mode. Each still gets a budget so that no port is left
unbounded. The specification's limits give only the functional budgets of
``ing_*``, ``egr_*`` and ``div_sync``, and the sign-off configuration
(``signoff/nubrel_tae.toml``) adds the others, the driver and the load.

4.4 Exceptions
--------------

``rst_n`` is asynchronous and enters a two-register synchroniser on clk_div4
(``u_reset_sync.u_rst_sync``). Its path to the first stage is bounded by
``set_max_delay 3764 -ignore_clock_latency``, one clk_div4 period, and has no
hold check (``set_false_path -hold``). The same pair stands in both modes.
These are the only timing exceptions.

4.5 Flow additions
------------------

The flow reads ``constraints/flow.sdc`` after either mode's file. Sign-off
never reads it. It makes two changes, each of which widens what the flow
times:

* The ENA pin of every clock gate whose enable is tied high is set to an
  unknown value (``set_logic_dc``). With ENA tied high, OpenSTA takes the
  gate's conditional fall-only arc and leaves the registers behind it
  untimed.
* ``scan_en`` is left free in the functional mode, so that the chains' SI
  paths are timed and hold-repaired together with the functional paths.

The hold margins of the flow are given in specification section 2.6.

5 Reset
=======

``rst_n`` is active low and asynchronous, and is the only reset input. It
is synchronised by two registers on clk_div4, and every reset inside the
block is synchronous. The reset reaches the ports within four clk_div4
cycles of the edge that first samples ``rst_n`` low. The first ingress word
accepted after reset is the one captured at the third clk_div4 edge after
the edge that first samples ``rst_n`` high. Every clock domain leaves reset
on the same clk_fs edge, which is a clk_div4 edge. The divider has no reset,
so the top must send ``div_sync`` before it releases ``rst_n``.

6 Scan chains
=============

Every flip-flop is a scan flip-flop (SDFHx1 to SDFHx3). The flow stitches
eight chains by clock and location after global placement and orders each
chain again by leaf clock net after the clock tree, keeping its ends and
length. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Each chain holds
the registers of one functional clock, and all chains shift on scan_clk
with ``scan_mode`` and ``scan_en`` at 1. The flip-flops have an inverting
output only, so the data inverts at every stage. The table gives the chains
of run 29 (the same as run 27's) with the pin positions of section 2.1.

.. table:: Scan chains

   =====  ========  ======  =====================  ======================
   Chain  Clock     Length  ``scan_in`` y (um)     ``scan_out`` y (um)
   =====  ========  ======  =====================  ======================
   0      clk_fs    915     58.812                 55.548
   1      clk_fs    915     52.284                 48.972
   2      clk_fs    916     45.708                 42.444
   3      clk_fs    915     39.132                 35.868
   4      clk_fs    916     32.604                 29.292
   5      clk_div2  73      26.028                 22.764
   6      clk_div4  1132    19.500                 16.188
   7      clk_div4  1133    12.924                 9.660
   total            6915
   =====  ========  ======  =====================  ======================

No chain ends on a stage of the reset synchroniser. The order of every
chain is written to ``scan_chains.txt`` in the flow's reports, one header
line per chain (``chain 5 clk_div2 73``) followed by its flip-flops from the
``scan_in`` end, and the first and last names there are the chain's end
registers. The scan shift simulation (``make scan``) reads that file.

7 Power
=======

7.1 Grid
--------

The grid runs from follow-pin rails on M1 and M2 through straps on M5 to M9.
The M9 straps are the supply pins of section 2.2. The table gives the
straps, in um.

.. table:: Power grid

   =====  =====  =====  ======  =============================================
   Layer  Width  Pitch  Offset  Connection
   =====  =====  =====  ======  =============================================
   M1     0.018  0.54   0       follow-pin rails
   M2     0.018  0.54   0       follow-pin rails
   M5     0.12   5.4    0.30    to M2, and to the macros' M4 supply bars
   M6     0.288  5.4    0.513   to M5
   M7     0.544  10.8   2.0     to M6, cut pitch 0.078
   M8     1.6    10.8   2.0     to M7
   M9     1.6    21.6   4.0     to M8, cut pitch 0.114, block pins
   =====  =====  =====  ======  =============================================

The generated V6 and V8 arrays stand closer than the DRC deck allows, so
their cut pitch is set in ``flow/pdn.tcl``.

7.2 Power and IR drop
---------------------

Power is computed at SS from the activity of the testbench's workload run,
with 3 mW for each alignment macro and 2 mW for each capture macro. The
static drop is measured from the M9 pins and its limit is 3% of the supply
on each rail. The block is one flat level, but on the chip its drop adds to
that of the top's grid, so the share of the chip's limit that the block
uses is its own measured drop against 3%.

.. table:: Power and IR drop, runs 29 and 32 (sign-off)

   ==============================  ==========
   Figure                          Value
   ==============================  ==========
   total power                     65.2 mW
   worst static drop               6.37 mV
   share of the 3% limit           1.01%
   ==============================  ==========

Run 37, the first build of release 1.2, draws 57.60 mW with the same
workload and drops 5.86 mV (0.93%), because the macro clocks stop while a
macro is not enabled and the clock trees are smaller (runs/run37.rst).
Run 39, its second build, draws 57.55 mW and drops 5.86 mV (0.93%)
(runs/run39.rst), run 42, release 1.2, 57.54 mW and 5.86 mV (0.93%)
(runs/release_run42.rst), and run 44, release 1.2.1, 57.54 mW and 5.86 mV
(0.93%) (runs/release_run44.rst).
The block uses about a third of the chip's 3% budget, which leaves about
2% to the top's grid. The macros' power comes from their Liberty and the
stated figures alone, so the power and the drop are estimates.

8 Keep-outs
===========

The ten macros stand in one band flush with the north core edge, 42 um
tall. The table gives their columns. The placement is derived in
specification section 8.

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

The floorplan sets the keep-outs below (``flow/floorplan.tcl``), and the
floorplan check (``scripts/check_floorplan.tcl``) holds the placed block to
them.

.. table:: Keep-outs

   ==========================  ======  ===================================================
   Keep-out                    Kind    Extent
   ==========================  ======  ===================================================
   macro halo                  hard    1.08 um around each macro, up to the core edge
   channel                     hard    between the facing macros of a pair, from 1.08 um
                                       below them to the core edge
   channel mouth               soft    4 um below the channel halo, across the pair
   row cut                     rows    no row within 1.08 um of a macro, none narrower
                                       than 14 um
   ==========================  ======  ===================================================

The abstract (section 9) covers every layer that the block occupies with
an obstruction, M8 and M9 included, so the top routes no signal over the
block.

9 Hand-off views
================

``make handoff`` writes the views of the final database into
``build/handoff`` and reads each one back with the tool that uses it. The
table lists the views.

.. table:: Hand-off views

   ===============================  ==============================================================
   File                             Contents
   ===============================  ==============================================================
   ``nubrel_tae.gds``               layout, the routed block merged with the kit's cell layouts
   ``nubrel_tae.lef``               abstract, pins and obstructions of every occupied layer
   ``nubrel_tae_ss.lib``            timing model at SS
   ``nubrel_tae_ff.lib``            timing model at FF
   ``nubrel_tae.v``                 netlist
   ``nubrel_tae_lvs.v``             netlist with supply connections, for LVS at the top
   ``nubrel_tae.spef``              parasitics, one extraction for both corners
   ``nubrel_tae_func_ss.sdc``,      functional mode with every port budget as a number,
   ``nubrel_tae_func_ff.sdc``       at SS and FF
   ``nubrel_tae_shift_ss.sdc``,     shift mode, at SS and FF
   ``nubrel_tae_shift_ff.sdc``
   ``nubrel_tae_model_ss.sdc``,     constraints that go with the timing models
   ``nubrel_tae_model_ff.sdc``
   ===============================  ==============================================================

The kit's extraction rules hold one process model, so one SPEF serves the
slow and the fast corner. The hand-off SDC files replace the
``at_mean_arrival`` calls of the committed files by numbers on virtual
clocks, which give every port the slack of the committed SDC
(section 4.3).

9.1 Timing models
-----------------

Each corner's model is written by ``write_timing_model`` in an OpenROAD
session that loads that corner alone. With several corners loaded, the
fast model takes the slow clock-to-output delays and hides hold misses at
the top. ``write_timing_model`` sets the derates aside and counts a port's
driving cell into every arc, the clock port's into all of them, so the
model is written from constraints without a driving cell, in which every
input, ``clk_fs`` included, takes the transition that BUFx2_ASAP7_75t_R
gives it. The model so written holds nominal delays and one arc to each
output, from its latest path, and the top sees each port net as a
capacitance without its resistance.

Every constraint and arc is then corrected on the flat block. The block
and the model in a harness are timed in one reference environment, with
BUFx2_ASAP7_75t_R at every input, 5 fF at every output, the derates of
section 4.2 and every input delayed by 0 ps against clk_fs. A setup or
hold constraint moves by the difference in slack, and an arc to an output
by the difference in arrival over the derate that the top applies to it.
Every output gets a second arc from its earliest path, which the timer
takes for hold. The constraints then carry the block's on-chip variation,
and the derates of the model SDC (0.95 and 1.05) reach the arcs.

The table gives the largest correction of each port group on the
development build of section 4.3, split into the uncorrected model's own
error at nominal delays and the on-chip variation. At the inputs the error
is mostly the resistance of the port nets, and at the early arcs it is the
spread between the latest and the earliest path, by which the single arc
of the uncorrected model overstated the hold slack.

.. table:: Largest model corrections, development build of 7312bf5 (ps)

   =====================  ===========  ========  ==============  ========  ==============
   Ports                  Arc          SS error  SS variation    FF error  FF variation
   =====================  ===========  ========  ==============  ========  ==============
   ``ing_*`` inputs       setup        10.7      25.9            7.8       15.3
   ``ing_*`` inputs       hold         10.7      26.9            7.9       16.0
   ``div_sync`` input     setup, hold  0.4       20.3            0.2       12.9
   ``scan_in`` inputs     setup, hold  5.5       22.8            4.1       13.3
   ``egr_*`` outputs      late         5.1       24.7            7.6       15.4
   ``egr_*`` outputs      early        34.4      23.1            19.3      14.4
   ``scan_out`` outputs   late         5.5       26.6            6.5       16.3
   ``scan_out`` outputs   early        31.3      25.1            15.3      15.3
   =====================  ===========  ========  ==============  ========  ==============

In the reference environment the model gives the netlist's slack. With
another driver at an input or another load at an output, the top's timer
sees the port net as its capacitance alone, and the difference grows with
the net's resistance.

9.2 Read-back
-------------

The read-back passes when every one of the following holds:

* the netlist with the SPEF and each hand-off SDC gives the flat slack of
  the database at every port within 0.01 ps, and the committed SDC's slack
  within 0.011 ps
* each timing model in a harness with its model SDC gives the netlist's
  slack without uncertainty within 0.012 ps at every port, for input
  setup and hold and for output setup and hold
* that tolerance lies below the smallest port hold slack of the corner
* each model was written in a session with one corner and that corner's
  libraries alone, and without a driving cell
* the GDS and the abstract agree, and the LVS netlist links against the
  kit

The model's tolerance is the netlist's 0.01 ps and 0.0005 ps for each of
the four sets of figures between the two, which are written to 0.001 ps.
``make handoff-cases`` runs the read-back on the bad inputs listed in
``tests/cases/handoff_cases.txt``, each of which must fail.

The table compares the hand-off of the two releases. Run 29 wrote the
views from its signed-off database (commit 83cbafd) with the earlier
model, which held nominal delays without on-chip variation at the inputs
and one arc to each output (runs/release.rst section 4). Run 34 wrote
them once, as a step of release 1.1's ``make signoff``, from the database
that sign-off judged (runs/release_run34.rst, section 6.1).

.. table:: Hand-off runs

   ==========================  ===============================  ===================================
   Figure                      Run 29 (1.0)                     Run 34 (1.1)
   ==========================  ===============================  ===================================
   steps passed                21 of 21                         23 of 23, in 13.7 minutes
   model against netlist       13.2 ps at SS, 9.3 ps at FF      0.002 ps at SS and at FF
   model tolerance             20 ps                            0.012 ps
   smallest port hold slack    not judged                       +57.0 ps at SS (``scan_in[1]``),
                                                                +23.4 ps at FF (``egr_status[0]``)
   netlist against committed   not compared                     0.001 ps at worst
   SDC
   bad-input cases rejected    not recorded                     10 of 10
   ==========================  ===============================  ===================================

10 Open misses
==============

Release 1.1 (run 34, runs/release_run34.rst), a clean checkout of
4585c6a with one ``make signoff``, passed every check of the sign-off
command (SIGNOFF PASS, 29 checks) and every step of the project's own,
their bad-input cases included, with no row in ``signoff/pending``.
Release 1.0 (run 29, runs/release.rst) passed the same before it, and
release 1.2 (run 42, runs/release_run42.rst), a clean checkout of
266ef85, passed the same after it, with no row in ``signoff/pending``;
its earlier builds, runs 37 and 39, were not signed off
(runs/run37.rst, runs/run39.rst). Release 1.2.1 (run 44,
runs/release_run44.rst), a clean checkout of b430613, passed the same;
its first build, run 43, failed the record check alone. 1.1's
first build (run 32, runs/release_1_1.rst) missed skew within clk_fs by
2.0 ps and was not signed off. What the block cannot confirm by itself stays with the top: the clk_div4 phase contract of section 3.3 and the
clock balancing of section 3.2. The figures that rest on the SRAM
macros' typical-only model (SRAM path slack, power and IR drop) are
estimates.

11 Flow
=======

The block is built by OpenROAD-flow-scripts with the settings in
``flow/config.mk`` and the project's hooks in ``flow/``. Each stage runs
again only when the content of its inputs changes, and every stage saves
its database. The table lists the make targets of the flow.

.. table:: Flow targets

   ====================  ==================================================================
   Target                Result
   ====================  ==================================================================
   ``synth``             synthesised netlist, at LAGS given on the command line
   ``floorplan``         outline, pins, scan flip-flops, macros, taps, power grid
   ``global-place``      timing-driven global placement with stitched chains
   ``place``             resized and legal placement
   ``cts-tree``          clock tree (``flow/clock_tree.tcl``) alone
   ``cts``               clock tree, scan reorder, setup repair at SS, hold repair at FF
   ``global-route``      global routing on M2 to M7, antenna repair
   ``route``             detailed routing, antenna repair, filler cells
   ``eco``               output port buffers; setup, slew and hold at SS and hold at FF in
                         the functional mode; hold at FF and hold and slew at SS in shift
                         mode; a new route
   ``extract-cases``     ``flow/extract.tcl`` on its bad inputs, each of which must fail
                         with the message its case names
   ``final``             metal fill, extraction, final netlist, GDS
   ``handoff``           the views of section 9 and their read-back
   ``place-report``      setup per clock pair at SS, area, pictures
   ``check-floorplan``   the placed block held to the floorplan rules
   ====================  ==================================================================

Every repair step loads one corner in a session of its own. With both
corners in one session, OpenSTA gives a divided clock the slow corner's
latency up to its tap gate at the fast corner too, and hold repair then
chases misses that do not exist. For the same reason the flow's own repair
after global routing is off. Each ECO repair step times on a SPEF that
``flow/extract.tcl`` extracts from the step's input with the sign-off rules,
in a session that writes no database. Extraction drops the detailed
router's patch shapes from the wires it reads, and a database written
after it fails sign-off's routing, DRC and LVS checks (run 24). Nets
without wires, which an earlier step took up or a repair changed, are
timed on placement estimates. Every cell that a repair step neither adds
nor resizes is locked while the new cells are legalised, each step adds its
changes to the first route's global route incrementally, and the ECO's
route step lays only the nets whose pins changed. Run 30 kept 99.5% of the
signal wires, and the router laid 139 of 1,051 clock nets again where new
wires met them (release 1.1, run 34: 142 and 116 in its two routes).
Holding the clock nets FIXED while the router runs (run 35,
runs/run35.rst) kept them, but left a short against a held wire that the
router did not report, and was not adopted. The repairs keep margins measured on two routes
(``runs/eco_margins.rst``): 5 ps of hold over the uncertainty, 15 ps at the
SRAM inputs, the registers behind ``ing_*``, ``div_sync`` and ``scan_in``
and the scan inputs launched from another leaf clock net, slew 25% under
the limit, and no net longer than 100 um unbuffered.

The flow runs on twelve threads (``FLOW_CORES``), so that runs repeat
exactly; CI holds it to eight. Synthesis maps
at SS without the stock adder map, and each unit under the top is mapped by
ABC on its own and flattened afterwards, because ABC relaxes every path of a
module to the longest one in it. The Farrow engine, egress, the clock root
and the alignment buffers are mapped for delay, and the units whose every
path had 400 ps or more of setup slack at SS in release 1.1 (capture,
configuration, correlator, ingress, reset synchroniser and tracker) with
the area script ``flow/abc_area.script``. Synthesis maps with LVT and RVT
cells only. SLVT is left to timing repair, which spends it where slack is
short, and to the clock path, to keep SLVT under 28% of the cells. DFFHQx4
is kept out of synthesis because it has no scan twin, and the scan swap
places the RVT twin of each register. The Farrow subfilters' carry-save
arrays are mapped to flip-flops ahead of the coarse pass, because the
memory passes would otherwise drop the carry's constant bit and pack the
words, and the flops would no longer carry the RTL's register names.

``tests/cases/floorplan_bad.mk`` holds flow settings that the floorplan check
must reject (a 3:1 die and signals up to M9). It is run by pointing
``CHECK_CONFIG`` at it in place of ``flow/config.mk``. The check must also
reject ``tests/cases/floorplan_synth_grown.txt``, a synthesis report whose
area gives 54.6% at the start, given as ``CHECK_SYNTH_STAT``.
