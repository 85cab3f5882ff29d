.. ===========================================================================
.. 003-first-route.rst : first clock tree, route and sign-off run
.. ===========================================================================

==================
003 First route
==================

The first pass through clock tree, routing and finishing ran on the netlist
of 17:34, before the filter-state address fix. Detailed routing first
stopped with DRT-0073: 2,136 SRAM pins had no access point, because the
macros stood 1.080 um above the core edge, off the 0.048 um track grid of
their M4 pins. The floorplan now places the macro row on that grid, after
which routing finished with no violation that sign-off counts. The 554
markers that the router itself reports all lie on the notch's south edge,
between the stream pins and the notch's routing blockage, and sign-off's
routing check does not count them.

The full sign-off run on that layout gave the lines below.

::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 8 unread inputs not listed under [[allow]]
        what = "unread_input": htrans[0], hwdata[25], hwdata[26] ...
    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 35 ports meet logic with no buffer or pad
        between: est_tdata[112], est_tdata[113] ...
    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    ERROR power        the workload test=workload fails on the final netlist
    FAIL  rtl          9 of 9519 registers' next states differ from the RTL

The power, IR, gate-level and rtl failures came from the older RTL in that
layout, which still had the aliased filter-state map, against a bench that
had found it. The fixes were an entry under ``[[allow]]`` for the eight
AHB inputs that no register field reads, a buffer on every port in the
place stage, and a new layout from the current RTL (record 004).
