Flop mapping, synthesis and outline trials (r14, r15)
=====================================================

The size check counts 158,650 logic cells in the synthesized netlist (buffers, ties and macros left out), against
1.5 times the planned 100,000. In the netlist of r06, 18,213 of the cells were inverters and 14,441 of those were
driven by a flop's QN. ``dfflibmap`` maps every flop to DFFHQNx1, which has only QN, and puts the inverter on the
output, where ABC keeps it as a cell of its own. Mapping each flop with its data inverted at D instead (a techmap
with ``_TECHMAP_REPLACE_``, so that the flop keeps its register name, ahead of ``dfflibmap``) lets ABC fold the
inverter into the logic that drives the flop, and QN then gives the register's value.

Each synthesis below took 4 to 6 minutes on one or two threads, into its own work folder; the RTL is that of r13
unless marked.

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - buffers
     - logic cells (size check)
     - area (um2)
     - inverters
     - before placement
   * - r13, QN inverted at the output
     - 177,904
     - 19,650
     - 158,229
     - 38,300 (three figures kept)
     - 18,407
     - \-
   * - data inverted at D (``inv``)
     - 168,371
     - 16,694
     - 151,652
     - 37,853.1
     - 11,142
     - \-
   * - ``inv`` with ABC's ``amap``
     - 150,573
     - 16,871
     - 133,677
     - 36,459.0
     - 21,926
     - -874.5 ps at the floorplan's repair, stopped
   * - ``inv`` with ``map -a``
     - 167,461
     - 16,208
     - 151,228
     - 37,783.3
     - 11,033
     - \-
   * - ``inv``, ``dc2`` ahead of ``dch``, RTL of r14
     - 165,972
     - 15,347
     - 150,600
     - 37,564.1
     - 12,133
     - \-
   * - ``inv``, ``resyn2`` ahead of ``dch``, RTL of r14
     - 171,730
     - 15,930
     - 155,775
     - 37,873.2
     - 13,424
     - \-
   * - r14: ``inv``, RTL of r14
     - 167,530
     - 16,828
     - 150,677
     - 37,832.2
     - 10,781
     - \-

The area mapper halves the gap to the plan but left the floorplan's repair at -874.5 ps with no wires, against
-218 ps for the mapping in use, so it was stopped. The two extra ABC steps change the count by less than the
remaining 677 cells. The inverted mapping was taken: 7,900 fewer logic cells and 1% less area.

The RTL of r14 adds to r13 a register on the read queue's release (``d2d_arready`` had reached the NoC slave's
read credit across the die, -46.3 ps in r13b); the credit is returned a cycle late, which only delays an AR when
the eight-entry read queue is full. The bench gave the same figures (26 keystream cycles, 17.16 cycles a line).

Placement
---------

The ``inv`` netlist placed with r13's RTL (six threads, own work folder) gave -101.8 ps after repair, on AR port
paths (``noc_arvalid`` into ``u_noc_slave.read_cand_ok``, and ``u_counter_cache.s1_valid`` to ``noc_arready``)
that r13b had met. r14 placed with its RTL gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r13b
     - r14
   * - worst slack after the swap (ps)
     - -178.5, 1,263 endpoints
     - -167.0, 439 endpoints
   * - SLVT after the swap
     - 10.9%
     - 9.3%
   * - worst slack after repair (ps)
     - -47.0
     - -67.4
   * - total negative slack (ns)
     - -12.9
     - -2.0
   * - failing endpoints
     - 868
     - 129
   * - starting utilization
     - 52.25%
     - 51.33%

Only one path family of r14 lies below -45 ps: ``u_counter_cache.s1_valid`` to ``noc_arready`` (-67.4 ps), where
ABC had turned the three compares of the store ready back into an adder (three XOR2 and a MAJ, 170 ps) behind the
stage-1 valid, whose register has some thirty loads. r15 keeps the three compares as cut points and gives the
ready its own copy of the register.

The floorplan rule failed r14, because the smaller netlist starts at 51.33%::

    check: FAIL utilization: 51.33% (23440.1 um2 of cells in 45663.6 um2 free), not 52.5% within 1 point

so r15 derived the outline again for it.

The outline for the smaller netlist (r15)
-----------------------------------------

r15 took the inverted mapping, the RTL of r16 (the three compares kept, the ready's own stage-1 valid), and a core
narrowed by 6.48 um to 345.6 x 177.12 um (die 349.92 x 181.44 um), which keeps the macro rows and the band between
them. Synthesis gave 168,506 cells, 151,801 of them logic cells. The floorplan rule passed at 52.73% (23,471.9
um\ :sup:`2` of cells in 44,515.9 um\ :sup:`2` free), with the west and east pins where they were. Placement and
repair on eight threads took 90 minutes, and the result was far worse than r13b or r14:

.. list-table::
   :header-rows: 1

   * - figure
     - r15
   * - worst slack after the swap (ps)
     - -243.9, 1,586 endpoints
   * - SLVT after the swap
     - 10.4%
   * - worst slack after repair and legalisation (ps)
     - -158.4
   * - total negative slack at the end of repair (ns)
     - -80.4
   * - failing endpoints
     - 1,582

Every family below -45 ps starts at an input port: ``noc_arvalid`` into ``key_valid`` (-158.4 ps, 64 endpoints), into
the counter macros' addresses (-107 to -151 ps) and the key store, and ``ctl_clk_en`` into the control transfers
(-92 to -148 ps). On the worst path the port net alone is 16.2 fF (50 ps from the BUFx2 that the SDC drives it with),
and the logic behind the input buffer spans the die in 450 ps of SLVT cells and wire. The AR port reaches the
key cache, the counter macros and the key store in its own cycle, as the latency of 26 cycles needs, so these paths
depend on where placement puts that logic. The same mapping without the narrower core (r14) had met them.

The placed rule script also failed r15 on its chains::

    check: FAIL chains: 14385 of 25071 scan flops are on the chains
    check: FAIL chains: chain lengths run from 1 to 1567

with chains that "fork" after a few hundred to 1,564 flops, while the same check passes in CI on the mapping with
the inverter at QN. The cause was not analysed. With the inverted mapping, a flop's QN can drive another scan flop's D directly
(where the logic between them inverts), and either the stitching or the rule script may take that net for a link.

The mapping and the narrower outline were taken out again: the timing is worse, the chains fail, and the size check
still fails at 151,801 logic cells. r16 runs the RTL of r15 with the mapping and outline of r13. The mapping file
and synthesis script of these trials are not in the repository; the techmap was::

    module \$_DFF_P_ (input D, input C, output Q);
      wire data_n;
      \$_NOT_ invert (.A(D), .Y(data_n));
      DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(data_n), .CLK(C), .QN(Q));
    endmodule

run after ``techmap -map $::env(LATCH_MAP_FILE)`` with ``dfflegalize -cell {$_DFF_P_} x`` ahead of it.

A trial of global placement with ``-timing_driven_net_weight_max 5`` (``GLOBAL_PLACEMENT_ARGS``) on r14's floorplan
gave the same placement as the default, to the last digit of the swap's figures, and was stopped.
