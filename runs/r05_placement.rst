Placement after the RTL timing fixes (r05)
==========================================

The r03 report showed that the failing paths were deep logic: the tree walker used the counter cache's maintenance
results in the cycle they arrived, through 512-bit buffer muxes with up to 2,048 loads, and the NoC slave, register
block, counter cache and dispatch each had one or two decodes in the same cycle as a port or a wide select. The RTL was
changed at those paths: the walker registers the maintenance results and its read port, the NoC slave registers the
W-last and B-ready decodes, the register block registers its read decode, and the counter cache moves the minor
increment into cycle 1. The bench figures stayed at 26 keystream cycles and 17.16 cycles a line.

Synthesis of the changed RTL gave 178,206 cells (158,650 logic cells, 25,050 flops), and 23,912.2 um2 of cells at the
start of placement. On the r03 outline that is 50.83%, which the floorplan rule script failed::

    check: FAIL utilization: 50.83% (23912.2 um2 of cells in 47043.7 um2 free), not 52.5% within 1 point

The outline was derived again (core 352.08 x 177.12 um, 52.37%), and the design was placed and repaired on it, on six
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - r03, r04
     - r05
   * - WNS after detailed placement (ps)
     - -1,099
     - -337
   * - TNS after detailed placement (ps)
     - -3,787,602
     - -1,265,927
   * - WNS after repair_timing (ps)
     - -653
     - -144
   * - TNS after repair_timing (ps)
     - -3,146,509
     - -718,794
   * - failing endpoints after repair
     - 21,299
     - 16,758

Repair ended with the worst endpoint on a NoC output port::

        Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
            0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -336.737 |   -28334.4 | -1265926.9 |  21120
         final |      26 |    2042 |       72 |     27 |    77 |    +0.1% | -144.013 |   -16888.7 |  -718794.0 |  16758

Worst paths after detailed placement, before repair:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack (ps)
     - worst path
   * - ``u_tree_walker``
     - 2,324
     - -337
     - ``u_counter_cache.mt_set_q[0]`` to ``u_tree_walker.mt_data_q[57]``
   * - ``u_dispatch``
     - 339
     - -273
     - ``u_counter_cache.s1_valid`` to ``u_dispatch.replay_state[2]``
   * - ``u_noc_slave``
     - 2,571
     - -269
     - ``noc_wvalid`` to ``u_noc_slave.wf_data``
   * - ``u_aes_core``
     - 3,739
     - -191
     - round start select to ``stage_a_block``
   * - ``u_counter_cache``
     - 3,761
     - -177
     - ``noc_arvalid`` to the counter macro address
   * - ``u_pending_buffer``
     - 3,569
     - -124
     - ``commit_entry`` to ``wf_mac``

The target of -45 ps is not met. The next fixes are a registered copy of the walker's maintenance set into the
cache's macro read (the path still crosses the cache's tag compare into the walker's capture register), a
registered start select in each round unit, the NoC W-valid decode, and the AR-port path into the counter macro
addresses, which the plan requires in cycle 0 and which needs a shorter mux and macros nearer the west pins. Hold after
repair was 0.7 ps with ideal clocks. Routing was not attempted.
