..
   ===========================================================================
   microarchitecture.rst : unit interfaces and cycle contracts
   ===========================================================================

==================================
Nubrel-TAE: unit interfaces
==================================

1 Conventions
=============

This document gives the signals between the units of ``rtl/nubrel_tae.sv``
and the cycle on which each is valid. Clock domains are those of the
specification, section 2. A clk_div4 cycle i starts at clk_div4 edge E(i).
Slot s of a clk_div4 cycle is the clk_fs cycle in which ``count`` is s + 1
modulo 4. Panel buses are packed, panel p in the p-th field.

Every ``rst_*`` signal is active high and synchronous. ``scan_en`` goes to
the test enable of every ``clock_gate``.

2 Clock root and reset
======================

.. table:: clock_root and reset_sync

   ============  =========  ===================================================================
   Signal        Domain     Meaning
   ============  =========  ===================================================================
   fs_clk        root       output of the always-enabled gate, clock of every clk_fs register
   div2_clk      root       output of the clk_div2 gate
   div4_clk      root       output of the clk_div4 gate
   count         root       divider count register, clocked by the clock root (mux output)
   slip_request  root       level, set when a disagreeing div_sync is seen, cleared at the end
                            of the first count-0 cycle after the holds, so a clk_div4 edge
                            samples it high exactly once
   rst_cfg       clk_div4   rst_n synchronised, for configuration, status and reply queue
   rst_div4      clk_div4   data path reset: rst_cfg delayed one cycle, or the 16-cycle
                            resynchronisation reset
   rst_div2      clk_div2   copy of rst_div4, changing on the same root edge
   rst_fs        clk_fs     copy of rst_div4, changing on the same root edge
   slip_event    clk_div4   one-cycle pulse when the resynchronisation reset starts
   ============  =========  ===================================================================

The clk_div2 and clk_fs copies load only in the cycle with ``count`` = 0,
that is at the root edge that is also a clk_div4 edge. rst_div4 is the
registered synchroniser output, so rst_div4, rst_div2 and rst_fs all change
on one edge. The first ingress word accepted after reset is the one captured
at the third clk_div4 edge after the edge whose synchroniser first stage
samples rst_n high.

3 Ingress to buffers and configuration
======================================

The ingress port registers are loaded at E(i). Their outputs during cycle i
are the word of cycle i.

.. table:: ingress outputs, valid during cycle i

   ==============  =====  ==============================================================
   Signal          Width  Meaning
   ==============  =====  ==============================================================
   write_sample    4x34   {sos, valid, iq} per panel; valid is 0 for a command lane
   write_time      32     the timestamp T of cycle i
   time_break      1      cycle i starts a new run of timestamps (first word after a
                          reset, or T is not the previous T + 1)
   write_enable    1      the word of cycle i was accepted (0 in reset)
   command_valid   4      lane p carries a command (0 in reset)
   command_word    4x32   the lane words
   ==============  =====  ==============================================================

config_regs decodes the commands of cycle i combinationally in lane order and
updates its registers at E(i+1). Its outputs are registers.

.. table:: config_regs outputs

   ==============  =====  ==============================================================
   Signal          Width  Meaning
   ==============  =====  ==============================================================
   track_enable    1      CTRL.TRACK_EN
   report_enable   1      CTRL.REPORT_EN
   ref_panel       2      REF_PANEL
   gain_ki         4      GAINS.KI
   gain_kp         4      GAINS.KP
   sos_mask        8      SOS_MASK
   seed_write      4      one-cycle pulse in cycle i + 1 for a seed written in cycle i
   seed_table      4x21   stored seeds, loaded at the edge that starts the seed_write
                          pulse, so each panel takes its own seed even when several
                          are written in one cycle
   ==============  =====  ==============================================================

Inputs of config_regs: ``applied_correction`` (CORR registers),
``update_event`` and ``saturation_event`` (one-cycle pulses per panel from the
tracker; saturation also comes from a clamped seed), ``slip_event``,
``report_push`` with ``report_word`` (pushed after the replies of the same
cycle).

4 Buffer read bundle
====================

Each align_buffer performs the read of cycle i at E(i+1), the clk_div2 edge
that is also the clk_div4 edge. Its side-band outputs are registers loaded at
the same edge, so macro data and side band are both valid from E(i+1) until
the next read slot. farrow_engine captures them at the end of slot 0 of cycle
i + 1.

