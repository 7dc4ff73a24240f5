Placement with a threshold swap and the second round of RTL timing fixes (r13)
==============================================================================

The trial netlist's bound is a worst slack of -45 ps at SS after placement. Run r05 left -144 ps, and the placement
of r06 (the frozen RTL with scan flops) measured -148.4 ps once repaired. Its failing paths were read with the
functional SDC and ``scan_en`` held low, as sign-off's functional mode reads them (``flow/report_placed.tcl``, which
now reads both files). They fell into about 110 families of start and end registers below -45 ps, spread over every
unit, most short by 100 to 150 ps::

        73   -148.4  _anon_ -> noc_rdata[*]
       363   -140.2  u_aes_core.g_unit[*].u_round.start -> u_aes_core.g_unit[*].u_round.stage_a_block[*]
         6   -135.0  noc_arvalid -> u_aes_core.u_key_store.u_macro/addr_in[*]
        28   -134.3  lookup_line[*] -> u_counter_cache.way_minor_step[*]
         1   -127.1  u_counter_cache.s1_valid -> noc_arready
       576   -126.1  commit_entry[*] -> u_pending_buffer.wf_mac[*][*]

The paths were mostly LVT, with buffers driving 20 to 80 loads, and the flow's repair had stopped after 1,700
iterations with 0.1% more area. Without ``scan_en`` in the setup check, 5,412 endpoints failed rather than 21,120,
because the enable's 15,700 setup paths at the core clock had been repaired as well.

Trials on the placement of r06
------------------------------

``repair_timing`` alone, from the detailed placement, at three settings (four threads each, stopped after ten
minutes because the worst slack no longer moved):

.. list-table::
   :header-rows: 1

   * - settings
     - iterations
     - worst slack (ps)
   * - default
     - 740
     - -336.7 to -213.8
   * - ``-phases {WNS TNS ENDPOINT_FANIN STARTPOINT_FANOUT LAST_GASP}``, 10,000 passes
     - 866
     - -336.7 to -243.3
   * - ``-setup_margin 60``
     - 1,110
     - -336.7 to -177.9

A threshold swap on the repaired placement, which moves every logic cell on a path short of the margin from LVT to
its SLVT twin, cut the total negative slack from -282.6 ns to -2.8 ns in its first round and to -1.5 ns after
four, with 8.6% of the cells in SLVT. Those figures were read without estimating the parasitics again after the swap, and a swapped cell's nets
lose their parasitics there, so they were optimistic (see below). The paths left at the worst slack were
``noc_rdata`` (-113.4 ps, a multiplexer between the register and the port, and 250 ps of wire to the west pins),
``noc_wvalid`` into the ``noc_wready`` register (-73.1 ps, through the adder of the beat count), and ``noc_arvalid``
into the key store's address (-12.7 ps).

Changes
-------

- RTL: the R channel is driven from the registers of its first entry, with the second as a skid; the next
  ``noc_wready`` is formed for both outcomes of the beat and selected by the handshake; each round unit registers
  its start select in eight kept copies (one register had been shared by all three units, some 390 loads); the
  counter cache's store ready selects one of three compares on the clean count. The bench, coverage and mutants
  pass as before: 26 keystream cycles, 17.16 cycles a line, the same five surviving mutants.
- Constraints: ``scan_en`` is left out of setup at the core clock (the scan modes run at 100 MHz and the functional
  mode holds it low). The exception first stood in the functional SDC, where sign-off's exceptions check of
  ``signoff run --early`` failed it in local CI, because that mode holds ``scan_en`` low and the exception matched no
  path. It now stands in the flow's own ``constraints/mee_flow.sdc``, which reads the functional SDC, so the flow
  sees the same constraints as in these runs.
- Flow: ``flow/vt_swap.tcl`` runs ahead of ``repair_timing`` at placement (``PRE_REPAIR_TIMING_POST_PLACE_TCL``)
  and on the built tree (``flow/cts_post.tcl``), with a margin of 30 ps, at most four rounds and at most 25% of the
  cells in SLVT. Detailed placement searches 60 um, because the first run stopped with ``DPL-0036`` on one register
  of the control block left over a north macro (``u_regs.write_data_q[11]`` at 169.9, 175.2 um, inside
  ``u_ctr_data_7``, 47 um tall).

Results
-------

Synthesis gave 177,904 cells (25,070 flops), and the floorplan 52.25% starting utilization (23,859.2 um\ :sup:`2`).
Placement on eight threads took 31 minutes to the failed legalisation and 25 s to legalise again with the wider
window. The swap was run twice on the same placement: first as above (r13a), then estimating the parasitics again
after each round (r13b).

