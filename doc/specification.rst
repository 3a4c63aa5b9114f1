..
   ===========================================================================
   specification.rst : Nubrel-TAE block specification
   ===========================================================================

===============================================
Nubrel-TAE time-alignment engine: specification
===============================================

1 Design
========

Nubrel-TAE aligns the sample streams of four remote antenna panels in time
before the digital front end. Each panel's samples are written into its own
512-entry alignment buffer at the address given by the deframer's timestamp.
They are read back at a common playout time less the panel's integer
correction, and pass through one time-shared cubic Farrow engine that applies
the panel's fractional correction. A capture unit and a correlator measure
the residual offset of each non-reference panel against the reference panel
on the aligned output, and a proportional-integral tracker per panel turns
the measurement into new corrections. The loop is closed, so the tracker
drives the residual offset to zero.

The block is one flat level, ``nubrel_tae``, in ASAP7. The main clock is
clk_fs at 1.0625 GHz. The block carries one complex sample per panel per
clk_div4 cycle, 1.0625 Gsps in all, with no stall.

The table lists the main figures. Each is derived in the section named.

.. table:: Main figures

   ==================================  ======================  =========
   Figure                              Value                   Section
   ==================================  ======================  =========
   clk_fs period                       941 ps                  2
   Clock insertion budget, clk_fs      330 ps                  2.5
   Samples per clk_div4 cycle          4 (one per panel)       4
   Latency at zero programmed delay    9 clk_div4 cycles       4.6
   Integer correction range            0 to 510 samples        5.1
   Fraction resolution                 1/4096 sample           5.1
   Correlator lags (LAGS)              3                       5.4
   Pull-in range                       1 sample either side    5.4
   Cells after synthesis               65,656                  5.4
   Longest refresh interval            3,453 cycles            5.7
   SRAM macros                         10                      6
   Die                                 313.20 x 78.30 um       8.1
   ==================================  ======================  =========

2 Clocks and divider
====================

2.1 Clocks
----------

Four clocks are defined. clk_div2 and clk_div4 are made on the block from
clk_fs and their rising edges coincide with clk_fs rising edges. No register
or macro uses a falling edge.

.. table:: Clocks

   ========  ==========================  ========  ===================================================
   Clock     Source                      Period    Contents
   ========  ==========================  ========  ===================================================
   clk_fs    port ``clk_fs``             941 ps    divider, Farrow engine, panel histories, egress staging
   clk_div2  divider gate 2              1882 ps   alignment macros
   clk_div4  divider gate 4              3764 ps   ingress, configuration, buffer control, capture,
                                                   correlator, tracker, egress port registers
   scan_clk  port ``scan_clk``           10 ns     every register, shift mode only
   ========  ==========================  ========  ===================================================

2.2 Clock root
--------------

A clock mux selects ``scan_clk`` when ``scan_mode`` is 1 and ``clk_fs``
otherwise. Its output is the clock root. In the RTL three integrated clock
gates are driven by the root. The first is always enabled and gives the
clk_fs that every clk_fs register uses. The second and third give clk_div2
and clk_div4. Each gate's test enable is ``scan_en``, so in shift mode every
register shifts on scan_clk through its functional tree. In the layout each
of the three gates is replaced by gates at the taps of the clock tree, which
keep its name as a prefix and share its enable and test enable
(section 2.4).

A 2-bit counter ``count`` advances by one every cycle, except while it holds
(section 2.3). In the RTL it is clocked by the clock root. In the layout the
divider's registers hang on the clk_fs register tree of their nearest tap,
so they launch the gate enables with the same clock arrival as the
registers and tap gates that those enables reach. Clocked straight from the
trunk, ahead of every tap, the count needed a chain of hold buffers that
then missed setup at the bank gates' enables. The gate enables are decoded
from counts that are never held.

.. table:: Gate enables

   ==========  ======================  ===================================
   Gate        Enabled while count is  Rising edge at the root edge that
   ==========  ======================  ===================================
   clk_fs      always                  every edge
   clk_div2    0 or 2                  takes the count from 0 to 1, or 2 to 3
   clk_div4    0                       takes the count from 0 to 1
   ==========  ======================  ===================================

The clk_fs cycles of one clk_div4 cycle are called slots 0 to 3. Slot s is
the clk_fs cycle in which ``count`` equals s + 1 modulo 4, so slot 0 follows
the clk_div4 edge. clk_div2 rises at the start of slots 0 and 2. The first
clk_div2 cycle of a clk_div4 cycle (slots 0 and 1) is the write slot of the
alignment buffers, and the second (slots 2 and 3) is the read slot.

2.3 Phase from div_sync
-----------------------

``div_sync`` is a pulse of one clk_fs cycle that the top sends to every block.
It is registered on clk_fs. Let E be the clk_fs edge at which it is sampled
high. The counter agrees with the pulse when ``count`` equals 0 after
edge E, and clk_div4 then rises at edge E + 1. The phase contract at the
boundary is therefore this: clk_div4 rises on the clk_fs edge that follows the
edge sampling div_sync by one edge, and every fourth edge after it. The
neighbour divider model in the testbench follows the same contract.

A pulse that agrees changes nothing. A pulse that finds ``count`` = d, with d
from 1 to 3, is never applied by jumping the count, because a jump would make
a divided period shorter than the one that is signed off. The counter instead
holds at count 3 for d extra cycles. Since count 3 enables no gate, every
clk_div2 and clk_div4 period during a correction is nominal or longer. After
the holds, clk_div4 rises on edge E + 1 + 4k, as for an agreeing pulse.

A disagreeing pulse also sets the sticky status bit ``PHASE_SLIP`` and raises
the resynchronisation reset of the data path (section 3.2).

