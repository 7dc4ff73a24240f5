Where the routing violations come from, and two floorplan trials (r11)
=====================================================================

Run r11 looks for the cause of the routing violations that four detailed-routing passes left on both outlines
(12,949 on ``mee`` in r08, 62,778 on ``mee_short`` in r09), and judges two floorplan changes at placement with a
global-routing probe, while the whole sign-off runs of r10 held the rest of the machine. The RTL and netlist are
those of r06 (commit ``17080c3``); each trial variant runs its own synthesis, whose netlist (``1_2_yosys.v``) is the
base's, line for line. Nothing here changes the base or the shortened outline: the trials are variants of their
own (``FLOW_VARIANT=band`` and ``FLOW_VARIANT=stagger``, ``flow/band.mk`` and ``flow/stagger.mk``).

Where the markers lie
---------------------

``make hotspots`` (``scripts/route_hotspots.tcl``) bins the router's marker report against the final database in
squares of 12 um. The ten bins with most markers, on the base (r08) and the shortened outline (r09); "glue" nets join
only flattened combinational cells, whose names no longer carry their unit::

    mee (r08), 12,949 markers
      x 168-180 y  48- 60:   862 markers; M2 286 M4 238 M3 197; glue 1233 u_tree_walker 391
      x 180-192 y  48- 60:   812 markers; M2 318 M3 209 M4 166; glue 1306 u_tree_walker 258
      x 132-144 y  84- 96:   746 markers; M2 253 M3 180 M4 169; glue 1018 u_counter_cache 266 u_aes_core 162
      x 108-120 y  72- 84:   625 markers; M2 264 M4 178 M3 100; glue 914 u_counter_cache 214 u_tree_walker 74
      x 108-120 y  96-108:   474 markers; M2 173 M4 127 M3 116; glue 713 u_counter_cache 65
      x 132-144 y  48- 60:   424 markers; M3 149 M4 95 M2 66; glue 418 u_counter_cache 388
    mee_short (r09), 37,302 markers listed
      x 120-132 y  60- 72:  4196 markers; M2 1457 M4 1041 M3 847; glue 6203 u_counter_cache 1175 u_tree_walker 762
      x 120-132 y  84- 96:  3811 markers; M2 1257 M3 894 M4 863; glue 5761 u_tree_walker 1001 u_counter_cache 551
      x 120-132 y  72- 84:  3281 markers; M2 1156 M3 777 M4 715; glue 5046 u_counter_cache 710 u_tree_walker 508
      x 132-144 y  60- 72:  2709 markers; M2 723 M3 710 M4 554; glue 4081 u_counter_cache 671 u_tree_walker 435

The markers sit on M2 to M4, at the logic of the counter cache and the tree walker between the macro rows, at way 2
and its channel to way 3 and, on the base, south-east of way 3. In the ten bins with most markers, cells fill 26 to 73%
of the free area on ``mee`` and 45 to 65% on ``mee_short``, against a median of 54% and 56% and up to 85% and 87% in
the bins with no marker, so cell density alone does not explain them; the cause is wiring demand: the 256-bit data
ports of eight counter macros (523 pins each) meet the tree walker's five 512-bit buffers (2,560 registers,
``u_tree_walker.buffer``) and their muxes there.

The placer could not spread that logic. In the base's global placement (r06), timing-driven repair added 7.7% of
cell area and raised the target density from 0.62 to 0.66; the routability passes then used up the placer's filler
area after two of them (``Removing fillers ... After: 0``), and the placer's own overflow estimate stayed at 1,503.

A global-routing probe (``scripts/grt_probe.tcl``) routes a placed database with every signal layer derated by
0.30, against the flow's 0.15 to 0, and three congestion passes, so that the places where a layer runs short show as
overflow. On the base's placement of r06 (``3_place.odb``) it took 4 minutes on four threads::

    Layer   Resource   Demand    Usage   Overflow
    M2       1098168   729203   66.40%      3730
    M3       1523220   912195   59.89%       132
    M4       1141764   803962   70.41%      9770
    M5       1269367   580387   45.72%       196
    M6       1020721   698403   68.42%     12277
    M7       1036887   182504   17.60%       115
    Total    7090127  3906654   55.10%     26220     wire length 2,665,420 um

98% of the overflow is on the east-west layers (M2, M4, M6), while the north-south M5 and M7 are 46% and 18%
used. Over the macro rows, which cover x 17 to 214 um in both the south and the north row, only M6 runs east-west.

Trial 1: a partial placement blockage over the band (``band``)
--------------------------------------------------------------

``flow/band_density.tcl`` adds a partial placement blockage from way 2's west edge to the middle of way 3, between
the rows (x 98.87 to 161.72 um, y 57.12 to 132.48 um), after the power grid.

- At 35% of the band's sites, with the placement density raised to 0.70 so that the rest of the core can hold what
  leaves the band: the placer's overflow estimate fell from the base's 2,502 and 1,992 at its first two routability
  passes to 1,173 and 956, and to 824 at its last, but it then reported a divergence (``GPL-0324``, wire length up
  37.9%), and detailed placement failed on 847 cells, most of them unnamed logic with 31 of the tree walker's
  ``mt_data_q`` and 16 of its ``buffer`` registers (``DPL-0036``, after 20 minutes of global placement on six threads).
- At 50% with a density of 0.68: the placer's wire length rose from 1.6e6 to 4.1e7 um by its 2,780th iteration with
  its overflow still at 0.55, and the run was stopped as not converging.

The partial blockage makes the placer unstable at this utilization; neither setting gave a legal placement, so no
probe was routed. Rejected at these settings.

Trial 2: staggered macro rows (``stagger``)
-------------------------------------------

``flow/macros_stagger.tcl`` runs the plan's macro placement and then moves the macros so that the rows overlap as
little as the core allows: the south row holds half 0 of the four ways with their tags (as in the plan), the key
store (x 180.47 um, pins east) and the ten pending register files in one row (from x 229.28 um); the north row holds
half 1 of the four ways against the east strip (from x 186.68 um). Most vertical cuts through the core then cross
one macro row, not two. The floorplan's power grid check passed, and the design placed legally (15 minutes of
global placement on six threads; picture ``doc/images/mee_stagger_2_floorplan.png``, drawn by
``make picture FLOW_VARIANT=stagger PICTURE_STAGE=2_floorplan``). The probe, as above::

    Layer   Resource   Demand    Usage   Overflow
    M2       1098713   778749   70.88%     11439
    M4       1141770   866338   75.88%     22547
    M6       1020721   761432   74.60%     19840
    Total    7089712  4191794   59.13%     54559     wire length 2,845,612 um

Overflow doubled (54,559 against 26,220) and wire length grew 6.8%: with the two halves of each way some 170 um
apart east to west, the counter cache's buses run east-west themselves, and the demand on the east-west layers
grew by more than the capacity that the stagger freed. The placer's own estimate agreed (1,691 against 1,503).
Rejected.

What follows
------------

Neither floorplan change helps; the east-west capacity between the rows is short for the buses that the counter
cache and the tree walker exchange. What is left: more detailed-routing passes (the base's violations fell from 52,732
to 12,949 in its fourth pass, and the router was stopped there for time), a narrower
datapath between the counter cache and the tree walker (an RTL change, after the freeze, with this record as its
reason), or a larger core than the 52.5% starting utilization that the specification sets. None of them was
tried in r11.
