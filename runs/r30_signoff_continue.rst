The base's continued route stopped by a pin without access point, and sign-off on r29's routed base (r30)
=========================================================================================================

Run r30 tries to take r29's detailed route of the base further (``make route-continue``), finds why the router
stopped, writes the step that lets a continued route and the ECO's route pass that point, and then runs the flow's
finish stage and a whole ``signoff run`` on r29's routed base, the first routed database of the current RTL (r26's
port path changes; the branch rtl-commit-write is not in it). A global-routing probe of r28's tree at a heavier
derating ran beside the sign-off run.

Class 1: the continued route
----------------------------

``make route-continue NUM_CORES=8 MEE_ROUTE_CONTINUE_END=6`` on r29's saved passes, the machine otherwise idle
(log kept outside the repository). The route's stamp matched, the router read ``drt_iter3.odb`` and ran pin access
again in 10 min 36 s, with the same counts as r29's pin access (194,016 instances, 516 unique, no pin without an
access point). Its first pass ran in the router's incremental mode::

    Completing 10% with 0 violations.      elapsed time = 00:01:57, memory = 24899.99 (MB)
    Completing 20% with 0 violations.      elapsed time = 00:04:54, memory = 46166.57 (MB)
    Completing 30% with 15330 violations.  elapsed time = 00:17:33, memory = 44373.75 (MB)
    Completing 40% with 15330 violations.  elapsed time = 00:20:40, memory = 46192.57 (MB)
    [ERROR DRT-1231] Pin u_aes_core.candidate_base\[158\]$_DFF_P_/SE does not have access point

From 20% on, the router held 44 to 46 GB resident and up to 36 GB more in swap, with under 2% of the CPU in user
time while the kernel moved pages (about 110 MB/s in and out); more than r29's first pass, which had 13 GB in swap.
After the error the process went on without printing and was stopped by hand some 10 minutes later. No pass was
saved: the continue script had emptied the snapshot folder before routing, and only its copy of the start
(``5_2_route_start.odb``, r29's fourth pass) was left. r29's ``5_route.odb`` and ``5_2_route.odb`` were not touched.

Run r12's ECO route stopped with the same error on the same kind of pin
(``u_aes_core.candidate_aes_key[269]/SE``).

Why the router stops
~~~~~~~~~~~~~~~~~~~~

Read in the router's source (OpenROAD's ``FlexDR_init.cpp`` and ``FlexDR.cpp``, the public text, not this machine's
build): a routed database makes the router's first three passes incremental (``RipUpMode::INCR``), and in that mode
each box of 7 GCells (3.99 um here) finds a net's pins not only from the guides but also from its existing wires: a
wire end or via of the net on a pin's shape inside the box adds the pin, and the pin then takes those of its access
points that lie inside the box. With none inside, the router stops with DRT-1231. The first route never met this,
because its first three passes find pins from the guides alone, and its later passes use boxes of other sizes.

The pin of the error matches. ``u_aes_core.candidate_base[158]$_DFF_P_`` is an SDFHx1 (MX, x 243.162 to 244.512 um,
y 79.11 um); its SE pin has an M2 shape from x 243.373 to 244.391 um and one access point, on M1 at x 244.377 um.
The boxes of the first pass start at GCell 0 with 570 dbu GCells, so an edge lies at GCell 427, x 243.39 um: the
box west of it holds 17 nm of the M2 shape and no access point. In the ASAP7 library the SE, SI and D pins of the
scan flops, and some pins of the clock gates, full adder and XOR cells, have M2 shapes.

The strip step
~~~~~~~~~~~~~~

``flow/route_strip.py`` (``openroad -python``) reads the start and lists each routed net with a pin whose M2 shape
crosses a box edge of the first three passes (offsets 0, -2 and -5 GCells) with a wire end or M2 via of the net on
the part that holds none of the pin's access points. The Python API gives only each pin's preferred access point,
so the list holds more nets than need it, never fewer. ``flow/route_continue.tcl`` (through ``flow/route_strip.tcl``)
takes the listed nets' wires off before the router starts, so that the incremental passes route those nets again
from their guides, which they do for nets without wires. On r29's fourth pass::

    route_strip: 75791 pins with M2 shapes on routed nets read, 9188 at risk on 1912 nets

