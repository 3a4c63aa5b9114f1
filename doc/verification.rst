..
   ===========================================================================
   verification.rst : top-level testbench, reference model and runs
   ===========================================================================

==============================
Nubrel-TAE: verification plan
==============================

1 Testbench
===========

The block is verified at its ports by one self-checking testbench,
``nubrel_tae_tb`` in ``tb/nubrel_tae_tb.sv``, against a clk_div4 cycle model of
the whole block in ``tb/nubrel_model_pkg.sv``. Both are written from the
specification and the interface document. The model reads only the generated
coefficient table ``rtl/farrow_coefficients_pkg.sv`` from the design.

The testbench drives clk_fs from ``+period_ns`` (0.941 ns by default) and
scan_clk at 10 ns, with ``scan_mode``, ``scan_en`` and ``scan_in`` held at 0. A
neighbour divider follows the phase contract of specification section 2.3 and
reloads its count on every div_sync pulse. A second counter follows the
block's own divider, which holds at count 3, and tells the testbench on which
clk_fs edges the block's clk_div4 rises. The first div_sync pulse is sent
while ``rst_n`` is low, and ``rst_n`` is released 24 cycles later.

The first command of every run reads the ID register. Its fixed bits are
compared, its low four bits give LAGS, and only 3, 5 and 7 are accepted. The
model and the scenarios that depend on the pull-in range are sized from that
value, so the testbench runs at any LAGS without a parameter override.

Ingress words change on the falling clk_fs edge that follows a neighbour
clk_div4 edge, so no capture edge can race them in a zero-delay simulation.
Outputs are sampled on the same falling edge. On every clk_div4 edge of the
block the model is stepped with the word on the ingress ports and the level of
``rst_n``, and its expected outputs for the new cycle are compared with
``egr_iq``, ``egr_valid``, ``egr_status`` and ``egr_status_valid`` on all lanes,
valid or not. The ports are not compared in the four cycles that ``rst_n``
takes to reach them, and the egress lanes are not compared in the first
cycle of a resynchronisation reset (section 6). The egress ports must also
stay unchanged on every clk_fs edge that is not a clk_div4 edge of the block,
which checks the divider phase after each div_sync pulse.

Every mismatch is printed with its cycle, lane, expected and received value,
up to 20 of them. A run ends with ``BENCH PASS`` only when no output differed,
every scenario check held, and the model met no case that the documents leave
open (section 5). A watchdog ends a run that overruns with ``BENCH FAIL``.
Random choices use ``$urandom`` with a fixed seed, which ``+seed=N`` replaces,
and no scenario check depends on a particular draw.

One internal contract is checked as well. ``tb/run_bench.sh`` binds
``tb/seed_write_check.sv`` to each of the four align_buffer instances, and
the check ends a run with ``BENCH FAIL`` when seed_write is high out of reset
in a cycle whose word was not accepted (write_enable low). The buffer has no
flush for such a seed (design review CR-17). The check samples at the
falling clk_div4 edge from the first reset on, and at the end of a run each
instance prints the number of seed_write cycles it judged. The sign-off
command builds the bench from ``tb/nubrel_model_pkg.sv`` and
``tb/nubrel_tae_tb.sv`` only, because a bench there may not reach inside the
design and a netlist has no align_buffer to bind to. Its runs see the
contract only through the outputs.

2 Reference model
=================

The model is a class, ``nubrel_model``, stepped once per clk_div4 cycle. It
holds the configuration registers and the reply queue, the four alignment
buffers with their written-age counts, the read control and the six-sample
history of each panel, the Farrow arithmetic of specification section 4.5,
and the rounds, capture, correlation, discriminator and PI update of section
5. The Farrow arithmetic uses exact 64-bit integers with the rounding steps
of the specification and no intermediate width limit, so an overflow in the
design shows as a mismatch.

Cycle numbers follow the microarchitecture document. The word captured at
edge E(i) belongs to cycle i, its commands update the registers at E(i + 1),
a reply leaves in cycle i + 2 when the queue was empty, and the output of the
window of read i leaves in cycle i + 6. The reset synchroniser is modelled as
two clk_div4 registers, so the first word accepted after ``rst_n`` rises is
the one captured at the third edge after the edge that first samples it high.

``tb/nubrel_model_check.sv`` checks the model itself. The table lists what it
tests.

