# Epsomite-MEE

Epsomite-MEE is an inline memory encryption and integrity engine for one die-to-die memory port. It encrypts every
64-byte line with AES-128 in counter mode, tags it with a 64-bit Carter-Wegman MAC over GF(2^64), and checks every
line that it reads back before the plaintext is released. Counters are split (a 64-bit major and 64 seven-bit minors for
each 4 KB page), held in a 256-block counter cache, and authenticated by a counter tree of up to four levels under a
root counter for each region. The block is one flat hardened level, `mee`, in ASAP7 at 1.1 GHz (909 ps) with 23 SRAM
macros, and has a second outline, `mee_short`, for the change order that cedes a strip along the north edge.

![mee after routing, run r29](doc/images/mee_base_6_final.png)

*`mee` of the RTL of `a863504` after four detailed-routing passes (run r29) and the finish stage (run r30), drawn without
its supply wires and routing: macros outlined and named, cells coloured by the unit in their name (most cells of the
flat netlist carry none and are grey). The routing still holds 36,351 violations of the router's rules, most in the
middle band between the counter macro rows where the tree walker (red) sits. The pictures are made by
`make picture` (`scripts/layout_picture.py`). The placement with the clock tree is `doc/images/mee_base_4_cts.png`
(current RTL, run r37), the placement of r22 is `doc/images/mee_base_3_place.png`, and the global-routing map by layer after the
own clock trunk is `doc/images/mee_base_4_cts_congestion.png` (r24, at the derating of `flow/route_pre.tcl`, no
overflow after 10 passes, `make congestion-map`). The routed `mee_short` is `doc/images/mee_short_6_final.png`
(run r09, RTL of `17080c3`).*

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. The bench, coverage and mutant figures
come from sign-off's function checks, run as the last column says. Timing, power, drop, DRC and LVS figures of the
routed base on the RTL of `a863504` come from the whole sign-off run of r30 (`signoff run signoff/mee.toml`, on r29's
routed database with its router violations); those of the RTL of `17080c3` from the whole sign-off runs of r10 (on
the databases of r08 and r09), which both ended SIGNOFF OPEN. Skew and insertion figures come from the own clock
report with the flow's extracted parasitics. Figures before routing are from the flow's own reports,
with placement parasitics.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with OCV | 909 ps, slack not negative | routed `mee`, RTL of `a863504` (r29's route, 36,351 router violations left): setup WNS -237.9 ps at SS (6,231 of 53,896 endpoints, 315.7 ns in all), -40.2 ps at TT (8 endpoints), met at FF, worst `lookup_line[18]` to `u_dispatch.s2_hazard` on a detoured wire; output setup -43.2 ps at SS on `scan_out[4]` (r30). On the RTL of `17080c3`: routed `mee` -642.8 ps at SS, -410.6 ps at TT, -276.0 ps at FF; routed `mee_short` -721.9 ps at SS, -205.4 ps at FF (r10) | r30 sign-off, r10 sign-off |
| slack after the clock tree | reported (flow's report) | current RTL (`4b1dc2c`), both corners loaded: -111.1 ps at SS after the tree's repairs and -85.6 ps (TNS -7.7 ns, 196 endpoints) after the repair on the global routes of `mee`; -133.6 ps (TNS -7.2 ns, 63 endpoints) on the global routes of `mee_short` (r35, repeated in r36). With the tree stage's hold sessions (r37): -111.3 ps at SS alone after the tree, and -131.2 ps after the repair on the global routes of `mee`, both corners loaded. RTL of `a863504`, with the port path changes: -66.2 ps at SS (TNS -6.0 ns) after the setup repair on the own trunk, -134.1 ps (TNS -9.1 ns) after the flow's hold repair, read with both corners loaded; -88.6 ps at SS alone; at placement with ideal clocks 0.4 ps after both repairs (r26). -109.8 ps (TNS -97.2 ns) after the repair on the global routes, from -172.1 ps (r26). With the macro sources measured again: -134.1 ps after the tree, -70.5 ps (TNS -24.1 ns) after the repair on the global routes, from -124.0 ps (r28). On the RTL of r20: -135.2 ps (TNS -78.3 ns) after the tree and -154.8 ps after the repair on the global routes (r24). The tree and global-routing databases of r21 to r26 had 4 functional pins moved by the scan reorder's fault (fixed, r26) | r37, r35, r36, r26, r24, r28 |
| placed slack at SS, trial netlist | -45 ps or better (5% of the period), `scan_en` held low | -29.5 ps on the RTL of r20 with the committed flow (138 endpoints, -1.41 ns; hold 10.9 ps); -34.1 ps after the first repair alone; -77.9 ps in r16 before the placement bounds | r20, r16 |
| hold | slack not negative at SS and FF | current RTL, on the trees read one corner at a time (placement parasitics): 10.0 ps at FF and 25.0 ps at SS on `mee` and 9.7 ps at FF and 26.1 ps at SS on `mee_short` after the tree stage's hold sessions (r37); before them -12.2 ps at FF and 10.9 ps at SS on `mee`, -50.6 ps at FF and -46.4 ps at SS on `mee_short` (r36). Routed `mee`, RTL of `a863504`: -5.3 ps at FF in `func` (3 endpoints), met at SS and TT; in `shift` -86.3 ps at SS, -73.8 ps at TT, -69.4 ps at FF (61 to 68 endpoints, `cfg_awaddr` and `cfg_araddr` to `u_regs`), before any ECO (r30). On the RTL of `17080c3`: routed `mee`: -84.6 ps at SS, -99.0 ps at FF, on the scan inputs of the chains (2,022 and 3,263 endpoints); routed `mee_short`: -203.5 ps at SS, -140.5 ps at FF; after the tree, one corner at a time (placement parasitics): 9.7 ps at FF and 22.7 ps at SS after 2,716 hold buffers with the port path changes (r26), 9.8 ps and 19.9 ps after 2,079 on the RTL of r20 (r24); -11.4 ps at FF and 17.5 ps at SS on r22's tree (read in r23), whose -86.5 ps came from reading with both corners loaded | r37, r36, r30 sign-off, r10 sign-off, r26, r24, r23 |
| clock skew | at most 10% of the period (own target) | routed `mee`, RTL of `a863504`: 119.2 ps at SS, 85.7 ps at FF (own clock report on the flow's extracted parasitics, r30); sign-off's port registers up to 69.3 ps from the clock mean at SS against 45.45 ps (8 of 1,088), clock slew 102.3 ps at TT on 12 clock pins against 60 ps (r30). On the RTL of `17080c3`: routed `mee`: 151.4 ps at SS, 124.5 ps at FF between registers of `clk`; routed `mee_short`: 252.1 and 169.9; current floorplan, tree at placement parasitics: 48.3 and 28.6 with the port path changes (r26), 66.7 and 40.4 on the own trunk (r24), 95.3 and 57.9 on the builder's tree (r22) | r30, r08, r09, r26, r24, r22 |
| insertion delay | at most 450 ps at SS (own target) | routed `mee`, RTL of `a863504`: 410.1 ps mean, 488.8 ps latest at SS; `ctl_clk` 461.2 ps latest (r30). On the RTL of `17080c3`: routed `mee`: 543.0 ps mean, 619.8 ps latest at SS; routed `mee_short`: 548.5 and 714.3; current floorplan at placement parasitics: 407.3 and 428.9 with the port path changes (r26), 406.6 and 441.8 on the own trunk (r24), 516.1 and 559.6 on the builder's tree (r22) | r30, r08, r09, r26, r24, r22 |
| macro clock offset | about 60 ps ahead of the register mean at SS | routed `mee`, RTL of `a863504`: from 11.0 ps behind to 68.8 ps ahead at SS, 6 of 33 pins under 30 ps (counter-data macros 4 to 7, counter tags 2 and 3; r30). On the RTL of `17080c3`: routed `mee`: 35.6 ps ahead on average, from 105.3 ps ahead to 43.0 ps behind, 6 of 33 pins behind; routed `mee_short`: 51.2 ps ahead on average, from 106.0 ps ahead to 39.3 ps behind, 4 of 33 behind; current floorplan at placement parasitics: 34.2 to 60.4 ps ahead at SS, all 33 pins in the window of 30 to 90 ps, with the new choice of their sources (r26); 14.7 to 61.7 ps, 22 of 33 under 30 ps, with the nearest source (r24) | r30, r08, r09, r26, r24 |
| global routing | no overflow, at a derating under which detailed routing converges | current RTL at r08's derating: no overflow on `mee` (2,793,302 um) and `mee_short` (2,714,510 um), which detailed routing did not hold (r35, r36). At the lighter derating of r08: no overflow after 12 passes (`mee`), 544 overflowing track edges after 30 passes (`mee_short`), which detailed routing then did not hold; current floorplan at r08's derating: no overflow after 11 passes with the port path changes (r26, 2,749,446 um), and on r20's RTL (r24, and r23 on r22's tree); at 30% (M2), 25% (M3, M4) and 15% (M5 to M7), 5 passes: 19,339 overflowing track edges after r22's tree and 6,870 on its placement | r35, r36, r08, r26, r24, r23, r22 |
| detailed routing | no violation | 12,949 violations after four passes, most on M2 to M4 (`mee`); 62,778 after four passes (`mee_short`). Sign-off's routing check: 12,751 markers of the router's rules and 3,040 traced shorts (`mee`), 51,094 and 16,690 (`mee_short`); no open net on either; RTL of `a863504` and the current floorplan: 36,351 violations after four passes from r28's global routes (180,975, 85,006 and 84,467 after the first three; 54% in three 36 um bins of the middle band, x 72 to 180 um, y 72 to 108 um), every pass saved for `make route-continue` (r29); sign-off's routing check on that route: 36,133 markers of the router's rules, 9,067 traced shorts, no open net (r30); continued in r30, the route stopped in its first incremental pass on a pin without access point in its box (DRT-1231, as r12's ECO route did), and `flow/route_strip.py` now takes the wires off the 1,912 nets at risk before a continued or ECO route, with which a second continue passed the first incremental pass and reached 60% of the second (50,928 violations) before the machine was lost (r30); 204,126 after the first pass on r22's tree (r23); current RTL: 221,949 and 122,603 violations after the first two passes of `mee`, stopped in the third (r35), 216,951 after the first pass of `mee_short`, stopped (r36); 213,576 after the first pass of `mee` with the tree stage's hold sessions, and 213,459 with a free site beside every cell (trial `pad`), both stopped (r37) | r08, r09, r23, r29, r30, r35, r36, r37; r30 and r10 sign-off |
| sustained rate on counter hits | at most 18 cycles a line | 16.91 cycles a line on the RTL of `4b1dc2c` (17.11 before it); 25.17 with two round units, where the rate is not required | bench `test=workload`; `make bench-two-units` |
| keystream of a read hit | at most 26 cycles | 26 cycles, equal to the `LATENCY` register, with three and with two round units (two gave 45 before `4b1dc2c`) | bench `test=latency`; `make bench-two-units` |
| loaded keystream latency | reported | 67.4 cycles on the RTL of `4b1dc2c` (75.4 before it) | bench `test=workload` |
| starting utilization, `mee` | 52.5% | 51.86% (23,680.7 um2 of cells in 45,663.6 um2 free) with the port path changes (r26); 52.19% on the RTL of r20, on the floorplans of r20 to r22; 53.69% after placement (r22) | r26, r20, r22 |
| starting utilization, `mee_short` | 56% | 55.56% (23,682.5 um2 of cells in 42,621.6 um2 free) from the netlist of r26 before the base's placement; 55.92% (23,832.4 um2 of cells in 42,621.6 um2 free) from r22's netlist as it stands before placement, with the base's chains; 58.36% in r07 from the netlist after the base's global placement | r26, r22, r07 |
| outline, `mee` | about 2:1, long east-west; die at most 64,666 um2 | die 356.4 x 181.44 um (64,665.2 um2), core 352.08 x 177.12 um | r06, r21 |
| outline, `mee_short` | north strip of 6.25% of the free area ceded | die 356.4 x 172.8 um (61,585.9 um2), strip 8.64 um | r07 |
| cells | planned size about 157,000 logic cells (corrected from the first syntheses), at most 315,000 cells | 174,925 cells at synthesis with the port path changes (r26); 176,807 cells, 157,359 of them logic cells, at synthesis (r20 and r21, 25,074 flops); 202,550 after the tree in r06 | r26, r20, r21, r06 |
| SLVT share | at most 35% | 1.63% of 202,550 cells on the routed `mee`, 1.19% of 198,989 on the routed `mee_short` | r08, r09 |
| pins of the kept edges | unchanged between the outlines | 438 west, 426 east and 38 south pins unchanged; 106 north pins moved down 8.64 um in order, on the final databases (r09) and on the placed databases of the current floorplan (r22, the shortened outline in a trial) | r09, r22 |
| scan | 16 chains, each flushed | 16 chains of 1,565 or 1,566 flops pass the shift simulation on the routed netlists of `mee` and `mee_short` | r08, r09 |
| line and branch coverage | at least 90% | 99.0% of lines, 97.8% of branches on the RTL and bench of `4b1dc2c`; 98.5% and 97.3% with the port path changes before it | `signoff run signoff/mee.toml --only lock,design,bench,coverage,mutants` |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%) and 19 of 20 (95%) on `4b1dc2c`, whose new text drew another set; the survivors are mutants 4 (the pending buffer's arriving-block term of the beat acceptance, `mee_pending_buffer.sv` line 464, stuck at 0), 16 (`disp_idle` in `STATUS`), 26 (a line flag's clear) and 31 (the walker's `aes_received[0]`), and control mutant 107 (the walker's `port_settled` wait); 27 of 30 and 19 of 20 with the port path changes before it | `signoff run signoff/mee.toml --only lock,design,bench,coverage,mutants`; `make ci` on a clean clone of `ed3121d` |
| equivalence, RTL match, gate simulation, crossings, structure, placement, grid, macros, power, parasitics, corners, constraints | pass | pass on r29's routed `mee` of the RTL of `a863504` (r30), and on both routed levels of the RTL of `17080c3`, with frozen on `mee_short` (r10) | r30 sign-off, r10 sign-off |
| power on the workload at 909 ps | reported | routed `mee`, RTL of `a863504`: 180.7 mW at SS on sign-off's workload, 130.6 mW of it in the 23 macros, 7.57 mW leakage (r30); on the RTL of `17080c3`: `mee`: 173.2 mW at the typical corner, 130.5 mW of it in the 23 macros, 6.05 mW leakage; `mee_short`: 172.7 mW, 130.4 mW in the macros; estimates, resting on the macros' typical-only models and the specified macro power | r30 sign-off, r10 sign-off |
| IR drop | at most 3% at the workload's power | routed `mee`, RTL of `a863504`, grid of r22: VDD 2.34% (14.7 mV at `u_pend_data_7`), VSS 1.77% (11.1 mV at `u_pend_data_1`) at 181 mW, SS, 0.63 V, within the limit; an estimate, since the macros' power is the specified figure (r30). On the RTL of `17080c3` and the old grid: `mee` VDD 16.5%, VSS 12.5%; `mee_short` VDD 16.4%, VSS 11.7% (r10) | r30 sign-off, r10 sign-off |
| DRC | no marker | routed `mee`, RTL of `a863504`: 15 of 18 items fail on the deck's 137 of 684 windows (M4.S.2 620 markers, M4.AUX.3 263, M4.S.1 240, M5.S.2 132 and more; r30). On the RTL of `17080c3`: `mee`: 14 judged rules broken on 137 of 684 windows (M4.S.2 242 markers, M4.S.1 114, M4.AUX.3 111 and more); `mee_short`: 16 of 19 items fail on 130 of 648 windows (M4.S.2 1,311 markers and more) | r30 sign-off, r10 sign-off |
| LVS | clean | routed `mee`, RTL of `a863504`: 1,080 shorts, VDD to VSS among them (r30). On the RTL of `17080c3`: `mee`: 868 shorts, VDD to VSS among them; opens, ports and wells pass; `mee_short`: 573 shorts, VDD to VSS among them | r30 sign-off, r10 sign-off |
| slew and capacitance | Liberty's and the SDC's limits | routed `mee`, RTL of `a863504`: 1,601 pins over the slew limit at SS (813 at TT, 928 at FF), worst 0.537 ns against 0.32 ns; capacitance and fanout pass (r30). On the RTL of `17080c3`: `mee`: 1,885 pins over the slew limit at SS, worst 0.956 ns on the scan enable; one pin 0.7 fF over its capacitance; `mee_short`: 1,125 pins over the slew limit at SS, 5 over their capacitance | r30 sign-off, r10 sign-off |