7,860 of the 9,188 pins are SE pins (most of the scan-enable nets), 640 SI, 587 D and 67 clock pins (53 clock
nets); ``net74825``, the net of the error's pin, is among them. Every listed net has its global-routing guides in
the database (the script fails otherwise). The script also picks the start: the highest saved pass, or, when the
snapshot folder is empty, the copy of the start that an earlier continue left, so that a continue stopped before its
first pass can be run again. It fails on a results folder with neither (seen, on an empty folder). ``make eco`` runs
the same step on the ECO's global routes before ``flow/eco_route.tcl``. The continued route with the strip (last
section) passed the first incremental pass; an ECO route with the strip has not run. The route stage's stamp now also
covers ``flow/route_strip.py`` and ``flow/route_strip.tcl``; r29's route ran neither script, and the route and finish
stamps of ``build/`` were written again for the new list of inputs (``flow/stamp.sh write``) so that the routed base
is not rebuilt.

The cost of a continued route on this design: pin access (11 min) and three incremental passes, the first of which
reached 40% in 21 min with the machine swapping; the repair passes start only after those. A route run from global
routing in one session took 64 to 82 min a pass (r29).

Sign-off on r29's routed base
-----------------------------

``make finish NUM_CORES=8`` ran ORFS's finish stage on r29's ``5_route.odb`` (about 6 minutes: fill, OpenRCX
extraction, final report, GDS), then ``signoff run signoff/mee.toml -j 8 --out build/signoff/mee_r30``, whole, with
the GRT probe below on 4 more threads. The database holds r29's 36,351 router violations, so routing, DRC and LVS
were expected to fail; the run is the first sign-off reading of the current RTL's timing, clocks, slew, power and
drop on routed wires.

Passed: lock, size, design, bench, structure, coverage, placement, grid, equivalence, crossings, gate-level
simulation (1,310 s), macros, parasitics, corners, mutants, RTL match, exceptions, constrained, sdc, power, and the
drop itself (``ir``).

::

    check        result                                                         r10 (RTL of 17080c3, r08's route)
    slack        setup SS -237.9 ps (6,231 of 53,896 endpoints, 315.7 ns),      -642.8 ps (13,906, 1,797 ns)
                 TT -40.2 ps (8 endpoints), FF met;                             TT -410.6, FF -276.0
                 output setup SS -43.2 ps (scan_out[4], 1 endpoint);            outputs -274.5 ps (noc_rdata)
                 hold func FF -5.3 ps (3 endpoints), SS and TT met;             hold -84.6 SS, -99.0 FF on SI pins
                 hold shift -86.3 SS, -73.8 TT, -69.4 FF ps (61 to 68
                 endpoints, cfg_awaddr and cfg_araddr to u_regs)
    clocks       port registers up to 69.3 ps from the clock mean at SS         51.3 ps (5 and 16 of 2,203)
                 (8 of 1,088; 61.4 at TT, 56.4 at FF) against 45.45 ps;
                 clock slew 102.3 ps at TT on 12 of 24,983 clock pins            147.8 ps on 150 of 25,050
                 against 60 ps
    electrical   slew over the limit on 1,601 pins at SS (813 TT, 928 FF),      1,885 pins, worst 0.956 ns
                 worst 0.537 ns at _202454_/B1 against 0.32 ns
    ir           VDD 2.34% (14.7 mV at u_pend_data_7), VSS 1.77% (11.1 mV       VDD 16.5%, VSS 12.5%
                 at u_pend_data_1) at 181 mW, SS, 0.63 V: within 3%
    lvs          1,080 shorts traced in the GDS, VDD to VSS among them           868
    drc          15 of 18 items fail on the 137 windows that the deck ran        14 judged rules broken
                 (M4.S.2 620, M4.AUX.3 263, M4.S.1 240, M5.S.2 132, M6.S.2 58
                 and more); 165,814 markers in 18 rules that stock blocks
                 also break are not judged

The drop check reports no failure, so its pending row ``mee:ir`` no longer has anything to hold and the check fails
on the row itself (``nothing fails under the pending row mee:ir: remove the row``); the row is taken out. The
grid is r22's (``flow/pdn.tcl``); the power is the workload's at SS, with the macros' power only what their
Liberty and the specified figures give, so the drop is an estimate, as the check's note says.

The worst setup path is the one that r28's saved global routes showed (``lookup_line[18]`` to
``u_dispatch.s2_hazard``, on the detoured ``net74186``): -237.9 ps in sign-off against -225.2 ps read on the global
routes in r29. The flow's OpenRCX reading of r29 (+57.6 ps at SS) was wrong by some 300 ps; it is not used again.

