.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

========
Run List
========

Every run that decided something is listed below, with the stage it reached
and its figures at that stage. Setup slack is at SS (0.63 V, 100 C) in the
functional mode, hold at FF once the clock tree exists and with ideal clocks
before it. DRC is given twice: the violations that the router reports after
detailed routing, and the markers that sign-off's routing and DRC checks
count. Overflow is the global-route overflow in tracks, area the
standard-cell area without macros. A record of each run stands beside this
file. Runs 007 and 008 were judged by a part of sign-off only, listed in
their records, so their sign-off DRC count is not given. Record 010
compares the flow's timer with sign-off on the layout of run 009, and
record 011 is a testbench run on the RTL, so neither has a row. The
figures of run 013 come from the flow's own timer on the changed layout,
and its sign-off is the row 014 T, the trial rebuilt from the build of
run 014. Record 015 rebuilds the Liberty models of run 014's layout, so it
has no row. Row 016 gives the flow's timer on revision 2's changed layout
and 016 R its recorded sign-off. In run 017, R2 is revision 2 and T the
trial, both rebuilt with the block. Runs 018 to 020 are speed grade 1200
at 0.833 ns, whose placement is timed with ideal clocks; rows 019 B and
019 G are the sign-off of two of its layouts (record 019), and in run 020
R2 is revision 2 and G grade 1200, all three rebuilt together. Runs 021 to
023 are footprint R. Rows 022 A, B and C are its first three routes
(record 022); C's sign-off was stopped after its timing, and B is the
layout that run 023 rebuilt. Run 024 carries the AHB-Lite mend: its row
without a letter is revision 1 and R2 revision 2, both in metal on
release 1.2's layout; G0 is the notched grade 1200 layout that stopped at
its eco stage, with the flow's timer; G is notched grade 1200 and FR
footprint R. Run 025 rebuilt all four from a clean clone, with the same
letters.

.. table:: Runs

   =====================  ==========  =========  ==========  =========  ========  ======  ========  ==========
   Run                    Stage       WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC     DRC       Area (um2)
                                                                                  router  sign-off
   =====================  ==========  =========  ==========  =========  ========  ======  ========  ==========
   001-trial-synthesis    synthesis   -63        n/a         n/a        n/a       n/a     n/a       5,438
   002-first-placement A  placement   -48.5      -1,556      n/a        n/a       n/a     n/a       n/a
   002-first-placement G  placement   +43.3      0           -3.3       114       n/a     n/a       6,730
   003-first-route        sign-off    +39.3      0           +5.6       0         554     0         6,908
   004-routed-signoff     sign-off    +52.2      0           +5.4       0         554     0         7,048
   005-clean-route        sign-off    +46.9      0           +9.5       0         0       0         7,252
   006-release            sign-off    +46.9      0           +9.5       0         0       0         7,252
   007-hold-buffers       sign-off    +59.7      0           +9.1       0         0       n/a       6,910
   008-power-recovery     sign-off    +35.4      0           +13.7      0         0       n/a       6,868
   009-release-1.1        sign-off    +34.0      0           +13.1      0         0       0         6,872
   012-spare-cells        sign-off    +32.9      0           +10.6      0         0       0         6,951
   013-metal-eco-trial    metal ECO   +28.1      0           +11.1      n/a       0       n/a       6,951
   014-release-1.2        sign-off    +32.9      0           +10.6      0         0       0         6,951
   014-release-1.2 T      sign-off    +30.6      0           +10.6      n/a       0       0         6,951
   016-revision-2         metal ECO   +29.0      0           +11.1      n/a       0       n/a       6,951
   016-revision-2 R       sign-off    +32.9      0           +10.6      n/a       0       0         6,951
   017-release-1.3        sign-off    +32.9      0           +10.6      0         0       0         6,951
   017-release-1.3 R2     sign-off    +32.9      0           +10.6      n/a       0       0         6,951
   017-release-1.3 T      sign-off    +30.6      0           +10.6      n/a       0       0         6,951
   018-g1200-placement    placement   +28.4      0           +5.5       75        n/a     n/a       6,643
   019-g1200-route B      sign-off    +34.7      0           +13.3      0         0       0         6,997
   019-g1200-route G      sign-off    +34.9      0           +10.7      0         0       0         6,966
   020-release-1.4        sign-off    +32.9      0           +10.6      0         0       0         6,951
   020-release-1.4 R2     sign-off    +32.9      0           +10.6      n/a       0       0         6,951
   020-release-1.4 G      sign-off    +34.9      0           +10.7      0         0       0         6,966
   021-rect-placement     placement   -17.6      -55.1       +2.1       4         n/a     n/a       6,890
   022-rect-route A       sign-off    +31.9      0           +14.5      0         0       0         6,936
   022-rect-route B       sign-off    +33.1      0           +16.5      0         0       0         6,939
   022-rect-route C       timing      +33.3      0           +11.5      0         0       n/a       n/a
   024-release-1.6        sign-off    +32.9      0           +10.6      n/a       0       0         6,951
   024-release-1.6 R2     sign-off    +32.9      0           +10.6      n/a       0       0         6,951
   024-release-1.6 G0     timing      +9.8       0           +18.5      n/a       n/a     n/a       n/a
   024-release-1.6 G      sign-off    +30.5      0           +19.8      0         0       0         7,275
   024-release-1.6 FR     sign-off    +32.5      0           +16.1      0         0       0         6,869
   025-clean-1.6          sign-off    +32.9      0           +10.6      n/a       0       0         6,951
   025-clean-1.6 R2       sign-off    +32.9      0           +10.6      n/a       0       0         6,951
   025-clean-1.6 G        sign-off    +30.5      0           +19.8      0         0       0         7,275
   025-clean-1.6 FR       sign-off    +32.5      0           +16.1      0         0       0         6,869
   =====================  ==========  =========  ==========  =========  ========  ======  ========  ==========
