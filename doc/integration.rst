Epsomite-MEE integration notes
==============================

Epsomite-MEE is one hardened block, ``mee``, placed once per die-to-die memory port of the chiplet. It runs on one
clock, ``clk``, at 1.1 GHz (909 ps), makes its 550 MHz control clock from it, and has two supplies, ``VDD`` and
``VSS``. It comes in two outlines that hold the same netlist, so that you can choose the outline late. This page says
what the chip must provide around the block and which view serves each step of your flow. Ports, registers and
behaviour are in the Epsomite-MEE interface.

The layout figures on this page come from two sources, neither of them the current RTL (commit ``4b1dc2c``), of
which no finished layout exists yet. Rows marked with the RTL of commit ``a863504`` come from run r30: sign-off on the
base outline's first detailed route of that RTL (run r29), which still holds violations of the router's rules. The
other rows come from the RTL of commit ``17080c3`` (runs r08 to r12). Both show the kind and size of each figure, and are replaced by those of the release run. The block is
not signed off.

Views
-----

``make views`` builds the views of both outlines from their final databases into ``build/mee/views/base`` and
``build/mee/views/short``. Each folder holds the same set, and every file in it names the cell ``mee``, so you use one
folder only. Views are generated and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - use it for
   * - ``mee.lef``
     - abstract: size, pins on their layers, supply straps, obstructions
     - floorplan, placement and routing of the chip
   * - ``mee_SS.lib``, ``mee_FF.lib``
     - timing model at SS and at FF
     - setup at SS and hold at FF in the chip's static timing
   * - ``mee.gds``
     - the layout
     - the chip's GDS merge, DRC and LVS
   * - ``mee.v``
     - final netlist, with the 16 scan chains stitched
     - gate-level simulation, flat timing, LVS, test pattern generation
   * - ``mee_chains.txt``
     - each chain's ports and its flops in shift order
     - test pattern generation
   * - ``mee_SS.spef``, ``mee_FF.spef``
     - parasitics extracted from the final layout at each corner
     - flat timing of the block inside the chip, with ``mee.v``
   * - ``mee_func.sdc``, ``mee_shift.sdc``
     - the block's constraints in the functional and the scan shift mode, as read on the final layout
     - flat timing with ``mee.v`` and the SPEF, and the port budgets below

Each timing model is written in a session with only its own corner loaded, because with both corners loaded the fast
model takes the slow clock-to-output delays, which would hide hold misses at the chip. The models are written from
``constraints/mee_views_func.sdc``, the functional constraints without the port drivers and loads. Otherwise the
driving cell of the ``clk`` port would be counted into every arc, and the 5 fF budget load into every clock-to-output
delay before your own load is added.

Note the following when you time with the models:

- The models carry no derates. Apply your own on-chip variation to them. The block's sign-off applies 5% early and
  late derates, and 10% on the SRAM macros, whose models are typical only.
- Each model gives the clock insertion from the ``clk`` pin to the registers (``min_clock_tree_path`` and
  ``max_clock_tree_path``). With a propagated clock at the chip the arcs include it. With an ideal clock the timer
  takes it out.
- The ``cfg_`` port has no arcs, because it is timed against the control clock, which is made inside the block and
  has no pin. Time the ``cfg_`` port by its budgets, or flat with ``mee_func.sdc``.
- ``scan_en`` has no arc in the functional models, because the functional mode holds it low. ``mee_shift.sdc``
  leaves it free and times its paths to every scan-enable pin and clock-gate test enable against the 410 ps south
  budget at the 10 ns shift clock (below).
- The models list ``VDD`` and ``VSS`` as input pins without arcs. Connect them as the supplies that the abstract
  names.
- ASAP7 has one set of extraction rules, so both SPEF files hold the same wires. Each is extracted and read in the
  session of its own corner.