.. table:: Model self-check

   =======================================  ====================================================
   Check                                    Expected result
   =======================================  ====================================================
   constant input at 64 values of m         output equals the input (DC gain of 1)
   full-scale window at m = 2048            45,519 before saturation, 32767 after
   worst-case window at m = 0               120 LSB from the age-2 sample
   slow tone (0.05 cycle/sample)            within 6 LSB of the exact delayed value
   ramp input while the correction steps    history always consecutive, newest entry at T - c
   windows shifted by whole samples within  coarse error 4096 l, fine error of the right sign
   the pull-in range at LAGS = 3, 5 and 7,
   and by 0.3 samples
   =======================================  ====================================================

3 Runs
======

Each run is selected by ``+test=NAME``. The table lists the runs, what each
covers, the design review findings (DR) and second review cases (SR) of
``doc/design_review.rst`` that it closes, and its length at LAGS = 3.

.. table:: Testbench runs

   ==============  =============================================================  ============  ======
   Run             Scenario                                                       Findings      Cycles
   ==============  =============================================================  ============  ======
   workload        four lanes streaming without gaps, true delays of 5.60,        DR-6          9,319
                   2.35, 3.90 and 0.20 samples (panel 3 drifting), tracking
                   with reports, three updates of each non-reference panel;
                   prints the three figures of section 4
   div_sync        non-default configuration, a clamped seed (SAT(1)) and a       DR-1, SR-1,   3,123
                   queue overflow first, then ten pulses at shuffled offsets      SR-3, SR-5
                   (three in phase) with valid traffic up to each pulse, a
                   command, a sample and CORR reads in the first accepted
                   cycle after the last resynchronisation, and a tracking
                   round after it
   reset           ``rst_n`` low for 10 cycles in mid-traffic with replies        DR-2, DR-3,   939
                   queued, then a seed of 200 samples, a read of it and two       SR-2
                   samples in the first accepted cycle, and the register map
   time_jump       timestamp steps of +101, +513 (same address sequence),         DR-2          1,062
                   -37, 0 and +512 instead of +1, and a wrap through
                   0xFFFFFFFF, with corrections of 0 to 12 samples
   pull_in         panels later and earlier than a reference seeded at 10         DR-4, SR-2    9,165
                   (1.4, 2.1 and -0.7 samples, or 1.0, 0.8 and -0.7 at
                   LAGS = 3), three coarse updates and the lock of panel 1,
                   then jumps of about two samples (one at LAGS = 3) pulled in
                   again, whose coarse steps of two keep the old fraction on
                   their first step, then zero seeds, which saturate panel 1
                   and set SAT(1)
   steps           true delays drifting across integer boundaries in both         DR-5, SR-2    8,223
                   directions while tracking with KI = 0, sample by sample
   commands_gaps   random commands (1.5%) and ``ing_valid`` gaps (2.5%) on        DR-7          3,183
                   every lane during traffic, with tracking and reports
   registers       register map at reset, each register written and read from     SR-2          3,381
                   every lane with alternating bit patterns, read-only and
                   unlisted writes, a seed with bits 23:21 set, four writes of
                   one register in one cycle, read and write of one register
                   in both lane orders, queue overflow, W1C against a set
                   event (REPLY_OVERFLOW and a clamped seed), a report meeting
                   four replies, an update dropped by a seed write, a
                   REF_PANEL write during a round, and rounds on a silent
                   panel, where every lag has zero power and the denominator
                   is 0
   saturation      full-scale samples with signs + - + + - + at mu = 0.5 on       SR-4, DR-6    745
                   three panels and random full-scale samples on the fourth,
                   then windows in which a carry or borrow of one or two into
                   the floor of Horner step a1 changes the output, at a
                   different odd m on each panel
   seed_collision  seed writes to all four panels in one cycle, each panel                      11,028
                   in turn on the first or last lane with one bit pattern
                   and the complement on the other lanes, two writes of one
                   seed in one cycle, and a seed write on each of lanes 0 to 2
                   with reads of the other seeds on the higher lanes of the
                   same cycle, then eleven rounds in which the test panel's
                   seed takes effect in cycle n_s + 888, 889, 890 or 891 or
                   GAINS in n_s + 889 or 890, and in which fine updates clamp
                   the integrator and the target at 0 and at DMAX
   rounds          correlator windows in which two lags have exactly equal        DR-5, SR-2    15,070
                   power, for lags 0 and 1, 0 and -1, -1 and 1, and every
                   pair of neighbouring lags further out, each with positive
                   and negative correlations; a step of two on every
                   non-reference panel at zero gains, from a fine and then a
                   coarse update; first rounds with an sos bit in the
                   arming cycle and in the cycle before it; SOS_MASK written
                   one word before the sos bit that it creates; TRACK_EN
                   cleared while a round waits for its sos bit; GAINS and the
                   test panel's seed written between window and update
   ==============  =============================================================  ============  ======