## Status

The design is **not signed off**. The current RTL (commit `4b1dc2c`) mends four faults of the RTL before it: a
write that hung when memory stalled W after the first beat of a line, a dropped write-back that let a block come back
with older counters, writes held back for as long as reads kept arriving, and a read's keystream that waited for the
pad with two round units. It also times `scan_en` in the shift mode. Each mend has a test in the bench, or in
`make bench-two-units`, that fails on the RTL before it. The current RTL has been taken through the clock tree and
global routes of both outlines (runs r33 to r36, `runs/r33_r35_mended_layout.rst`), and the base's detailed routing
ran two passes in r35 (221,949 and then 122,603 violations, against r29's 180,975 and 85,006) before it was stopped
at the session's end; no ECO, finish stage or sign-off run has read it, so every routed timing, power and sign-off
figure below is of the RTL before it, which added the port path changes of the specification's timing repair section
to the RTL of r20 (`a863504`). On the global routes of the current RTL (r35, repeated in r36, both corners loaded):
the base has no overflow, setup -85.6 ps (196 endpoints) and hold -74.6 ps; the shortened outline has no overflow, setup
-133.6 ps (63 endpoints) and hold -22.4 ps. The worst hold of both, on the `ctl_rst_n` input to the control port's
reset pipeline, is a misreading: with both corners loaded, the fast corner takes `ctl_clk`'s latency up to its clock
gate from the slow one. Read one corner at a time on the trees (r36, `runs/r36_hold_corners_short_route.rst`),
`ctl_rst_n` meets hold by 61.4 ps at FF, and the worst hold is -12.2 ps at FF on the base and -50.6 ps at FF on the
shortened outline's `u_regs` scan inputs. The shortened outline's detailed routing on the current RTL (r36) ended its
first pass with 216,951 violations and was stopped at the session's end.

The tree stage now repairs hold in sessions of its own after the tree, first with both corners loaded and `ctl_clk`'s
paths left out, then at each corner alone (run r37, `runs/r37_hold_sessions_pad.rst`). On the base's tree hold meets
at both corners read alone (25.0 ps at SS, 10.0 ps at FF) with 2,681 buffers, and setup at SS stays at -111.3 ps. The
ECO's hold sessions go slow before fast, and a setup session at SS follows them; tried on the base's global routes
with placement estimates, they met hold at every corner and mode and left -64.8 ps of setup at SS (TNS -477 ps). On
the shortened outline's tree the same sessions close hold at both corners (26.1 ps at SS, 9.7 ps at FF) with 437
buffers and leave setup at -59.9 ps. A free site beside every cell (trial variant `pad`) left 213,459 violations after
the first detailed-routing pass against 213,576 without it, so it was not taken into the flow.

On that RTL the base `mee` was routed in detail through four passes in run r29 (`runs/r29_route.rst`) from r28's
global routes, which left 36,351 violations of the router's rules, and run r30 (`runs/r30_signoff_continue.rst`)
took that route through the finish stage and a whole `signoff run`: setup -237.9 ps at SS (-40.2 ps at TT, met at
FF), hold -5.3 ps at FF in `func` and -86.3 ps at SS in `shift`, 1,601 pins over the slew limit, the static drop
within 3% (VDD 2.34%, VSS 1.77%), and routing, DRC and LVS failing on the router's violations (1,080 shorts
traced). r30's first attempt to give the route more passes (`make route-continue`) stopped in the router's first
incremental pass on a pin without access point in its box (DRT-1231), as r12's ECO route had. With the wires of the
nets at risk taken off first (`flow/route_strip.py`) a second continue passed that pass and was lost in its second
with the machine. The shortened outline `mee_short` has no finished detailed route on either of the two latest RTLs;
its routed figures come from the RTL of `17080c3` (run r09, sign-off in run r10, **SIGNOFF OPEN**).

