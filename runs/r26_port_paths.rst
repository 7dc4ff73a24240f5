Port path changes and the macro clock sources in the flow (r26)
===============================================================

Run r26 is the flow's own run (``make grt NUM_CORES=8``, from synthesis) of the RTL with the port path changes that
r25's timing read called for (the specification's timing repair section), with the new choice of macro clock sources
in ``flow/cts_post.tcl``. Floorplan, placement settings, clock trunk and routing settings are those of r24. The
shortened outline was started from r26's base placement as well (``make scan-netlist``, then ``make grt
FLOW_VARIANT=short NUM_CORES=4``).

RTL changes
-----------

Each failing family of r25 now reaches a register or an enable within a few gates of its port:

- ``ctl_clk_en`` drives one register beside its pin, which gives the control phase to the control registers.
- The d2d AR and AW registers load only once the last address has gone, so ``d2d_arready`` and ``d2d_awready`` clear
  only their valid flops.
- The NoC W, AW, R and B registers load while their own ready is high or while they are empty, so the valid and
  ready inputs set or clear only valid bits.
- An AR is accepted whenever a hold register is free, and every macro address is selected by registers; a read
  still issues in its handshake cycle when nothing waits ahead of it, and ``noc_arvalid`` only enables the macros.
  ``noc_arready`` comes from NoC slave registers alone.
- Two register-to-register paths of the counter cache (the maintenance set's valid and dirty bits, the hazard
  match line) take their selects from registers.

The bench passes with 26 keystream cycles (the ``LATENCY`` register reads 26), 17.11 cycles a line and a loaded
latency of 75.4 cycles; coverage 98.5% of lines and 97.3% of branches; mutants 27 of 30 and 19 of 20, after a new
``test=page`` case catches mutant 8, which the changed text drew. Synthesis gives 174,925 cells (176,807 on r20's
RTL), and the floorplan starts at 51.86% (52.19%). The checks of ``make ci``'s flow part pass on r26's placement:
check-placed in both modes, the floorplan rule script at floorplan and after placement, and the early sign-off of
both levels.

Placement and clock tree
------------------------

Setup at SS, as the flow reports it (``flow/vt_swap.tcl``, then ``repair_timing``; placement parasitics)::

    step                                   r24 (RTL of r20)     r26
    placement, ideal clocks                    -369.3            -214.2
    after the threshold swap                   -209.5            -115.6
    after both repairs                          -56.8               0.4
    built tree, before repair                  -283.8            -389.8
    after the swap on the tree                 -157.9            -246.3
    after setup repair on the tree            -135.2             -66.2 (TNS -6.0 ns, 249 endpoints)
    after hold repair and legalisation        -135.9            -134.1 (TNS -9.1 ns)

The trunk built 44 trunk buffers and 186 taps, with 215 gate clones and 347 free register groups. The new choice of
macro clock sources put 22 of 23 macros inside the guarded window after four choices (20, 21, 22, 22). The clock
report (``scripts/report_clocks.tcl``, placement parasitics) on ``4_1_tree.odb`` passes for the first time::

    run   register skew SS / FF (ps)   insertion latest SS (ps)   macro clock pins ahead at SS (ps)
    r24   66.7 / 40.4                  441.8                      14.7 to 61.7, 22 of 33 under 30
    r26   48.3 / 28.6                  428.9                      34.2 to 60.4, none outside 30 to 90

The hold repair, read with both corners loaded as the flow does, inserted 2,716 buffers, stopped with RSZ-0064 at
the control reset's first stage (-80.6 ps), and took setup from -66.2 ps back to -134.1 ps. Read one corner at a
time on ``4_cts.odb`` with placement parasitics, hold is 9.7 ps at FF and 22.7 ps at SS, and setup at SS -88.6 ps
(clock wires at M5's resistance) or -96.2 ps (the platform's default clock wire); the worst paths end at the address
pins of counter-data macros 4 and 6, counter-tag macros 2 and 3 and the key store, and at clock gate enables. The
key store's worst path now runs from ``noc_aruser[3]`` through two AO221 gates, so most of its delay is the
190 ps of buffered wire from the west pins to the macro::

    455.0  931.9 v input external delay
     18.1  954.0 v input1230/Y (BUFx2_ASAP7_75t_SL)
     23.3  977.3 v hold75896/Y (BUFx2_ASAP7_75t_L)
     47.8 1025.1 v _185433_/Y (AO221x2_ASAP7_75t_SL)
     59.6 1084.7 v _185444_/Y (AO221x2_ASAP7_75t_SL)
     51.8 1136.5 v place58452/Y (BUFx24_ASAP7_75t_SL)
     96.5 1233.0 v rebuffer75319/Y (BUFx10_ASAP7_75t_SL)
     40.5 1273.5 v u_aes_core.u_key_store.u_macro/addr_in[3] (fakeram7_64x256)
                  -62.9   slack (VIOLATED)

What is left is wire from the ports to macros far from them, and the hold buffers that the flow's mixed-corner
hold repair puts on setup paths. Neither is fixed here. The worst clock gate enables are those of the pending
buffer's write MAC registers (``wf_mac``, 22 registers a gate).

Global routing
--------------