.. list-table::
   :header-rows: 1

   * - figure
     - r06 placement
     - r13a
     - r13b
   * - worst slack before the swap (ps)
     - \-
     - -305.3
     - -305.3
   * - after the swap, parasitics estimated again (ps)
     - \-
     - -185.4, 1,703 endpoints
     - -178.5, 1,263 endpoints
   * - SLVT after the swap
     - 1.1%
     - 10.1%
     - 10.9%
   * - after repair and legalisation (ps)
     - -148.4
     - -48.1
     - -47.0
   * - total negative slack (ns)
     - -282.6
     - -9.7
     - -12.9
   * - hold after repair (ps)
     - 12.7
     - 10.1
     - 10.1

The worst paths of r13b::

    unit                         failing   worst ps  worst path
    u_tree_walker                    482      -47.0  u_counter_cache.u_ctr_tag_3.u_macro/rd_out[15] -> u_tree_walker.mt_data_q[175]$_DFF_P_/D
    u_noc_slave                       87      -46.3  d2d_arready -> u_noc_slave.read_credit[3]$_SDFF_PN0_/D
    u_aes_core                         8      -26.1  noc_arvalid -> u_aes_core.u_key_store.u_macro/addr_in[3]
    mee (top or port)                226      -24.2  ctl_clk_en -> region_base[126]$_SDFFE_PN0P_/D
    u_counter_cache                   63      -23.6  noc_arvalid -> u_counter_cache.u_ctr_data_6.u_macro/addr_in[1]
    u_dispatch                         2      -10.6  u_counter_cache.s1_valid$_SDFF_PN0_/QN -> u_dispatch.replay_state[2]$_DFF_P_/D

Both worst paths end in long wires: the maintenance result crosses from the counter cache's tag compare to the tree
walker with 123 ps in its last net, and ``d2d_arready`` reaches the NoC slave's read credit across the die. The
second is taken off the port path in run r14. The bound of -45 ps is missed by 2 ps in r13b.

The RTL of r15 on the outline of r13 (r16)
------------------------------------------

r16 placed the RTL of ``c9f3495``: that of r13 with the read queue's release taken a cycle late, the store ready's
three compares kept as cut points, and its own stage-1 valid register (run r14). Synthesis gave 177,782 cells,
157,998 of them logic cells (25,071 flops), and the floorplan rule passed at 52.24%; the placed rule passed too,
with 16 chains of 1,566 to 1,567 flops. Synthesis, placement and repair took about an hour on six threads, beside
the local CI run.

.. list-table::
   :header-rows: 1

   * - figure
     - r13b
     - r16
   * - worst slack after the swap (ps)
     - -178.5, 1,263 endpoints
     - -190.1, 2,395 endpoints
   * - SLVT after the swap
     - 10.9%
     - 11.4%
   * - worst slack after repair and legalisation (ps)
     - -47.0
     - -77.9
   * - total negative slack (ns)
     - -12.9
     - -50.9
   * - hold after repair (ps)
     - 10.1
     - 12.1

::

    unit                         failing   worst ps  worst path
    mee (top or port)                649      -77.9  noc_rready -> noc_rdata[73]$_SDFF_PN0_/D
    u_tree_walker                    529      -64.9  u_counter_cache.u_ctr_tag_3.u_macro/rd_out[24] -> u_tree_walker.mt_data_q[492]$_DFF_P_/D
    u_noc_slave                      220      -64.1  noc_rready -> u_noc_slave.ro_data[0][250]$_SDFF_PN0_/D
    u_dispatch                         3      -60.8  lookup_line[12]$_DFF_P_/QN -> u_dispatch.replay_state[2]$_DFF_P_/D
    u_aes_core                         8      -52.6  noc_arvalid -> u_aes_core.u_key_store.u_macro/addr_in[3]
    u_counter_cache                   97      -51.6  lookup_line[2]$_DFF_P_/QN -> u_counter_cache.way_minor_step[26]$_SDFF_PP1_/D
    u_pending_buffer                 414      -24.9  commit_entry[1]$_DFF_P_/QN -> u_pending_buffer.wf_mac[5][15]$_SDFF_PN0_/D

The paths that r16 fixed (``d2d_arready`` to the read credit, the stage-1 valid to ``noc_arready``) are gone, but
others that r13b had met now fail: ``noc_rready`` reaches the enables of the 128-bit R register across the pin
column with 190 ps of wire, and the maintenance result reaches the walker with more wire than before. The netlists of
r13, r14, r15 and r16 differ in a few dozen registers, yet their worst slack after repair spreads from -47.0 to
-158.4 ps, and each time on paths that cross from the west pins or the counter cache to logic that placement put
far away. More RTL fixes one path at a time will not hold the bound while placement moves that much. What is left
to try is to hold the port logic at the west edge (a region for the NoC slave's channel registers and the AR
decode, or input and output buffers fixed at their pins), and to judge each change over more than one placement.

The bound of -45 ps is not met; the best placement is r13b at -47.0 ps, on the RTL of ``3a05c8c``.