What is closed:

- The limits changed: the planned size is the measured one (about 157,000 logic cells; the specification's floorplan
  section gives the count of each unit), the ceiling is 315,000 cells, and the base die of 64,665.2 um2 meets its
  ceiling of 64,666 um2.
- The trial netlist's placed bound: -29.5 ps at SS with `scan_en` held low after the placement's repair (r20),
  against -45 ps.
- Every unit of the plan is written at full size. The top-level bench (twelve runs) passes, with coverage and mutant
  scores above their bars, and checks that no macro is enabled in any idle cycle (it fails on an RTL copy whose tag
  macro stays enabled for 31 cycles after the last lookup). `tests/onehot` checks that a counter-cache lookup hits at
  most one way, which the one-hot data select relies on, and fails on two patched RTL copies. Both Murphi models pass
  (`make model`).
- The floorplan gives each counter macro's pin edge a channel of its own, turns the read data toward the band and
  keeps cells off the pins' side of each channel. The flow's global routing ends without overflow at the derating of r08 on
  the current RTL, both outlines (r35, r36), and on the RTL of r20 after 11 passes (r24).
- The clock tree's top is the project's own trunk (`flow/clock_trunk.tcl`), with the builder making only the leaves,
  and each macro's clock buffer takes its source among the tree nets that keep the macro pin inside the window. At
  placement parasitics the clock report passes on r26's tree: register skew 48.3 ps at SS and 28.6 ps at FF, latest
  insertion 428.9 ps at SS, every macro clock pin 34.2 to 60.4 ps ahead of the register mean at SS, against 91 ps,
  450 ps and 30 to 90 ps (r26; r24 had 22 of 33 macro pins under 30 ps, the builder's own tree of r22 95.3 ps of
  skew and 559.6 ps of insertion).
  With the sources measured again before each retargeting (r28, `3b7166e`) the report passes on both outlines:
  the base's macro pins 39.2 to 60.3 ps ahead, the shortened outline's 36.6 to 70.2 ps (skew 50.7 ps at SS, latest
  insertion 424.3 ps).
