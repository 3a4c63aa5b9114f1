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

Ingress words change on the falling clk_fs edge that follows a neighbour
clk_div4 edge, so no capture edge can race them in a zero-delay simulation.
Outputs are sampled on the same falling edge. On every clk_div4 edge of the
block the model is stepped with the word on the ingress ports and the level of
``rst_n``, and its expected outputs for the new cycle are compared with
``egr_iq``, ``egr_valid``, ``egr_status`` and ``egr_status_valid`` on all lanes,
valid or not. The egress ports must also stay unchanged on every clk_fs edge
that is not a clk_div4 edge of the block, which checks the divider phase
after each div_sync pulse.

Every mismatch is printed with its cycle, lane, expected and received value,
up to 20 of them. A run ends with ``BENCH PASS`` only when no output differed,
every scenario check held, and the model found no ambiguous case (section 5).
A watchdog ends a run that overruns with ``BENCH FAIL``. Random choices use
``$urandom`` with a fixed seed, which ``+seed=N`` replaces, and no scenario
check depends on a particular draw.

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
   windows shifted by -2 to 2 samples       coarse error 4096 l, fine error of the right sign
   =======================================  ====================================================

3 Runs
======

Each run is selected by ``+test=NAME``. The table lists the runs, what each
covers, and the design review findings (DR) and second review cases (SR) of
``doc/design_review.rst`` that it closes.

.. table:: Testbench runs

   ==============  =============================================================  ============  ======
   Run             Scenario                                                       Findings      Cycles
   ==============  =============================================================  ============  ======
   workload        four lanes streaming without gaps, true delays of 5.60,        DR-6          9,312
                   2.35, 3.90 and 0.20 samples (panel 3 drifting), tracking
                   with reports, three updates of each non-reference panel;
                   prints the three figures of section 4
   div_sync        non-default configuration, a clamped seed (SAT(1)) and a       DR-1, SR-1,   3,059
                   queue overflow first, then ten pulses at shuffled offsets      SR-3, SR-5
                   (three in phase) with valid traffic up to each pulse, a
                   command and a sample in the first accepted cycle after the
                   last resynchronisation, and a tracking round after it
   reset           ``rst_n`` low for 10 cycles in mid-traffic with replies        DR-2, DR-3,   932
                   queued, then a seed of 200 samples, a read of it and two       SR-2
                   samples in the first accepted cycle, and the register map
   time_jump       timestamp steps of +101, +513 (same address sequence),         DR-2          1,055
                   -37, 0 and +512 instead of +1, and a wrap through
                   0xFFFFFFFF, with corrections of 0 to 12 samples
   pull_in         panels 1.4 and 2.1 samples later and 0.7 earlier than a        DR-4, SR-2    9,165
                   reference seeded at 10, three coarse updates (one of two
                   samples) and the lock of panel 1, then true delays that
                   jump by about two samples, whose coarse steps of two must
                   keep the old fraction on their first step, then zero
                   seeds, which saturate panel 1 and set SAT(1)
   steps           true delays drifting across integer boundaries in both         DR-5, SR-2    8,223
                   directions while tracking with KI = 0, sample by sample
   commands_gaps   random commands (1.5%) and ``ing_valid`` gaps (2.5%) on        DR-7          3,176
                   every lane during traffic, with tracking and reports
   registers       register map at reset, each register written and read from     SR-2          3,381
                   every lane with alternating bit patterns, read-only and
                   unlisted writes, four writes of one register in one cycle,
                   read and write of one register in both lane orders, queue
                   overflow, W1C against a set event (REPLY_OVERFLOW and a
                   clamped seed), a report meeting four replies, an update
                   dropped by a seed write, a REF_PANEL write during a round,
                   and rounds on a silent panel, where every lag has zero
                   power and the denominator is 0
   saturation      full-scale samples with signs + - + + - + at mu = 0.5 on       SR-4, DR-6    656
                   three panels and random full-scale samples on the fourth
   seed_collision  seed writes to all four panels in one cycle, each panel                      868
                   in turn on the first or last lane with one bit pattern
                   and the complement on the other lanes, and two writes of
                   one seed in one cycle
   ==============  =============================================================  ============  ======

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

5 Open specification points
===========================

The points below are not settled by the documents. The model takes the
reading given, and the testbench either avoids the case or depends on it as
stated.