The divider has no reset. It runs from power-up and through reset, and the
top sends div_sync before it releases ``rst_n``.

2.4 Clock distribution
----------------------

The three clocks share one distribution, so that only the last stages
below a tap differ between any two registers. The structure is built by
``flow/clock_tree.tcl`` after placement. Every cell on the clock path, from
the root mux to the last tree buffer, is SLVT. At SS into 20 fF an
ICGx8DC_ASAP7_75t_SL gate takes about 25 ps, against about 65 ps for the
ICGx4 gate of the earlier tree, and a gated register passes two gates.

The root mux (AO22x2_ASAP7_75t_SL) is moved to the ``clk_fs`` pin in the
middle of the north edge, and the buffers that placement repair put on
either side of it are removed. A trunk of BUFx16f_ASAP7_75t_SL buffers runs
from it to eight taps in four levels:

1. a root buffer beside the mux
2. a centre buffer at the middle of the core width, a quarter of the core
   height up
3. two buffers at the quarter points of the width
4. four buffers at the eighth points, each of which drives the two taps
   beside it

The taps lie at x = 1/16, 3/16 and so on to 15/16 of the core width, on the
row a quarter of the core height up. With the core of section 8
(311.04 x 76.14 um) the taps are 38.88 um apart, and no register is more
than 19.44 um in x from its tap. The tap row lies at y = 20.1 um, near the
middle of the 33 um of rows below the macro band, and about 14 um south of
the macro halos. The path from the mux to every tap is the same length,
about 57 um down to the centre and 77.8, 38.9 and 19.4 um across, so the
trunk adds no skew between taps beyond their load. Each trunk buffer drives
two branches. A quarter buffer that drove its four taps directly gave the
far taps 100 ps of slew, which made the tap gates and their pads slow and
uneven, so the eighth level is kept.

At each tap, each of clk_fs, clk_div2 and clk_div4 that has sinks there
gets up to three ICGx8DC_ASAP7_75t_SL gates, as the table shows. Every
register or SRAM goes to the tap nearest to it in x, and every bank gate to
the tap nearest to the centre of its sinks. The tap gates take the enable and
test enable of the RTL gate that they replace. Each always-enabled clk_fs
tap gate has its own tie cell, so no tie net runs the length of the block.

.. table:: Tap gates

   ======================================================  ==========================================
   Gate (clock fs, div2 or div4, tap k from 0 to 7)        Loads
   ======================================================  ==========================================
   ``u_clock_root.u_gate_<clock>.u_cell_tap<k>``           registers and SRAM clock pins of the tap
   ``u_clock_root.u_gate_<clock>.u_cell_tap<k>_gates``     bank gates of fewer than 128 sinks
   ``u_clock_root.u_gate_<clock>.u_cell_tap<k>_clones``    clones of bank gates of 128 sinks or more
   ======================================================  ==========================================

Registers, small bank gates and clones are kept on separate tap gates, so
that the tree builder never balances ungated registers against a gated
branch, and the clones, whose branches are two levels deeper, never share a
gate with the small bank gates. A bank gate of 128 sinks or more is cloned
at each tap of its sinks. A group of fewer than 16 sinks joins the largest
group rather than take a clone of its own, and every clone is placed at the
centre of its own sinks. Each clone keeps the enable and test enable of its
original. Bank gates are sized by the sinks that they drive, as the table
shows. Gates of 21 to 34 registers that drove them directly reached 40 to
87 ps of clock slew at TT in run 24, against the 60 ps limit, so every gate
of more than 16 sinks drives a local tree.

.. table:: Bank gate sizes

   =============  ========================  ======================
   Sinks          Cell                      Loads driven
   =============  ========================  ======================
   up to 16       ICGx5p33DC_ASAP7_75t_SL   registers directly
   17 to 24       ICGx5p33DC_ASAP7_75t_SL   a local tree
   25 to 48       ICGx6p67DC_ASAP7_75t_SL   a local tree
   49 and more    ICGx8DC_ASAP7_75t_SL      a local tree
   any clone      as above                  a local tree
   =============  ========================  ======================

The local trees are built by TritonCTS from the tap-gate nets and the
bank-gate nets that drive a tree, given as its list of clock nets, so the
trunk is not buffered again. It uses BUFx4f, BUFx8 and BUFx12f of the SLVT
flavour, BUFx12f at each root, leaf clusters of up to 30 sinks within
40 um, no dummy loads and balanced levels. A tap gate that feeds four
clones or fewer drives them directly.

Each SRAM's clock passes the clock gate of its wrapper, which the stage
treats as a bank gate of one sink, so it hangs on its tap's gate branch.
Hung by hand on the register trees, one level above the leaves (run 19) or
on the nearest leaf net (run 22), the align buffer's SRAMs arrived 70 to
120 ps away from their address registers, because their pins lie at the
north edge at the end of a long climb. The mean arrivals of section 2.5
count the registers, or the SRAMs where a gate clocks SRAMs alone.