- Hold after the tree's repair on the RTL of `a863504`, read one corner at a time at placement parasitics: 9.7 ps at FF
  and 22.7 ps at SS, with 2,716 hold buffers (r26).
- The own checks are written and each has been seen to fail on a bad input: the four-state reset check, the floorplan
  rule script (which also fails r21's arrangement now), the Vt mix, the clock report, the pin comparison, the scan
  shift simulation, the one-hot check, and the views' readback (`make check-views-fault`).
- Static drop on the base: sign-off's drop check passes on r29's routed base with r22's grid, VDD 2.34% and VSS
  1.77% at 180.7 mW at SS against 3% (r30, map in `doc/images/mee_base_drop.png`); an estimate, resting on the
  macros' specified power. The shortened outline's drop has not been read on its current grid.
- On r29's routed base of the RTL of `a863504` (r30) and on both routed levels of r10, sign-off's lock, design,
  bench, structure, coverage, equivalence, placement, gate-level simulation, mutants, crossings, RTL match, grid, macros, power, parasitics, corners, exceptions,
  constrained, sdc and goals checks passed, and frozen on `mee_short`.

What is open (also in `signoff/pending`):

- Layout of the current RTL. Both outlines have reached their trees and global routes in each of r33 to r36, and
  the base again in r37 with the tree stage's new hold sessions; the base's detailed routing (two passes in r35,
  122,603 violations; one in r37, 213,576), the shortened outline's (one pass in r36, 216,951 violations), the ECO, the finish stage and
  sign-off of both outlines are still to run, once. The machine was replaced before each of r33 to r37, so `build/`
  has started empty in each session, and the stages to the global routes take some 2.5 to 3.5 hours of a session.
- Routing. r29's four passes on the RTL of `a863504` left 36,351 violations, 54% of them in three 36 um bins of the
  middle band (x 72 to 180 um, y 72 to 108 um) on wires that cross it (r29); r08 on the old floorplan left 12,949.
  A pass takes 64 to 82 min on eight threads and fills the machine's 47 GB, whatever the thread count (r28). The
  route can be continued from its saved passes, but r30's continue stopped in its first incremental pass with
  DRT-1231 on a scan-enable pin whose M2 shape crosses a router box edge away from its access point; with the strip
  step that takes the wires off such nets (1,912 on r29's last pass) the next continue passed that first pass and
  reached 60% of its second (50,928 violations) before the machine was lost (r30). A continue also spends
  pin access and three incremental passes (the first reached 40% in 21 min, swapping) before it repairs. The cause in
  the band is east-west demand: some 4,300 nets cross each vertical cut between the counter columns (r23), where the
  macro rows leave M6 as the only east-west layer. Counter macros turned by 90 degrees get no pin access (DRT-0073)
  and stay upright. A free site beside every cell left the first pass's M2 violations within 4% of the same flow without it (r37).
- Timing. Sign-off on r29's routed base (RTL of `a863504`): -237.9 ps at SS (6,231 endpoints, 315.7 ns), -40.2 ps at TT, met at FF;
  the worst path is r28's detoured `lookup_line[18]` to `u_dispatch.s2_hazard` (-225.2 ps on the saved global
  routes, r29). The flow's OpenRCX reading of that route (+57.6 ps, r29) was wrong and is not used. The failing
  families on the global routes start at `commit_key`, `commit_entry`, `u_counter_cache.s2_index` and
  `u_tree_walker.request_source` (r29). A write flag sent with each commit, which takes the slowest selection off
  the write queue's clock gate enables, waits on the branch `rtl-commit-write`. The shortened outline's worst paths
  cross the die four times in one cycle (`u_noc_slave.r_pick` through the `resp_done` pick and back, r29). The
  scripted ECO has not run on a routed database since r12.
- The scan reorder of the tree stage moved 4 functional pins of the base (13 of the shortened outline) onto other
  flops from r21 to r26, where a placement buffer on a chain's last flop also fed logic. It is fixed, and
  `make check-reorder` in CI fails on the old behaviour (r26). Every tree and global-routing database before the
  fix carries those wrong connections; the tree stage ran again with the fix and gave the same timing (r27).
- Clock tree, routed base of the RTL of `a863504` (r30): register skew 119.2 ps at SS against 91 ps, latest insertion 488.8 ps against
  450 ps, 6 of 33 macro clock pins under the 30 ps lead (one 11.0 ps behind), 8 port registers over 45.45 ps from
  the mean and 12 clock pins over 60 ps of slew at TT.
- Hold, routed base of the RTL of `a863504` (r30): -5.3 ps at FF in `func` on 3 scan inputs; -86.3 ps at SS in `shift` on 61 paths from
  the `cfg_` address inputs to `u_regs`.
- Slew, routed base of the RTL of `a863504` (r30): 1,601 pins over 0.32 ns at SS, worst 0.537 ns; capacitance and fanout pass.
- Static drop of the shortened outline: not read on the current grid; r10 read 16.4% on the old grid.
- The shortened outline was built from r26's base placement through global routing: it starts at 55.56% (the rule
  script passes for its outline), the pin comparison with the base's placement passes, its tree's clock report
  failed on three pending-buffer macros 24.5 to 28.5 ps ahead in r26 and passes since r28 (above), and
  global routing ends without overflow after 13 passes (2,706,480 um), where r08's kept 544 overflowing edges. Its
  timing after r26's tree carried the scan reorder's fault; with the fix, setup after the tree's repair is -127.5 ps
  (TNS -41.9 ns, r27; -127.5 ps and -44.1 ns in r28). It has no finished detailed route (r36 stopped after its first
  pass). Its feed points in `signoff/mee_short.toml` were written from r22's trial floorplan
  (r23).
