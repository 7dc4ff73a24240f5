The mended RTL laid out (r33, r34, r35)
=======================================

Runs r33 to r35 take the mended RTL (``4b1dc2c``) with the flow of ``cbb944a`` (the ECO as a stage between route and
finish) through the layout of both outlines. The machine was replaced twice while they ran, so r33's and r34's
databases are lost; their figures below are copied from the logs as they were read during the runs, and those logs
are lost too. Every stage up to the global routes repeated the same figures in each run, at the same thread counts.

r33: both outlines to the clock tree
------------------------------------

``make cts NUM_CORES=8`` on the base and, from the base's placement, ``make cts FLOW_VARIANT=short`` on the shortened
outline. Figures with both corners loaded and placement parasitics, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``mee``
     - ``mee_short``
   * - setup WNS after the tree's repair
     - -111.1 ps (TNS -8,809 ps)
     - -53.65 ps
   * - hold WNS after the tree's repair
     - -49.66 ps, 2,263 hold buffers
     - -170.57 ps; the repair stopped at -198.3 ps on ``u_regs.write_data_q[14]/SI`` (RSZ-0064)
   * - cells after the tree
     - 184,258
     - \-
   * - cells on SLVT, area share and count share
     - 6.8% and 10.7%
     - \-

The base's tree took 25 min, the shortened outline's 41 min 59 s.

r34: global routes of both outlines
-----------------------------------

The same stages again from an empty ``build/`` (the machine had been replaced), with the same figures at the tree as
r33, then ``make grt NUM_CORES=8`` on the base and ``make grt FLOW_VARIANT=short NUM_CORES=6`` side by side.

Base: the first global route has no overflow, 2,793,302 um of wire, 42.72% of the routing resources used (M2 59.58%,
M3 49.91%, M4 59.80%, M5 26.69%, M6 56.12%, M7 7.17%). The repair on global-route parasitics took the setup WNS from
-171.4 ps to -85.6 ps (TNS -7,681 ps, 196 failing endpoints of 2,602 at the start; 339 buffers inserted, 1,774 cells
resized, 23 clones; RSZ-0062), the worst path ending at ``u_dispatch.s2_hazard``. Hold repair then started on 1,947
endpoints and was at -74.6 ps on ``u_regs.u_ctl_reset.stage[0]/D`` when the run was lost with the machine.

Shortened outline: the first global route has 2,714,510 um of wire. The setup repair ended at -133.6 ps (TNS
-7,234 ps, 63 failing endpoints, worst at ``u_noc_slave.wf_data[0][10]``); hold repair on 1,136 endpoints was running
when the run was lost.

The shortened outline's hold on ``u_regs`` scan inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on r34's ``4_cts.odb`` of the shortened outline with the FF corner alone and placement parasitics (a script
outside the repository): the worst hold is -50.6 ps, from ``region_root[177]`` (``clk``, clock insertion 282.8 ps)
through three hold buffers to ``u_regs.write_data_q[14]/SI`` (``ctl_clk``, insertion 392.9 ps). The ``ctl_clk`` tree
reaches ``u_regs`` about 110 ps later than ``clk``, and the chains that the base's placement stitched cross from
``clk`` flops into ``ctl_clk`` flops there. Other ``u_regs`` scan inputs read -20.3, -14.7 and -2.6 ps; the worst hold
within ``clk`` alone is -3.0 ps. The -198.3 ps of the flow's log comes from both corners loaded in one session. This
is not mended: the ECO repairs hold with one corner loaded a session, and the chain order at the clock boundary is
listed as a weakness.

r35: both outlines to global routing, and the base's detailed routing
---------------------------------------------------------------------

The machine had been replaced again, so ``build/`` started empty. ``make grt NUM_CORES=8`` on the base and, once its
placement was written, ``make scan-netlist`` and ``make grt FLOW_VARIANT=short NUM_CORES=6`` side by side, then ``make
route NUM_CORES=12`` on the base. Every figure up to the setup repair on global routes repeated r33's and r34's.

Stage times (the flow's logs):

.. list-table::
   :header-rows: 1

   * - stage
     - ``mee``
     - ``mee_short``
   * - synthesis
     - 3 min 39 s
     - (the base's scan netlist)
   * - global placement
     - 20 min 43 s
     - 18 min 1 s
   * - clock tree and its repair
     - 26 min 23 s
     - 23 min 33 s
   * - global routing and its repair
     - 2 h 3 min 39 s (repair 1 h 33 min)
     - 1 h 19 min 47 s (repair 50 min)

Global routing, first route and the repair that follows it (``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``mee``
     - ``mee_short``
   * - overflow after the first route
     - 0 (after 11 extra passes)
     - 0
   * - wire
     - 2,793,302 um
     - 2,714,510 um
   * - resources used
     - 42.72% (M2 59.58%, M3 49.91%, M4 59.80%, M5 26.69%, M6 56.12%, M7 7.17%)
     - 44.11% (M2 59.01%, M3 56.15%, M4 57.69%, M5 30.56%, M6 54.67%, M7 8.50%)
   * - setup after the repair (both corners loaded)
     - -85.6 ps, TNS -7,681 ps, 196 endpoints (2,602 at the start); 339 buffers, 1,774 resized, 23 clones
     - -133.6 ps, TNS -7,234 ps, 63 endpoints (1,417 at the start), worst ``u_noc_slave.wf_data[0][10]``; 226 buffers,
       1,295 resized, 4 clones
   * - hold after the repair (both corners loaded)
     - -74.6 ps on ``u_regs.u_ctl_reset.stage[0]/D`` (TNS -679 ps), 37 hold buffers for 1,947 endpoints (RSZ-0064)
     - -22.4 ps on ``u_regs.u_ctl_reset.stage[0]/D`` (TNS -36 ps), 815 hold buffers for 1,136 endpoints (RSZ-0064)

The shortened outline's hold on the ``u_regs`` scan inputs, -170.6 ps after its tree, was repaired on the global
routes; both outlines' worst hold is now the first stage of the control port's reset pipeline, whose D is the
``ctl_rst_n`` input. It has not been read further; the ECO repairs hold one corner a session on the routed
parasitics.

Base, detailed routing (``make route NUM_CORES=12``, ``5_2_route.log``): the router held 44 GB of the machine's 47 GB
from the first pass, so the shortened outline's route was not started beside it.
Pin access and track assignment took 6 min. The passes, from the router's log:

.. list-table::
   :header-rows: 1

   * - pass (iteration)
     - violations
     - minutes
     - r29 (RTL of ``a863504``)
   * - 0
     - 221,949
     - 55
     - 180,975
   * - 1
     - 122,603
     - 82
     - 85,006

The router's resident memory reached 47.8 GB, with 31 to 35 GB of swap in use, and the load stayed near 6 of the 12
threads. Each pass was saved (``route_snapshots/drt_iter0.odb`` and ``drt_iter1.odb``). After pass 1 the
violations are mostly end-of-line keep-outs (M2 24,153, M4 17,163, M3 10,807) and shorts (M2 13,087, M4 7,846, M3
6,186). The run was stopped at the session's end in its third pass (iteration 2), so the route, the ECO, the finish
stage and sign-off have not run on the current RTL. Where the violations lie has not been read (``make hotspots``
reads the finished route's report).
