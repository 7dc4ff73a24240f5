Placement bounds beside the west pins, more timing weights, and the third round of RTL fixes (r17 to r20)
=========================================================================================================

The trial netlist's bound is a worst slack of -45 ps at SS after placement repair, read with the functional SDC and
``scan_en`` held low (``flow/report_placed.tcl``). Run r16 left -77.9 ps. The paths below were read with the same
constraints by a report that gives the place of every cell on the worst path of each family of start and end points
(a script outside the repository), on the placements named.

What r16 showed
---------------

The worst families of r16 after repair::

    endpoints  worst ps  family
          128     -77.9  noc_rready -> noc_rdata[*]
          434     -64.9  u_counter_cache.u_ctr_tag_3 rd_out -> u_tree_walker.mt_data_q[*]
          128     -64.1  noc_rready -> u_noc_slave.ro_data[*][*]
           27     -62.5  d2d_awready -> d2d_awaddr[*]
            2     -60.8  lookup_line[*] -> u_dispatch.replay_state[*]
            6     -52.6  noc_arvalid -> u_aes_core.u_key_store addr_in[*]

The registers of the R channel (entry 0, which drives ``noc_rdata``, and its skid) were placed at x = 300 to 350 um,
beside the pending buffer at the east edge, while their pins are on the west edge at x = 0: each data bit has one net
to its pin and one from the buffer, so wire length does not choose a side. ``noc_rready`` then crossed the die to
select them, 190 ps of its path in two nets. ``repair_timing`` stopped on that endpoint after 1,400 iterations and
did not reach the others. The AR paths passed the dispatch's issue logic at x = 155 um, near the AES core whose queue
room it also reads, and came back west to the counter-cache macros.

The global placer's timing weights were read as well: its report of a worst slack of -1e-09 in every run comes from
four nets of unused ``cfg_`` address inputs, and the nets of the real paths are weighed (read with the resizer's
slack query on the global placement of r16: 16,229 nets in the worst 10%, from -160 ps).

Changes
-------

- ``flow/port_bounds.tcl`` (``PRE_GLOBAL_PLACE_TCL``) makes fence regions beside the west pins for global placement:
  one holds the R channel's 280 registers with the logic that feeds only them, up to eight levels back
  (``MEE_BOUND_CONE_DEPTH``); one below it holds the logic within eight levels of the AR inputs
  (``MEE_BOUND_PORT_DEPTH``), up to registers and macros. Each is sized for 50% density, keeps clear of the macros
  and grows along the edge when the room beside the pins is too shallow. ``flow/port_bounds_release.tcl``
  (``PRE_RESIZE_TCL``) removes both before the resizer, so that later stages and the written design hold no region.
- ``flow/repair_again.tcl`` (``POST_REPAIR_TIMING_POST_PLACE_TCL``) repairs setup a second time once the placement
  is legal, and legalises again: the legalisation after the first repair cost r18 9 ps (-39.5 ps in the repair's
  log, -48.5 ps legalised). Run alone on r18's database it took the worst slack to -29.6 ps, and on r19's from
  -52.6 ps to -50.0 ps, with hold slack positive (10.6 and 11.1 ps).
- Global placement weighs nets by slack at six overflow points (79, 64, 49, 35, 25 and 18%) rather than the default
  two (``GLOBAL_PLACEMENT_ARGS``).
- RTL: the tree walker's root increment, one 64-bit carry chain that filled the cycle (r17a, r18), is split over its
  two cycles: the first registers the carry into each 16-bit part and the second adds it. A Yosys SAT induction on a
  miter of the old and new logic (a one-off, not in the repository) proved them equal, and failed on a variant with
  a wrong carry. The counter cache selects the maintenance result's 512 data bits with a one-hot AND-OR straight from
  the four tag compares, without encoding them first; this relies on a LOOKUP hitting at most one way (the walker
  writes a tag only after its LOOKUP of that tag missed), which no check asserts, and a miss's data, now zero rather
  than way 0's, is not used. The bench passes with the same figures (26 keystream cycles, 17.16 cycles a line).

Runs
----

