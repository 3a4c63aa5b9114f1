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
   DR-9   A clk_div4 trunk along the strip breaks   serious   One clk_fs H-tree to eight taps with the    skew and insertion script on the     closed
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

DR-9 is closed. The shared H-tree with gates at each tap is built and the
skew script (``scripts/clock_report.tcl``) runs on the tree and routed
databases. Release run 24 missed two between-clock items at the align
buffers' SRAM clock pins (85.9 and 87.5 ps; runs/release_run24.rst). With
clk_div2 padded to the clk_fs target, release run 27, routed and
extracted, meets every item: insertion 295.5, 313.2 and 318.4 ps, skew
61.1 to 66.7 ps within each clock and 42.6 to 64.9 ps between them
(runs/release_run27.rst).

3 Review of the clock tree change
=================================

After RTL freeze the clock tree stage and the constraints were changed:
an SLVT clock path, up to three gates per clock at each tap, large bank
gates cloned per tap, SRAM clocks taken early (later withdrawn, see
CR-8), one sized pad cell per early gate, SRAM derates from the kit's
corner ratios and scan_en timed in shift mode. The change was reviewed against the specification and the RTL
before any run of it, so every row stays open until the tree stage, the
routed run and sign-off have run on it. The table lists the cases.

.. table:: Clock tree change

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   CR-1   Every register must keep its RTL clock.   none      None needed. The divider registers see the  sign-off equiv, structure and        closed
          The cases worked: a clone takes its                 same edges through an always-enabled gate,  clocks checks, unclocked-sink check
          original's ENA and SE nets, clones are              and every other sink keeps its own gate     of scripts/clock_report.tcl,
          keyed by clock so none joins gates of               and clock                                   tests/scan/run.sh
          two clocks, a gate under 128 sinks is
          never split, and the six divider
          registers move from the root to the
          clk_fs register gate of their tap, whose
          ENA is tied high
   CR-2   A pad between the tap net and a clk_div2  none      None needed. A pad is a buffer on the       clock_report.tcl (sinks with none    closed
          or clk_div4 gate's CLK pin could cut the            clk_fs tap net, so the trace passes         or several clocks), sign-off clocks
          path along which OpenSTA traces the                 through it (run 13 traced both clocks       check
          divided clocks from the clk_fs port to              through BUFx2 pad chains). Each tap gate,
          their GCLK definitions, or two clocks               pad and clone serves one clock, and the
          could meet on one pin                               tap gates keep the u_cell prefix that
                                                              func.sdc matches
   CR-3   In run 13 four clones lost their CLK pin  moderate  Fail before the tree builder when two gate  tree stage's own clock-pin check,    closed
          where two clones stood on one point. A              CLK pins share a location, and make the     sign-off undriven check
          clone gate with more than four clones               final check require a driver on each
          still hands them to the tree builder as             gate's clock net
          sinks, and no check keeps two clones off
          one point. The stage's final check
          catches a CLK pin without a net, but not
          one on a net without a driver (sign-off
          reported run 13's as undriven nets and
          pins)
   CR-4   The count registers now launch from the   none      None needed. Every capturing CLK pin        sign-off slack, clk_fs group at SS   closed
          clk_fs register leaves of one tap and               (trunk, pad, tap gate) precedes the         and FF. The divider simulation runs
          reach the ENA pins of up to 48                      count's leaf by at least a tap gate and a   at zero delay on the tap 0 gates
          divided-clock tap gates and of the                  local tree. Hold at FF is estimated at +20  only and does not cover it
          count-decoded bank gates (Farrow capture            ps or more with the largest pad on the
          and history, egress staging) across 311             capturing gate and none on the count's, so
          um. An ENA that changes too early or too            no hold buffer lands on the count (the run
          late passes or drops one divided pulse              11 fault). Setup is estimated at +400 ps
          and breaks the phase contract                       at SS
   CR-5   Each early gate gets one pad cell of at   moderate  Chain a second cell where the gap exceeds   stage printout of each gate's mean,  closed
          most 120 ps at SS (HB4xp67_ASAP7_75t_R).            the largest cell, and print each gate's     clock_report.tcl skew on the tree
          A gate more than 128 ps under its                   remaining gap against the 8 ps tolerance    database
          clock's target keeps the rest of its
          gap, and the stage neither fails nor
          reports it. Run 14's tap means spanned
          271 to 460 ps
   CR-6   The pads are RVT and LVT hold buffers on  minor     Use SLVT delay cells (BUFx2 and HB2xp67 in  clock_report.tcl at FF               closed
          an SLVT tree, sized at SS. From SS to FF            SLVT, chained), or leave the difference to  (information), sign-off hold at TT
          their delay falls to 0.48 to 0.55 of its            hold repair at FF and state it              and FF
          value, that of the SLVT buffers to 0.59
          to 0.63, so a 120 ps pad leaves its gate
          about 14 ps early at FF and 11 ps at TT
   CR-7   On one bank-gate tap gate, gates of up    moderate  Hang gates with and without a tree on       clock_report.tcl skew within each    closed
          to 48 sinks drive their registers                   separate tap gates, or give every bank      clock, sign-off electrical check
          straight and gates of 49 to 127 sinks               gate a tree of one depth. Check slew and
          get a tree, so the latter's registers               load on the straight nets
          arrive one or two buffer levels later
          (about 25 to 50 ps at SS, estimated).
          Padding moves only the tap gate's mean.
          The straight nets reach neither the tree
          builder nor repair_design
   CR-8   The 80 ps skew target holds at both ends  serious   Measure on the tree database before         clock_report.tcl skew between        closed
          of every cross-ratio path, and the SRAMs            routing. Where a pair exceeds 80 ps, hang   clocks on the tree database
          end the clk_div4-to-clk_div2 writes and             the SRAMs one level lower or pad their
          start the clk_div2-to-clk_fs reads. Hung            branch to within the limit
          on the first level below its tap gate,
          an SRAM is early against the register
          leaves by the remaining tree levels, and
          against the Farrow capture registers by
          their bank gate as well, before OCV.
          clock_report.tcl counts macro pins, the
          padding does not. Their load (25 fF per
          pin and the climb to the north edge) is
          added after the tree builder has
          balanced that tree
   CR-9   set_clock_uncertainty -hold 23 on the     serious   Remove the pin uncertainty and derate the   report_checks to an SRAM input at    closed
          macro clock pins replaces the clock's               macros' checks as in CR-10, or also set     SS listing the clock uncertainty,
          own uncertainty there, so in OpenSTA                -setup on the same pins to the owning       sign-off slack
          setup at the SRAM inputs carries none in            clock's figure
          place of 56.5 ps (clk_div2), 113 ps
          (clk_div4) or 300 ps (scan_clk). A
          stated target is relaxed
   CR-10  The macros' setup and hold times (50 ps,  moderate  Apply set_timing_derate -cell_check -early  report_checks to an SRAM input at    closed
          typical) are not derated, because                   1.47 -late 1.47 to the macro cells.         SS and FF, sign-off slack
          -cell_delay reaches delays only. By the             OpenSTA scales a hold check by the early
          kit's own ratio a 50 ps hold becomes                factor, so both must be above 1. The pin
          about 70 ps at SS (the D-pin hold of                uncertainty of CR-9 can then go
          DFFHQNx1 grows 1.39 times), while 8 + 15
          ps of uncertainty covers 65 ps. Setup
          stays at 50 ps at SS
   CR-11  The comment's 59.8 ps is the TT rise,     minor     Take the bounding edge rounded outward,     none (constraint text)               closed
          87.8 and 42.3 ps are the SS and FF fall             1.50 late and 0.71 early (read data at 327
          of DFFHQNx1_ASAP7_75t_R clock to QN at              and 155 ps), and correct the comment.
          20 ps and 2 fF. 42.3 / 59.8 is 0.707,               Figures that rest on these derates are
          not 0.72. The ratios are 1.452 and 0.724            estimates
          for the rise, 1.491 and 0.718 for the
          fall, and 1.41 to 1.59 and 0.67 to 0.73
          over the whole table. A flip-flop stands
          in for an SRAM that the kit gives at one
          corner only
   CR-12  Specification section 6 gives read data   serious   Derive the read budget again in             cross-ratio table                    closed
          240 ps after the clock (10% derate). At             specification section 6 and check the       (scripts/cross_ratio.tcl), sign-off
          1.47 it is 320 ps, so the                           clk_div2-to-clk_fs group at SS on the tree  slack
          clk_div2-to-clk_fs reads across the                 database before routing
          strip, the requirements' own known risk,
          lose 80 ps at SS. The early SRAM clock
          gives back only its own offset. Run 14
          met setup by 39.7 ps at SS on placement
          parasitics
   CR-13  Specification 3.3 and integration 1.2     moderate  Keep the change and state it with its       sign-off slack in shift mode, the    closed
          hold scan_en at 1 in shift mode, and                reason in both documents. A tap gate's CLK  ECO's shift step, tests/scan/run.sh
          shift.sdc no longer does. Held at 1, SE             lies ahead of the mean that the scan_en
          makes OpenSTA take the ICG's conditional            budget counts from, so SE hold at the
          fall-only arc (when ENA + !ENA SE), so              gates has the local tree as margin. The D
          no register behind a gate saw a rising              paths are new hold endpoints (run 13
          scan_clk edge. Timed, scan_en adds SE               missed -2.8 ps at an ingress port, shift
          checks at every gate and scan flop, and             TT)
          the D paths in shift mode, ing_* and
          div_sync among them at 0 ps minimum
          delay
   CR-14  Hold is required at SS and FF, and        serious   Keep a hold step at SS, judge functional    sign-off slack, hold at SS, TT and   closed
          sign-off judges SS, TT and FF. The ECO              hold and setup after the shift step, and    FF in both modes
          now mends hold at FF only, with 2 ps,               keep about 10 ps of ECO margin until the
          after 5 ps at FF in the tree stage.                 ECO has run to its end once (it has not on
          Paths worse at SS or TT stay unrepaired:            any run so far)
          SRAM reads (157 ps at every corner after
          the early derate, while the early SRAM
          clock's offset grows at SS) and inputs
          at 0 ps minimum delay. The ECO also
          times the wires it lays again by
          estimate, moves cells in the shift step
          after the functional hold step, and
          judges no report after either
   CR-15  clk_fs and scan_clk get a 30 ps input     moderate  Return to the driving cell, or put the 30   sign-off clocks check,               closed
          transition in place of                              ps limit into interface section 2 and the   clock_report.tcl insertion delay
          BUFx2_ASAP7_75t_R. Interface section 2              sign-off configuration and mark the
          and signoff/nubrel_tae.toml still drive             insertion figures as not comparable
          every input by that buffer, so the flow
          and sign-off model the clock root
          differently, and no interface table
          carries the 30 ps limit on the top.
          Insertion delays lose the buffer's delay
          against runs 8 to 14
   CR-16  The documents still describe the earlier  moderate  Rewrite those sections for the new tree     none (documents)                     closed
          tree: specification 2.2 (count on the               and constraints
          root), 3.3 (scan_en) and 6 (10% derate,
          240 ps, 55 ps), and integration 1.2,
          1.3, 1.5 (flow/flow_timing.tcl, now
          constraints/flow.sdc) and 2.7 (BUFx12f
          trunk, ICGx4, divider on the trunk,
          SRAMs on their tap's tree, BUFx2
          chains). DR-9's fix, one H-tree to eight
          taps with the root gates cloned at each
          tap, still holds
   =====  ========================================  ========  ==========================================  ===================================  ========

CR-3, CR-9 and CR-14 needed a change before a routed run was started. CR-5,
CR-7, CR-8 and CR-12 are measured on the tree database with
``scripts/clock_report.tcl`` and the cross-ratio table before routing.
The estimates in CR-4 and CR-7 rest on kit delays at the stated slews and
loads, not on a run.

The following was changed before the routed run, and each row stays open
until that run and its sign-off have judged it:

* CR-3: two bank gates that share a point are moved apart by half a
  micron before the tree builder, and the stage fails when any gate's
  clock net has no driver.
* CR-8: the SRAM clocks stay with the tree builder. Hung one level below
  their tap gate (run 19) or on the nearest leaf net (run 22), the align
  buffer's SRAMs came 70 to 120 ps off their address registers, and
  clk_div2 to clk_fs and clk_div4 to clk_div2 missed 80 ps. With the
  tree builder's own SRAM branch and clk_div2 padded to the latest clock
  (run 23), every skew item of ``clock_report.tcl`` passes on the tree
  database (worst 75.4 ps within clk_fs, 74.5 ps from clk_div2 to clk_fs).
* CR-9, CR-10 and CR-11: the pin uncertainty is removed. The macros'
  delays are derated 1.50 late and 0.71 early and their checks 1.50
  (``set_timing_derate -cell_check``), so an SRAM input's hold check is
  75 ps and its setup check 75 ps, with the clock's own uncertainty.
* CR-14: the ECO's first step repairs hold at SS after setup. TT hold is
  not repaired by the flow and is judged by sign-off only.
* CR-15: the clocks keep the BUFx2 driving cell, because sign-off's sdc
  check fails a clock input without one ("no set_driving_cell for both
  edges, min and max" for clk_fs and scan_clk).
* CR-16: the specification, interface and integration notes describe the
  new tree.

Run 24 (runs/release_run24.rst) closed the rows it covers: structure, equiv and
gatesim pass (CR-1, CR-3), no setup or hold miss lies on the divider's
enables or the SRAM reads (CR-4, CR-12), the SRAM checks are derated and
the sdc check passes with the driving cell on every input (CR-9 to CR-11,
CR-15). CR-7 is confirmed: the small gates' direct nets give 86.8 ps of
clock slew at TT against 60 ps. CR-13 and CR-14 stay open with run 24's
shift-mode hold misses at the scan_en SE pins (-32.3 ps), which its ECO
did not see because it timed without wire parasitics.

Run 27 (runs/release_run27.rst) judged the rows that run 24 left open. CR-7 is
closed: every bank gate of more than 16 sinks drives a local tree, and the
clock slew at TT is 34.1 ps at worst against 60 ps. CR-8 is measured again
with clk_div2 padded to the clk_fs target and closed: the project's clock
report on run 27's final database and SPEF passes every item (60.6 ps from
clk_div2 to clk_fs, 64.9 ps from clk_div4 to clk_div2), and so DR-9 is
closed too. CR-13 and CR-14
stay open: the ECO now times on extracted wires and closes hold at SS and
FF in the functional mode and at SS in shift mode, but its route step lays
every wire again, and sign-off finds -2.0 ps at FF in the functional mode
(one SRAM address) and -16.9 ps at FF in shift mode at 89 ingress port
registers, which no ECO step repairs.

Run 29 (runs/release.rst) judged CR-13 and CR-14 again, and both are
closed. The ECO now repairs hold at SS and FF in the functional mode and
at FF and SS in shift mode, times the nets it leaves without wires on
placement estimates, and keeps 15 ps at the SRAM inputs and the
registers behind the input ports, where run 27's new route had moved hold
by up to -11.8 ps (runs/eco_margins.rst). After its route, sign-off found
one miss, -3.1 ps at FF in shift mode at ``scan_in[0]``, which the
VT-swap step mended by giving one buffer its RVT twin without moving a
wire. Sign-off then passed hold at SS, TT and FF in both modes (worst
+0.25 ps at FF, +7.0 ps at TT in shift mode) and setup (+106.3 ps at SS).

4 Review of the align buffer change
===================================

Release 1.1 removed one branch from ``rtl/align_buffer.sv``. The table gives
the case and how it is covered.

.. table:: Align buffer change

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   CR-17  flush_pending was set by a seed_write     minor     Branch removed, RTL otherwise unchanged.    seed_write check of every            closed
          without a read, which no input reaches.             A bench check stops any run in which        tb/run_bench.sh run, align_buffer
          seed_write is high only in the cycle                seed_write is high out of reset with        unit test, sign-off coverage
          after an accepted command, when                     write_enable low, and the unit test keeps
          write_enable is the inverse of                      its seed_write to that contract
          rst_div4. Coverage counted the branch's
          two lines as missed, and an exclusion
          by source text would also have dropped
          the covered seed branch of the target
          register
   =====  ========================================  ========  ==========================================  ===================================  ========

Sign-off coverage of the RTL before the change (commit 688f678) counted 649
of 651 lines and 274 of 275 branches, and missed only ``rtl/align_buffer.sv``
lines 136 and 137 and the branch at line 136. On the commit that closed CR-17
it counts 649 of 649 lines and 274 of 274 branches (``signoff run
signoff/nubrel_tae.toml --only coverage`` on each). On that commit the
sign-off checks lock, design and bench pass, mutants catch 30 of 30 and 20
of 20, ``make unit`` passes with every listed failure seen, and
``tb/run_bench.sh`` passes with its bad-input case caught (verification
section 6). The sign-off bench does not carry the seed_write check, because a
bench there may not reach inside the design.

5 Review of the release 1.1 flow changes
=========================================

The flow and constraint changes of release 1.1 were reviewed before their
first routed run. Each row gives the case that could fail and the run that
judges it. A row stays open until that run has passed.

.. table:: Release 1.1 flow changes

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   CR-18  A non-default rule of double width on     moderate  Double spacing only, on M2 to M7, for the   sign-off drc and routing, the ECO    closed
          the trunk is no legal width on M4 to                eight trunk nets from the mux to the taps.  route's count of clock nets laid
          M7: the kit's width tables allow 1x and             The tree builder's own nets keep its        again, clock_report.tcl insertion
          then 5x (0.024 and 0.12 um on M4 and                default rule. The estimate stays that of    and skew against run 29
          M5). Double spacing lowers the trunk's              M5, so the routed trunk may come early
          coupling, which the tree's M5 estimate              by a few ps at every tap alike
          does not model
   CR-19  The ECO keeps the wires of untouched      serious   Untouched cells are locked while new and    ECO route log (nets kept, DRT-1231   open
          nets. A new or resized cell beside an               resized cells are legalised; each repair    retries), sign-off routing, drc,
          untouched cell can take its pin's access            step routes its changes globally in         slack and electrical
          point (DRT-1231 in run 27); a locked                increments; the route step lays only the
          neighbourhood can push a new buffer far             touched nets, takes up the net of a pin
          from its net; guides of the first route             that the router stops on, retries, and
          must survive to the ECO                             prints what the ECO placed within 1 um
   CR-20  The SRAM derates now carry the 5% OCV.    moderate  Delays derated 1.575 late and 0.6745        sign-off slack, cross-ratio table    closed
          The clk_div2-to-clk_fs reads lose 16 ps             early, checks 1.575 (specification
          of setup at SS, the SRAM hold check                 section 6)
          grows from 75 to 78.8 ps, and the early
          read gives 8 ps less hold
   CR-21  A tree buffer over the macro band is      serious   Move each buffer to the nearest free side   sign-off clocks (slew at TT),        closed
          moved south of it, up to 43 um from its             of its obstruction: beside it where the     clock_report.tcl
          sinks. Run 30's ingress leaf reached                band ends, else south of it
          59.8 ps of clock slew at TT after the
          first route and 61.3 ps after the ECO's,
          against 60 ps (7 pins)
   =====  ========================================  ========  ==========================================  ===================================  ========

Run 32, release 1.1 (runs/release_1_1.rst), judged the rows left open.

* CR-2 is closed: the clock report finds no sink with none or several
  clocks, and sign-off's clocks check passes 16 of 16 items in both modes.
* CR-5 stays open: 8 of 33 tap gates end more than the 8 ps tolerance
  from their clock's target (9 to 23 ps early without a pad, one 12.4 ps
  late), because the smallest pad cell is 27 ps at SS. The tree stage
  lists them and goes on.
