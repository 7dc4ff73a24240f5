Hold read one corner at a time, and the shortened outline's first detailed route (r36)
======================================================================================

The machine had been replaced again, so ``build/`` started empty. Run r36 took the RTL of ``4b1dc2c`` with the flow
of ``d53f1a1`` through the clock tree and global routes of both outlines once more: ``make grt NUM_CORES=8`` on the
base and, once its placement was written, ``make scan-netlist`` and ``make grt FLOW_VARIANT=short NUM_CORES=6`` side
by side. It then read the trees' hold one corner at a time, to find where the flow's worst hold on ``ctl_rst_n``
comes from, and routed the shortened outline in detail for the first time on this RTL.

Every figure up to the trees repeated r33's: the base's tree ended at -111.12 ps setup and -49.66 ps hold with
2,263 hold buffers and 184,258 cells, the shortened outline's at -53.65 ps and -170.57 ps with 122 hold buffers, and
the base's first global route again has no overflow and 2,793,302 um of wire. Stage times were longer than r35's,
because both flows and the readings below shared the machine:

.. list-table::
   :header-rows: 1

   * - stage
     - ``mee``
     - ``mee_short``
   * - synthesis
     - 5 min 54 s
     - (the base's scan netlist, 11 s)
   * - global placement
     - 34 min 30 s
     - 29 min 40 s
   * - clock tree and its repair
     - 39 min 39 s
     - 39 min 52 s
   * - global routing and its repair
     - stopped after 2 h 28 min, in the hold repair
     - 1 h 52 min 44 s (repair 65 min 55 s)

Global routes
-------------

The global routes and the setup repair on them repeated r35's figures on both outlines. The base: no overflow,
2,793,302 um, setup -85.619 ps after the repair (TNS -7,681.4 ps, 196 endpoints, worst ``u_dispatch.s2_hazard``).
Its hold repair started on 1,947 endpoints and was stopped at iteration 1,260 (-75.778 ps, TNS -2,381.7 ps, on
``u_tree_walker.buffer[2306]``, SI), so that the shortened outline's route could have the machine. The shortened
outline: no overflow, 2,714,510 um, setup -133.632 ps (TNS -7,233.9 ps, 63 endpoints, worst
``u_noc_slave.wf_data[0][10]``), and 815 hold buffers for 1,136 endpoints, ending at -22.352 ps on
``u_regs.u_ctl_reset.stage[0]`` (RSZ-0064), both corners loaded.

Hold by corner on the trees
---------------------------

The flow's repairs load both corners in one session. ``flow/trials/grt_readback/hold_corner.tcl`` reads a saved
database with the FF corner alone, the SS corner alone, or both, with placement parasitics and the stage's SDC
(``4_cts.sdc``), and reports the worst hold of each corner and the path into the first stage of the control port's
reset pipeline. On the trees of r36:

.. list-table::
   :header-rows: 1

   * - reading
     - ``mee``
     - ``mee_short``
   * - FF alone, worst hold
     - -12.2 ps (``u_aes_core.g_unit[0].u_round.round_key_1[20]``, D)
     - -50.6 ps (``u_regs.write_data_q[14]``, SI)
   * - SS alone, worst hold
     - 10.9 ps
     - -46.4 ps (the same pin)
   * - both corners, worst hold
     - -53.2 ps (``u_regs.u_ctl_reset.stage[0]``, D)
     - -178.6 ps
   * - ``ctl_rst_n`` to ``u_ctl_reset.stage[0]``, FF alone
     - 61.4 ps
     - \-
   * - ``ctl_rst_n`` to ``u_ctl_reset.stage[0]``, both corners, at FF
     - -53.2 ps
     - \-
   * - setup, SS alone
     - -111.3 ps
     - -59.9 ps

With both corners loaded, the FF scene takes ``ctl_clk``'s latency up to its clock gate from the SS corner, while
``clk`` keeps its own. The capture clock of the reset pipeline's first stage then reads::

    Corner: FF (both corners loaded)               FF alone
     85.3  116.2 ^ clkbuf_trunk_0_0/Y               60.6   76.8
     99.7  284.9 ^ clkbuf_trunk_3_6/Y               64.3  187.5
     25.3  402.8 ^ u_ctl_clock.u_gate.u_icg/GCLK    11.9  253.2
     ...
    -53.2 slack (VIOLATED)                          61.4 slack (MET)

so ``ctl_clk`` arrives some 150 ps late at FF and every ``clk`` to ``ctl_clk`` hold check there looks that much worse.
The base's worst hold of r35 on the global routes (-74.6 ps on ``ctl_rst_n``) and the shortened outline's -198.3 ps
of r33 on the ``u_regs`` scan inputs are figures of this reading; at FF alone the shortened outline's ``u_regs`` scan
inputs miss by -50.6 ps, as r34 read. The trap is the one that ``signoff help closing`` describes for a divided clock,
and sign-off, which loads one corner a run, does not see it.

The flow's hold repair stalls on these endpoints. On the shortened outline's tree it reached -198.3 ps on
``u_regs.write_data_q[14]`` (SI) within 1,070 iterations and stayed there; the buffer count in its table rose to 891
and fell back to 9 at iteration 1,140, and it reported 122 hold buffers inserted for 1,066 failing endpoints
(RSZ-0064). The base's repair reported 2,263 and ended on ``u_ctl_reset.stage[0]``. Two trials on a copy of the
shortened outline's tree, with ``flow/trials/grt_readback/hold_repair.tcl`` (``repair_timing -hold`` with the FF
corner alone and a hold margin of 10 ps, then legalisation), and the result read again at SS alone:

.. list-table::
   :header-rows: 1

   * - repair at FF alone
     - hold buffers
     - hold at FF
     - hold at SS
     - setup at SS
   * - none (the flow's tree)
     - 122 (the flow's)
     - -50.6 ps
     - -46.4 ps
     - -59.9 ps
   * - no setup margin
     - 625
     - 8.0 ps
     - 26.8 ps
     - -96.2 ps
   * - setup margin 120 ps at FF
     - 270
     - 8.0 ps
     - 26.8 ps
     - -75.5 ps

One corner's repair closes hold at both corners, but a session that cannot see SS puts hold buffers on paths that
bind at SS. The worst path after either trial starts at ``noc_arvalid``: a hold buffer behind its input buffer lies
on its path to the key store's ``ce_in``, whose setup binds. The flow was not changed, because neither reading keeps
both setup and hold; the ECO stage, which repairs hold one corner a session, fast before slow
(``MEE_ECO_STEPS``), meets the same trade on the routed database and has no setup session after its hold sessions.
Both are listed as weaknesses.

The shortened outline's detailed routing
----------------------------------------

``make route FLOW_VARIANT=short NUM_CORES=12`` from the global routes above, with the base's run stopped, so that the
router had the machine. Pin access took 10 min 46 s and track assignment 1 min 33 s. The first pass (iteration 0),
from the router's log:

.. list-table::
   :header-rows: 1

   * - share of the pass
     - violations
     - minutes
     - resident memory
   * - 20%
     - 0
     - 10.5
     - 35.7 GB
   * - 30%
     - 56,804
     - 15.7
     - 43.7 GB
   * - 60%
     - 111,795
     - 34.7
     - 46.8 GB
   * - 80%
     - 154,576
     - 52.6
     - 46.6 GB
   * - 90%
     - 154,576
     - 61.8
     - 46.7 GB
   * - end of the pass
     - 216,951
     - 75.8
     - 46.9 GB (peak 47.8 GB)

From 60% on the router held all of the machine's 47 GB and up to 29 GB of swap. The violations after the pass, by
kind, are mostly end-of-line keep-outs (M2 51,300, M3 and M4 18,209 each) and shorts (M2 26,374, M3 10,864, M4 8,202),
with 2,391,587 um of wire. The pass was saved (``route_snapshots/drt_iter0.odb``). The pass ended with 216,951
violations after 76 min, and the route was stopped at the session's end. The base's first pass in r35 ended at 221,949
violations in 55 min on the same thread count. The route, the ECO, the finish stage and sign-off have not run to their
end on either outline of the current RTL.

Not run: the hold reading on the global routes (the base's repair was stopped, and the route needed the memory),
a hold repair trial on the base, and ``make hotspots`` on the shortened outline, since the router writes no marker
report for its first pass and the route was stopped before its second.

The trial scripts are run as::

    MEE_DB=build/mee/results/asap7/mee/short/4_cts.odb MEE_SDC=build/mee/results/asap7/mee/short/4_cts.sdc \
      MEE_CORNERS=FF MEE_PARASITICS=placement openroad -exit flow/trials/grt_readback/hold_corner.tcl
    MEE_DB=... MEE_SDC=... MEE_CORNERS=FF MEE_HOLD_MARGIN=10 MEE_SETUP_MARGIN=120 MEE_OUT=hold_ff.odb \
      openroad -exit flow/trials/grt_readback/hold_repair.tcl
