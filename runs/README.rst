Epsomite-MEE runs
=================

Each row is one run of the flow on the full-size ``mee``. Times are at the SS corner at 909 ps, with 5% derates and
27 ps of setup uncertainty, with ideal clocks up to r05 and the built tree from r06. A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard-cell area (um2)
     - cells
   * - r01
     - table S-box
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24,269
     - 211,372
   * - r02
     - composite S-box
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22,862
     - 193,039
   * - r03
     - as r02
     - detailed placement (repair_design only)
     - -1,099
     - -3,787,602
     - 9.6
     - \-
     - \-
     - 24,699 at the start of placement, 31,834 after placement
     - 196,208
   * - r04
     - as r02
     - placement timing repair
     - -653
     - -3,146,509
     - 0.0 (after hold repair)
     - \-
     - \-
     - +0.1% over r03
     - r03 plus 176 buffers

   * - r05
     - after the timing fixes
     - placement timing repair
     - -337 before repair, -144 after
     - -1,265,927 before repair, -718,794 after
     - 0.7 (after hold repair)
     - \-
     - \-
     - 23,912 at the start of placement
     - 178,206 at synthesis

   * - r06
     - as r05 (frozen at 17080c3)
     - clock tree and its repair; global routing not converged
     - -210.5 after the tree's repair (flow report, placement parasitics)
     - -1,171,387
     - -73 at FF, -91 at SS, one corner loaded
     - 2,768 track edges after 5 passes
     - \-
     - 23,912 at the start of placement
     - 202,550 after the tree
   * - r07
     - as r06, the base's scan-inserted netlist
     - clock tree and its repair on the shortened outline; global routing not converged
     - -314.0 after the tree's repair (flow report, placement parasitics)
     - -730,507
     - -143, both corners loaded
     - 7,220 track edges after 5 passes
     - \-
     - 24,874 at the start of placement
     - 198,989 after the tree
   * - r08
     - as r06
     - ``mee``: detailed routing (four passes), filler cells, final report and GDS; whole sign-off run
     - see ``r08_route.rst`` (sign-off timing)
     - see ``r08_route.rst``
     - see ``r08_route.rst``
     - 0 after 12 passes
     - 12,949 router violations after four passes
     - 43,973 with the macros (71% of the core) after routing
     - 202,550 after the tree
   * - r08
     - as r07
     - ``mee_short``: global routing; detailed routing not run (memory)
     - \-
     - \-
     - \-
     - 544 track edges after 30 passes
     - \-
     - \-
     - 198,989 after the tree
   * - r09
     - as r07
     - ``mee_short``: detailed routing (four passes), filler cells, final report and GDS; whole sign-off run
     - see ``r09_short_eco.rst`` (sign-off timing)
     - see ``r09_short_eco.rst``
     - see ``r09_short_eco.rst``
     - 544 track edges after 30 passes (r08's global routing)
     - 62,778 router violations after four passes
     - \-
     - 198,989 after the tree
   * - r09
     - as r08
     - ``mee`` timing ECO: repair at the fast corner and incremental global routing; detailed routing not run
     - -288.0 at FF before the ECO (extracted); -518.7 at FF after it on global-routing estimates
     - \-
     - -99.0 at FF before (extracted), +5.0 after repair, -63.7 on global-routing estimates
     - congestion reported, figure not printed
     - \-
     - +1.9% for 11,664 hold buffers
     - 202,550 plus 11,691
   * - r10
     - as r07
     - ``mee`` and ``mee_short``: whole sign-off runs to their verdicts (SIGNOFF OPEN on both), on the databases of r08
       and r09
     - -642.8 (``mee``), -721.9 (``mee_short``)
     - -1,797,000 (``mee``), -1,636,000 (``mee_short``)
     - -99.0 (``mee``, FF), -203.5 (``mee_short``, SS)
     - as r08 and r09
     - 12,751 and 51,094 router-rule markers in sign-off's routing check; 618 and 3,580 judged DRC markers
     - 27,037.1 (``mee``), 26,571.1 (``mee_short``) after routing, from sign-off
     - 202,550 and 198,989
   * - r11
     - as r07
     - floorplan trials on the base netlist, to placement and a global-routing probe (``band``, ``stagger``)
     - \-
     - \-
     - \-
     - probe at 0.30 derating: 26,220 edges on the base's placement, 54,559 with staggered rows; the band trial did
       not place legally
     - \-
     - \-
     - \-

   * - r12
     - as r07
     - ``mee`` timing ECO again from the start (``make eco``): repair and incremental global routing as in r09, then
       detailed routing, which stopped in its first pass (``DRT-1231``, a scan-enable pin with no access point)
     - -518.7 at FF after the ECO on global-routing estimates
     - \-
     - +5.0 after repair (extracted), -63.7 on global-routing estimates
     - congestion reported
     - \-
     - +1.9% for 11,664 hold buffers
     - 202,550 plus 11,691
   * - r13
     - after the second timing fixes (``3a05c8c``)
     - placement with the threshold swap and repair (``place-timing``), twice: r13a without and r13b with the
       parasitics estimated again after each swap round
     - -48.1 (r13a), -47.0 (r13b), with ``scan_en`` held low
     - -9,738 (r13a), -12,858 (r13b)
     - 10.1
     - \-
     - \-
     - 23,859 at the start of placement
     - 177,904 at synthesis
   * - r14
     - r13 with the read credit returned late, flops mapped with the data inverted at D
     - synthesis trials, then placement with the swap and repair in a work folder of its own
     - -67.4
     - -1,989
     - 17.4
     - \-
     - \-
     - 23,440 at the start of placement (51.33%, below the floorplan rule)
     - 167,530 at synthesis (150,677 logic cells)
   * - r15
     - r14 with the store ready's compares kept and its own stage-1 valid; core narrowed to 345.6 um
     - placement with the swap and repair; the placed rule script failed on the chains
     - -158.4
     - -80,403 at the end of repair
     - \-
     - \-
     - \-
     - 23,472 at the start of placement (52.73%)
     - 168,506 at synthesis (151,801 logic cells)
   * - r16
     - r15's RTL with r13's flop mapping and outline (``c9f3495``)
     - placement with the swap and repair (``place-timing``); floorplan and placed rules pass
     - -77.9, with ``scan_en`` held low
     - -50,934
     - 12.1
     - \-
     - \-
     - 23,855 at the start of placement (52.24%)
     - 177,782 at synthesis (157,998 logic cells)
   * - r17a
     - as r16
     - placement with an R-channel region (two levels of logic) and ``place-timing``
     - -136.5, with ``scan_en`` held low
     - -128,091 (repair's log)
     - positive (repair's log)
     - \-
     - \-
     - as r16
     - as r16
   * - r17b
     - as r16
     - as r17a, nets weighed at six points
     - -210.2
     - -57,917 (repair's log)
     - positive (repair's log)
     - \-
     - \-
     - as r16
     - as r16
   * - r17c
     - as r16
     - R-channel region with eight levels of logic
     - -178.3
     - -25,765 (repair's log)
     - positive (repair's log)
     - \-
     - \-
     - as r16
     - as r16
   * - r17d
     - as r16
     - as r17c, nets weighed at six points
     - -184.5
     - -28,610 (repair's log)
     - positive (repair's log)
     - \-
     - \-
     - as r16
     - as r16
   * - r18
     - root increment split in two halves
     - R and AR regions, six weightings, from synthesis
     - -48.5 (-29.6 after a second repair run alone)
     - -723 (repair's log)
     - positive (repair's log)
     - \-
     - \-
     - \-
     - \-
   * - r19
     - as r18, one-hot maintenance select
     - as r18
     - -52.6 (-50.0 after a second repair run alone)
     - -2,199 (repair's log)
     - positive (repair's log)
     - \-
     - \-
     - \-
     - \-
   * - r20
     - root increment in 16-bit parts, one-hot maintenance select
     - as r18, with the second repair in the flow (``flow/repair_again.tcl``); floorplan and placed rules pass
     - -29.5
     - -1,410
     - 10.9
     - \-
     - \-
     - 23,830 at the start of placement (52.19%)
     - 176,807 at synthesis (157,359 logic cells)
   * - r21
     - as r20
     - new floorplan (a pin channel for each 64x256 macro, rows cut beside the pins), clock gates cloned, chains
       stitched by the tree; clock tree and its repair; global routing stopped after 8 of 30 passes
     - -196.5 after the tree's repair (flow report, placement parasitics; no placement repair in the main branch)
     - -150,556
     - -7.6 after 6,412 hold buffers
     - 77,779 track edges after 5 passes at 30% (M2), 25% (M3, M4) and 15% (M5 to M7)
     - \-
     - 23,830 at the start of placement (52.19%), 24,618 after placement (53.91%)
     - 176,807 at synthesis
   * - r22
     - as r20
     - floorplan with the counter macros' read data toward the band and the key store at the east end, the grid of
       ``flow/pdn.tcl``; setup repair before the tree, a clock lead for each macro; clock tree and its repair;
       global routing stopped after 20 of 30 passes, not converged
     - -121.1 after the tree's repair (flow report, placement parasitics)
     - -98,231
     - -86.5 after 2,584 hold buffers, at the control reset's first stage
     - 6,870 track edges after 5 passes at placement (49,868 on r21's floorplan with the same grid), 19,339 after
       the tree; the flow's routing still listed over 10,000 GCells over capacity after 20 passes
     - \-
     - 23,830 at the start of placement (52.19%), 24,518 after placement (53.69%)
     - 176,807 at synthesis
   * - r23
     - as r20
     - probe on r22's tree: global routing at r08's derating, one pass of detailed routing, stopped in the second;
       hold read one corner at a time; rotated counter macros tested in a small design (no pin access)
     - -121.1 (r22's tree, SS alone)
     - \-
     - -11.4 at FF, 17.5 at SS, one corner at a time (r22's tree)
     - 0 after 11 passes at r08's derating
     - 204,126 after the first detailed-routing pass
     - as r22
     - as r22
   * - r24
     - as r20
     - own clock trunk (``flow/clock_trunk.tcl``), global routing at r08's derating with its repair
     - -135.2 after the tree's repair (placement parasitics); -154.8 after the repair on the global routes
     - -78,269 after the tree; -85,102 on the global routes
     - 9.8 at FF, 19.9 at SS, one corner at a time after 2,079 hold buffers
     - 0 after 11 passes
     - \-
     - 24,518 after placement (53.69%)
     - 177,968 after placement
   * - r25
     - as r20
     - r24's detailed routing, stopped in its second pass (swap); timing of r24's global routes by family
     - -209.2 at SS on placement parasitics, 1,767 endpoints
     - \-
     - \-
     - 0 (r24)
     - 203,728 after the first pass
     - as r24
     - as r24
   * - r26
     - port path changes
     - flow from synthesis to global routing with the new macro clock sources; the shortened outline from its
       placement; the scan reorder's fault found
     - 0.4 at placement (ideal clocks); -66.2 after the tree's setup repair, -134.1 after its hold repair; -109.8 after
       the repair on the global routes
     - -9,087 after the tree; -97,156 on the global routes
     - 9.7 at FF, 22.7 at SS, one corner at a time after 2,716 hold buffers
     - 0 after 11 passes
     - \-
     - 23,681 at the start of placement (51.86%)
     - 174,925 at synthesis
   * - r27
     - as r26
     - the tree stage again with the scan reorder's fix
     - as r26 (-134.1 after the tree)
     - as r26
     - as r26
     - \-
     - \-
     - as r26
     - as r26
   * - r28
     - as r26
     - the tree stage of both outlines with the macro clock sources measured again (``3b7166e``), and global routing
     - -134.1 after the tree (shortened outline -127.5); -70.5 after the repair on the global routes (shortened
       outline -245.5)
     - -9,469 (shortened outline -44,065)
     - -51.5 with both corners loaded, 1,618 hold buffers (r27: 2,716), 637 more on the global routes
     - 0 after 10 passes (shortened outline 0 after 14)
     - \-
     - as r26
     - as r26
   * - r29
     - as r26
     - ``mee``: detailed routing (four passes) from r28's global routes, filler cells; r28's global routes read again
     - -225.2 on r28's saved global routes at SS alone (-63.4 from placement; shortened outline -312.2); +57.6 read
       by OpenRCX on the route with its violations, not sign-off
     - -33,613 on the saved global routes (shortened outline -183,736)
     - -30.4 at SS by OpenRCX
     - as r28
     - 36,351 router violations after four passes (180,975, 85,006, 84,467), 54% in the middle band
     - as r26
     - as r26
   * - r30
     - as r26
     - ``mee``: r29's route continued (stopped by DRT-1231 in its first incremental pass), the strip step written;
       finish stage and whole sign-off on r29's routed base
     - -237.9 in sign-off at SS (-40.2 at TT, met at FF)
     - -315,700 (6,231 endpoints)
     - -5.3 at FF in ``func``; -86.3 at SS in ``shift``
     - as r28
     - r29's 36,351 router violations; sign-off's deck fails 15 of 18 items, 1,080 shorts traced in LVS
     - as r26
     - as r26
   * - r31
     - ``b250a95`` (as r26) on a new machine
     - ``mee`` to the clock tree again, for the timing of ``scan_en`` in the shift mode and trials of the ECO
     - -134.1 after the tree (as r28)
     - -9,469
     - -51.5 with both corners loaded, 1,618 hold buffers (as r28)
     - \-
     - \-
     - as r26
     - 174,925 at synthesis
   * - r32
     - ``4b1dc2c``: the four RTL mends
     - ``mee`` synthesis and placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23,699 at the start of placement (51.90%), 24,186 after it (52.96%)
     - 175,085 at synthesis
   * - r33
     - ``4b1dc2c``, flow of ``cbb944a``
     - both outlines to the clock tree (databases lost with the machine)
     - -111.1 after the tree (``mee``); -53.65 (``mee_short``)
     - -8,809 (``mee``)
     - -49.66 with both corners loaded, 2,263 hold buffers (``mee``); -170.57, repair stuck at -198.3 (``mee_short``)
     - \-
     - \-
     - as r32
     - 184,258 after the tree (``mee``)
   * - r34
     - as r33
     - both outlines to global routing, repair not finished (lost with the machine)
     - -85.6 after the setup repair on global routes (``mee``); -133.6 (``mee_short``)
     - -7,681 (``mee``); -7,234 (``mee_short``)
     - hold repair on global routes not finished
     - 0 (``mee``: 2,793,302 um, 42.72% of the resources)
     - \-
     - as r32
     - as r33
   * - r35
     - as r33
     - both outlines to global routing; ``mee`` two detailed-routing passes, stopped in the third
     - -85.6 after the repair on global routes (``mee``); -133.6 (``mee_short``)
     - -7,681 (``mee``); -7,234 (``mee_short``)
     - -74.6 (``mee``) and -22.4 (``mee_short``) with both corners loaded
     - 0 on both
     - 122,603 router violations after two passes (``mee``)
     - as r32
     - as r33
   * - r36
     - as r33, flow of ``d53f1a1``
     - both outlines to global routing again (``mee`` stopped in its hold repair); hold read one corner at a time;
       ``mee_short`` detailed routing, stopped
     - -85.6 after the repair on global routes (``mee``); -133.6 (``mee_short``); -111.3 (``mee``) and -59.9
       (``mee_short``) at SS alone after the tree
     - -7,681 (``mee``); -7,234 (``mee_short``)
     - after the tree, one corner at a time: -12.2 at FF and 10.9 at SS (``mee``), -50.6 at FF and -46.4 at SS
       (``mee_short``); -53.2 and -178.6 with both corners loaded
     - 0 on both
     - 216,951 router violations after the first pass (``mee_short``), stopped there
     - as r32
     - as r33
   * - r37
     - as r33, flow of ``824cee8``
     - ``mee`` to global routing with the tree stage's hold sessions, and its first detailed-routing pass;
       ``mee_short`` to its tree; trial ``pad`` (a free site beside every cell) to its first detailed-routing pass; the ECO's steps on global routes
       with placement estimates
     - -131.2 after the repair on global routes (``mee``), -293.5 (``pad``); -111.3 (``mee``) and -83.1 (``pad``)
       at SS alone after the tree
     - -76,199 at SS alone on ``mee``'s saved global routes
     - after the tree's hold sessions, one corner at a time: 10.0 at FF and 25.0 at SS (``mee``), 9.7 and 26.1
       (``mee_short``)
     - 0 on both
     - 213,576 (``mee``) and 213,459 (``pad``) router violations after the first pass, stopped in the second
     - as r32
     - as r33

Records
-------

- ``r01_r02_synthesis.rst``: the first full synthesis and the S-box change
- ``r03_placement.rst``: the first placement and its worst paths, and the timing repair that followed (r04)
- ``r05_placement.rst``: placement of the RTL after the timing fixes, on the outline derived again
- ``r06_clock_tree.rst``: the clock tree of the base outline, its repair, and the congestion that stops global routing
- ``r07_short.rst``: the shortened outline from the base's scan-inserted netlist
- ``r08_route.rst``: global and detailed routing of the base to GDS with its whole sign-off run, and global routing of
  the shortened outline
- ``r09_short_eco.rst``: detailed routing of the shortened outline to GDS with its whole sign-off run, and the base's
  timing ECO to global routing
- ``r10_signoff.rst``: whole sign-off runs of both routed levels to their verdicts, with the routing, power and drop
  figures that they gave for the first time
- ``r11_floorplan_trials.rst``: where the routing violations come from (``make hotspots``), a global-routing probe,
  and two floorplan trials judged at placement
- ``r12_eco_route.rst``: the base's timing ECO from the start, and its detailed routing stopped by a pin without
  access
- ``r13_placement.rst``: the threshold swap ahead of placement repair, trials of ``repair_timing`` alone, the
  second round of RTL timing fixes, and their placement again (r16)
- ``r14_synthesis_trials.rst``: flops mapped with the data inverted at D, ABC scripts, and the narrower outline
  that the smaller netlist needed (r15), all taken out again
- ``r17_port_bounds.rst``: fence regions beside the west pins for global placement, nets weighed at six points, a
  second repair after legalisation, and the third round of RTL fixes, which met the placed bound (r17a to r20)
- ``r21_channels_tree.rst``: a pin channel for each counter macro, the placement blockages that made global
  placement diverge, gate clones and trial trees, chains stitched by the tree, and global routing read from its
  congestion map
- ``r23_routing_probe.rst``: where the east-west demand comes from, rotated counter macros, a route probe of r22's
  tree at r08's derating, and hold read one corner at a time
- ``r24_trunk_grt.rst``: the own clock trunk and its trials, and the flow's global routing at r08's derating
- ``r25_route_ports.rst``: r24's detailed routing stopped by swap, r24's failing paths by family (most start at an
  input port), a new choice of the macro clock sources tried on r24's tree, and the CI's checks side by side
- ``r26_port_paths.rst``: the port path changes and the new macro clock sources through the flow to the clock tree,
  whose clock report passes at placement parasitics, global routing, the shortened outline, and the scan reorder's
  fault and its check
- ``r28_macro_sources.rst``: the macro clock sources measured again, with which both outlines' clock reports pass
  at placement parasitics; a detailed route continued from its saved database (``flow/trials/route_resume``); the
  detailed router's memory against its thread count
- ``r29_route.rst``: the base's detailed routing from r28's global routes (36,351 violations after four passes, where
  they lie), the routed database read by the flow's extractor, and r28's saved global routes read again (detours)
- ``r30_signoff_continue.rst``: r29's route continued and stopped by a pin without access point in the router's
  incremental pass (DRT-1231), why, and the strip step for continued and ECO routes; the finish stage and the first
  whole sign-off of the RTL of ``a863504`` on r29's routed base, and the continue with the strip step
- ``r31_r32_new_machine.rst``: the committed tree to the clock tree on a new machine, the timing of ``scan_en`` in
  the shift mode, and the mended RTL placed
- ``r33_r35_mended_layout.rst``: the mended RTL through the clock tree and global routes of both outlines (r33, r34,
  lost with the machine), the shortened outline's hold on ``u_regs`` scan inputs, and the layout of r35
- ``r36_hold_corners_short_route.rst``: the trees' hold read one corner at a time (the flow's worst hold on
  ``ctl_rst_n`` comes from loading both corners), trials of a one-corner hold repair, and the shortened outline's
  first detailed routing on the mended RTL
- ``r37_hold_sessions_pad.rst``: hold repaired in sessions after the tree (both corners without ``ctl_clk``'s paths,
  then each corner alone), the ECO's hold sessions slow before fast with a setup session after them, tried on global
  routes with placement estimates, and a free site beside every cell tried to the first detailed-routing pass