The stage then pads the early tap gates. The mean arrival of each tap
gate's registers is measured at SS on placement parasitics, and each early
gate climbs one ladder of added delay until it lies within 8 ps of its
clock's target. The first steps slow the tap gate itself: ICGx8DC in the
LVT and RVT flavours (about 5 and 13 ps more than SLVT at SS), then ICGx4DC
and ICGx2p67DC (9 to 23 ps). The later steps put a delay cell on the gate's
clock pin, BUFx2 in the three flavours and HB1xp67 to HB4xp67 in LVT and
RVT, from 27 to 120 ps at SS, each paired with the first three gate
masters.
The ladder climbs to 133 ps in steps of at most 10 ps. Each gate is
stepped up or down again in up to 20 rounds, because its delay depends on
the slew at the tap and a step changes the load on its tap's wire, which
moves the other gates of the tap. A gate that ends more than 8 ps from its
target fails the stage. A tolerance of 5 ps left three gates stepping
between two steps for 20 rounds (run 33), so the tolerance stays at 8 ps.
Each clock is padded to its latest gate, and clk_div2 to the clk_fs target
at least. clk_div2 has few sinks, and most of its crossings are the align
buffers' SRAM reads into clk_fs capture registers. Its SRAM clock pins
arrive 18 to 35 ps after the mean of its gates, so clk_div2 padded to the
latest of the three clocks missed the 80 ps skew limit against early clk_fs
capture registers (runs 24 and 25).

With delay cells alone, the smallest of which takes 27 ps, a gate less
than 27 ps early kept its gap. Run 32 left 8 of 33 gates 9 to 23 ps from
their target, and a Farrow history register pair across taps 4 and 2 then
missed the skew limit within clk_fs by 2.0 ps at SS.

2.5 Insertion delay and skew budgets
------------------------------------

The targets apply at SS with 5% OCV (0.95 early, 1.05 late). Insertion
delay from the ``clk_fs`` pin is at most 350 ps on clk_fs and 420 ps on the
divided clocks. Skew is at most 80 ps within each clock and between the
clocks at both ends of every cross-ratio path. The table splits the
insertion delay of the latest register, which passes a tap gate and a bank
gate. The trunk figure is about 35 to 40 ps a level at SS with its wire.

.. table:: Insertion delay budget at SS

   ===============================================  ===========
   Stage                                            Delay (ps)
   ===============================================  ===========
   port, wire and root mux                          30
   trunk, four BUFx16f levels and 193 um of wire    150
   tap gate                                         25
   bank gate                                        25
   local tree, two or three levels and leaf wire    100
   total, latest register                           330
   ===============================================  ===========

The latest clk_fs register thus leaves 20 ps against the 350 ps limit, and
every earlier gate is padded up to it. Registers without a bank gate reach
about 305 ps before their pad. The divided clocks have 90 ps in hand, which
pays for the gated clk_div4 branches with a bank gate and a local tree.

The skew budget follows from the same split. Two registers on taps in
opposite halves of the block share only the mux, the root buffer and the
centre buffer, about 90 ps, so about 240 ps is uncommon and OCV costs
0.10 x 240 = 24 ps there. Two registers on one tap gate share all but the
local tree, and OCV costs 10 to 13 ps. The pads bring every padded tap
gate's mean within 8 ps of its target, so two padded taps differ by up to
16 ps. That leaves 40 ps for the spread of a local tree, or 20 ps either
side of its tap's mean, as the table shows.

.. table:: Skew budget at SS

   ===============================================  ===========
   Share                                            Skew (ps)
   ===============================================  ===========
   OCV on the uncommon path, opposite halves        24
   tap means, two gates within 8 ps of the target   16
   spread of the local trees                        40
   total                                            80
   ===============================================  ===========

Between two clocks the same budget holds, because every clock takes the
same trunk and its own gates at the same taps. clk_div2 is padded to the
clk_fs target, because its SRAM clock pins, late within clk_div2, start the
clk_div2-to-clk_fs reads and end the clk_div4-to-clk_div2 writes, and the
clk_fs capture registers are the earlier of the two neighbours.

2.6 Hold margins
----------------

Hold is closed with the margins in the table, each over the one before it.

.. table:: Hold margins

   ==================================  =======  ===============================================
   Margin                              Value    Set in
   ==================================  =======  ===============================================
   hold uncertainty, every clock       8 ps     ``constraints/func.sdc``, ``shift.sdc``
   repair before routing, at FF        5 ps     ``HOLD_SLACK_MARGIN``, ``flow/config.mk``
   repair on the routed wires          5 ps     ``ECO_HOLD_MARGIN``, ``flow/config.mk``
   same, long endpoints                15 ps    ``ECO_LONG_MARGIN``, ``flow/config.mk``
   SRAM input hold check               78.8 ps  macro check derate 1.575 on 50 ps (section 6)
   ==================================  =======  ===============================================

The 8 ps uncertainty is the required hold margin and is judged by sign-off
at every corner. The 5 ps before routing stands for the difference between
the estimated wires of placement and the extracted wires. It is kept small
because the ECO closes the rest on the routed database, and a larger margin
at FF strings hold buffers on port inputs that then miss setup at SS (20
buffers on ``div_sync`` in run 13, with 15 ps). The ECO extracts the routed
wires with the same rules as sign-off, holds every cell it did not add or
resize on its site, and routes only the nets it touched, so every other
wire is signed off as it was timed. The touched nets are timed on
placement estimates until they are routed. Run 27, whose route laid every
wire again, moved hold slack at FF by -2.0 ps at the 1st percentile and by
up to -11.8 ps at the SRAM inputs and the registers behind the input
ports, and by -7.7 ps at a scan input launched from another leaf clock net
(``runs/eco_margins.rst``). Those endpoint classes, with every data input
port, keep 15 ps and the rest 5 ps.

3 Reset and modes
=================

3.1 External reset
------------------

``rst_n`` is active low and asynchronous. It is synchronised by two registers
on clk_div4, and every reset inside the block is synchronous. The clk_div2
and clk_fs copies of the synchronised reset load only at the clk_fs edge that
coincides with a clk_div4 edge, so every domain enters and leaves reset on
the same root edge. There is no reset of one clock domain alone. A clock
domain cannot be reset by itself through any port or register, and the block
has no such mode.