* CR-6 is closed by hold repair, as its second fix allows: the early pads
  are left to the flow's and the ECO's hold repair at FF, and sign-off
  holds +14.6 ps at TT and +4.6 ps at FF in both modes.
* CR-18 is closed: sign-off's routing and DRC pass with the trunk's
  double spacing, and the ECO's route laid no trunk net again. The trunk
  runs 531 um on M4 and 287 um on M5; its spacing takes about 1,640 um of
  track, 0.4% of the block's 395,088 um of wire.
* CR-19 stays open for the clock nets: the ECO kept 66,500 of 66,870
  signal wires and stopped on no pin, but the router laid 148 clock nets
  again where new wires met them.
* CR-20 is closed: setup at SS holds +106.1 ps and every cross-ratio group
  is positive at SS and FF with the new derates; the SRAM figures remain
  estimates.
* CR-21 is closed: clock slew at TT is 26.8 ps at worst (run 30: 61.3 ps).

Run 32 misses skew within clk_fs at SS by 2.0 ps (82.0 ps against 80, a
pair of Farrow history registers on two clones of their bank gate), a
case no row above foresaw; integration notes section 3.2 gives the path.

6 Review of the tap padding and scan-enable route changes
=========================================================

Run 32 missed skew within clk_fs at SS by 2.0 ps, and the tree stage had
left 8 of its 33 tap gates 9 to 23 ps from their target. The padding now
slows a gate by its own master before it adds a delay cell, so that every
gap can be closed. On run 33's database the ECO's route then stopped twice
with DRT-1231 at the SE pin of an untouched scan flip-flop, on kept
scan-enable nets, so the route step now lays those nets again. The table
gives the cases that the changes could break and what judges them.