The rounds run sends samples of the form 256 v + 128, so the upper byte of
every output at mu = 0 is exactly v, and a test panel carries the sum of two
delayed copies of the reference. The two lags of a pair then tie exactly,
and the tie rule decides the peak. A low bit lost in one lag's sums moves
that lag's power and changes the peak, which shows in the report words and
the egress lanes. The run reseeds each test panel after its round, so every
window starts from the same alignment, and it checks in the model that each
planned pair ties above every other lag. It lasts 19,166 cycles at LAGS = 5
and 23,262 at LAGS = 7.

The last eleven rounds of the seed_collision run send each write one cycle
before the cycle that it aims at, because a command captured in cycle i
takes effect in cycle i + 1. The reference is seeded at 2.0 samples. Panel 1
lags it by 0.3 samples at a correction of 0 and panel 3 leads it by 0.3 at
DMAX, so every fine update of either panel clamps both the integrator and
the target. Panel 2 is seeded 0.35 samples early before the rounds that need
it, which keeps its error fine and large enough that the seed and the two
gain settings give different targets. Each round checks the report word, the
SAT bit, UPDATES and CORR against the update of specification 5.6 worked out
in the testbench.

The carry probes of the saturation run hold a2 m at 4095, 4094, 0 or 1
above a multiple of 4096, where one or two more or less in the product sum
of step a1 moves a1 by one. Random traffic meets such a window that also
changes the output about once in 10^5 samples.

DR-8, DR-9 and DR-10 concern the floorplan, the clock trees and the sizing
rule, and are covered by flow runs, not by the testbench.

4 Figures
=========

The workload run prints three figures for the sign-off goals. The table gives
their definitions and the values measured on the RTL.

.. table:: Workload figures

   ====================================  ==================================================  ========  =====
   Line                                  Measured as                                         Goal      RTL
   ====================================  ==================================================  ========  =====
   ``FIGURE samples_per_cycle``          valid egress samples per clk_div4 cycle, all        >= 4.0    4.000
                                         lanes, over the 9,200 cycles of steady streaming
   ``FIGURE latency_cycles``             clk_div4 edges from the launch of the first valid   <= 12     9
                                         word after a gap to its egr_valid, lane 0 at zero
                                         programmed delay
   ``FIGURE refresh_cycles``             longest interval between report words of one        <= 3500   3072
                                         non-reference panel on egr_status
   ====================================  ==================================================  ========  =====

The workload also checks that lanes 1 to 3 show a latency of 9 + c, and that
every tracked correction ends within 0.25 sample of the panel's true offset.
With SOS_MASK = 0xFF a round lasts 1,024 cycles, so the refresh interval is
3 x 1,024 cycles. The bound of 3,453 cycles in specification section 5.7
needs an arming cycle just after an sos bit, which the fixed round period
never produces.

5 Specification points
======================

The model and the runs take the points below as the section named settles
them.

1. The resynchronisation reset covers cycles s to s + 15, the first word
   accepted is the one captured in cycle s + 17, and PHASE_SLIP is set at
   the end of cycle s (specification 3.2).
2. ``rst_n`` reaches the ports within four clk_div4 cycles of the edge that
   first samples it low (interface 7). With j that cycle, all ports are
   compared again from cycle j + 4, and no command is sent in cycles j to
   j + 3.
3. An invalid entry keeps its own stored sos bit (specification 4.4).
4. The first round takes the reference panel of the first cycle in which
   TRACK_EN reads 1 with the data path out of reset, and it is armed in the
   next cycle. Its window starts in the first cycle at or after the arming
   cycle whose reference output carries an sos bit (specification 5.2). The
   rounds run places an sos bit in the arming cycle and in the cycle before.
5. An armed round waits for its window and completes even if TRACK_EN falls
   meanwhile (specification 5.2). The rounds run clears TRACK_EN while a
   round waits.