While the block is in reset, ingress words are ignored, no buffer is written,
and ``egr_valid``, ``egr_iq``, ``egr_status`` and ``egr_status_valid`` are 0.
``rst_n`` clears every register except the divider, including the
configuration registers and the sticky status bits.

3.2 Resynchronisation reset
---------------------------

A divider phase change raises the resynchronisation reset for 16 clk_div4
cycles. Let cycle s be the cycle that starts at the clk_div4 edge after the
divider's holds. The data path is in reset in cycles s to s + 15, the ingress
words captured at the starts of cycles s to s + 16 are ignored, and the word
captured at the start of cycle s + 17 is the first accepted. PHASE_SLIP is
set at the end of cycle s. The reset clears the data path: ingress, buffer control and written-age
counts, panel histories, Farrow pipeline, egress, capture, correlator and
tracker rounds. Each panel's correction, target and integrator ACC restart
from its stored seed. It keeps the configuration registers, the seeds, the
UPDATES counts, the sticky status bits and the reply queue. Until the first
read after it, CORR(p) reads the stored seed. Ingress words, commands
included, are ignored while it is active, because the ingress logic is in
reset. An update whose apply cycle falls in cycles s to s + 15 is applied to
no read and is dropped (section 5.6).

``rst_n`` ends a resynchronisation reset in progress. A phase change whose
cycle s falls while ``rst_n`` resets the block starts none and sets no
PHASE_SLIP, and the block then leaves reset as interface section 7 gives.

3.3 Modes
---------

Two modes are signed off.

.. table:: Modes

   ======  ======================  ===============  ==========================
   Mode    Constraints             Case analysis    Clocks
   ======  ======================  ===============  ==========================
   func    constraints/func.sdc    scan_mode = 0,   clk_fs, clk_div2, clk_div4
                                   scan_en = 0
   shift   constraints/shift.sdc   scan_mode = 1    scan_clk
   ======  ======================  ===============  ==========================

In shift mode ``scan_en`` is not held by case analysis. It is timed against
scan_clk with the scan ports' budget of 2 ns, because it drives the select
of every scan flip-flop and the test enable of every clock gate. Held at 1,
it made OpenSTA take the clock gates' conditional fall-only arc, so no
register behind a gate saw a rising scan_clk edge. Timing it adds a test
enable check at every gate and scan flip-flop, and the D paths of shift
mode, the ingress ports and ``div_sync`` among them at 0 ps minimum delay.
A tap gate's clock pin lies ahead of the mean arrival that the ``scan_en``
budget counts from, so the local tree below the gate is the hold margin of
``scan_en`` at the gates.

4 Data path
===========

4.1 Ingress
-----------

The ingress port registers capture every port on every clk_div4 edge. Lane p
occupies ``ing_iq[32p+31:32p]``, with I in the upper and Q in the lower 16
bits, both two's complement. A lane with ``ing_ctrl[p]`` set carries a
configuration command (interface section 4), and its sample slot is written
to the buffer as invalid. A lane with ``ing_ctrl[p]`` clear carries a sample
whose valid bit is ``ing_valid[p]``.

The timestamp ``ing_time`` belongs to all four lanes of the cycle. The
playout time T of a cycle equals that cycle's timestamp. A start-of-symbol
bit is attached to every sample of a cycle whose timestamp satisfies
``(ing_time[7:0] & SOS_MASK) == 0``. A SOS_MASK write in cycle i applies to
the words captured from the start of cycle i + 1.

4.2 Alignment buffers
---------------------

Each panel has one 512-entry buffer made of two 256x34 macros, interleaved
by address bit 0. The even macro holds even timestamps and the odd macro odd
ones, at word address ``ts[8:1]``. A word holds ``{sos, valid, iq[31:0]}``.

In the write slot of cycle i the sample captured at the start of cycle i is
written at address ``ts[8:0]`` into the macro that bit 0 selects. A word is
written every cycle, valid or not, and the other macro is idle. In the read
slot both macros are read, which returns the two consecutive samples at
addresses a - 1 and a, where a = T - c modulo 512 and c is the panel's integer
correction for this read. With c = 0 the read returns the sample written in
the same cycle. A cycle whose word is not accepted writes and reads no buffer,
so the first read after a reset or a resynchronisation reset is that of the
first accepted word.

Each buffer counts the consecutive writes since reset, since a
resynchronisation reset, or since the last timestamp discontinuity (a
timestamp other than the previous one plus 1, modulo 2^32), saturating at 512. The write
of the current cycle is counted. A read of address x, at distance
d = (T - x) modulo 512 behind the write, returns invalid unless d is less than
the count. Words never written since reset, and words from before a reset or
a timestamp jump, therefore never leave as valid.

4.3 Read control and correction steps
-------------------------------------

The read control of each panel holds the applied correction (c, mu) and a
target. Each read moves c at most one step toward the target's integer part.

* When c equals the target's integer part, mu takes the target's fraction.
* Otherwise c moves one step toward it, and mu takes the target's fraction
  on the step that reaches it.

The history shift of the read follows from the step. One new sample enters
when c is unchanged, none when c grows by one, and two when c falls by one.
The window therefore never repeats or skips a sample, and the integer and
fractional parts of a correction change together on one sample.

A seed write (interface section 5) is the exception. It sets c and mu and the
target at once, from the read of the next cycle, and flushes the history.

4.4 Panel histories
-------------------

Each panel has a history of six samples, age 0 (newest) to 5. Each entry
holds IQ, a valid bit and the start-of-symbol bit. After a flush by reset,
resynchronisation or a seed write, every entry is invalid with IQ zero and
sos bit 0, every pipeline stage that a reset clears carries sos 0, and a
fill count restarts at 0. The fill count counts the samples that entered
since the flush and saturates at 6. The first read after a flush enters one
sample, the newer one (address a).