.. table:: Tap padding and scan-enable route changes

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   CR-22  A tap gate of RVT or of lower drive       moderate  Ladder of gate masters first, then delay    tree stage printout and its error,   closed
          gives its local tree's root a slower                cells each paired with three gate           sign-off slack (gating, hold at FF)
          edge, so the step's delay differs from              masters; every step measured again on the   and clocks, clock_report.tcl skew
          its table figure, and the derates act               tree; up to 20 rounds; a gate left more     and insertion at SS
          on it. The gate's ENA check changes                 than 8 ps from its target fails the stage
          with its master, and the clk_div2 and
          clk_div4 tap gates take their ENA from
          the divider count. LVT and RVT gates
          scale to FF unlike the SLVT trunk (as
          CR-6's pads). Steps that overshoot can
          leave a gate stepping between two of
          them, and the stage then fails
   CR-23  The ECO's route step lays the 159 to      moderate  The route step takes up the wires of every  ECO route log (nets taken up, kept,   closed
          175 scan-enable nets again with the                 net with a scan flip-flop's SE pin before   DRT-1231 retries), sign-off
          touched nets, so fewer wires are kept               it routes; the DRT-1231 retry stays         electrical, routing and drc
          and the router has more to lay. Their
          new wires change the slew and load at
          the SE pins. scan_en is held by case
          analysis in each mode, so no timed path
          crosses them, and only the electrical
          limits judge them
   CR-24  The ECO's steps judged a long port net    serious   Closing round: hold at FF in both modes     sign-off slack at SS, TT and FF in   closed
          with the coupling of neighbour wires                repaired again on the ECO's routed          both modes, the round's log
          that later steps took up: run 33's                  database and its own extraction, then a
          ing_iq[121] net fell from 19.4 to 8.9               route of what it touched; a round that
          fF and signed off at -16.7 ps (FF,                  touches nothing routes nothing. The timing
          shift). The round repairs on the                    loader drops the placement estimate on a
          routed wires, but its own route can                 database without unwired nets, where it
          move a neighbour again, and it adds a               stopped repair_design with EST-0104
          route whenever it changes a cell
   =====  ========================================  ========  ==========================================  ===================================  ========

Run 33, a development build of these changes (runs/run33.rst), judged the
rows first, and release 1.1's build, run 34 (one clean checkout of
4585c6a and one ``make signoff``, runs/release_run34.rst), judged them
again; the figures below are run 33's, then run 34's.

