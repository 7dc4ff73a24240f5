Detailed routing of r24, its port paths and the macro clock sources (r25)
========================================================================

Run r25 started the flow's detailed routing (``make route NUM_CORES=8``) on r24's global routes, read r24's timing
by path family, and tried a new choice of the macro clock buffers' sources on r24's tree. The route was stopped in
its second pass, because at the rate it was running its four passes could not have ended within the session.

Detailed routing
----------------

Pin access took 11 min 19 s. The first pass then took 1 h 37 min, against 71 min for the same pass on r22's tree in
r23, and left about as many violations::

    [INFO DRT-0199]   Number of violations = 203728.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0  25463   1547   9286    222   7681    173   1186    109   2676     23     59
    eolKeepOut           0  49803      0  15787      0  17081      0   2102      0    821      0     45
    [INFO DRT-0267] cpu time = 09:46:54, elapsed time = 01:37:00, memory = 43082.46 (MB), peak = 47701.27 (MB)

The router's memory rose from 6 GB at the start of the pass to 47.7 GB, which is the machine's memory, and 12 to 20 GB
more of it went to swap. From 40% of the pass on it swapped in and out at 40 to 90 MB/s with the cores 60 to 90%
idle, and it used 6.0 of its 8 threads on average. The second pass reached 10% in 11 min 42 s, against 5 min for
the first, so that four passes would have ended after the session. The route was stopped there, 2 h 3 min after it
started, and wrote no database. Wire after the first pass: 2,447,674 um and 2,780,139 vias.

A route of this design on eight threads therefore needs the machine alone, and more memory than it has. The
violations of the first pass are those of r23 (204,126), so the cause is the demand across the macro rows that r23
measured, which the next floorplan change has to reduce.

Timing of r24's global routes by path family
--------------------------------------------

``5_1_grt.odb`` read at SS alone with ``constraints/mee_flow.sdc`` and placement parasitics (not the global routes'
own) has 1,767 endpoints below zero, worst -209.2 ps. Grouped by start and end, worst first:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - worst (ps)
     - endpoints
   * - ``noc_arvalid``
     - address pins of the 8 counter-data macros, the 4 counter-tag macros and the key store
     - -124.8 to -209.2
     - 7 or 8 each
   * - ``ctl_clk_en``
     - ``region_meta``, ``kw_data``, ``region_base`` and more control registers
     - -117.9
     - 224, 256, 224
   * - ``noc_arvalid``
     - ``key_valid``, dispatch, ``lookup_line``, the AES core
     - -67.8 to -100.3
     - 64 and a few
   * - counter cache
     - dispatch, the tree walker, ``noc_arready``
     - -65.5 to -93.6
     - 3, 183, 1
   * - ``noc_wvalid``, ``noc_rready``, ``noc_awvalid``
     - NoC slave registers and gate clones
     - -57.3 to -72.1
     - 2 to 163
   * - ``d2d_arready``
     - ``d2d_araddr``
     - -67.7
     - 36

Every family but the counter cache's starts at an input port, whose budget (455 ps for ``noc_``, 410 ps for the
south pins, 365 ps for ``d2d_``, counted from the mean clock arrival) leaves 350 to 450 ps inside the block. The
worst path runs from ``noc_arvalid`` through the read offer, dispatch's request select and the counter cache's port
choice, ten gates, and then 140 ps of buffered wire to a macro up to 300 um east of the west pins::

    455.0  955.1 v input external delay
     18.2  978.3 v input1236/Y (BUFx6f_ASAP7_75t_SL)
    ...
     39.0 1246.5 v place61060/Y (BUFx12f_ASAP7_75t_SL)
    101.4 1348.0 v place61059/Y (BUFx12f_ASAP7_75t_SL)
     38.2 1386.2 v u_aes_core.u_key_store.u_macro/addr_in[4] (fakeram7_64x256)
                  -156.1   slack (VIOLATED)

Repair cannot take ten gates and a wire of that length into 400 ps, so the fix is in the RTL (run r26): each of these
ports reaches a register or an enable within a few gates, and every macro address is selected by registers.

Macro clock sources
-------------------

r24's clock report found 22 of 33 macro clock pins 14.7 to 29.0 ps ahead of the register mean at SS, against 30 to
90 ps. ``flow/cts_post.tcl`` now chooses each macro buffer's source among the tree nets within 40 um that keep the
macro pin 35 to 85 ps ahead (the window less 5 ps a side, for the change of the wires after routing), nearest the
macro's own lead, and chooses again, up to four times, for the macros still outside, since a new source changes the
wire to the buffer and so its delay. A trial ran the new choice on r24's ``4_1_tree.odb`` with r24's leads, at
placement parasitics (``make run`` of the flow on a copy; the register mean reads 466.3 ps there, against 406.6 ps in
the clock report, because the copy was read with the tree stage's written SDC)::

    choice                 macros outside 30 to 90 ps   leads (ps)
    r24 (nearest source)        16 of 23                 8.5 to 60.6
    new, first choice            2 of 23                25.8 to 67.7
    new, second choice           0 of 23                33.9 to 67.7

The third and fourth choices changed nothing. The flow's own run of it is r26.

The CI's flow part
------------------

The checks of ``make ci`` after placement ran one after another. They now run side by side, and the shortened
outline's early sign-off starts as soon as synthesis ends. On r24's placement at eight threads the flow part after
synthesis took 275 s (``make ci-flow`` with placement up to date), against 1,090 s for the same checks one after
another at two threads; at eight threads their own times add up to about 800 s. The sign-off part alone (lock,
design, bench, coverage, mutants) took 631 s at five threads, so the flow part, whose global placement takes 22 min,
sets CI's time.

What was not run
----------------

Detailed routing to its end, the final report, sign-off and the clock report on routed wires were not run on r24's
database.