A sample that enters invalid, because its stored valid bit was 0 or because
its address was too old, enters with the IQ of the sample entered just before
it, valid 0 and its own stored sos bit. The sos bit of a word never written
since power-up is undefined, so a round whose reference lane reads such
words may start its window in any of those cycles. With two entering
samples the older enters first. An invalid slot thus disturbs the filter as
little as possible.

The window of read i is the history after read i. Its output carries the
valid bit of the age-2 entry, and only when the fill count is 6. Its sos bit
is that of the age-2 entry.

4.5 Farrow engine
-----------------

The engine interpolates between the age-2 and age-3 samples. The point lies
at age 2 + mu, where mu = m / 4096 and m is the 12-bit fraction. It follows
the Lagrange-based Farrow design of the reference dissertation
*Implementação em FPGA de compensadores de desvios para Conversor Analógico
Digital Intercalado*, chapter 3, section 3.2: the six tap weights of the
Lagrange interpolator through ages 0 to 5 are fitted, in the L2 sense over
mu in [0, 1), by cubics in mu. The fitted coefficient h(m, k) of power m and
age k forms subfilter m.

The coefficients are quantised as in the same dissertation, chapter 4,
subsection 4.2.1. A common word length is found first, as the shortest for
which the approximation error stays within its bound. The highest-order
subfilter then loses one bit at a time while the error stays within the
bound, then the next lower, and so on. The bound, the word lengths and the
error figures are given in section 4.5.1. The coefficients are generated by
``scripts/farrow_coefficients.py`` into ``rtl/farrow_coefficients_pkg.sv``.

The arithmetic is exact integer arithmetic with the rounding steps below.
I and Q are computed alike and independently.

1. Subfilter m: v(m) = sum over k of C(m, k) x(k), exact, where
   C(m, k) = round(h(m, k) 2^F(m)) and x(k) is the 16-bit sample at age k.
2. Alignment: u(m) = (v(m) + 2^(F(m) - G - 1)) >>> (F(m) - G), with G guard
   bits.
3. Horner: a3 = u(3); a2 = u(2) + ((a3 m) >>> 12); a1 = u(1) + ((a2 m) >>> 12);
   a0 = u(0) + ((a1 m) >>> 12). Each product is exact and each shift
   is arithmetic (it rounds toward minus infinity).
4. Output: y = (a0 + 2^(G - 1)) >>> G, saturated to -32768 and 32767.

The widths of v, u and a are set so that no intermediate value overflows for
any 16-bit inputs and any m. Only the output saturates. The magnitude of the
fitted weights at mu = 0.5 adds to about 1.39, so six full-scale samples of
alternating sign can exceed 16 bits, and the saturation is then visible.

The engine serves panel p once per clk_div4 cycle. It has 12 clk_fs pipeline
stages from the window register to the result register.

4.5.1 Coefficients and word lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Lagrange weight is a quintic in mu, and its L2 fit is the exact
projection onto the cubics over [0, 1). The approximation error of a set of
coefficients is the largest magnitude of the difference between its
frequency response and that of the 6-tap Lagrange interpolator. It is taken
over all 4096 values of mu and over 129 frequencies from 0 to 0.4 pi, the
band edge used in chapter 5, section 5.1 of the reference dissertation.

The dissertation sets its bound from the unquantised structure's error
against the ideal delay. For six taps that error is dominated by the
Lagrange interpolator itself, which is -36.5 dB from the ideal delay at
0.4 pi, and a bound set there would pass 10-bit coefficients on a 16-bit
data path. The error is therefore measured against the Lagrange
interpolator, which is the filter that the fit approximates. The unquantised
fit lies -60.7 dB from it. The bound is this figure plus 1 dB, that is
-59.7 dB, so quantisation raises the worst in-band error of the structure by
at most 12%.

The search gives the results below. A common word length of 14 bits is the
shortest within the bound (13 bits gives -59.5 dB). Subfilter 3 then keeps
12 bits (11 bits gives -54.9 dB), subfilter 2 keeps 13 (12 bits gives
-55.6 dB), and subfilter 1 keeps 14 (13 bits gives -59.70 dB, just over).
Subfilter 0 is not trimmed, as in the dissertation. The quantised structure
lies -60.5 dB from the Lagrange interpolator and -36.3 dB from the ideal
delay.

The fraction length F(m) is the largest for which every coefficient of
subfilter m fits in its word length, sign included. The coefficients
C(m, k) are listed in the table.

.. table:: Quantised coefficients

   =====  ======  ====  ======  ======  ======  ======  ======  ======
   Power  Length  F(m)  Age 0   Age 1   Age 2   Age 3   Age 4   Age 5
   =====  ======  ====  ======  ======  ======  ======  ======  ======
   0      14      13    -3      9       8184    -2      6       -2
   1      14      12    233     -2141   -1276   4104    -1077   157
   2      13      11    -154    1601    -2812   1398    8       -41
   3      12      11    38      -531    1403    -1403   531     -38
   =====  ======  ====  ======  ======  ======  ======  ======  ======

Subfilter 0 adds to 2^13 and subfilters 1 to 3 add to 0, so the DC gain is
exactly 1 for every mu.

The engine uses G = 5 guard bits. The four roundings of step 2 and the three
shifts of step 3 together move a0 by less than 5 units of 2^-G, which is
0.16 LSB. With the final rounding every output is within 0.66 LSB of the
exact response of the quantised coefficients. The widths in the next table
hold the worst case over all 16-bit inputs and all m, each counted with its
sign bit, and each value of u and a carries G fractional bits.

