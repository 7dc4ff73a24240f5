Routing of both outlines (r08)
==============================

Run r08 starts both outlines from their clock-tree databases of r06 and r07 (``4_cts.odb``, unchanged) and takes
them through global routing, detailed routing, filler cells, the final report and the GDS (``make finish``), at 8
threads for the base and 6 for the shortened outline. The RTL and netlist are those of r06 (commit ``17080c3``).

Global routing
--------------

Only the layer derating changed (``flow/route_pre.tcl``). With 15% on every layer, r06 left 940 overflowing track
edges after 30 passes, 743 of them on M6, in a column across the core at x 108 to 180 um where the macro rows leave
M6 the only horizontal layer, while M5 was 41% used and M7 13%. M6 and M7, which no cell pin reaches, are now not
derated, M5 is derated by 5%, M3 and M4 by 10% and M2 by 15%.

The base then routed with no overflow after 12 passes, in 27 minutes with 12.6 minutes of pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1349091        795077           58.93%             0 /  0 /  0
    M3             1942645        962450           49.54%             0 /  0 /  0
    M4             1435501        821910           57.26%             0 /  0 /  0
    M5             1725941        454554           26.34%             0 /  0 /  0
    M6             1555558        747066           48.03%             0 /  0 /  0
    M7             1576229        125749            7.98%             0 /  0 /  0
    Total          9584965       3906806           40.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2663021 um

The shortened outline kept overflow: 556 track edges after 10 passes, and 544 after 30 (53 minutes of passes), so
the passes after the tenth gained nothing. All of it is horizontal, 348 edges on M6 and 174 on M5, and the
congestion report places every overflowing gcell in one column at x 114 to 138 um, over the whole height of the
core, where the second pair of counter ways starts::

    M5             1630010        503542           30.89%             1 /  4 / 174
    M6             1477488        597813           40.46%             4 /  0 / 348
    Total          9019005       3732330           41.38%             8 /  4 / 544

The shortened outline was taken on to detailed routing with this overflow, since the first full pass is to reach
every check once; the overflow stands in ``signoff/pending``. Its cause is the horizontal demand across that column,
which the 8.64 um of ceded height takes from the band between the macro rows; a floorplan change there is open.

The shortened outline's global routing ran three times. The first, with 10 passes, gave the 556 edges above and was
stopped in detailed routing so that the 30 passes could be tried. The second was stopped at its fifteenth pass, when
the base's detailed routing filled the machine's memory (see below). The third gave the 544 edges above.

Detailed routing
----------------

The base's detailed routing (``DETAILED_ROUTE_END_ITERATION = 3``, which gives four passes, iterations 0 to 3) took
12 minutes of pin access and then 66, 79, 74 and 52 minutes for its four passes (4 h 32 min in all). It held 42 GB
resident on 8 threads and 23 GB more in swap, which was added when the machine's 47 GB ran out during the first
pass; how much the swapping slowed the passes was not measured. The router's violation count after each pass::

    iteration 0   153,873
    iteration 1    57,420
    iteration 2    52,732
    iteration 3    12,949

The 12,949 left after the last pass (``5_route_drc.rpt``) are 5,664 end-of-line keep-outs, 3,239 shorts, 1,732 metal
spacings, 1,318 end-of-line spacings, 611 cut spacings, 238 rechecks, 146 cut shorts and one corner spacing; by
layer, 24 on M1, 5,287 on M2, 3,397 on M3, 2,614 on M4, 599 on M5 and 259 on M6, and 747 on the cuts V2 to V5, so
most lie on the layers where the cells' pins are reached. More passes would lower the count further (the last pass
took it from 52,732 to 12,949), at about an hour each.

The shortened outline's detailed routing was held while the base's ran, since the two would not fit in memory at
once, and was then stopped unrun, so that the base's finishing and whole sign-off run could have the machine. The
shortened outline therefore ends r08 in global routing.

Own checks on the routed base
-----------------------------

