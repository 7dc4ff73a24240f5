First placement (r03)
=====================

The r02 netlist was placed on the first floorplan: a core of 355.536 x 179.28 um from 52.5% starting utilization of
24,698.6 um2 of cells after scan replacement, with the 23 macros placed by query as the plan draws them. Global
placement took 19.5 minutes on four threads, and its routability mode ended above its target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.8590
    [INFO GPL-1014] Final placement area: 31834.22 (+23.00%)

Placed timing at SS with repair_design only:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack (ps)
     - worst path
   * - ``u_tree_walker``
     - 3,126
     - -1,099
     - ``u_counter_cache.mt_set_q[0]`` to ``u_tree_walker.buffer[1235]``
   * - ``u_counter_cache``
     - 5,459
     - -892
     - walker state to counter macro ``wd_in``
   * - ``u_noc_slave``
     - 3,400
     - -506
     - to ``r_left``
   * - ``u_regs``
     - 99
     - -465
     - ``read_address_q`` to ``core_read_data_q``
   * - ``u_dispatch``
     - 213
     - -342
     - ``u_counter_cache.s1_valid`` to ``s2_hazard``
   * - ``u_aes_core``
     - 1,625
     - -279
     - ``noc_arvalid`` to the key store address
   * - ``u_pending_buffer``
     - 3,615
     - -252
     - to ``live[1]``

Timing repair on that placement (r04, ``repair_timing -repair_tns 100``, 905 s on four threads) stopped far from the
target, because most failing paths are deep logic rather than weak drivers::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1098.968 |  -628338.0 | -3787602.5 |  21344
        final |      30 |    3981 |      176 |      7 |   142 |    +0.1% | -653.442 |  -452934.2 | -3146508.5 |  21299

The worst path has about 30 levels, of which a third are buffers on a select net with 554 loads: the walker uses the
maintenance port's results in the cycle they arrive, through the 512-bit buffer write muxes. The fixes that followed
are RTL changes: register the maintenance results in the walker, register and duplicate the selects, and shorten the
paths named above in the other units. Hold was 9.6 ps with ideal clocks. Routing was not attempted.
