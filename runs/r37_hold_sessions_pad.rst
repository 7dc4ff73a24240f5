Hold repaired in sessions after the tree, the ECO's order, and cell padding tried (r37)
=======================================================================================

The machine had been replaced again, so ``build/`` started empty. Run r37 took the RTL of ``4b1dc2c`` through
placement twice side by side (``make place NUM_CORES=7``): the base, and a trial variant ``pad`` (``flow/pad.mk``)
with one site of padding on each side of every cell in global and detailed placement and a placement density of
0.68. It then changed how hold is repaired after the tree and on the global routes, and the order of the ECO's
steps, and tried both on the base and on ``pad``. Both were routed in detail for one pass, and the shortened outline
was taken to its tree with the new hold sessions.

Hold after the tree
-------------------

Run r36 found that the flow's hold repairs, which load both corners, read ``ctl_clk``'s paths wrongly at FF and
chase them, while a repair with FF alone buys hold with the slow corner's setup. The tree stage now repairs hold
after ORFS's tree in sessions of its own (``flow/hold_repair.tcl``, driven by the Makefile's ``cts`` target): both
corners loaded with ``ctl_clk``'s paths set false for hold, then SS alone, then FF alone with a setup margin of 250 ps
at FF. The setup repair on the global routes no longer repairs hold (``flow/route_pre.tcl``); the ECO repairs it on the
routed database. Two versions ran on the base's tree, which is the same in both (setup -111.3 ps at SS alone, TNS
-5,738 ps, 286 endpoints, before any hold buffer). Each was read at SS alone with placement parasitics afterwards:

.. list-table::
   :header-rows: 1

   * - hold repair after the tree
     - buffers
     - hold at SS alone
     - hold at FF alone
     - setup at SS alone
   * - flow before r37 (both corners in one session, runs r33 to r36)
     - 2,263
     - 10.9 ps
     - -12.2 ps
     - -111.3 ps
   * - SS alone, then FF alone (first version)
     - 465 and 2,223
     - 25.0 ps
     - 9.8 ps
     - -111.3 ps, TNS -8,157 ps (318 endpoints)
   * - both corners without ``ctl_clk``'s paths, SS alone, FF alone (committed)
     - 2,032, 169 and 480
     - 25.0 ps
     - 10.0 ps
     - -111.3 ps, TNS -6,375 ps (295 endpoints)

On the shortened outline's tree (``make scan-netlist`` and ``make cts FLOW_VARIANT=short``, 3 threads) the committed
sessions added 230, 109 and 98 buffers and closed hold at both corners read alone (26.1 ps at SS, 9.7 ps at FF),
with setup at SS at -59.9 ps (TNS -2,506 ps before the sessions, -2,704 ps after). Run r36 had read -50.6 ps at FF
on the same tree's ``u_regs`` scan inputs after the flow's old repair, whose 122 buffers stalled on the misread
``ctl_clk`` paths, and a repair at FF alone had cost -96.2 ps of setup at SS.

The committed order closes hold at both corners read alone and costs 637 ps of TNS at SS, against 2,419 ps for the
first version. Each session took 2 to 5 minutes. With the first version the base's global routes started their
setup repair at -324.2 ps (6,094 endpoints) and were stopped at iteration 1,480 (-146.1 ps); with the committed one
they started at -262.7 ps (4,700 endpoints) and ended at -131.2 ps after 2,100 iterations (253 buffers, 1,186 cells
resized, 23 clones; RSZ-0062), in a stage of 1 h 12 min on 4 threads. Run r34 started at -171.4 ps (2,602 endpoints)
and ended at -85.6 ps, with the flow's old repair, which put fewer buffers on paths that bind at SS. The saved
global routes read again at SS alone (``flow/trials/grt_readback/setup_ss.tcl``) give -102.3 ps (TNS -3.5 ns) with
placement estimates and -232.3 ps (TNS -76.2 ns, 2,752 endpoints) with the routes' parasitics, worst at
``u_d2d_master.wd_w_data[118]`` and the counter-data macros' ``wd_in[10]``; r28's saved routes read the same way gave
-225.2 ps (r29). The FF session's 480 buffers drive mostly other hold
buffers (386 of their loads), logic gates and 11 flops (``u_noc_slave.aw_seen``, ``ar_seen`` from the ports, and
``u_regs`` scan inputs); none drives a macro pin. Why the global routes start some 90 ps and 2,100 endpoints worse
than r34's has not been found.

The ECO's order
---------------

The ECO's hold sessions went fast before slow, with no setup session after them (r36). They now go slow before
fast, the fast sessions keep 250 ps of setup slack at FF on the paths they buffer, and a last setup session at SS
follows (``flow/eco.mk``). No routed database of this RTL exists, so the steps were tried on ``pad``'s global routes
with placement estimates in place of extracted parasitics (``flow/trials/eco_estimate/run.sh``, 4 threads, 22 min)::

    eco: 1_design before: setup -212.9 ps (TNS -4645 ps, 94 endpoints), hold 8.4 ps (0 endpoints)
    eco: 2_setup after: setup -48.0 ps (TNS -850 ps, 51 endpoints), hold 8.4 ps (0 endpoints)
    eco: 3_hold before: setup 5875.4 ps (TNS 0 ps, 0 endpoints), hold -118.1 ps (66 endpoints)
    eco: 5_hold before: setup 7494.5 ps (TNS 0 ps, 0 endpoints), hold -33.0 ps (47 endpoints)
    eco: 5_hold: 140 new cells, 0 removed, 140 reconnected, 280 nets changed, 2304 changed since the route
    eco: 7_setup before: setup -48.0 ps (TNS -850 ps, 51 endpoints), hold 18.3 ps (0 endpoints)
    eco: 7_setup after: setup -43.7 ps (TNS -774 ps, 41 endpoints), hold 18.3 ps (0 endpoints)

