The base's timing ECO through its detailed routing, stopped by a pin without access (r12)
=======================================================================================

Run r12 runs the timing ECO stage on the routed base of r08 from the start, ``make eco NUM_CORES=6``, after the
sign-off runs of r10 had ended. The RTL is that of the freeze (commit ``17080c3``).

- The base's stages were all current by their stamps; ORFS's final report and GDS of the base ran again all the same
  (about 10 minutes; the database, netlist and GDS came out of the same size as before, the SPEF 2 bytes shorter) before the ECO started.
- ``flow/eco.tcl`` on six threads gave the figures of the one-thread trial of r09 exactly: at the fast corner alone,
  setup -288.0 ps and hold -99.0 ps before; 27 buffers for 138 slew misses and one capacitance miss; 4,386 hold
  endpoints within the 5 ps margin and 11,664 hold buffers (+1.9% area) for hold +5.0 ps; four buffers legalised with
  the wider search (33.1 um at most); 11,691 new cells and 18,876 nets routed again globally, with congestion left
  (``GRT-0115``); -518.7 ps setup and -63.7 ps hold at FF on the global-routing estimate. About 12 minutes.
- ``flow/eco_route.tcl`` stopped at once: ``detailed_route`` no longer takes ``-bottom_routing_layer`` and
  ``-top_routing_layer`` (``DRT-0509``). The flags were taken out (the layers are those that global routing stores in
  the database), and the script was run again by hand with the stage's own command on seven threads (``make -C
  $FLOW_HOME ... FLOW_VARIANT=eco NUM_CORES=7 run RUN_SCRIPT=flow/eco_route.tcl``, with ``flow/eco.mk``'s settings in
  the environment), from the ECO's ``5_eco_grt.odb``.
- Pin access took 19 minutes. The router's first pass then went over the whole die, as its progress lines and memory
  show, not only over the nets that the ECO had touched: at 20% of it, after 8 minutes, it held 46 GB and the machine was swapping, and it stopped with
  ``DRT-1231``: pin ``u_aes_core.candidate_aes_key[269]/SE`` has no access point, on a scan-enable net that the
  ECO did not change.

The ECO's detailed routing, final report, GDS and sign-off have not run. The next attempt has to destroy the wires
of the nets on such pins as well and route again, and needs the machine to itself: a first pass over the whole die
took 45 to 79 minutes in r08 and r09.