``make check-views`` reads the views back against the final databases and fails on any mismatch. It compares the
abstract's size and every pin's layer and rectangle with the layout, to the database unit (1 nm), the pins of both
models with the ports of the netlist, and every arc of both models with the block's own timing at that corner, on the
database with its SPEF and without derates, as the model is written. The setup and hold arcs of each input against
``clk`` are found by the same search in both, so they must agree within 1 ps. Each clock-to-output arc is read at the
budgets' 5 fF and may fall short of the block by up to 15 ps, and exceed it by 1 ps at most. The model's output
tables are those of the output driver, moved to the block's delay, and leave out the resistance of the block's wire
from that driver to the pin, so your load costs more than the model says.

Because of that, add to every clock-to-output delay of the models the margin that the readback reports, or time the
outputs flat with ``mee.v`` and the SPEF. In the views built from the routed ``mee_short`` of run r09, the models read
up to 12.0 ps short at SS (``scan_out[2]``) and 12.8 ps at FF (``scan_out[15]``), 1.3 ps on average. Those of the
routed ``mee`` of run r08 read up to 5.3 ps short at SS and 6.0 ps at FF.

``make check-views-fault`` moves one pin of the abstract by a pin pitch (0.384 um) and lengthens one hold arc of the
fast model by 25 ps, and passes only when the readback fails on each. It reads the figures that ``make check-views``
wrote, so it runs after it.

Outlines
--------

The two outlines differ only in the north edge. ``mee_short`` cedes a strip of 8.64 um along the north edge, for the
change order that frees it. Which outline the chip takes waits on the package team. Both are built, checked and
delivered until then.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - run
   * - ``mee``
     - 356.4 x 181.44
     - 352.08 x 177.12
     - r06
   * - ``mee_short``
     - 356.4 x 172.8
     - 352.08 x 168.48
     - r07

The pin comparison on the final databases of both outlines (``make compare-pins``, run r09) found:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - between the outlines
   * - west (``noc_``)
     - 438
     - M4, M6
     - identical, from y 48.8 to 132.7 um
   * - east (``d2d_``)
     - 426
     - M4, M6
     - identical, from y 49.9 to 131.5 um
   * - south (clock, resets, interrupt, scan)
     - 38
     - M5, M7
     - identical
   * - north (``cfg_``)
     - 106
     - M5, M7
     - each moved down by 8.64 um with the edge, at the same x and in the same order

The west and east pins lie within the southern 15/16 of their edges, so they keep their places in both outlines. You
can therefore route the NoC, the adapter and the south pins once, and only the control port's approach depends on
the outline. The south group is centred at x 202 um from run r22, east of the south macro row; in r08 and r09 it
was centred at x 178.2 um.

Clocks
------

You supply ``clk`` at 909 ps. The block makes its control clock ``ctl_clk`` from ``clk`` with one clock-gating cell
enabled by ``ctl_clk_en``, so the 550 MHz control clock shares the block's tree and every crossing between the two
clocks is synchronous inside the block.

``ctl_clk_en`` is a ``clk``-domain input that must be high in exactly every other ``clk`` cycle, from before either
reset is released, and never stop while the block runs. ``ctl_clk`` rises at the end of each ``clk`` cycle in which
``ctl_clk_en`` is high. An assertion in the RTL checks that it alternates. Drive the ``cfg_`` port from a 550 MHz clock
whose rising edges coincide with those ``clk`` edges, as an ordinary AXI4-Lite port. ``ctl_clk_en`` itself is timed
like the other south inputs, against ``clk``.

In scan shift mode (``scan_en`` high) every clock gate passes every ``clk`` edge, and the block shifts at 100 MHz.

Resets
------

Both resets are synchronous and active low, and each must be held low for at least 8 ``clk`` cycles with ``clk`` and
``ctl_clk_en`` running. Each may be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - a reset of this domain alone
   * - ``core_rst_n``
     - 8 ``clk`` cycles
     - resets the whole memory path. Transactions in flight on ``noc_`` and ``d2d_`` are abandoned, every region and
       every key becomes invalid (the key store keeps its contents), and the ``cfg_`` ready outputs are held low
       until the core is out of reset.
   * - ``ctl_rst_n``
     - 8 ``clk`` cycles (4 ``ctl_clk`` cycles)
     - resets the AXI4-Lite front end only. A transfer that it cuts off gets no response. The core domain is not
       reset, and protection never changes, because every register lives in the core domain.