- Five mutants survive the bench on `4b1dc2c`, four of the 30 over all modules (26 of 30) and one of the 20 in
  control. None of them changes an output, so no document gives a rule that they break. On sign-off's own mutated
  netlist, a running hash of every output port, taken in every cycle of the twelve runs, was identical with and
  without each of them. The runs started from the random state of sign-off's mutant runs (`+verilator+rand+reset+1`)
  and again from a second state and seed (`+verilator+rand+reset+2 +verilator+seed+2`), 24 runs for each mutant. The
  same hash tells control mutant 109, which `test=latency` catches, from the design in three runs. Mutant 4 cuts one
  of the 768 terms of the beat acceptance, the one for pending entry 30, round unit 1 and keystream block 1. With the
  whole term stuck at 0, a read's first `d2d_` R beat is taken a cycle after its keystream is complete, and
  `test=latency` fails on its first sample (`LATENCY` 26, 27 cycles at the ports).

  | mutant | change | why no output changes |
  | --- | --- | --- |
  | 4 | arrival of keystream block 1 from round unit 1 left out of entry 30's beat acceptance | unit 1 carries block 1 only when a line's blocks 0 to 2 start together in one phase, and block 3 leaves in a later phase, so that arrival never completes the keystream |
  | 16 | dispatch idle held high in `STATUS.IDLE` | every request in dispatch or its replay queue is an accepted, unanswered request of the NoC slave, so the bit is already low |
  | 26 | reset of `line[0]` in the pending buffer lost | the line address is read only while entry 0 is live, after commit has written it |
  | 31 | the walker's `aes_received[0]` taken as set | a line job completes when all five blocks are in, a record pad when block 4 is in, and block 0 never arrives after the others |
  | 107 (control) | the walker's transfer address loaded before the read port settles | every `d2d_` address and AES input taken from it follows a load made once the port has settled |

  Mutants 0 (the walker's shadow root never retired), 3 (the reset value of dispatch's replay cause inverted) and 99
  (the clear of pending entry 33's keystream flags enabled in every cycle) are proved equivalent by the mutants check.
  In a repeat of the check on a loaded machine, the proof of mutant 0 did not finish in its time, so mutant 0 counted
  as a survivor and mutant 31 was not drawn, with the same figures. Its output hash, taken as above, is identical
  with and without it.
- Weaknesses found and not mended. The tree stage's last hold session loads FF alone and guards the slow corner's
  setup only through a 250 ps setup margin at FF; on the base's tree the three sessions added 2,681 buffers (480 of
  them at FF alone) and 637 ps of TNS at SS (r37). The base's global routes start their setup repair at -262.7 ps
  (4,700 endpoints) and end it at -131.2 ps, against -171.4 ps (2,602) and -85.6 ps in r34 and r35, for a cause not
  found (r37). The ECO's new order has run only on global routes with placement estimates (r37). The chains of the
  shortened outline cross from `clk` flops into `ctl_clk` flops in `u_regs`, whose tree arrives some 110 ps later
  (r34); the tree stage's hold sessions now repair those paths at each corner alone (r37). `scan_en` is buffered by a
  chain of 30 placement buffers, which the shift clock's 10 ns hides (r31). `ctl_rst_n` is budgeted from the core
  clock's mean arrival, while it is sampled by `ctl_clk`.
