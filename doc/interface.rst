..
   ===========================================================================
   interface.rst : ports, registers and ordering rules
   ===========================================================================

============================
Nubrel-TAE: interface
============================

1 Ports
=======

The block has the ports below. Lane p of a 128-bit bus occupies bits
[32p+31:32p], with I in the upper and Q in the lower 16 bits, both two's
complement.

.. table:: Ports

   ===================  =====  ====  =====  ===========================================
   Port                 Width  Dir   Edge   Function
   ===================  =====  ====  =====  ===========================================
   clk_fs               1      in    north  main clock, 1.0625 GHz, from the sample PLL tree
   div_sync             1      in    north  divider phase pulse, one clk_fs cycle wide
   rst_n                1      in    north  reset, active low, asynchronous
   ing_iq               128    in    north  four sample lanes
   ing_valid            4      in    north  sample valid per lane
   ing_ctrl             4      in    north  lane carries a command word
   ing_time             32     in    north  timestamp of the cycle's four lanes
   egr_iq               128    out   south  four aligned sample lanes
   egr_valid            4      out   south  output valid per lane
   egr_status           32     out   south  read replies and report words
   egr_status_valid     1      out   south  egr_status holds a word
   scan_clk             1      in    west   scan shift clock, 100 MHz
   scan_mode            1      in    west   selects scan_clk as the clock root
   scan_en              1      in    west   scan shift enable
   scan_in              8      in    west   scan chain inputs
   scan_out             8      out   west   scan chain outputs
   ===================  =====  ====  =====  ===========================================

2 Timing
========

2.1 Clock inputs
----------------

The block has two clock inputs, which reach one clock mux at the ``clk_fs``
pin. clk_div2 and clk_div4 are made in the block from clk_fs. The table
gives what the top must deliver at each clock pin.

.. table:: Clock inputs

   ==========  ===========  ==========  ==============================  =========================
   Port        Frequency    Mode        Transition at SS                Insertion delay in block
   ==========  ===========  ==========  ==============================  =========================
   clk_fs      1.0625 GHz   func        about 14 ps (BUFx2_ASAP7_75t_R  at most 350 ps (clk_fs),
                                        into the root mux)              420 ps (divided clocks)
   scan_clk    100 MHz      shift       as driven by BUFx2_ASAP7_75t_R  not balanced
   ==========  ===========  ==========  ==============================  =========================

The top balances its clk_fs tree to the block's insertion delay, which the
integration notes give by run. scan_clk is asynchronous to clk_fs and is
used in shift mode only.

2.2 Port timing
---------------

The ingress and egress ports are synchronous to clk_div4, whose phase the
block takes from div_sync (specification, section 2.3). Budgets count from
the mean clock arrival at the block's registers. The neighbours' clk_div4 is
balanced to the block's by the top. Minimum delays are 0 ns.

.. table:: Port timing

   ============================  ==========  ================  =========
   Ports                         Clock       Budget            Kind
   ============================  ==========  ================  =========
   ing_*                         clk_div4    1.70 ns           input delay
   egr_*                         clk_div4    1.51 ns           output delay
   div_sync                      clk_fs      0.42 ns           input delay
   scan_in, scan_en, scan_mode   scan_clk    2.00 ns           input delay
   scan_out                      scan_clk    2.00 ns           output delay
   rst_n                         none        3.764 ns          maximum delay to the synchroniser
   ============================  ==========  ================  =========

In shift mode ``scan_en`` is timed against scan_clk like the other scan
inputs, because it drives the scan select of every flip-flop and the test
enable of every clock gate, and it must change within its budget. Only
``scan_mode`` is held, at 1.

Every input, ``clk_fs`` and ``scan_clk`` included, is driven by
BUFx2_ASAP7_75t_R, and every output carries 5 fF.

3 Data lanes
============

3.1 Ingress
-----------

On every clk_div4 edge the block captures all ingress ports. A lane with
``ing_ctrl`` set carries a command (section 4), and the lane's sample slot is
written to the buffer as invalid. Otherwise the lane carries a sample with
the valid bit ``ing_valid``. The four lanes share ``ing_time``.

The stream must present one word per lane per cycle without gaps, and the
timestamp should increase by one per cycle. A timestamp that does not follow
the previous one is accepted as a discontinuity. Buffer words written before
it are then read as invalid (specification, section 4.2).

3.2 Egress
----------

Each cycle the block presents one output per lane. ``egr_valid[p]`` is 1 when
lane p's output is valid, and the lane's IQ is zero when it is not. The
output of lane p approximates the panel's input at timestamp T - 2 - D(p),
where T is the timestamp captured six edges before the egress register loads
the output, and D(p) the applied correction. At zero correction a word launched onto the ingress ports at one
clk_div4 edge has its output launched onto the egress ports at the ninth edge
after it (the ingress register captures it at the first, the egress register
loads the output at the ninth). Outputs are compared bit for bit with the
reference model.

The output is valid when the window centre sample was valid and the history
has been filled since its last flush. Programmed corrections, commands in
place of samples and ``ing_valid`` gaps therefore show on ``egr_valid``.

4 Commands, replies and reports
===============================

A lane with ``ing_ctrl`` set carries one command. The word's fields are given
below.

.. table:: Command word

   =======  ==================================
   Bits     Field
   =======  ==================================
   31       1 read, 0 write
   30:24    register address
   23:0     write data (ignored by a read)
   =======  ==================================

