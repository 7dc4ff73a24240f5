Shortened outline to GDS, and the timing ECO of the base (r09)
==============================================================

Run r09 takes the shortened outline ``mee_short`` from its global routing of r08 (``5_1_grt.odb``, unchanged, 544
overflowing track edges) through detailed routing, filler cells, the final report and the GDS, and runs
``signoff run signoff/mee_short.toml`` whole on it. Beside it, the new timing ECO stage (``make eco``) is tried on the
routed base of r08 up to its global routing. The RTL and netlist are those of r06 (commit ``17080c3``).

Detailed routing of the shortened outline
-----------------------------------------

The shortened outline's detailed routing ran alone on 14 threads with the base's settings
(``DETAILED_ROUTE_END_ITERATION = 3``, four passes). Pin access took 7 minutes and the four passes 45, 69, 62 and 66
minutes (4 h 1 min in all), with 47 GB resident at the peak and up to 36 GB more in swap, to which a third swap file
was added during the first pass. The router's violation count after each pass, against the base's of r08::

    iteration    mee_short      mee
    0              189,980  153,873
    1               97,136   57,420
    2               99,112   52,732
    3               62,778   12,949

The 62,778 left are 27,489 end-of-line keep-outs, 17,987 metal shorts (7,774 on M2, 4,050 on M3, 4,126 on M4),
6,285 metal spacings, 6,250 end-of-line spacings, 3,469 cut spacings, 951 cut shorts, 346 rechecks and one corner
spacing. The report (``5_route_drc.rpt``) lists the first 10,000 markers of each type, 37,302 in all. Of those, 35,553 lie between x 96
and 144 um, and 34,072 of these between y 48 and 120 um: the band between the macro rows at counter-data way 2
(x 98.9 to 132.1 um) with its tag macro, and the channel to way 3, which is the column where global routing kept its
544 overflowing edges. The base's markers have their largest group in the same place (5,365 of 12,949 between x 96
and 144 um), so the crowding of that part of the band is the likely cause in both outlines, made worse by the ceded
height; the cell density there has not been measured. A placement density limit or a partial blockage there, or a wider gap between the two
pairs of ways, is the next floorplan change; it has not been tried.

Filler cells, the final report (6 minutes) and the GDS (``6_final.gds``) followed with ``make finish
FLOW_VARIANT=short``.


Whole sign-off run of the shortened outline
-------------------------------------------

``signoff run signoff/mee_short.toml -j 12 --record`` on ``6_final.odb`` and ``6_final.gds`` (``patience = 4``),
started when the GDS was written and stopped after 68 minutes, so that the session could land, before it printed a
verdict. What ended, with
sign-off's own figures:

- Passed: lock, design, bench, structure, coverage, frozen (against the base's ``3_scan.v``), equivalence,
  crossings, gate-level simulation, mutants, RTL match (2,025 s), antenna, placement, grid, corners and parasitics.
  Antenna, frozen, placement, grid, corners and parasitics failed only on their pending rows, which said "not run"
  and are now removed.
- slack: setup -721.9 ps at SS (14,325 of 53,639 endpoints, 1,636 ns in all), -391.0 ps at TT, -205.4 ps at FF, the
  worst path from ``u_tree_walker.request_source[1]`` to the write data of ``u_counter_cache.u_ctr_data_0``; outputs
  -242.8 ps at SS on ``noc_rdata``; hold -203.5 ps at SS, -161.9 ps at TT and -140.5 ps at FF, on scan inputs (SI),
  in both modes.
- electrical: slew over the limit on 1,125 pins at SS and 759 at FF, worst 1.427 ns at ``u_counter_cache.mt_tag_q[4]``
  against 0.32 ns; 5 pins over their capacitance limit, worst 66 fF against 46.08 fF.
- drc: 16 of 19 items fail on 130 of the die's 648 windows, among them M4.S.2 (1,311 markers), M4.AUX.3 (564), M5.S.2
  (446), M4.S.1 (394), M6.S.2 (184) and V3.S.2 (45); the first markers that the log names lie at x 115 to 138 um.
- lvs: 573 shorts, VDD to VSS among them.
- size: 158,650 cells against 150,000.

Macros, power, ir, clocks, exceptions, constrained, sdc, routing, goals, levels, faults and record gave no result.

Own checks on the routed shortened outline
------------------------------------------

The clock report on ``6_final.odb`` with ``6_final.spef`` fails its own targets (19 limits missed)::

    clocks: clk      slow registers  24947  insertion min  462.2 mean  548.5 max  714.3 ps  skew  252.1 ps
    clocks: clk      fast registers  24947  insertion min  285.2 mean  327.2 max  455.1 ps  skew  169.9 ps
    clocks: ctl_clk  slow registers    103  insertion min  403.4 mean  416.9 max  436.5 ps  skew   33.1 ps

The 33 macro clock pins are 51.2 ps ahead of the register mean at SS on average, from 39.3 ps behind to 106.0 ps
ahead, 4 of them behind. The scan shift simulation passed on ``6_final.v`` (16 chains, 347 s), the Vt mix is 1.19%
SLVT of 198,989 cells, and the pin comparison of the two final databases shows the 438 west, 426 east and 38 south
pins unchanged and the 106 north pins moved down by 8.64 um::

    compare: west      438 pins, 0 changes
    compare: east      426 pins, 0 changes
    compare: south      38 pins, 0 changes
    compare: north     106 pins, 0 changes
    compare: PINS PASS

Timing ECO of the base, to global routing
-----------------------------------------

The ECO (``flow/eco.tcl``) reads the base's ``6_final.odb`` with the final report's extracted ``6_final.spef``,
repairs slew, capacitance and hold, legalises the new cells, and routes their nets globally again. The first trial
loaded both corners, as the flow does, and its hold repair found 6,802 endpoints short, by up to 195.7 ps at
``u_regs.write_data_q[6]``, and inserted 17,356 buffers before legalisation failed on 11 of them. Sign-off, one corner
at a time, had found 3,263 endpoints short at FF, by up to 99.0 ps. With both corners in one session, ``ctl_clk``
takes the slow corner's latency up to its clock gate at the fast corner as well, which makes hold misses that do not
exist. The ECO therefore runs with the fast corner alone (``CORNERS=fast``), where it reads exactly sign-off's figures
before any change::

    eco: before
    worst slack max -288.0
    worst slack min -99.0

Repair then found 138 slew violations and one capacitance violation (27 buffers) and 4,386 endpoints within the
5 ps hold margin, and inserted 11,664 hold buffers (1.9% more area), after which hold at FF
read +5.0 ps on the routed parasitics. The worst endpoint of each of the 648 progress lines of the repair was a scan
input (SI). With every old cell held in place, 4 of the 11,691 new cells found no site
within the placer's default search of 500 sites and 100 rows; a wider search placed them, the farthest 33.1 um from
where repair had put it. 18,876 nets were then routed globally again, and the router reported congestion (GRT-0115)
without printing the overflow of its incremental pass.

On global-routing estimates, which stand in for the new nets' wires and replace the extracted ones, the fast corner
reads -518.7 ps of setup and -63.7 ps of hold. These figures are not comparable with the extracted ones above, so the
ECO has to be judged after its detailed routing and extraction.

The trial ran by hand on one thread with the committed script (``make eco`` runs the same command); it took about
15 minutes to the global routing. The ECO's detailed routing (``flow/eco_route.tcl``), final report and GDS have not
run, because the shortened outline's detailed routing held the machine's memory (about 47 GB resident and 30 GB in
swap).

Not run
-------

- The ECO's detailed routing, final report, GDS and sign-off.
- The shortened outline's sign-off checks named above that gave no result, and so its verdict and
  ``runs/signoff.csv``.
- A floorplan change for the crowded band at counter-data way 2.