.. table:: Internal widths in bits

   =====  ======  ======  ======
   Power  v(m)    u(m)    a(m)
   =====  ======  ======  ======
   0      30      22      25
   1      30      23      24
   2      29      23      24
   3      28      22      22
   =====  ======  ======  ======

The fit does not pass the input through at mu = 0. The taps there are
C(0, k)/2^13, which differ from a unit impulse at age 2 by
(-3, 9, -8, -2, 6, -2)/8192. Six full-scale samples with the signs of these
differences give an output error of 120 LSB. The unquantised fit gives
117 LSB. When a correction crosses an integer, mu approaching 1 on one
sample is followed by mu = 0 on the next with the history held, and the
response steps by at most 192 LSB at full scale (173 LSB unquantised).
Neither figure is a fault of the arithmetic, so outputs are compared with
the bit-exact model rather than with the input.

The full-scale case shows the saturation. At mu = 0.5 (m = 2048) the samples
32767, -32768, 32767, 32767, -32768 and 32767 at ages 0 to 5 give an
unsaturated value of 45,519, and the output is 32767. The same samples with
the opposite signs give -45,520 and an output of -32768.

4.6 Egress and latency
----------------------

The egress stage collects the engine's four results of one pass into staging
registers on clk_fs and loads them together into the clk_div4 port
registers. ``egr_valid[p]`` is the window's valid bit, and ``egr_iq`` lane p
is the result when valid and zero otherwise.

The output of the window of read i leaves on the egress ports in cycle
i + 6. Latency is counted from the clk_div4 edge at which the deframer
launches a word onto the ingress ports to the edge at which the block
launches the corresponding output onto the egress ports. It is 9 clk_div4
cycles at zero programmed delay (c = 0, mu = 0), and 9 + c cycles in general.
The ingress register captures the word one edge after its launch, so the
egress register loads the output 8 + c edges after that capture. The table
gives the budget against the limit of 12.

.. table:: Latency budget in clk_div4 cycles

   ============================================  ======
   Step                                          Cycles
   ============================================  ======
   ingress port register                         1
   write slot, then read slot of the same word   1
   read data into the panel history              1
   look-ahead to the window centre (age 2)       2
   Farrow pipeline (12 clk_fs stages)            3
   egress staging and port register              1
   total                                         9
   ============================================  ======

The clk_fs schedule within a cycle is fixed. The read data of cycle i is
captured on clk_fs at the end of slot 0 of cycle i + 1, the four histories
shift at the end of slot 1, and the engine takes panel p into its window
register at the end of slot 2 + p (panels 2 and 3 in slots 0 and 1 of cycle
i + 2).

5 Corrections and tracking
==========================

5.1 Correction format
---------------------

A correction D is an unsigned 21-bit value with 12 fractional bits. The
integer part c is ``D[20:12]`` and the fraction m is ``D[11:0]``. D is held
between 0 and DMAX = 0x1FEFFF (c at most 510). The output of panel p in
egress cycle n is then approximately x_p(T - 2 - D), where T is the playout
time of the read of cycle n - 6.

The limit of 510 follows from the buffer. The older sample of a read lies
c + 1 behind the write, and it must be less than 512 behind.

A panel later than the reference needs a smaller correction than the
reference panel. The reference panel's seed must therefore leave room below
it for the largest lead of any other panel. With a reference seed of 0 a
later panel saturates at 0 and sets its saturation flag.

5.2 Round schedule
------------------

Tracking runs in rounds while ``CTRL.TRACK_EN`` is 1. Each round measures one
non-reference panel, the test panel t. The first round after reset, after a
resynchronisation reset or after TRACK_EN rises takes the lowest-numbered
non-reference panel. It takes the reference panel of the first cycle in
which TRACK_EN reads 1 with the data path out of reset, and it is armed in
the cycle after that one. Each later round takes the next non-reference panel in
increasing order, wrapping. The reference panel r and the test panel are
latched when the round is armed.

Cycles are counted at the egress ports. A round armed in cycle A starts its
window in the first cycle n_s at or after A whose reference lane output
carries the sos bit. Window sample j (0 to 511) is the egress output of
cycle n_s + j of lanes r and t. A sample whose egr_valid is 0 is stored as
zero, which keeps it out of the sums.

The round's update is applied to the read of cycle n_s + 890, so its first
output leaves in cycle n_s + 896. The next round is armed in cycle
n_s + 896 when TRACK_EN reads 1 in cycle n_s + 895, and takes REF_PANEL as
it reads in that cycle. A round starts when it is armed. It then waits for
its window and completes even if TRACK_EN falls meanwhile. When TRACK_EN
falls and rises again during a round, the round completes and the next one,
armed in cycle n_s + 896, is a first round (lowest-numbered non-reference
panel).

5.3 Capture
-----------

The capture unit stores the two windows in the two 256x64 macros, two
samples per word (the even sample in the lower half), at word address j/2.
One macro holds the reference window and the other the test window.

5.4 Correlation
---------------

The correlator works on the upper 8 bits of I and Q, as signed values. LAGS
is odd, from 3 to 7, and L = (LAGS - 1)/2. For each lag l from -L to L:

  R(l) = sum over n from L to 511 - L of ref(n) conj(test(n + l))

with the real part sum(ri ti + rq tq) and the imaginary part
sum(rq ti - ri tq). Both fit in 25 signed bits. The power of each lag is

  P(l) = (Re R(l) >>> 9)^2 + (Im R(l) >>> 9)^2

an unsigned 32-bit value. A peak at lag l > 0 means that the test panel is
late by about l samples against the reference.