* CR-5 and CR-22 are closed: every gate ends within 7.5 ps of its target
  after six rounds; skew within clk_fs is 65.9 ps at SS on the final
  database (run 32: 82.0 ps; run 34: 66.2 ps), within the other clocks
  70.9 and 74.0 ps (run 34: 71.4 and 74.0 ps); sign-off's slack (gating
  and hold included) and clocks pass in both modes, hold +5.0 ps at FF in
  both runs.
* CR-23 is closed: the route step took up 159 scan-enable nets and
  stopped on no pin (run 34: the same 159, and 175 in the closing round,
  no stop); sign-off's electrical check passes with the worst SE
  pin at 232.9 ps of slew at TT against 320.
* CR-24 is closed: the closing round changed 36 cells on the routed
  database, its route laid 248 nets with no violation, and sign-off
  passes slack 36 of 36, the worst hold +5.0 ps at FF on a Farrow
  register path (run 34: 31 cells, 238 nets, the same worst hold).
* CR-19 stays open for the clock nets: the two routes laid 141 and 115
  clock nets again where new wires met them (run 34: 142 and 116).

7 Review of the clock nets held FIXED in the route steps (run 35)
=================================================================

Release 1.1's routes (run 34) laid 142 and 116 clock nets again although
no repair touched one (CR-19): the detailed router's search and repair
takes up any ROUTED wire in its way. Run 35 tried route steps that hold
every routed clock net FIXED while the router runs and set it back to
ROUTED after (runs/run35.rst). The change was not adopted; the table
keeps the cases it raised.

