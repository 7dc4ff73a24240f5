The shortened outline (r07)
===========================

The shortened outline cedes the full-width north strip of 8.64 um: die 356.4 x 172.8 um, core 352.08 x 168.48 um. It
holds the base's netlist after scan stitching (``3_scan.v`` of r06, written from the base's global placement), so that
both layouts hold one netlist, and redoes macro placement, cell placement, the clock tree and routing from the same
scripts. The north row of macros moves down with the core's top edge.

Floorplan
---------

The floorplan rule script fails the shortened outline on two counts::

    check: FAIL utilization: 58.36% (24873.7 um2 of cells in 42621.6 um2 free), not 56.0% within 1 point
    check: FAIL keepout: mee_1 lies within 1 um of u_counter_cache.u_ctr_data_7.u_macro

The netlist from the base's global placement carries that placement's buffering and resizing, 961 um\ :sup:`2` more
than the 23,912.2 um\ :sup:`2` from which the outline was derived, so it starts at 58.4% rather than 56%. The second
fault is two tie cells that the floorplan step puts against the north macro row for the north pins; placement moves
them later.

Clock tree
----------

The same hooks as r06 gave a register mean of 522 ps at SS and 306 ps at FF, and macro clock pins 15 to 80 ps ahead of
the register mean at SS (44 ps on average). On the repaired database the clock report gives 147.3 ps of register skew
at SS and 84.1 ps at FF, 507 ps of mean insertion at SS (575 ps latest), and macro pins from 87 ps ahead to 1 ps
behind the mean (43 ps ahead on average). Repair after the tree ended at::

    worst slack max -313.96
    worst slack min -143.32
    tns max -730507.31

Pins and threshold mix
----------------------

The pin comparison (``scripts/compare_pins.tcl``) on the two clock-tree databases found no change on the kept
edges::

    compare: die top moves by -8.640 um
    compare: west      438 pins, 0 changes
    compare: east      426 pins, 0 changes
    compare: south      38 pins, 0 changes
    compare: north     106 pins, 0 changes
    compare: PINS PASS

SLVT cells are 1.19% of the 198,989 cells after the tree (``scripts/check_vt_mix.tcl``).

Global routing
--------------

Global routing overflowed as on the base (7,220 track edges after five passes, against 2,768 there), with the same
settings as r06. A run of 30 passes was under way when the session ended.