A read pushes one reply word into a 16-entry reply queue. Each cycle in which
the queue is not empty, its oldest word leaves on ``egr_status`` with
``egr_status_valid`` set. With an empty queue, a reply leaves two cycles
after the edge that captured its command. ``egr_status`` is zero when
``egr_status_valid`` is 0.

.. table:: Reply word

   =======  ==================================
   Bits     Field
   =======  ==================================
   31       0
   30:24    register address
   23:0     register value
   =======  ==================================

With ``CTRL.REPORT_EN`` set, every tracker update pushes a report word in the
cycle in which it is applied.

.. table:: Report word

   =======  ===========================================
   Bits     Field
   =======  ===========================================
   31       1
   30:29    panel
   28       1 for a coarse (pull-in) update
   27       1 if the update saturated
   26:21    0
   20:0     new correction target D
   =======  ===========================================

A push that finds the queue full is dropped and sets
``STATUS.REPLY_OVERFLOW``. A word that leaves the queue frees its place from
the next cycle on, so the pushes of cycle i see the queue as it stood at the
start of cycle i. A STATUS read sees the writes of lower lanes in the same
cycle, but not the events of that cycle, which show from the next cycle.

5 Registers
===========

Registers are 24 bits wide. Unused bits read 0 and ignore writes. Addresses
not listed read 0 and ignore writes.

.. table:: Register map

   =======  ============  ====  ===========  ====================================================
   Address  Name          Type  Reset        Fields
   =======  ============  ====  ===========  ====================================================
   0x00     ID            RO    0x7AE11L     L is LAGS in bits 3:0
   0x01     CTRL          RW    0x000000     0 TRACK_EN, 1 REPORT_EN
   0x02     REF_PANEL     RW    0x000000     1:0 reference panel
   0x03     GAINS         RW    0x0000F1     3:0 KI, 7:4 KP (right shifts)
   0x04     SOS_MASK      RW    0x000000     7:0 mask on ing_time[7:0]
   0x08+p   SEED(p)       RW    0x000000     20:0 seed correction of panel p
   0x0C+p   CORR(p)       RO    0x000000     20:0 correction applied by panel p's read
   0x10     STATUS        W1C   0x000000     0 REPLY_OVERFLOW, 1 PHASE_SLIP, 5:2 SAT(p)
   0x14+p   UPDATES(p)    RO    0x000000     15:0 tracker updates of panel p, wrapping
   =======  ============  ====  ===========  ====================================================

A seed write takes bits 20:0 of the write data, ignores bits 23:21, and
stores the smaller of that value and DMAX (0x1FEFFF).
It sets the panel's correction, target and integrator, and flushes the
panel's history (specification, section 4.3). The read of the next cycle
uses the new correction, so outputs from the window of that read onwards
carry it, and the lane is invalid until six samples have entered.

STATUS bits are sticky. They are set by events and cleared only by writing 1
to them or by ``rst_n``. SAT(p) is set whenever a clamp acts on panel p
(specification, section 5.6).

6 Collisions and ordering
=========================

The table gives the outcome wherever two requests meet on one register or
resource.

.. table:: Collisions

   ==================================================  ==================================================
   Case                                                Outcome
   ==================================================  ==================================================
   commands on several lanes in one cycle              applied in lane order 0 to 3
   writes to one register on several lanes             the highest lane's write is kept
   a read and a write of one register in one cycle     the read sees the write when the writing lane is
                                                       lower, and the old value otherwise
   replies and a report in one cycle                   pushed in lane order, then the report
   a push into a full queue                            dropped, REPLY_OVERFLOW set; later pushes of the
                                                       same cycle are dropped too
   a STATUS write of 1 and a set event in one cycle    the bit stays set
   a seed write of one panel that takes effect in the  the seed is applied, the update dropped
   cycle its tracker update is computed or applied
   a seed write while the correction is stepping       the seed is applied at once and stepping ends
   a REF_PANEL write during a round                    the round keeps the latched panels, the next round
                                                       uses the new value
   a GAINS write                                       used by updates computed from the next cycle on,
                                                       which are applied one cycle after that
   a command in place of a sample                      the lane's slot is stored invalid, it enters the
                                                       history as a repeat, and the outputs whose window
                                                       centre it is are invalid
   a correction change during traffic                  c moves one step per sample toward the target, mu
                                                       changes on the last step, and no sample is
                                                       repeated or skipped
   div_sync in phase                                   no effect
   div_sync out of phase                               divider holds 1 to 3 clk_fs cycles, PHASE_SLIP is
                                                       set, the data path is reset for 16 cycles, and
                                                       configuration, seeds, update counts, status and
                                                       queue are kept
   ==================================================  ==================================================

7 Reset
=======

``rst_n`` resets every register of the block except the divider. The reset
reaches the ports through the synchroniser, within four clk_div4 cycles of
the edge that first samples ``rst_n`` low. From then until the block leaves
reset no port accepts a transfer: ingress words are ignored, and every egress
output is 0. The block leaves
reset in every clock domain on one clk_fs edge, which is a clk_div4 edge. The
first ingress word accepted after reset is the one captured at the third
clk_div4 edge after the edge that first samples ``rst_n`` high. A command and
a sample in that word are both taken.

A reset of one clock domain alone does not exist. No port or register resets
a single domain, and the domain copies of the reset are released on one edge.

A resynchronisation reset (specification, section 3.2) resets only the data
path. During it, ingress words are ignored, and the egress lanes are invalid
from cycle s + 1, since cycle s still carries the output that the egress
registers loaded at the edge that starts it. ``egr_status`` keeps draining
the reply queue.