.. table:: Clock nets held FIXED

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   CR-25  The flow's Tcl cannot set a wire's type,  serious   Replay each opcode, read rectangle offsets  the replay's read-back check,        closed
          so each clock net's wire is decoded and             from the wire's data, and stop unless the   sign-off equiv, clocks, slack
          encoded again; a replay that drops or               wire reads back with the same opcodes,
          moves a shape changes the clock net                 points, layers and vias
          that sign-off times, and a rectangle
          the binding cannot read would be lost
   CR-26  A held clock wire over a new cell can     serious   Not built: keep held wires off the new      sign-off routing and lvs             open
          leave that cell's net in a short that               cells before the route (let go the clock
          the router neither clears nor counts                nets whose wires cross a new or moved
                                                              cell), and check the routed database for
                                                              shorts against held wires
   =====  ========================================  ========  ==========================================  ===================================  ========

Run 35 judged the rows.

* CR-25 is closed for the replay: both route steps replayed every clock
  net (1,049 and 1,057) without a read-back stop, and sign-off's equiv,
  clocks and slack checks passed on the result. The read-back check
  stopped a replay of one of run 34's clock nets with a point left out,
  and without the check the same replay was accepted.
* CR-26 is open: both routes kept a short on M2 between a held clock
  wire and the output net of the hold buffer ``hold8560`` under it for
  16 to 18 iterations; the router's count then fell to 0, the short
  stayed, and sign-off failed its routing and LVS checks on it.