The flow's global routing ended without overflow after 11 passes (16 min 23 s), with 2,749,446 um of wire
(r24: 2,790,054 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1352390        788542           58.31%             0 /  0 /  0
    M4             1435784        844800           58.84%             0 /  0 /  0
    M6             1650155        939725           56.95%             0 /  0 /  0
    Total          9670975       4085875           42.25%             0 /  0 /  0

The repair on the global routes fixed 102 slew violations with 187 buffers, and took setup on those routes'
parasitics from -172.1 ps (TNS -187.5 ns, 4,435 endpoints; r24 -212.4 ps and -376.9 ns) to -109.8 ps (TNS -97.2 ns,
3,398 endpoints; r24 -154.8 ps and -85.1 ns), worst at the clock gates of ``wf_mac``. Its hold repair, with both
corners loaded, inserted 15 buffers and stopped with RSZ-0064 at the control reset's first stage, as in r24. The
stage took 1 h 49 min on 8 threads with a peak of 6.3 GB, the whole run 3 h 10 min.

Shortened outline
-----------------

The shortened outline took r26's base netlist as it stood before placement, with the chains of the base's placement
(``make scan-netlist``), and ran to global routing on four threads. The rule script passes for the shortened
outline at floorplan (55.56%, ``MEE_OUTLINE=short``) and after placement (56.44%), and the pin comparison of the two
placed databases passes (west 438, east 426, south 38 and north 106 pins unchanged but for the north edge's 8.64 um).
Placement met setup with ideal clocks (0.9 ps). The clock report on its tree passes skew (44.2 ps at SS, 26.0 ps at
FF) and insertion (420.8 ps latest at SS), and fails on pending-data macros 5, 6 and 7, 24.5 to 28.5 ps ahead of the
register mean against 30 ps. Global routing ended without overflow after 13 passes (20 min, 2,706,480 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1252236        746715           59.63%             0 /  0 /  0
    M4             1344316        765449           56.94%             0 /  0 /  0
    M6             1571377        842919           53.64%             0 /  0 /  0
    Total          9107708       3993480           43.85%             0 /  0 /  0

r08's floorplan had kept 544 overflowing edges after 30 passes on this outline. Its timing after the tree (-723.9 ps
before repair, -420.4 ps after, at ``cfg_rdata[8]``) came from the fault below, so the run was stopped in its repair
on the global routes.

A fault in the scan reorder
---------------------------

The shortened outline's tree stage reported -723.9 ps before its repair, at ``cfg_rdata[8]``, whose output inverter
was driven from ``u_pending_buffer.line[2][22]`` after the tree and from ``cfg_rdata[8]``'s own register before it.
``flow/scan_reorder.tcl`` joins each chain's new last flop to the chain's tail pin, which ``flow/scan_chains.tcl``
took as the first pin on the way back from ``scan_out`` that sat on the last flop's net. Where the placement's buffers
on that net also fed logic, that pin was a shared buffer's input, and the reorder moved the logic with it. The new
tail is the pin where the scan path leaves the nets that reach functional loads.

The new ``scripts/check_reorder.tcl`` (``make check-reorder``, in ``make ci``'s flow part) traces the source of
every functional input pin and output port through buffers, runs the reorder and traces again. On r26's
placements::

    placement          old tail                        new tail
    mee                FAIL, 4 functional pins moved   PASS
    mee_short          FAIL, 13 functional pins moved  PASS

for example ``_185594_/A was driven from u_aes_core.candidate_aes_key[531]$_DFF_P_/QN, now from
d2d_araddr[6]$_SDFFE_PN0P_/QN``. The reorder came in with r21, so the tree and global-routing databases of r21 to r26
each had a few wrong connections; the timing figures of those runs stand as estimates of the design's timing, and
none of those databases was routed in detail or signed off. The tree stage was run again with the fix (r27).

r27 ran the tree stage again with the fix (``make cts NUM_CORES=6``; the placement ran again too, because the
worktree's sources were newer than its results, and came out the same). Its figures equal r26's to the
picosecond (setup -66.2 ps after the setup repair, 2,716 hold buffers, -134.1 ps after the hold repair), so the moved
pins lay on no critical path, and the three pins named above are driven from ``candidate_aes_key[531]`` again, where
r26 had them on ``candidate_aes_key[150]``. Global routing of r27 was not run.

The shortened outline's tree stage ran again with the fix as well (``make cts FLOW_VARIANT=short NUM_CORES=8``):
-258.2 ps before repair (r26's -723.9 ps came from the fault), -125.5 ps (TNS -39.4 ns, 804 endpoints) after the
setup repair, worst at a clock gate enable, and -127.5 ps (TNS -41.9 ns) after 2,288 hold buffers, read with both
corners loaded. Its global routing was not run again.

Hold repair at the fast corner alone
------------------------------------

A trial on a copy of r26's ``4_1_tree.odb`` asked whether the hold repair should run with the fast corner alone,
as the ECO does, since with both corners loaded it stopped at the control reset. Step one ran the tree stage's swap
and setup repair with both corners (-64.5 ps, TNS -2.5 ns, against the flow's -66.2 ps), step two the hold repair
in a session of the fast corner alone (``CORNERS=fast``), which found 1,546 endpoints short by up to 92.9 ps and
inserted 1,554 buffers. Read one corner at a time afterwards::

    hold repair            buffers   hold FF (ps)   hold SS (ps)   setup SS (ps)
    both corners (flow)      2,716        9.7           22.7          -88.6
    fast corner alone        1,554        5.2           21.7         -149.6

With the slow corner out of the session, the repair no longer sees the setup slack that its buffers take, and put
them on setup paths. The flow keeps both corners for its hold repair.
