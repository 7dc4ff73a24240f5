Epsomite-MEE integration notes
==============================

Epsomite-MEE is one hardened block, ``mee``, placed once per die-to-die memory port. This page says what the chip must
provide around it. Ports, registers and behaviour are in the Epsomite-MEE interface.

Clocks
------

You supply ``clk`` at 1.1 GHz (909 ps) and ``ctl_clk_en``, a ``clk``-domain signal from the clock generator that is high
in every other cycle. The block makes its control clock ``ctl_clk`` from ``clk`` with one clock-gating cell enabled by
``ctl_clk_en``, so the 550 MHz control clock shares the core tree and every crossing between the two is synchronous.
Drive the AXI4-Lite ``cfg_`` port from a 550 MHz clock whose rising edges coincide with the ``clk`` edges that follow the
cycles in which ``ctl_clk_en`` is high. The port budgets are given against the ``ctl_clk`` edges at the block's
registers.

``ctl_clk_en`` must alternate from before either reset is released. The RTL asserts that it does.

In scan shift mode (``scan_en`` high) every clock gate passes every edge, and the block shifts on ``clk`` at 100 MHz
through 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.

Resets
------

Both resets are synchronous and active low, and each must be held for at least 8 ``clk`` cycles with ``clk`` and
``ctl_clk_en`` running.

``core_rst_n`` resets the whole memory path. Transactions in flight on ``noc_`` and ``d2d_`` are abandoned: the block
answers no request that it had accepted and finishes no burst that it had started. You must therefore reset the
die-to-die adapter's slave interface with ``core_rst_n``, and reset or isolate the NoC's target interface, so that
neither side waits for a response that will never come. For a planned reset, set ``CONTROL.QUIESCE``, wait for
``STATUS.IDLE``, and then assert the reset.

After a core reset, every region is invalid, and every key is marked invalid although the key store keeps its
contents. Load fresh keys before you initialise a region again. A region that is initialised again under the same keys
produces the same keystream for the same lines, which exposes the XOR of old and new plaintext on the link.

``ctl_rst_n`` resets only the AXI4-Lite front end. It never changes protection, because every register lives in the
core domain.

Memory behind the adapter
-------------------------

The block expects ordinary memory behind ``d2d_``. Read bursts may return in any order, but the beats of one burst must
not be interleaved with those of another. The block reserves a metadata area for each region (a quarter of the region
plus one thirty-second of it for each tree level) that must lie outside every protected region and must not be written
by any other master.

Pins
----

The NoC pins are on the west edge and the adapter pins on the east edge, both within the southern 15/16 of the edge, so
that they keep their positions if the north strip is ceded. The control pins are on the north edge, and the clock,
reset, interrupt and test pins on the south edge. The pin placement is given by the floorplan scripts.

Power
-----

The block's supply pins are its top straps. Static IR drop is analysed with feed points on those straps on a 40 um grid,
which stands in for the chiplet's bumps, and with 2.0 mW added to each 64 x 256 SRAM and 0.8 mW to each smaller macro at
full load. The chip's own drop above the block's straps adds to the block's and must leave the total within the
specification's 3% a rail.

Clock tree
----------

The SRAM clock pins hang on a branch of their own that arrives earlier than the register tree, so that the SRAM inputs
meet their 50 ps hold time without a hold buffer on every address and data pin. Each macro has its own clock buffer
beside its clock pin, fed from the register tree about 60 ps before the register mean at SS. The offsets at SS and FF
are in the clock report of each run (``make check-clocks``) and in the run records.

The block's clock tree has an insertion delay of about 500 ps at SS and 300 ps at FF from the ``clk`` pin (run r06).
The port budgets count from the mean arrival at the registers, so the chip must launch and capture the block's port
signals from its own tree at that latency.