* CR-19 stays open: run 35 laid no clock net again, but the form that
  did so fails sign-off. This was the third attempt at a route that
  keeps the clock wires (run 27, runs 30 and 32 to 34, run 35).

8 Review of the release 1.2 power and area changes
==================================================

Release 1.2 takes power and cell area off release 1.1 without moving a
port, a latency or a locked limit. The changes were judged at the tree
stage first (run 36, runs/run36.rst). The table gives the cases that they
could break and what judges them.

.. table:: Release 1.2 changes

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   CR-27  A macro's clock now passes a gate, so     serious   The gate stands in the macro wrapper, with  bench, coverage and mutants on the   closed
          the macro is clocked about one gate                 scan_en on its test enable; the tree        RTL; the clock report's skew at
          delay later than the registers that                 stage hangs it on the tap's gate branch     SS; sign-off slack (hold at FF at
          drive its pins. Hold at the macro pins              and pads that branch to its clock's         the macro pins), gatesim, equiv
          (55 ps of macro hold at FF) needs more              target; the ECO keeps 15 ps of hold at      and rtl
          buffers, the clk_div2-to-clk_fs skew                the SRAM inputs
          from the macro to the Farrow capture
          registers grows (80.7 ps at SS on the
          tree stage, 79.0 ps for release 1.1),
          and a macro that is not enabled keeps
          its read data instead of driving
          unknown values
   CR-28  Mapping a unit for area slows a path      moderate  Only units whose worst setup slack at SS    sign-off setup at SS and the         closed
          that crosses to a faster clock: the                 was 400 ps or more are mapped for area;     cross-ratio table
          align buffer's slot address path to                 align_buffer keeps the delay mapping
          clk_div2 fell from +399 to +13 ps
   CR-29  RVT scan flip-flops have a slower         moderate  Timing repair may still resize a register   sign-off setup at SS and hold at     closed
          clock-to-output and a longer setup                  on a short path                             FF in both modes
          time, so the Farrow engine's paths
          lose setup slack
   CR-30  Leaf clusters of up to 30 sinks and no    moderate  The tap padding balances the taps as        the clock report's insertion and     closed
          dummy loads give the local trees                    before, and every gate is held within 8 ps  skew at SS, sign-off clocks (slew
          longer leaf wires and unequal leaf                  of its target                               at TT)
          loads, so skew within a clock and
          leaf slew can grow
   =====  ========================================  ========  ==========================================  ===================================  ========

