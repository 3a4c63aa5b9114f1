..
   ===========================================================================
   synthesis_lags.rst : first synthesis and the choice of LAGS
   ===========================================================================

=====================================
Run record: first synthesis and LAGS
=====================================

The full RTL was synthesised with the project's flow settings (``make synth``,
ASAP7 WC corner, flat, scan-capable flip-flops only) at each accepted LAGS.
The counts are those of Yosys's ``stat`` on the synthesised netlist, macros
included, before scan (``reports/asap7/nubrel_tae/base/synth_stat.txt``).

.. table:: Cells and area by LAGS (RTL of the commit that sets LAGS = 3)

   ====  ======  ==========  ==============================
   LAGS  Cells   Area (um2)  Tool line
   ====  ======  ==========  ==============================
   3     65,656  12,797.7    ``65656 1.28E+04 cells``
   5     74,894  13,902.6    ``74894 1.39E+04 cells``
   7     84,353  15,046.1    ``84353  1.5E+04 cells``
   ====  ======  ==========  ==============================

Each pair of lags adds about 9,350 cells, so one lag costs about 4,700, more
than three times the plan's 1,400. A lag multiplies eight 8x8 products a
cycle, because the window is read two samples a cycle, and accumulates them
into 25-bit sums. The Farrow engine alone synthesised to about 30,500 cells
against the plan's 18,000.

The rule of the plan sets LAGS to the value nearest 50,000 cells, so LAGS is
3. All three values lie well above 50,000, so the planned size is corrected in
the specification (section 5.4) to about 66,000 cells before scan. No logic
was added or removed to approach a size. The pull-in range is one sample
either side.

Not checked here: timing of the LAGS = 5 and 7 netlists, which were not
placed.