Because a core reset abandons accepted requests, you must reset the die-to-die adapter's slave interface with
``core_rst_n`` and reset or isolate the NoC's target interface, so that neither side waits for a response that will
never come. For a planned reset, set ``CONTROL.QUIESCE``, wait for ``STATUS.IDLE``, and then assert the reset. After a
core reset, load fresh keys before you initialise a region again. A region that is initialised again under the same
keys produces the same keystream for the same lines, which exposes the XOR of old and new plaintext on the link.

Port budgets
------------

The block's constraints give each port a share of the cycle outside the block. An input's maximum delay is the latest
time after the clock edge at which the chip's signal settles at the block's pin, and its minimum the earliest time at
which it may change. An output's maximum delay is the time that the chip needs from the block's pin to its capturing
edge, and its minimum the chip's hold time there. The figures are the sign-off limits of both outlines, as
``constraints/mee_func.sdc`` sets them, and the block meets its side of them with the driver and load below.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``noc_``
     - west
     - ``clk``
     - 455, 0
     - 455, 0
   * - ``d2d_``
     - east
     - ``clk``
     - 365, 0
     - 365, 0
   * - ``cfg_``
     - north
     - ``ctl_clk``
     - 1000, 0
     - 1000, 0
   * - ``ctl_clk_en``, resets, ``scan_en``, ``scan_in``, ``irq``, ``scan_out``
     - south
     - ``clk``
     - 410, 0
     - 410, 0

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF. In the shift mode every port has
410 ps against the 10 ns shift clock.

The budgets count from the mean arrival of the clock at the block's registers, not from the ``clk`` pin. The SDC sets
each budget against the register nearest that mean (``-reference_pin``), so the chip's registers at these ports must
be clocked at the ``clk`` pin's arrival plus the block's mean insertion delay. The control port counts from the mean
arrival of ``ctl_clk`` at the control registers in the same way. The insertion delays below are from the clock report
on the final databases with their extracted parasitics; the block's own target is 450 ps at SS, so they will change.

.. list-table::
   :header-rows: 1

   * - outline
     - ``clk`` mean (latest) at SS (ps)
     - ``clk`` mean at FF (ps)
     - ``ctl_clk`` mean at SS (ps)
     - run
   * - ``mee``
     - 543.0 (619.8)
     - 321.9
     - 454.9
     - r08
   * - ``mee_short``
     - 548.5 (714.3)
     - 327.2
     - 416.9
     - r09

Supplies and drop
-----------------

The block's supply pins are its top straps, ``VDD`` and ``VSS`` on M9, running north and south over the whole core.
From run r22 they are 2.0 um wide, 1.0 um apart, with a VDD and a VSS strap in every 6.0 um (``flow/pdn.tcl``); the
routed databases of r08 and r09 had 1.6 um straps, 21.6 um apart for each net. Connect every strap of each net from
the chiplet's bump layer.

From r22, the drop analysis feeds each net at its bumps: a bump every 40 um in both directions for each net, VSS
offset by 20 um from VDD in both directions, each a 16 um pad that feeds every M9 strap of its net under it. The
feed points are listed in ``signoff/mee.toml`` (``[power] sources``) and made by ``make power-sources``. If the
chiplet's bump pitch or pad differs, the drop must be analysed again with its own. The figures of r10 below come from
the earlier grid and from single points on a 40 um grid, which read the drop of the points themselves.