The clock report (``scripts/report_clocks.tcl``) on ``6_final.odb`` with the final report's extracted
``6_final.spef`` fails its own targets::

    clocks: clk      slow registers  24947  insertion min  468.4 mean  543.0 max  619.8 ps  skew  151.4 ps
    clocks: clk      fast registers  24947  insertion min  285.3 mean  321.9 max  409.8 ps  skew  124.5 ps
    clocks: ctl_clk  slow registers    103  insertion min  434.1 mean  454.9 max  489.4 ps  skew   55.3 ps
    clocks: ctl_clk  fast registers    103  insertion min  377.1 mean  394.5 max  423.4 ps  skew   46.3 ps

The 33 macro clock pins are 35.6 ps ahead of the register mean at SS on average, from 43.0 ps behind to 105.3 ps
ahead, 6 of them behind; 28 lines of the report fail the 30 to 90 ps window or the skew and insertion bounds.
Routing added some 30 ps of skew and 70 ps of latest insertion at SS to the clock-tree figures of r06 (120.5 and 548
ps), which had placement parasitics.

The scan shift simulation (``tests/scan/run.sh``) on the final netlist ``6_final.v`` traced the 16 chains and passed
in 298 s. The Vt mix on ``6_final.odb`` is 1.63% SLVT of 202,550 cells (``scripts/check_vt_mix.tcl``).

Whole sign-off run of the base
------------------------------

``signoff run signoff/mee.toml -j 14 --record`` on ``6_final.odb`` and ``6_final.gds`` (``patience = 4``). Lock,
design, bench, coverage, mutants, gate-level simulation (24 items), equivalence, RTL match (1,715 s), structure,
crossings, placement, grid, antenna, power and parasitics passed. What failed, with sign-off's own figures:

- slack: setup -642.8 ps at SS (13,906 of 53,639 endpoints, 1,797 ns in all), -410.6 ps at TT, -276.0 ps at FF, the
  worst path from ``u_counter_cache.mt_set_q[3]`` to ``u_tree_walker.mt_data_q[86]``; outputs -274.5 ps at SS on
  ``noc_rdata``; hold -84.6 ps at SS, -86.1 ps at TT and -99.0 ps at FF, on the scan inputs (SI) of chain flops, in
  both modes.
- ir: VDD 16.5% (104 mV at ``u_pending_buffer.u_pend_data_1``), VSS 12.5% (78.7 mV at ``u_pend_data_7``), against
  3%, with the 36 feed points a net of ``power.sources``.
- drc: 14 judged rules broken on 137 of the die's 684 windows, among them M4.S.2 (242 markers), M4.S.1 (114),
  M4.AUX.3 (111), M5.S.2 (48), V4.S.1-2-3 (43) and M6.S.2 (30); 104,133 markers in 19 rules that stock blocks also
  break are not judged.
- lvs: 868 shorts, VDD to VSS among them; opens, ports and wells passed.
- electrical: slew over the limit on 1,885 pins at SS, 1,352 at TT and 1,400 at FF, worst 0.956 ns at SS on a
  scan-enable pin against 0.32 ns; one pin 0.7 fF over its capacitance limit.
- size: 158,650 cells against 150,000.
- clocks: port registers up to 51.3 ps from the clock mean at SS and 53.5 ps at FF against 45.45 ps (5 and 16 of
  2,203), and clock slew up to 147.8 ps at TT against 60 ps on 150 of 25,050 clock pins.
- exceptions, constrained and sdc passed; their audit took 5,985 s of the run.
- macros passed, after 6,188 s.

The run was still in its routing check, which traced the layout tile by tile (more than 11 tiles, each some minutes),
when the session ended, nearly two hours after it started. Routing, goals, levels, faults and record gave no result, no
verdict line was printed, and ``report.json`` and ``runs/signoff.csv`` were not written. The figures above are those
printed in the run's log as each check ended.

The power check passed, but its figures were to be printed in ``report.json``. Summed from its per-instance listing
(``power/instances.tsv``, 405,839 instances with fillers and taps), the workload's power at SS is 144.0 mW: 122.8 mW
internal, 15.1 mW switching and 6.05 mW leakage, with 101.3 mW in the 23 macros.