6. The update is computed in cycle n_s + 889 from the gains and integrator
   of that cycle and applied in cycle n_s + 890 (specification 5.6,
   microarchitecture 6). The rounds run
   writes GAINS and the test panel's seed between window and update.
7. A seed write ignores bits 23:21 before the clamp (interface 5).
8. Each panel's seed is loaded from its own entry of ``seed_table``, so
   seed writes to several panels in one cycle all take effect
   (microarchitecture 3).
9. A seed write of the test panel taking effect in cycle n_s + 889 or
   n_s + 890 gives no target load, report word, UPDATES count or SAT bit
   from the update (specification 5.6). The seed_collision run places
   seeds in cycles n_s + 888 to n_s + 891 and GAINS writes in n_s + 889
   and n_s + 890.
10. A SOS_MASK write in cycle i applies from the word captured in cycle
    i + 1 (specification 4.1). The rounds run depends on that word.
11. The first read after a flush enters the newer sample, at address a
    (specification 4.4).
12. CORR(p) reads the stored seed until the first read after a
    resynchronisation reset (specification 3.2). The div_sync run reads it
    in the first accepted cycle.
13. A push in cycle i sees the queue as it stood at the start of cycle i,
    and a STATUS read sees the writes of lower lanes but not the events of
    its own cycle (interface 4).
14. The full-scale case with opposite signs gives -45,520 before saturation
    (specification 4.5.1).

One case is left open, and the model flags a run that reaches it. The sos
bit of a word never written since power-up is undefined, so a round whose
reference lane reads such words may start its window in any of those cycles
(specification 4.4), and no run lets a round wait on such a word. The model
also flags a run that raises TRACK_EN again while a round is running, which
specification 5.2 settles (the next round is a first round); no run does
so.

6 Results and limits
====================

At LAGS = 3, the top's default, every run passes. Every run also passed
with the default set to 5 and to 7 before the seed_collision run gained its
eleven tracking rounds, and those rounds have been run at LAGS = 3 only. All
runs together take about 1.4 s of simulation. The build takes far longer, 5 to 22 minutes, most of it in the
C++ compiler.
``tb/run_bench.sh`` builds the model self-check and the testbench, runs all
tests or those named, and exits non-zero when any run lacks ``BENCH PASS``.
``BENCH_JOBS=N`` sets the Verilator threads (4 by default). With the
seed_write check bound, the eleven runs judged 271 seed_write cycles over the
four buffers, and every one came with an accepted word (``tb/run_bench.sh``
on the commit that closed design review CR-17, ``BENCH_JOBS=2``, 27 minutes
of build).

``tb/run_bench.sh --case tests/cases/seed_write_unaccepted.sv reset`` builds a
wrapper of the bench instead. The wrapper forces a seed_write pulse to panel
2 into the first clk_div4 cycle after rst_div4 falls, which takes no word.
Each named run must then be stopped by the seed_write check with exit status
0, and a crash, a time-out or a failure of any other check counts as a miss.
On the same commit the check stopped the run at the first reset release:

.. code-block:: text

   seed_write_check FAILED at 128000 in seed_write_unaccepted.bench.dut.g_buffer[2].u_align_buffer.u_seed_write_check: seed_write 1 with write_enable 0 out of reset
   reset          caught   0.01 s

The align_buffer unit test (``tests/unit/align_buffer_run.sh``) checks the
same contract on its own inputs, and its stimulus holds each seed until a
cycle takes a word. Its run list, ``tests/cases/align_buffer_runs.txt``,
holds a run with ``+early_seed``, which puts one seed into the first cycle
after a reset and must fail. On the same commit it failed with the check's
one error, ``seed_write 1 with write_enable 0 out of reset``.

The testbench does not check the following:

* outputs in the four cycles after ``rst_n`` is first sampled low
* an update whose apply cycle n_s + 890 is the first cycle of a
  resynchronisation reset, which the tracker's unit testbench checks
  (``tests/unit/tracker_tb.sv``, case_reset_in_apply: no target load,
  update, saturation or report in that cycle)
* scan mode, the four-state behaviour after reset and the divider's
  minimum periods, which other simulations cover
* the sos bit of a history entry read from a word never written since
  power-up

7 Divider simulation
====================

The divider result of the clock deliverables is a simulation of its own,
``tests/divider/run.sh``. ``make divider`` runs it on the RTL, and
``make divider-final`` on the final netlist (``DIVIDER_NETLIST=FILE`` names
another netlist and leaves the flow alone). The runs and their expected
verdicts are listed in ``tests/cases/divider_runs.txt``.