Run 37, release 1.2's first build (runs/run37.rst), judged the rows.

* CR-27 is open: the bench, coverage, mutants, gate-level runs, equiv and
  rtl passed with the gated macros, and hold at the macro pins closed at
  FF in both modes, but the clock report reads 85.8 ps from an alignment
  macro's clock to a Farrow capture register at SS, over the 80 ps limit
  (release 1.1: 71.6 ps). The two SRAM gates of a tap had a tree of
  their own, the latest branch of clk_div2, which set the clock's padding
  target 20 ps later. A tap gate of four bank gates or fewer now drives
  them straight; run 38 (runs/run38.rst) read 70.6 ps for the group at
  the tree stage, against 80.7 ps for run 37, and no routed build has
  judged it.
* CR-28 is closed: setup at SS is +107.2 ps and every cross-ratio group is
  positive at SS and FF.
* CR-29 is closed: setup at SS is +107.2 ps, hold at FF +4.7 ps in both
  modes, and in run 36 the RVT registers took the tree stage's hold
  buffers from 1,886 to 1,306.
* CR-30 is closed: skew within the clocks is 60.6, 64.5 and 71.8 ps at
  SS, insertion 293.4 to 326.7 ps, and clock slew at TT 42.3 ps against
  60.

9 Review of run 39's misses and their fixes
===========================================