1. Specification 3.2, "raises the resynchronisation reset for 16 clk_div4
   cycles", gives no cycle numbers. The model takes cycle s as the first
   clk_div4 cycle after the holds: the data path is in reset in cycles s to
   s + 15, the first accepted word is the one captured in cycle s + 17, and
   PHASE_SLIP is set at the end of cycle s. The egress is not compared in
   cycles s to s + 2. Only the last div_sync pulse of the div_sync run depends
   on the first accepted cycle. The lanes are otherwise invalid from each
   pulse to cycle s + 24.
2. Interface 7, "While it is asserted, and until the block leaves reset, no
   port accepts a transfer", cannot hold from the edge of ``rst_n`` through a
   two-register synchroniser. With cycle j the first to sample ``rst_n`` low,
   the egress is compared again from cycle j + 4 and ``egr_status`` from
   j + 3. The testbench sends no command in the cycles around the assertion.
3. Specification 4.4, "enters with the IQ of the sample entered just before
   it and valid 0", does not give the sos bit of such an entry. The model
   keeps the stored sos bit. A word never written since power-up has no
   defined sos bit, so the model flags any round that waits on one.
4. Specification 5.2 does not give the arming cycle A of the first round after
   reset, a resynchronisation or a rise of TRACK_EN. The model arms in the
   first cycle in which TRACK_EN reads 1 with the data path out of reset, and
   flags a reference sos bit within two cycles of that arming. The testbench
   writes TRACK_EN at a timestamp that keeps the reference sos bits at least
   three cycles away.
5. Specification 5.2, "A round that has started completes even if TRACK_EN
   falls", does not say whether an armed round that still waits for its sos
   bit has started. The model cancels it. No run clears TRACK_EN at that time.
6. The microarchitecture says "The tracker computes the update on error_valid
   and holds it", while interface 6 says a GAINS write is "used by updates
   applied from the next cycle on". The model computes the update in cycle
   n_s + 890 from the gains and integrator of that cycle. No run writes GAINS,
   or the seed of the panel under test, between n_s + 512 and n_s + 889.
7. Interface 5, "A seed write stores the smaller of the written value and
   DMAX", does not say whether bits 23:21 count in the written value. The
   model clamps ``data[20:0]``. Every seed the testbench writes has bits 23:21
   clear.
8. Interface 6 applies "commands on several lanes in one cycle" in lane
   order, so seed writes to two panels in one cycle both take effect, but the
   microarchitecture has one ``seed_value`` bus for the four ``seed_write``
   pulses. The model and the RTL follow the interface, and the seed_collision
   run keeps this case apart from the other runs. The microarchitecture
   table should be corrected.
9. Specification 5.6, "the seed is applied and the update is dropped", is
   read as no target load, no report word, no UPDATES count and no SAT bit
   from that update.
10. Specification 4.1 does not say which SOS_MASK applies to the word captured
    in the cycle after a SOS_MASK write. The model treats the sos bit of that
    one word as unknown.
11. Specification 4.4, "The first read after a flush enters one sample", is
    read as the newer sample, at address a. A read is issued only in cycles
    whose ingress word was accepted.
12. Specification 3.2, "Each panel's correction restarts from its stored
    seed", does not give the CORR value before the first read after a
    resynchronisation. The model shows the seed. No run reads CORR then.
13. Interface 4, "A word that leaves the queue frees its place from the next
    cycle on", is read as follows. A push in cycle i sees the queue as it
    stood at the start of cycle i, including the word that leaves during
    cycle i. A STATUS read sees the writes of lower lanes in the same cycle
    but not the set events of that cycle.
14. Specification 4.5.1 gives -45,519 for the full-scale samples "with the
    opposite signs". With -32768 and 32767 the exact value is -45,520, and
    the saturated output of -32768 is unchanged.

6 Results and limits
====================

On the RTL every run passes. An earlier RTL applied the last seed of a cycle
to every panel written in that cycle, which seed_collision showed (point 8 of
section 5). All runs together take about 1 s of simulation after a build of
3 to 6 minutes.
``tb/run_bench.sh`` builds the model self-check and the testbench, runs all
tests or those named, and exits non-zero when any run lacks ``BENCH PASS``.

The testbench does not check the following:

* outputs in the few cycles after ``rst_n`` falls and after a phase slip
  (section 5, points 1 and 2)
* LAGS other than 5, since the testbench does not override parameters
  (the model accepts 3 to 7)
* scan mode, the four-state behaviour after reset and the divider's
  minimum periods, which other simulations cover
* the sos bit of a history entry read from a word never written since
  power-up