LAGS is the sizing parameter. It was set after the first synthesis to the
value whose cell count lies nearest the planned 50,000 (synthesised netlist,
macros included, before scan). The table gives the counts. Every value lies
well above the plan, because the Farrow engine alone takes about 30,500
cells and each lag about 4,700, so the planned size is corrected to about
66,000 cells before scan. No logic was added or removed to approach a size.
With LAGS = 3 the pull-in range is one sample either side, so the coarse
seeds must place every panel within one sample of its alignment.

.. table:: Cell count by LAGS

   ====  ==========  ==========
   LAGS  Cells       Area (um2)
   ====  ==========  ==========
   3     65,656      12,798
   5     74,894      13,903
   7     84,353      15,046
   ====  ==========  ==========

5.5 Discriminator
-----------------

The peak lag k is the lag of the largest P. On ties the lag of smaller magnitude
wins, and between l and -l the negative lag wins.

If k is not 0 the error is coarse: e = 4096 k. If k is 0 the error is fine,
from the parabolic fit through the three central lags:

::

  num = P(1) - P(-1)
  den = 2 (2 P(0) - P(1) - P(-1))
  e   = sign(num) floor(4096 abs(num) / den), or 0 when den is 0

Because P(0) is the largest of the three, the magnitude of e is at most 2048.

5.6 Proportional-integral update
--------------------------------

Each panel p keeps an integrator ACC(p) and its applied target D(p), both in
the correction format. The loop gains are right shifts, KI and KP, from the
``GAINS`` register. clamp() holds a value between 0 and DMAX, and sets the
panel's sticky saturation flag when it acts.

* Coarse error: ACC = clamp(ACC - e) and D = ACC.
* Fine error: ACC = clamp(ACC - (e >>> KI)) and D = clamp(ACC - (e >>> KP)),
  with the new ACC.

The shifts are arithmetic. The update is computed in cycle n_s + 889, from
the gains and the integrator of that cycle, and applied in cycle n_s + 890.
The reference panel is never tracked and keeps its seed. A seed write sets
ACC and D of its panel. If a seed write of the test panel takes effect in
cycle n_s + 889 or n_s + 890 (its command captured one cycle earlier), the
seed is applied and the update is dropped: no target is loaded, and the
update gives no report word, no UPDATES count and no SAT bit. An update
whose apply cycle falls in a resynchronisation reset is dropped in the same
way (section 3.2). A GAINS write that takes effect in cycle n_s + 890 is
used from the next round on.

The update is computed one cycle ahead of its use because the path from the
integrator through both clamps to the buffers' read address, from clk_div4
to clk_div2, does not fit in one clk_div2 period (run 7 of the placement
records, -19.4 ps).

With KI = 1 and no proportional term (KP = 15 is close to none), a fine
round whose window holds only valid outputs leaves between about one half
and 1 - (W cot W)/2 of its panel's residual offset, for a signal
band-limited to W radians per sample (0.72 at W = 0.35 pi), because the
parabolic estimate is biased toward the integer lag. A window with invalid
outputs is not bound by this.

5.7 Refresh interval
--------------------

Rounds follow one another every 896 cycles plus the wait for an sos bit,
which is at most 255 cycles because SOS_MASK has 8 bits. Each non-reference
panel is measured in every third round, so its correction refreshes at least
every 3 x (896 + 255) = 3,453 cycles, against the limit of 3,500. The bound
of 255 cycles of wait, and so 3,453 cycles, holds while the timestamp rises
by one per cycle; after a discontinuity a round waits until a timestamp
meets the sos condition.

5.8 Report words
----------------

With ``CTRL.REPORT_EN`` set, each update pushes a report word into the reply
queue in the cycle in which it is applied to the read. The format is in the
interface specification, section 4.

6 Memories
==========

Ten macros from the ASAP7 platform are used, each behind a wrapper.

.. table:: Memories

   =================  ================  =====  ============  ========  ====================
   Use                Macro             Count  Size (um)     Clock     Word
   =================  ================  =====  ============  ========  ====================
   alignment buffer   fakeram7_256x34   8      8.93 x 42.0   clk_div2  {sos, valid, iq}
   capture window     fakeram_256x64    2      16.72 x 42.0  clk_div4  two samples
   =================  ================  =====  ============  ========  ====================

The macros have a typical Liberty view only (0.7 V, 25 C), so both modes
derate them by the kit's own ratio between corners, with the 5% on-chip
variation of every other cell on top. The kit has no slow or fast view of
any memory, and no cell of it whose delay is set by the same devices as a
bit cell's read, so the ratio is taken from a register's clock-to-output
arc, the nearest arc to a macro's clocked read. DFFHQNx1_ASAP7_75t_R clock
to QN at 20 ps slew into 2 fF is 59.8 and 58.9 ps at TT (rise and fall),
86.9 and 87.8 ps at SS and 43.3 and 42.3 ps at FF. That gives 1.45 to 1.49
late and 0.72 early, rounded outward to 1.50 and 0.71, and with the
variation 1.575 late and 0.6745 early. OpenSTA lets a cell's own derate
replace the global one, so the constraints give the products. A flip-flop
stands in for an SRAM here, so every figure that rests on these derates
(SRAM path slack, the SRAM checks below) is an estimate. The table gives
the figures of both macro views before and after the derates. They hold at
every corner, because the view is the same.

.. table:: SRAM timing

   =============================  ===========  ========  ==========
   Figure                         Typical      Derate    Timed (ps)
   =============================  ===========  ========  ==========
   read data after clock, late    218 ps       1.575     343
   read data after clock, early   218 ps       0.6745    147
   input setup                    50 ps        1.575     78.8
   input hold                     50 ps        1.575     78.8
   =============================  ===========  ========  ==========