Run 39, release 1.2's second build (runs/run39.rst), missed two limits
that no row above foresaw: 384.2 ps of slew at SS on the clock mux's
select pins, the net of the scan_mode port, and the clk_div2-to-clk_fs
skew at SS (89.8 ps against 80) once more. The fixes change the ECO's
ports and design repair and the tree stage's placement of the SRAM
wrappers' gates.

.. table:: Fixes after run 39

   =====  ========================================  ========  ==========================================  ===================================  ========
   ID     Failing case                              Severity  Fix                                         Covered by                           Status
   =====  ========================================  ========  ==========================================  ===================================  ========
   CR-31  An input port that the flow leaves        serious   The ECO's ports step buffers an input port  sign-off electrical (slew at SS in   closed
          unbuffered (scan_mode, under case                   whose net spans over ECO_MAX_WIRE um        both modes), scan shift of the
          analysis, and the scan inputs, stitched             straight to its loads, clock ports aside,   final netlist, hand-off read-back
          after the port buffering) runs straight             and the design repair runs with scan_mode
          to its loads; routed round congestion,              free of case analysis, with the mode's
          its slew breaks the limit, and                      value set again after it
          repair_design leaves a net that case
          analysis holds constant
   CR-32  Put at its macro's clock pin, a wrapper   moderate  The macro-band move takes the gate to the   the clock report's skew at SS,       closed
          gate lands in the channel, which is                 nearest free place, the channel's mouth     sign-off routing, DRC and hold at
          blocked to cells; at the channel's mouth            or beside the pair; the tree stage's        the macro pins
          its net runs 44 um up the channel among             padding times the new net
          the SRAM pin routes, and the gate's
          enable and clock nets grow
   =====  ========================================  ========  ==========================================  ===================================  ========

* CR-27 stays open. Run 38's fix (a tap gate drives four bank gates or
  fewer straight) took the group to 70.6 ps at the tree stage, but run
  39's first route read 87.4 ps and the final block 89.8 ps: the router
  laid the net from ``g_buffer[1]``'s even SRAM gate to its macro round
  congestion, with 38.9 ps of wire delay at SS against 18.8 ps on the
  estimate, while global placement had left the wrappers' gates 12 to
  73 um from their pins. With CR-32, run 41 read 59.9 ps at the tree stage,
  57.7 ps on its first route and 60.1 ps after the ECO's route, from run
  39's placement; no build has yet carried it through sign-off
  (runs/run40.rst).

Run 42, release 1.2 (a clean clone of 266ef85, ``runs/release_run42.rst``),
judged the rows of this section and CR-27.

* CR-27 is closed, at the second fix (CR-32): the clk_div2-to-clk_fs skew
  read 59.9 ps at the tree stage, 65.5 ps on the ECO's routed database and
  65.7 ps on the final block at SS, against 80 (run 39: 89.8 ps); every
  figure of the clock report passes at SS and FF, hold at the macro pins
  closes at FF in both modes, and the bench, coverage, mutants,
  gate-level runs, equiv and rtl pass.
* CR-31 is closed: the ports step buffered scan_mode and scan_in 0, 1, 2
  and 5, sign-off's electrical check passed at every corner in both
  modes (worst slew 256.0 ps at SS), its structure and LVS checks passed
  with each port on one driver, and the scan shift and the hand-off
  read-back passed on the final netlist.
* CR-32 is closed: the skew figures above, with sign-off's routing, DRC
  and hold checks passing. Three gates beside their pair at the top
  stand 11 to 14 um from their pins (run 41's tree stage, which run 42
  repeats); run 42's routes laid no detour there, and no check bounds
  that distance.