.. table:: align_buffer read outputs, valid during cycle i + 1

   ================  =====  ==============================================================
   Signal            Width  Meaning
   ================  =====  ==============================================================
   read_even         34     even macro read data {sos, valid, iq}
   read_odd          34     odd macro read data
   read_newest_odd   1      address a (newest) is odd, so read_odd is the newer sample
   read_shift        2      samples to enter the history: 0, 1 or 2 (0 when no read was
                            issued, as in reset)
   read_mu           12     fraction of the correction of read i
   read_age_ok       2      bit 0: newer sample (a) is recent enough, bit 1: older (a - 1)
   read_flush        1      flush the history before entering (seed write or first read
                            after reset)
   correction        21     applied correction {c, mu} after read i (CORR register)
   ================  =====  ==============================================================

``target_load[p]`` with ``target_value`` is a one-cycle pulse in cycle r from
the tracker. The read of cycle r steps toward that target. ``seed_write[p]``
in cycle r sets c, mu and the target to panel p's entry of ``seed_table`` for
the read of cycle r and flushes. It wins over a target_load of the same
cycle. A data-path reset also restores c, mu and the target from
``seed_table``.

seed_write follows a command accepted in the cycle before, and the word of
the next cycle is then accepted unless rst_div4 is high. seed_write is
therefore high only in a cycle with write_enable high, or in the first cycle
of a resynchronisation reset, which restores the same seed and flushes on
its own. align_buffer relies on this and keeps no flush for a seed without a
read.

5 Engine to egress
==================

farrow_engine gives one result every clk_fs cycle, panels in order 0 to 3.
Panel p's result is in the result register during the slot after the one in
which it was loaded. The egress unit stages each panel's result on clk_fs by
``result_panel`` and loads all four lanes into the egress port registers at
the clk_div4 edge after panel 3's result, so the output of the window of read
i leaves during cycle i + 6.

.. table:: farrow_engine outputs, clk_fs

   ==============  =====  ==============================================================
   Signal          Width  Meaning
   ==============  =====  ==============================================================
   result_panel    2      panel of the result register
   result_iq       32     saturated {I, Q}
   result_valid    1      window valid (age-2 valid and fill count 6)
   result_sos      1      sos of the age-2 entry
   ==============  =====  ==============================================================

egress outputs ``egr_iq`` and ``egr_valid`` (port registers) and ``lane_sos``,
a clk_div4 register loaded with them, for the capture unit.

6 Measurement loop
==================

Cycles here are counted at the egress ports: the capture unit sees the output
of cycle n on ``egr_iq``, ``egr_valid`` and ``lane_sos`` during cycle n.

.. table:: capture, correlator and tracker

   ================  ====================  ==============================================
   Signal            From, to              Meaning
   ================  ====================  ==============================================
   capture_arm       tracker, capture      one-cycle pulse in cycle A, with capture_ref
                                           and capture_test
   window_start      capture, tracker      one-cycle pulse in cycle n_s, the first cycle
                                           at or after A whose reference lane_sos is 1
   window_done       capture, correlator   one-cycle pulse after the last window write
   window_read       correlator, capture   read enable of both capture macros
   window_address    correlator, capture   word address
   window_ref_word   capture, correlator   reference macro data, one cycle after the read
   window_test_word  capture, correlator   test macro data
   error_valid       correlator, tracker   one-cycle pulse with the error
   error_coarse      correlator, tracker   the error is a coarse step
   error_value       correlator, tracker   signed error e in 1/4096 sample
   target_load       tracker, buffers      pulse in cycle n_s + 890 for the test panel
   target_value      tracker, buffers      new target D
   ================  ====================  ==============================================

The correlator must deliver error_valid before cycle n_s + 880. The tracker
holds the error, computes the update in cycle n_s + 889 with the gains
and integrator of that cycle into registers, and in cycle n_s + 890 pulses
target_load, update_event, saturation_event (if a clamp acted) and
report_push (if REPORT_EN), unless seed_write of the test panel pulses in
cycle n_s + 889 or n_s + 890 or rst_div4 is high in cycle n_s + 890. No
event of the tracker, or of any other unit under rst_div4, reaches
config_regs in a cycle with rst_div4 high. It arms the next round in cycle
n_s + 896.
