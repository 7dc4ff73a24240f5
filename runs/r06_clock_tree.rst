Clock tree and global routing of the base outline (r06)
=======================================================

The RTL is that of r05, synthesised again (178,206 cells, 23,912.2 um\ :sup:`2` at the start of placement, 52.37% of the
free core). Placement gave the same database as r05. This run built the clock tree, repaired timing on it and routed
the design globally.

Clock tree
----------

The first tree was built with ``ctl_clk`` defined and the macro clock pins hung on tree buffers. The tree builder
found no clock path to the control registers (CTS-0179 on 103 of them) and put 19 delay buffers ahead of the control
clock gate. A hold report with both corners loaded then showed the control registers clocked at about 1,068 ps and
the ungated registers at 390 to 420 ps at FF, and the builder's register mean was 502 ps at SS. With insertion-delay
balancing turned off, the gated and ungated branches were not balanced. Removing ``ctl_clk`` while the tree is built,
and giving each macro a buffer of its own, gave a tree that is balanced to within 115 ps:

.. list-table::
   :header-rows: 1

   * - tree
     - register skew at SS (ps)
     - mean insertion at SS (ps)
     - register skew at FF (ps)
   * - no insertion-delay balancing, macro buffers
     - 252
     - 450
     - 172
   * - ``ctl_clk`` removed while building, macro buffers
     - 115
     - 507
     - 82

The figures come from ``scripts/report_clocks.tcl`` on the tree before repair, with placement parasitics. The
macro clock pins came out 38 ps ahead of the register mean at SS on average, against the 60 ps aimed for, and spread
from 87 ps ahead to 40 ps behind; 6 of the 33 pins arrive after the mean, at SS and at FF. The tree nets within 40 um
of a macro offer only a few arrival steps, and the buffer delay is estimated from one measurement.

Repair after the tree
---------------------

The SDC was read again on the built tree. Setup repair found 31,699 failing endpoints, the worst on clock gate enables
(``_325172_/SE`` and ``_324976_/ENA`` at -255 ps), whose clock arrives at the top of its branch. Repair of every endpoint
went at about 80 iterations a minute and was stopped. Bounded to 5% of the endpoints, followed by hold repair at both
corners, it ended at::

    worst slack max -210.50
    worst slack min -164.37
    tns max -1171387.38

With one corner loaded at a time, as sign-off reads it, the worst hold slack was -73 ps at FF and -91 ps at SS. With
both corners loaded, the control clock gets the slow corner's latency up to its gate at FF as well, so hold repair
chased paths into ``u_regs`` that sign-off does not see (-194 ps at ``u_regs.write_data_q[6]/SI``).

Global routing
--------------

Global routing from the repaired tree did not converge. The overflow lies in horizontal bands just south of the north
macro row and just north of the south macro row, from x = 140 to 300 um, where the counter words run east to the
pending logic, and beside the east register-file columns. Overflow after five passes, in track edges, by 20 um tile
(rows are y, columns x, in um):

::

    y\x   100   120   140   160   180   200   220   240   260   280   300
    120   545    54   933  7299  5453  6454  6571  6397  2192  1649     2
    100  2520     0  1621  4348  2542  6323     0  1083  3084 12129  2494
     60    19    37  4858  2009  3580  6277  3244     0   911     0   368
     40   279   912   393  4103  7448  4349     0   719     0     0     1

Lowering the layer derating from the platform's 25% to 15% did not remove it (140,217 track edges over 4,867 tiles
after five passes). The cause is the floorplan: about 180,000 cells in 45,664 um\ :sup:`2` of free core, with the wide
counter and pending buses channelled along the macro rows. The first full pass routes in detail from this result
with overflow, for three passes, so that the later checks run once; the fix belongs to the floorplan and the cell
count.
