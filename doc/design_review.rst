..
   ===========================================================================
   design_review.rst : plan review findings and their coverage
   ===========================================================================

===============================
Nubrel-TAE: design review table
===============================

1 Findings on the plan
======================

The plan was reviewed against the requirements before design work. Each
finding below has its failing case, a severity, the change made and the test
or run that covers it. A row stays open until that test or run exists and
passes. A closed row's tests pass on the RTL of the commit that closed it.

.. table:: First review

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   DR-1   A div_sync reload from count 0 to 2       serious   A disagreeing pulse holds the count at 3,   divider simulation (tests/divider),  closed
          gives clk_div4 periods of 0.94 to 2.8 ns            never jumps, and raises the resync reset    bench run div_sync
   DR-2   Never-written or pre-reset buffer words   serious   Written-age count per buffer, reads at      bench runs reset and time_jump,      closed
          leave as valid                                      or beyond it return invalid                 four-state simulation
   DR-3   Reset copies leave reset 1.88 ns and      serious   clk_div2 and clk_fs copies load only on     bench run reset (first-cycle         closed
          3.76 ns apart                                       the clk_div4-coincident edge                command and sample)
   DR-4   A negative integer correction wraps       serious   Correction clamped to 0 to 510 with         bench run pull_in                    closed
          modulo 512 and the loop never locks                 anti-windup and a sticky SAT flag
   DR-5   An integer step repeats or skips a        serious   Interleaved macros return two samples, the  bench run steps                      closed
          history sample                                      history shifts 0, 1 or 2
   DR-6   The cubic fit is not the identity at      moderate  Claim withdrawn, egress checked against     every bench run and specification      closed
          mu = 0                                              the bit-exact model                         section 4.5.1
   DR-7   A command or gap disturbs six outputs     moderate  Invalid slots repeat the previous sample,   bench run commands_gaps              closed
          still marked valid                                  valid follows the window centre
   DR-8   The macro row and engine cannot share     serious   Engine in the full-height centre, macros    first placement run, floorplan       closed
          the centre of the outline                           in two groups of four beside it             check
   DR-9   A clk_div4 trunk along the strip breaks   serious   One clk_fs H-tree to eight taps with the    skew and insertion script on the     open
          the skew targets                                    root gates cloned at each tap               clock-tree database
   DR-10  The sizing rule can pick 7 lags to        moderate  Rule kept, per-lag estimate corrected, no   first synthesis, cell counts in      closed
          approach a cell count                               logic added to reach a size                 runs/
   =====  ========================================  ========  ==========================================  ===================================  ========

2 Second review
===============

A second reading of the plan raised five more cases.

.. table:: Second review

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   SR-1   Gate enables decoded from count 3 pass    serious   Enables decode counts 0 (clk_div4) and 0    divider simulation minimum-period    closed
          extra divided pulses while the count                and 2 (clk_div2), which are never held      check
          holds at 3
   SR-2   An integer step of two or a seed jump     serious   Tracker changes step one integer per        bench runs rounds (a step of two),   closed
          repeats or mixes samples while valid                sample with mu on the last step, a seed     steps, pull_in and reset (seed
                                                              write flushes and keeps valid low for six   write)
   SR-3   The clk_fs edge of clk_div4 after         serious   Contract stated: clk_div4 rises one clk_fs  divider simulation, interface 2      closed
          div_sync is undefined                               edge after the edge sampling div_sync
   SR-4   Six full-scale samples exceed 16 bits     moderate  Guard bits through the engine, one round    bench run saturation, engine unit    closed
          at mu = 0.5 and wrap                                and saturation at the output                test
   SR-5   A phase-change reset may clear the        moderate  The resync reset keeps configuration,       bench run div_sync                   closed
          configuration and its own status bit                seeds, status and the reply queue
   =====  ========================================  ========  ==========================================  ===================================  ========

The clk_div4 phase contract of SR-3 is stated by the block. The top's divider
distribution must follow it, and the neighbour model in the testbench is
written to it.

DR-9 stays open. The shared H-tree with cloned tap gates is built and the
skew script (``scripts/clock_report.tcl``) runs on the tree and routed
databases, but the skew between registers on different branches still
exceeds 80 ps: the bank clock gates add a gate and a tree level below the
taps, and on run 11 the divider's registers were clocked ahead of the taps
(runs/clock_tree_first.rst, runs/signoff_first.rst).