The routing check (96 min of the run's 96.5 min wall time, from 04:26 to 06:03) found 36,133 markers of the
router's rules in 37 of its 40 items (end-of-line keep-out on M2 6,957, shorts on M2 4,846, cut spacing on V3
1,262, cut shorts on V2 334 and more), 9,067 shorts traced in the wires, none of 186,770 signal nets open and
nothing above M7 (r10 on r08's route: 12,751 markers, 3,040 traced shorts). The power check's figures: 180.7 mW at
SS over the workload of 12,369 ns, 130.6 mW of it in the 23 macros, 18.0 mW in the clock network, 7.57 mW leakage.
The deck's 1,527 judged markers are on 137 windows only (its own sampling).

The verdict::

    SIGNOFF FAIL mee (not signed off): 21 passed; failed: ir, record; open: routing, drc, lvs, slack, clocks,
      electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``ir`` failed on its stale pending row only (removed). ``record`` failed because ``runs/signoff.csv`` held r10's
figures of the old RTL: the bench's loaded keystream latency (75.36 against 88.51 cycles, changed by r26's port
path changes), cell area (25,861 against 27,037 um2), power (180.7 against 173.2 mW), setup slack (-237.9 against
-642.8 ps) and wire length (2.41 against 2.30 million um). ``signoff run signoff/mee.toml --only bench --record``
wrote the bench's three figures again (17.11 cycles a line, 26 and 75.36 keystream cycles); the layout figures
wait for the next whole run with ``--record``, and stand in ``signoff/pending`` (``mee:record``) until then.

The own clock report on the same database with the flow's extracted parasitics (``scripts/report_clocks.tcl`` with
``6_final.spef``, the ``check-clocks`` target's command for the base): register skew 119.2 ps at SS and 85.7 ps at
FF against 91 ps, insertion 410.1 ps mean and 488.8 ps latest at SS against 450 ps, ``ctl_clk`` 461.2 ps latest,
and macro clock pins from 11.0 ps behind (counter tag 2) to 68.8 ps ahead of the register mean at SS, 6 of 33 under
the 30 ps lead (counter-data macros 4 to 7, counter tags 2 and 3). It fails, as ``signoff/pending`` says.

Pictures: ``make picture PICTURE_RUN=r29`` drew ``doc/images/mee_base_6_final.png`` from r29's routed base (cells by
unit, no supply wires or routing), and ``make drop-map SIGNOFF_OUT=build/signoff/mee_r30 PICTURE_RUN=r30`` drew
``doc/images/mee_base_drop.png`` from this run's drop analysis: the VDD drop is highest at the north-east register
file ``u_pend_data_7`` and the VSS rise at ``u_pend_data_1`` in the south-east, the rest of the die under 6 mV.

Global routing of r28's tree at a heavier derating
--------------------------------------------------

``scripts/congestion_map.tcl`` now takes a probe derating (``MEE_CONGESTION_DERATING``, which it checks before
reading the database: an odd list and a fraction of 1.5 were refused, seen). A probe on r28's ``4_cts.odb`` at 30%
(M2), 25% (M3, M4) and 15% (M5 to M7), 30 passes on 4 threads, ran under a time-out of 90 minutes beside the
sign-off run and was stopped by it after the 20th extra pass, before it wrote its table. It gave no map; the
figure at that derating is still r22's (19,339 overflowing edges after its tree in 5 passes).

The continued route with the strip step
---------------------------------------

``make route-continue NUM_CORES=8 MEE_ROUTE_CONTINUE_END=6`` was started again at 06:22 on the same start, after the
sign-off run, with the strip step (``route_strip: wires taken off 1912 nets``). Its first pass, incremental as
before, went past the point where the first continue had stopped and ended without DRT-1231; the router saved it
(``drt_iter0.odb``). The log read during the run gave::

    Completing 40% with 23002 violations.
    Completing 70% with 35770 violations.  elapsed time = 00:37:42

The second pass, also incremental, reached 60% with 50,928 violations after 27 min 27 s, with about 35 GB in swap.
The session then ended and the machine was replaced, so the run, its log and every database of the route were lost.
The strip step therefore lets an incremental pass through the pins that stopped r30's first continue and r12's ECO
route; whether the continued route converges is not known. The counts of the incremental passes include the
stripped nets routed again.
