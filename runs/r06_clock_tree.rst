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

On the repaired database the clock report gives 120.5 ps of register skew at SS and 85.1 ps at FF, 495 ps of mean
insertion at SS (548 ps latest), and macro pins 35 ps ahead of the register mean on average, from 94 ps ahead to
52 ps behind. With one corner loaded at a time, as sign-off reads it, the worst hold slack was -73 ps at FF and -91 ps at SS. With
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
counter and pending buses channelled along the macro rows. Most of that overflow came from the clock nets' non-default rule (double width and spacing on 501 root nets), which
the router kept dropping a few nets at a time. With the rule taken off before routing and the derating at 15%, five
passes left 2,768 overflowing track edges and thirty passes 940 (743 of them on M6), in 1 h 51 min after 15 min of
pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1349091        856971           63.52%             1 /  0 / 27
    M4             1422693        886430           62.31%             2 /  0 / 63
    M5             1586965        643142           40.53%             1 /  2 / 99
    M6             1202501        630187           52.41%             4 /  1 / 743
    Total          8585478       4257388           49.59%             9 /  5 / 940

The flow's antenna step then ran, found no violation (ASAP7 has no antenna rules and no diode cell), and left no
routes behind it, so the parasitic estimate that follows stopped the stage and the result was not written::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Antenna repair is now skipped after global and detailed routing. The next run repeats global routing, about two
hours, before the three detailed passes. The remaining
overflow and the time point to the floorplan and the cell count: the M6 overflow lies where the counter and pending
buses run along the macro rows.

Failing endpoints after the tree
--------------------------------

Timed at SS alone, with the functional SDC and ``scan_en`` held low as sign-off's functional mode reads it, and
placement parasitics, the repaired database gives a WNS of -207.9 ps and a TNS of -574 ns over about 7,700
endpoints:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack (ps)
     - worst endpoint
   * - ``u_counter_cache``
     - 2,153
     - -199.8
     - ``u_ctr_data_4.u_macro/wd_in[7]``
   * - ``u_aes_core``
     - 1,454
     - -199.6
     - ``odd_hash_key[19]``
   * - ``u_pending_buffer``
     - 1,209
     - -160.4
     - ``u_pend_data_4.u_macro/wdata_in[33]``
   * - ``u_tree_walker``
     - 1,106
     - -203.5
     - ``mt_dirty_q``
   * - ``u_noc_slave`` and the NoC ports
     - 579
     - -185.5
     - ``wf_data[0][113]``, ``noc_rdata[101]``
   * - clock gate enables
     - 171
     - -207.9
     - ``_324966_/ENA``
   * - ``u_dispatch``
     - 58
     - -195.5
     - ``s2_hazard``

The macro write-data paths lose the macro clock's lead, and the clock gates lose the depth of their own branch.
Both follow from the tree rather than the RTL, and the RTL paths of r05 remain underneath.