r17a to r17d placed the netlist and floorplan of r16 again (the RTL of ``c9f3495``, unchanged up to ``f25da13``),
each on six threads from the floorplan, with the swap and repair of ``place-timing``. r18 to r20 ran the whole flow
from synthesis. Worst slack and total are from ``repair_timing``'s log (flow SDC); the report's figure is with the
functional SDC and ``scan_en`` held low.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - bounds and weights
     - after the swap (ps, endpoints)
     - after repair, report (ps)
     - worst family after repair
   * - r16
     - ``c9f3495``
     - none, two weightings
     - -190.1, 2,395
     - -77.9
     - ``noc_rready`` to ``noc_rdata``
   * - r17a
     - as r16
     - R registers, two levels of logic
     - -286.6, 2,719
     - -136.5
     - walker root increment; ``noc_rready`` (-133.2, the mux gates outside the region)
   * - r17b
     - as r16
     - as r17a, six weightings
     - -280.0, 596
     - -210.2
     - ``noc_rready`` to ``noc_rdata``
   * - r17c
     - as r16
     - R registers, eight levels
     - -293.6, 672
     - -178.3
     - ``noc_arvalid`` to counter-cache macro pins, through logic at x = 80 and 180 um
   * - r17d
     - as r16
     - as r17c, six weightings
     - -252.9, 863
     - -184.5
     - ``noc_arvalid`` to counter-cache macros; AES queue room to ``noc_arready`` (-150.7)
   * - r18
     - root increment split in two halves
     - R and AR regions, six weightings
     - -256.2, 1,416
     - -48.5 (-39.5 in the flow's log, 56 endpoints, -0.7 ns)
     - walker root increment (its 32-bit half, placed in two clusters 125 um apart)
   * - r19
     - as r18, one-hot maintenance select
     - as r18
     - -236.3, 1,347
     - -52.6 (-48.9 in the flow's log, 203 endpoints)
     - the first round unit's start select into its S-box stage, whose logic was placed at x = 32 to 88 um, 150 um
       west of the AES core
   * - r20
     - 16-bit parts of the root increment, one-hot maintenance select
     - as r18, with the second repair
     - -177.4, 841
     - -29.5 (138 endpoints, -1.41 ns, hold 10.9 ps); -34.1 after the first repair alone
     - ``noc_arvalid`` to the key store's enable, address and write enable, and to ``key_valid``

r20's placement was read twice: once after the flow's first repair, and once with the second repair of
``flow/repair_again.tcl`` run in the same stage on a copy of the same placement (its results up to detailed placement
were copied, and the two runs gave the same swap and first repair to the last digit). The second repair took 30
minutes (1,807 s) on six threads. The placed figure of the trial netlist is r20's, by
``flow/report_placed.tcl``::

    worst slack max -29.5
    tns max -1409.8
    worst slack min 10.9
    unit                         failing   worst ps  worst path
    u_aes_core                         9      -29.5  noc_arvalid -> u_aes_core.u_key_store.u_macro/ce_in
    mee (top or port)                127      -20.4  noc_arvalid -> key_valid[58]$_SDFFE_PN0P_/D
    u_counter_cache                    2       -0.9  noc_arvalid -> u_counter_cache.u_ctr_data_6.u_macro/addr_in[1]

Synthesis gave 176,807 cells, 157,359 of them logic cells (25,074 flops). The floorplan rule passed at 52.19%
(23,830.0 um\ :sup:`2` of cells in 45,663.6 um\ :sup:`2` free), and the placed rule passed with 16 chains of 1,567
to 1,568 flops; ``check-placed`` passed in both modes. The two regions held 280 registers with 1,407 logic cells
(227.6 um\ :sup:`2`, x = 2.16 to 17.28 um, y = 102.60 to 132.57 um) and 565 logic cells of the AR inputs (58.2
um\ :sup:`2`, y = 92.34 to 102.60 um).

What is left
------------

- The spread between placements is still wide. r19, whose RTL differs from r20's in the root increment alone, left
  -52.6 ps after the first repair, on an S-box path of the first round unit placed 150 um west of the AES core; a
  second repair run alone on it reached only -50.0 ps. r20 meets the bound, but a change elsewhere in the RTL may
  move the worst path again; each change should be judged on more than one placement.
- The AR paths to the key store and the counter macros remain the worst of r20. They lose about 60 ps more once the
  macro clock branch leads the registers after the clock tree (runs r06 and r08), so the built tree will need the
  key store's branch, or the AR paths, looked at again.
- The one-hot maintenance select relies on a LOOKUP hitting at most one way. No bench check or model states
  that property; it holds by the walker's protocol, as read from the RTL.
- None of r17 to r20 is routed, and the shortened outline was not placed with the new regions.