- The design is one flat level, so no flat-timing script across levels is needed.

## Sign-off

The installed `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off. `signoff/mee.toml` and
`signoff/mee_short.toml` configure the two levels; each includes its locked limits file. The functional mode reads
`constraints/mee_func.sdc` and `constraints/mee_func_case.sdc`, which holds `scan_en` low. The flow reads
`constraints/mee_flow.sdc`: the functional SDC without the case analysis, so that scan paths get their hold repair,
and with `scan_en` left out of setup at the core clock. `signoff/pending` lists every open item with its figure.

## Building and testing

You need the tools that the project runs, as installed on the `chip` machine: the `signoff` command, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, with the ASAP7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3. `make model` also needs Debian's `rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command, in three parts side by side: sign-off of lock, design, bench, coverage and mutants (`SIGNOFF_CORES` threads); the flow through placement of `mee` with its checks and `signoff run --early` on both levels (`NUM_CORES` threads); and the four-state reset check, the floorplan rule script and the one-hot check, each with its fault. The checks after placement, the scan reorder check among them, run side by side, and the early sign-off of `mee_short` starts after synthesis (r25, r26); 2,722 s on a clean clone of `66c3a72` with r28's global routing of both outlines on the machine (2,983 s on `b938475`) |
| `make place`, `cts`, `grt`, `route`, `finish` | the flow of `mee` to that stage in `build/mee`; add `FLOW_VARIANT=short` for `mee_short`, `FLOW_VARIANT=band` or `stagger` for the floorplan trials of r11 (`flow/band.mk`, `flow/stagger.mk`), or `FLOW_VARIANT=pad` for the padding trial of r37 (`flow/pad.mk`), whose synthesis gives the base's netlist. `cts` ends with the hold sessions of `flow/hold_repair.tcl` (both corners without `ctl_clk`'s paths, then SS and FF alone), and `grt`'s repair on the global routes repairs setup only |
| `make place-timing`, `report-placed` | the placement's own repair branch of `mee` (threshold swap by `flow/vt_swap.tcl`, then `repair_timing`, then a second repair once legal by `flow/repair_again.tcl`; about an hour on six threads in r20), and its timing by unit at SS with `scan_en` held low (`flow/report_placed.tcl`): the trial netlist's placed figure |
| `make route-continue` | continues a detailed route that stopped, or that ended its passes with violations left, from the router's last saved pass (`flow/route_continue.tcl`; the route stage saves one after each pass by `flow/route_snapshots.tcl`), then finishes the route stage; only a route started with the current inputs (`flow/stamp.sh continue`, which clears the finish stage of an ended route). Tried on the small trial of `flow/trials/route_resume` (r28), not yet on `mee` |
| `make short` | the base through placement, its scan-inserted netlist, and `mee_short` to GDS |
| `make eco` | the timing ECO stage of an outline (`FLOW_VARIANT`), between `route` and `finish`: parasitics extracted from the routed database, one OpenROAD session a repair step with one corner loaded (slew and capacitance, setup at SS, hold at SS and then FF in both modes, setup at SS again, `flow/eco.mk`), then the changed nets routed again; its result is the database that `finish`, sign-off and the views read. Its steps ran on global routes of `mee` with placement estimates (`flow/trials/eco_estimate/run.sh`, r37); it has not run on a routed `mee` |
| `make signoff` | both levels to GDS with their ECOs, `signoff run` on each, and the own checks (hours) |
| `scripts/grt_probe.tcl` | the global-routing probe of r11: a placed database routed with every layer derated by 0.30, its overflow written as a marker report for `make hotspots`'s script (`MEE_DB`, `MEE_PROBE_REPORT`) |
| `make hotspots` | where the router's markers of a routed level lie, in bins of 12 um with the cells' utilization and pin density under them and the units of the marked nets (`scripts/route_hotspots.tcl`); add `FLOW_VARIANT=short`. It reads the ECO's routed database and report; a stopped route is read from a saved pass with `HOTSPOT_DB` and `HOTSPOT_REPORT` (the router writes its report after every pass from the second, `5_route_drc.rpt-N.rpt`, `flow/route_snapshots.tcl`) |
| `make views`, `check-views`, `check-views-fault` | the hand-off views of both outlines (abstract, Liberty and SPEF at SS and FF, netlist, chains, SDC of each mode, GDS), their readback against the final databases, and its fault (`doc/integration.rst`) |
| `make picture`, `congestion-map`, `drop-map` | the layout picture of a stage (`PICTURE_STAGE`), its global-routing usage by layer, and the sign-off run's static drop, into `doc/images` |
| `make cut-demand` | the nets across vertical cuts of the placed base by class (`scripts/cut_demand.tcl`), and the east-west tracks used across them from the congestion table of `make congestion-map` with the same `PICTURE_STAGE` (`scripts/cut_capacity.py`) |
| `make rotated-macro-trial` | the pin-access test of rotated counter macros in a small design of its own (`flow/trials/rotated_macro`, run r23) |
| `make onehot`, `onehot-fault` | the counter cache's one-hot way check on the bench's twelve runs, and its two faults |
| `make check-reorder` | the clock tree stage's scan reorder run on the placed `mee`, failing when any functional pin changes its source (`scripts/check_reorder.tcl`, run r26) |
| `make check-clocks`, `check-vt-mix`, `check-utilization`, `compare-pins`, `scan-sim` | the own checks on both levels, each with a `-fault` target that must fail |
| `make model` | the two Murphi models (outside CI) |

A stage is redone when the content of its inputs changes (`flow/stamp.sh`). `build/` holds every result and is not
committed; make it a link to a folder outside the checkout if you want results to survive a fresh clone.

## Documents

- `doc/specification.rst`: the design, its units, pipeline, memories, clocks, floorplan and clock tree
- `doc/interface.rst`: ports, registers and every outcome you can observe
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and what covers each
- `doc/models.rst`: the Murphi models
- `runs/`: the table of runs and a record of each run that decided something
