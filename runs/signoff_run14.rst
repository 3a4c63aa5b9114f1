..
   ===========================================================================
   signoff_run14.rst : routed baseline without clones, run 14
   ===========================================================================

=========================================
Nubrel-TAE: routed baseline, run 14
=========================================

1 Run
=====

Run 14 is the tree stage of commit e90a6c7 (run 11's tree with the
divider's registers on the clk_fs tap tree and no bank-gate clones),
routed to the end in this pass: detailed routing took 4,921 s on 8
threads (22.5 GB) and left 0 violations and no antenna fault. Its ECO was
started and stopped after ten minutes of its first routing round, to keep
the memory for the release run's router, so the sign-off below judges the
routed database before any ECO. Fill, extraction and GDS ran with the
flow's final stage. The sign-off command ran on it with the constraints of
commit 9ec32b0, which already hold the SRAM derates and the timed scan_en
of the release (``signoff run ... -D results=...``, 4 cores, 2,276 s).

2 Findings
==========

The first question was which misses of run 13 came from its four undriven
clone clock pins. Without clones, structure, equiv, gatesim, constrained,
power and IR all pass; each reported only that its pending row had
nothing left under it. The workload's power is 63.6 mW.

.. table:: Sign-off of run 14 before its ECO

   ===========  =======  ========================================================
   Check        State    Figure
   ===========  =======  ========================================================
   structure    pass     no undriven pin
   equiv        pass     final netlist equals the synthesised one
   gatesim      pass     every bench run on the final netlist
   constrained  pass     every endpoint constrained
   power        pass     63.6 mW with the bench's workload
   ir           pass     within 3% per rail
   lvs, drc     pass
   routing      pass     0 violations
   rtl          open     618 of 7,239 registers' next states differ
   crossings    open     rst_n into the reset synchroniser on scan_clk, unlisted
   slack        open     setup -368 ps at div_sync (SS); hold -33 ps FF, -42 ps
                         shift at SS
   electrical   open     19 pins over 320 ps at SS; 4 scan_out ports unbuffered
   clocks       fail     clock slew 69 ps at TT on one Farrow capture register
   ===========  =======  ========================================================

The rtl check's differences do not come from the clones. All 618 lie in
Farrow subfilters 0 and 2 of both channels: 606 carry-save registers
(``group_carry``, ``stage3_sum``, ``stage3_carry``) whose next states
differ, 12 registers of ``u[16:21]`` that the check could not match, and
56 ``stage_sum`` registers that exist only in the RTL:

::

   differs registers u_farrow_engine.u_channel_i.u_subfilter_0.group_carry[0][10]
   unmatched registers u_farrow_engine.u_channel_i.u_subfilter_0.u[16]
   only in the RTL: u_farrow_engine.u_channel_i.u_step_0.stage_sum[5]

Since the final netlist equals the synthesised one and runs the bench,
the likely cause is that synthesis reshaped these carry-save stages:
registers that the RTL holds but the netlist lacks, and sum and carry
words split differently, so that the registers hold other words with the
same sum. That reading rests on the pattern of names and on the passing
gate-level bench; the stages have not been traced gate by gate. The fix belongs in synthesis (the carry-save
registers kept as written) and is not made in this pass.

Later tracing (commit 0fc869f) corrected that reading. The differences
are in all four subfilters, and no register was reshaped. The frontend
reads ``group_sum`` and ``group_carry`` as memories, and in the coarse
pass ``opt_mem`` dropped the carry's constant bit 0 and ``opt_mem_widen``
packed the words into one. The flops then carried names one bit and one
word away from the RTL's (the netlist's ``group_carry[0][10]`` held the
RTL's ``group_carry[0][11]``), and the check paired the wrong registers.
Synthesis now maps those arrays to flops word by word ahead of the coarse
pass, and the rtl check passes on the synthesised netlist.

The crossing is new with the timed scan_en: in shift mode the reset
synchroniser's first stage loads ``rst_n`` on scan_clk through its scan
mux. It is listed in ``signoff/nubrel_tae.toml`` for the shift mode.

The div_sync setup miss has the cause found by the hand-off work: the
tree stage's repair read func.sdc before ``constraints/flow.sdc``, so the
SDC's mean clk_fs arrival found no timed register behind the
always-enabled gates and div_sync's budget counted from the ideal edge.
Hold repair then saw a miss that sign-off does not, and strung buffers on
div_sync. The ECO and the checks now read flow.sdc first (commit
e26c7ed). The tree stage's repair keeps the old order in the release run,
so its ECO has to take those buffers back.

3 Not run
=========

The ECO steps were not judged on run 14, and its clock figures were not
measured, because its tree is superseded by run 23's.