.. list-table::
   :header-rows: 1

   * - outline
     - feed points
     - worst drop, VDD
     - worst drop, VSS
     - run
   * - ``mee``, RTL of ``a863504``, current grid
     - 240 (VDD) and 264 (VSS) points under 16 um pads, 40 um grid
     - 2.34% (14.7 mV), at ``u_pending_buffer.u_pend_data_7``
     - 1.77% (11.1 mV), at ``u_pend_data_1``
     - r30
   * - ``mee``, old grid
     - 36 a net, 40 um grid, single points on M9
     - 16.5% (104.0 mV), at ``u_pending_buffer.u_pend_data_1``
     - 12.5% (78.7 mV), at ``u_pend_data_7``
     - r10
   * - ``mee_short``
     - as ``mee``
     - 16.4% (103.5 mV), at ``u_pend_data_1``
     - 11.7% (73.5 mV), at ``u_pend_data_7``
     - r10

The limit is 3% a rail. Sign-off's analysis of the current grid (r22's) on the routed base of the RTL of ``a863504`` meets
it at the slow corner's power of 180.7 mW and 0.63 V (r30, on a route that still holds router violations); the
figures of r10 on the old grid miss it, and were analysed at the typical corner's power. The shortened outline has
not been analysed on the current grid. The chip's own drop above
the block's straps adds to the block's and must leave the total within 3%.

Power
-----

The 23 macros have typical-only models. Their power in the analysis is each macro's own Liberty power plus the
specified load at full activity: 2.0 mW for each of the nine ``fakeram7_64x256`` SRAMs and 0.8 mW for each of the four
``fakeram7_64x28`` SRAMs and ten ``fakeregfile_64x64`` register files, 29.2 mW from the specified figures alone.

.. list-table::
   :header-rows: 1

   * - outline
     - corner
     - total on the workload
     - in the macros
     - leakage
     - run
   * - ``mee``, RTL of ``a863504``
     - SS
     - 180.7 mW
     - 130.6 mW
     - 7.57 mW
     - r30
   * - ``mee``
     - SS
     - 144.0 mW
     - 101.3 mW
     - 6.05 mW
     - r08
   * - ``mee``
     - typical
     - 173.2 mW
     - 130.5 mW
     - 6.05 mW
     - r10
   * - ``mee_short``
     - typical
     - 172.7 mW
     - 130.4 mW
     - 5.86 mW
     - r10

The workload is the bench's traffic at 909 ps. Every power figure, and the drop that follows from it, is an estimate,
because the macros' share rests on typical-only models and on the specified figures rather than on a characterised
SRAM.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - use
   * - ``scan_en``
     - in
     - high to shift; hold low in functional operation
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs

The block has 16 chains, chain *i* from ``scan_in[i]`` to ``scan_out[i]``, of 1,565 or 1,566 flops each on both
routed outlines (runs r08 and r09). Each chain passes the shift simulation (``make scan-sim``) on the final netlist.
Shift at 100 MHz (10 ns), the frequency for which the shift mode is timed. Every clock gate passes ``clk`` while
``scan_en`` is high. ``scan_en`` is not held in the shift mode, so its changes between shift and capture are timed
there. It reaches its last scan-enable pin 3.39 ns after it changes at the block's pin (SS, placement parasitics on
the clock tree of run r31, 6.06 ns of slack at 10 ns), so change it at least 3.5 ns before the capture edge. The scan flops have only an inverted output, and each drives the next flop's scan input, so a bit
is inverted at every flop that it passes. ``mee_chains.txt`` lists the flops of each chain in shift order, first the
one next to ``scan_in``.

Memory behind the adapter
-------------------------

The block expects ordinary memory behind ``d2d_``. Read bursts may return in any order, but the beats of one burst must
not be interleaved with those of another. The block reserves a metadata area for each region (a quarter of the region
plus one thirty-second of it for each tree level) that must lie outside every protected region and must not be written
by any other master.

Clock tree
----------

The SRAM clock pins hang on a branch of their own that arrives earlier than the register tree, so that the SRAM inputs
meet their 50 ps hold time without a hold buffer on every address and data pin. Each macro has its own clock buffer
beside its clock pin, fed from the register tree about 60 ps before the register mean at SS. None of this is visible
at the block's pins, except through the insertion delays above.