The last database read at the other corners and modes (three more sessions of ``flow/eco.tcl``, whose first line is
the reading): hold 5.1 ps at FF in ``func`` and in ``shift``, 18.3 ps at SS in ``shift``; setup 84.2 ps at FF. Hold
met at every corner and mode and the hold sessions left the slow setup where the setup session had put it. The setup
left (-43.7 ps at SS) is the setup repair's limit on these paths, not a cost of hold.

The same on the base's global routes with the committed hold order (22 min)::

    eco: 1_design before: setup -102.3 ps (TNS -3150 ps, 102 endpoints), hold 25.3 ps (0 endpoints)
    eco: 2_setup after: setup -76.8 ps (TNS -539 ps, 26 endpoints), hold 25.3 ps (0 endpoints)
    eco: 3_hold before: setup 5835.9 ps (TNS 0 ps, 0 endpoints), hold -83.2 ps (63 endpoints)
    eco: 5_hold before: setup 7530.5 ps (TNS 0 ps, 0 endpoints), hold -18.8 ps (48 endpoints)
    eco: 7_setup before: setup -76.8 ps (TNS -539 ps, 26 endpoints), hold 28.5 ps (0 endpoints)
    eco: 7_setup after: setup -64.8 ps (TNS -477 ps, 23 endpoints), hold 28.5 ps (0 endpoints)

Read afterwards: hold 6.5 ps at FF in ``func``, 5.0 ps at FF in ``shift``, 28.5 ps at SS in ``shift``; setup 90.3 ps
at FF. Both trials are placement estimates on databases without detailed routes; the apply session and the ECO route
did not run.

Cell padding (trial variant ``pad``)
------------------------------------

The first detailed-routing pass of r35 and r36 left most of its violations as end-of-line keep-outs and shorts on
M2, where the cells' pins are reached, so ``pad`` leaves a free site beside every cell. It ran the first version of
the hold sessions above.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ``pad``
   * - wire length after global placement (HPWL)
     - 1,895,668 um
     - 1,912,490 um
   * - global placement's routability inflation, final weighted congestion
     - +58.59%, 1.3062
     - +27.79%, 1.2798
   * - setup at SS alone after the tree, before hold buffers
     - -111.3 ps
     - -83.1 ps
   * - hold buffers (SS alone, FF alone), setup at SS alone after them
     - 465 and 2,223, -111.3 ps
     - 569 and 1,892, -93.2 ps
   * - global routes
     - no overflow, 2,798,568 um, 42.81% (committed hold order)
     - no overflow, 2,876,759 um, 43.85% (M2 61.06%, M3 52.24%, M4 60.45%, M6 57.10%)
   * - setup repair on the global routes (both corners loaded)
     - from -262.7 ps to -131.2 ps (committed hold order), RSZ-0062
     - from -367.6 ps to -293.5 ps (7,038 endpoints at the start), RSZ-0062
   * - first detailed-routing pass
     - 213,576 in 57 min, 10 threads, 46.7 GB peak (committed hold order; 221,949 in r35)
     - 213,459 in 53 min, 11 threads, 46.3 GB peak

``pad``'s first pass by layer (the router's report, iteration 0)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0  11556      0   5150      0   3363      0    421      0    195      0     25
    Metal Spacing      203      0   6271      0  10796      0   4285      0    444      0    335      0     36
    Short                0      3  26319   1654   9968    275   9012    270   1414    118   2897     25     89
    eolKeepOut           0      0  49227      0  16623      0  18172      0   2311      0    997      0     75

The base's first pass in this run, without padding, left M2 with 50,790 keep-outs and 26,682 shorts, and 213,576
violations in all. The padding changed the total by 0.05% and the M2 figures by under 4%, so the M2 violations do
not come from abutting cells. They follow the wires that cross the
middle band, as r29 found. Both routes were stopped in their second pass (snapshots of the first kept in ``build/``
only), and ``pad`` is not taken into the flow.

``pad``'s global routes read at SS alone (``flow/trials/grt_readback/setup_ss.tcl``): -212.9 ps with placement
estimates and -409.6 ps (TNS -144.7 ns, 4,029 endpoints) with the global routes' parasitics. The worst paths end at
``u_dispatch.replay_queue``: a BUFx2 placement buffer drives 19 loads, and the OA211x2 after it takes 536.6 ps on a
degraded slope, with the launch clock 110 ps later than the capture clock.

Not run or not found
--------------------

- No detailed route of the base or of the shortened outline on this RTL beyond a first pass, so no ECO on a routed
  database, no finish stage and no sign-off.
- The shortened outline's global routes with the new hold sessions.
- The cause of the global routes' worse starting setup against r34 (above).