OpenSTA scales a hold check by the early factor, so the check derate is
1.575 both early and late. With the 8 ps hold uncertainty the SRAM inputs
need 86.8 ps of hold.

The clk_div2-to-clk_fs reads are the tightest transfer. The read data
leaves the macro 343 ps after its clock at SS and must reach the panel
history registers by the next clk_fs edge. Of the 941 ps period, 28 ps
go to the setup uncertainty and up to 80 ps to skew, which leaves about
490 ps for the wire from the macro pins to the engine, its repeaters and the
capture register's setup. The farthest alignment macro pins lie about 55 um
from the engine's edge (section 8). The group is checked at SS on the tree
database with the cross-ratio table before routing, and by sign-off on the
routed block. The writes, clk_div4 to clk_div2, have one clk_div2 period
(1882 ps) less 56.5 ps of uncertainty and the 75 ps setup.

For IR analysis each alignment macro draws 3 mW and each capture macro 2 mW.

7 Unit partition
================

The RTL has one module per file. The table lists the units.

.. table:: Units

   ================  ===========  ======================================================
   Module            Clock        Function
   ================  ===========  ======================================================
   nubrel_tae        all          top, port names of the interface specification
   clock_root        root         clock mux, divider counter, div_sync register, gates
   reset_sync        clk_div4     rst_n synchroniser, domain copies, resync reset
   ingress           clk_div4     port registers, command split, sos mark
   config_regs       clk_div4     command decode, registers, reply queue, egr_status
   align_buffer      clk_div4     one panel: macros, slots, read control, age count
   farrow_engine     clk_fs       read capture, four histories, Farrow pipeline
   egress            clk_fs/div4  lane staging, egress port registers
   capture           clk_div4     window control, two capture macros
   correlator        clk_div4     LAGS complex correlators, powers, discriminator
   tracker           clk_div4     round schedule, PI update, targets, reports
   sram_256x34       clk_div2     wrapper of fakeram7_256x34 and its clock gate
   sram_256x64       clk_div4     wrapper of fakeram_256x64 and its clock gate
   clock_gate        any          wrapper of ICGx1_ASAP7_75t_R
   clock_mux         root         scan clock mux from kit cells
   sync_cell         clk_div4     two-register synchroniser
   ================  ===========  ======================================================

Register banks with an enable are clock-gated through ``clock_gate`` with
``scan_en`` on the test enable. Each macro wrapper gates the macro's clock
with its chip enable as well, because the macro's Liberty view charges its
clock-pin energy on every edge, enabled or not. An alignment macro is
enabled in three of every four clk_div2 cycles (each read slot and every
second write slot) and a capture macro in about half the clk_div4 cycles
of the workload. A macro that is not enabled keeps its last read data,
which no unit reads in that cycle. Every register has a synchronous reset or
none. The scan ports stand in the RTL, with ``scan_out`` tied low, and the
flow inserts and stitches the chains.

8 Floorplan
===========

8.1 Outline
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
starting utilization by 0.1 point, so the outline stands. The outline is
frozen, so the floorplan check holds the die and core to their frozen size,
passes any start below 54.5%, and allows at most 70% with the placed cells,
taps and macros. Release 1.1's synthesis (run 30) gives 12,887.8 um2, or
54.4%.

8.2 Regions
-----------

Regions follow the data flow from the ingress on the north edge to the
egress on the south edge. The Farrow engine takes the full height in the
centre (x = 0.35 to 0.65 of the width, 109.9 to 203.3 um), with the
alignment macros on both sides of it. The clock root, ``div_sync`` and
``rst_n`` stand at the middle of the north edge, the configuration logic
and tracker at the west end, and the capture unit and correlator at the
east end.

The ten macros stand in one band flush with the north core edge, 42 um
tall, which leaves about 33 um of rows below them. Each panel's two
alignment macros face each other across a 10 um channel. The even macro on
the west is mirrored (MY), so its pins, which are all on the left edge on
M4, face east, and the odd macro on the east is unrotated (R0). Two pairs
stand back to back with a 2 um gap, so a group of four is 57.72 um wide.
The groups are centred at 0.24 and 0.76 of the core width. The capture
pair, built the same way from the reference (MY) and test (R0) macros, is
flush with the east core edge. Where the east group would leave a gap
narrower than 14 um plus two halos before the capture pair, it backs onto
the capture pair instead, which is the case at this outline. The farthest
alignment macro pins then lie about 55 um from the engine's edge, well
within the read budget of section 6. The columns are listed in the
integration notes, section 8.

The channels carry the macro pins' routes south and are kept free of cells
by hard blockages, so the pin routes meet no obstruction. Soft mouths, 4 um
deep below each channel, keep the placer from packing the channel exits and
leave room for the hold buffers of the macro inputs. Rows narrower than
14 um would hold cells out of a tap cell's reach, so they are removed. Tap
cells stand 25 um apart.

8.3 Pins and clock row
----------------------

Pins are placed by group on the edges that face the neighbours: ingress,
``clk_fs``, ``div_sync`` and ``rst_n`` on the north edge, egress on the south
edge and scan on the west edge. North and south pins are on M5 and west
pins on M4, each on its layer's track grid. Each ingress lane lies over its
own panel's macro pair, the timestamp at x = 0.38 to 0.46 of the width, the
egress lanes in order over x = 0.30 to 0.70 and the status bus at x = 0.10
to 0.22, below the configuration logic. ``div_sync``, ``clk_fs`` and
``rst_n`` lie within 3 um of the north edge centre, in that order.

The clock tree's tap row (section 2.4) runs a quarter of the core height up,
at y = 20.1 um, in the rows south of the macro band, so no tap lands on a
macro or in a channel mouth.