The testbench ``divider_top_tb`` holds the whole block. A deframer model
launches a valid word on every lane at each neighbour clk_div4 edge. A first
div_sync pulse is sent during reset, ``rst_n`` rises 24 clk_div4 cycles
later, and ten pulses follow during traffic. Each comes 30 to 50 clk_div4
cycles after the one before, plus an offset of 0 to 3 clk_fs cycles against
the neighbour's count, and every offset is drawn at least once. The schedule
and the data come from a fixed generator seeded by ``+seed=N``, so the RTL
and a netlist see the same pulses.

The neighbour divider in ``tests/divider/neighbour_divider.sv`` is written
from the phase contract of specification section 2.3 alone. For a pulse
sampled at edge E, the block's clk_div4 may rise at E + 1 only together with
the neighbour's, and from E + 5 up to the next pulse it must rise on exactly
the neighbour's edges. From the first pulse on, no divided clock may show a
period, high phase or low phase shorter than the nominal values below,
measured in picoseconds.

.. table:: Nominal divided clock

   ========  ===========  ===============  ==============
   Clock     Period (ps)  High phase (ps)  Low phase (ps)
   ========  ===========  ===============  ==============
   clk_div2  1882         470              1412
   clk_div4  3764         470              3294
   ========  ===========  ===============  ==============

On the RTL the testbench runs in Verilator, because Icarus cannot read the
coefficient package, and the divided clocks are taken at
``u_clock_root.div2_clk`` and ``div4_clk``. On a netlist it runs in Icarus
with zero delay and the kit models of ``tests/cell_models.sh``, whose
timescale lines are cut to the first so that flip-flops keep 1 ps of output
delay. The divided clocks are then taken at the GCLK output of the first
``u_gate_div2.u_cell*`` and ``u_gate_div4.u_cell*`` instance in the netlist
(the tap 0 clones in run 13). The divider has no reset, so the testbench
deposits a start count, in a netlist through the D pins of the divider
registers over the first four edges.

Every pulse prints its sampling edge, offset, first clk_div4 edge, clk_div4
edges on neighbour edges and the range of both periods. A run passes with
``DIVIDER PASS 10 of 10 pulses``, and a clock error, fewer than ten judged
pulses or a time-out fails it. Two runs must fail after judging all ten
pulses: a neighbour one edge late (``+neighbour_lag=2``), and
``tests/cases/clock_root_reload.sv``, a divider that reloads its count on
div_sync, which meets the contract but cuts periods short. The script also
runs ``divider_tb``, the clock root alone in Icarus, which checks the holds
and the slip request for each start count.

The egress lanes are counted but not compared, the other taps of the cloned
gates are not measured, and no gate delay is simulated. The results are in
``runs/divider_result.rst``.

8 Scan-chain reorder check
==========================

After the clock tree, ``flow/scan_reorder.tcl`` orders each of the eight
scan chains again by leaf clock net, keeping its ends and its length. It
then walks every chain from ``scan_in[k]`` through buffers and inverters and
checks the result before it writes a database. The step fails with
FLW-0936, and writes neither the database nor ``scan_chains.txt``, when any
of the following holds:

* a chain ends anywhere but at its own ``scan_out[k]``
* a chain has more or fewer flip-flops than before, or an order other than
  the planned one
* the nets at the two ends of a chain (the ports, the first flip-flop's SI
  and the last flip-flop's QN) differ from the stitched ones
* an SI pin is driven by anything but the QN of the flip-flop before it,
  or by ``scan_in[k]`` for the first flip-flop
* the chains hold fewer or more than all the scan flip-flops of the block
* any scan flip-flop has an unconnected SI pin

Up to 20 failures are printed as ``scan_reorder: FAIL`` lines. The bad
input is ``tests/cases/scan_reorder_open_si.tcl``, which the step sources
after the relink when ``REORDER_CASE`` names it. It disconnects the SI pin
of the fifth flip-flop of chain 2. Run on a tree database, the step stops
with FLW-0936 after five failed checks: chain 2 ends after four flip-flops,
has 4 flip-flops instead of 916, one SI is driven by an open input and is
open, and 6,003 of 6,915 scan flip-flops remain on the chains. A passing
step prints, for each chain, the links across leaf clock nets and the link
wire before and after the reorder.
