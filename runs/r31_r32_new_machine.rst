The committed tree on a new machine, and the mended RTL placed (r31, r32)
=========================================================================

The machine was replaced between sessions, so ``build/`` started empty and r30's routed base, its saved passes and
the continued route were lost. Run r31 rebuilt the committed tree before the RTL mends (``b250a95``) to the clock
tree, as a working database for the timing of ``scan_en`` and for trials of the ECO's sessions. Run r32 took the
mended RTL (``4b1dc2c``) through synthesis and placement. Both ran with 6 threads, beside bench and helper jobs.

r31: the committed tree to the clock tree
-----------------------------------------

``make cts NUM_CORES=6`` in a separate checkout of ``b250a95``. The stages repeated r28's figures exactly:

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - r31
   * - cells at synthesis
     - 174,925
     - 174,925
   * - setup WNS after the tree's repair (both corners loaded)
     - -134.1 ps
     - -134.13 ps (TNS -9,469 ps)
   * - hold WNS after the tree's repair (both corners loaded)
     - -51.5 ps
     - -51.50 ps
   * - hold buffers
     - 1,618
     - 1,618

Stage times: synthesis 6 min 41 s, floorplan 2 min 42 s, placement 43 min 24 s (global placement 36 min 39 s),
tree 57 min 25 s.

The timing of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~~~~~

``constraints/mee_shift.sdc`` no longer holds ``scan_en`` by case analysis. Read on r31's ``4_cts.odb`` at SS with
placement parasitics and propagated clocks, with the SDC read a second time once the clocks were propagated (as the
flow does, so that the port budgets start at the tree's mean arrival; a script outside the repository)::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_aes_core.candidate_hash_key[100]$_DFF_P_ (SE)
     410.0  871.4 ^ input external delay
       3.2  874.6 ^ scan_en (in)
      ...   (three input buffers, then 30 placement buffers in series, BUFx5 and BUFx3)
      27.3 4268.7 ^ u_aes_core.candidate_hash_key[100]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
           6059.1   slack (MET)

The hold path from ``scan_en`` is met by 29.4 ps (``u_pending_buffer.line[48][24]``, SE). The mode's worst hold is
-81.9 ps, from ``cfg_araddr[3]`` to ``u_regs.read_address_q[1]``, the family that r30's sign-off found at -86.3 ps
on the routed base. ``scan_en`` therefore settles 3.39 ns after it changes at the block's pin; the integration notes
ask for 3.5 ns before the capture edge. The buffering of ``scan_en`` is a chain of 30 placement buffers rather than
a tree, which the shift clock's 10 ns hides; it is listed as a weakness and not changed.

``flow/check_placed.tcl`` now runs ``check_setup`` in the shift mode as well, because the reason for leaving it out
(no clock edge passed through a clock gate whose SE was held at 1) went with the case analysis. On r31's
``3_place.odb``: ``placed: every endpoint is constrained in mode shift``, ``CHECK PASS``.

r32: the mended RTL to placement
--------------------------------

``make place NUM_CORES=6`` on ``4b1dc2c``. Synthesis gave 175,085 cells (160 more than r31), in 6 min 41 s.
