.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

========
Run List
========

Every run that decided something is listed below, with the stage it reached
and its figures at that stage. Slack is at SS (0.63 V, 100 C) in the
functional mode. Hold before the clock tree is with ideal clocks. Overflow
is the global-route overflow in tracks, area the standard-cell area without
macros. A record of each run stands beside this file.

.. table:: Runs

   =====================  ==========  =========  ==========  =========  ========  ===  ==========
   Run                    Stage       WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC  Area (um2)
   =====================  ==========  =========  ==========  =========  ========  ===  ==========
   001-trial-synthesis    synthesis   -63        n/a         n/a        n/a       n/a  5,438
   002-first-placement A  placement   -48.5      -1,556      n/a        n/a       n/a  n/a
   002-first-placement G  placement   +43.3      0           -3.3       114       n/a  6,730
   =====================  ==========  =========  ==========  =========  ========  ===  ==========
