# Epsomite-MEE

Epsomite-MEE is an inline memory encryption and integrity engine for one die-to-die memory port. It encrypts every
64-byte line with AES-128 in counter mode, tags it with a 64-bit Carter-Wegman MAC over GF(2^64), and checks every line
that it reads back before the plaintext is released. Counters are split (a 64-bit major and 64 seven-bit minors for
each 4 KB page), held in a 256-block counter cache, and authenticated by a counter tree of up to four levels under a
root counter for each region. The block is one flat hardened level, `mee`, in ASAP7 at 1.1 GHz (909 ps) with 23 SRAM
macros, and has a second outline, `mee_short`, for the change order that cedes a strip along the north edge.

![mee after routing, run r08](doc/images/mee_base_6_final.png)

*`mee` after detailed routing, filler cells and the final report (run r08), drawn from its final database: the
counter SRAMs in the south and north rows on the west side under the routing, the pending register files in the east
columns, and the NoC and adapter pins on the west and east edges. The routing still holds 12,949 violations of the
router's rules. The picture is made by `make picture PICTURE_STAGE=6_final` (`scripts/layout_picture.py`); the layout
after the clock tree, where the macros show more plainly, is `doc/images/mee_base_4_cts.png` (run r06), the routed
`mee_short` is `doc/images/mee_short_6_final.png` (run r09), and the placement of the current RTL after its repair is
`doc/images/mee_base_3_6_place_repair_timing.png` (run r20, `make picture PICTURE_STAGE=3_6_place_repair_timing`).*

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. The bench, coverage and mutant figures come
from `make ci` on a clean clone. Timing, power, drop, routing, DRC and LVS figures of the routed levels come from the
whole sign-off runs of r10 (`signoff run signoff/mee.toml` and `signoff run signoff/mee_short.toml`, on the databases
of r08 and r09), which both ended SIGNOFF OPEN; skew and insertion figures come from the own clock report with the
extracted parasitics. Figures before routing are from the flow's own reports, with placement parasitics.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with OCV | 909 ps, slack not negative | routed `mee`: setup WNS -642.8 ps at SS (13,906 of 53,639 endpoints miss, 1,797 ns in all), -410.6 ps at TT, -276.0 ps at FF; routed `mee_short`: -721.9 ps at SS, -205.4 ps at FF | r10 sign-off |
| placed slack at SS, trial netlist | -45 ps or better (5% of the period), `scan_en` held low | -29.5 ps on the RTL of r20 with the committed flow (138 endpoints, -1.41 ns; hold 10.9 ps); -34.1 ps after the first repair alone; -77.9 ps in r16 before the placement bounds | r20, r16 |
| hold | slack not negative at SS and FF | routed `mee`: -84.6 ps at SS, -99.0 ps at FF, on the scan inputs of the chains (2,022 and 3,263 endpoints); routed `mee_short`: -203.5 ps at SS, -140.5 ps at FF | r10 sign-off |
| clock skew | at most 10% of the period (own target) | routed `mee`: 151.4 ps at SS, 124.5 ps at FF between registers of `clk`; routed `mee_short`: 252.1 and 169.9 | r08, r09 |
| insertion delay | at most 450 ps at SS (own target) | routed `mee`: 543.0 ps mean, 619.8 ps latest at SS; routed `mee_short`: 548.5 and 714.3 | r08, r09 |
| macro clock offset | about 60 ps ahead of the register mean at SS | routed `mee`: 35.6 ps ahead on average, from 105.3 ps ahead to 43.0 ps behind, 6 of 33 pins behind; routed `mee_short`: 51.2 ps ahead on average, from 106.0 ps ahead to 39.3 ps behind, 4 of 33 behind | r08, r09 |
| global routing | no overflow | no overflow after 12 passes (`mee`); 544 overflowing track edges after 30 passes in one column at x 114 to 138 um (`mee_short`) | r08 |
| detailed routing | no violation | 12,949 violations after four passes, most on M2 to M4 (`mee`); 62,778 after four passes (`mee_short`). Sign-off's routing check: 12,751 markers of the router's rules and 3,040 traced shorts (`mee`), 51,094 and 16,690 (`mee_short`); no open net on either | r08, r09; r10 sign-off |
| sustained rate on counter hits | at most 18 cycles a line | 17.16 cycles a line | bench `test=workload` |
| keystream of a read hit | at most 26 cycles | 26 cycles, equal to the `LATENCY` register | bench `test=latency` |
| loaded keystream latency | reported | 88.5 cycles | bench `test=workload` |
| starting utilization, `mee` | 52.5% | 52.19% (23,830.0 um2 of cells in 45,663.6 um2 free) on the RTL of r20; 52.24% in r16 | r20, r16 |
| starting utilization, `mee_short` | 56% | 58.36% (24,873.7 um2 of cells in 42,621.6 um2 free) | r07 |
| outline, `mee` | about 2:1, long east-west | die 356.4 x 181.44 um (64,665.2 um2), core 352.08 x 177.12 um | r06 |
| outline, `mee_short` | north strip of 6.25% of the free area ceded | die 356.4 x 172.8 um (61,585.9 um2), strip 8.64 um | r07 |
| cells | about 50,000, at most 150,000 logic cells at synthesis | 157,359 logic cells, 176,807 cells at synthesis (r20, 25,074 flops); 157,998 in r16; 158,650 and 178,206 in r06, 202,550 after the tree | r20, r16, r06 |
| SLVT share | at most 35% | 1.63% of 202,550 cells on the routed `mee`, 1.19% of 198,989 on the routed `mee_short` | r08, r09 |
| pins of the kept edges | unchanged between the outlines | 438 west, 426 east and 38 south pins unchanged; 106 north pins moved down 8.64 um in order, on the final databases | r09 |
| scan | 16 chains, each flushed | 16 chains of 1,565 or 1,566 flops pass the shift simulation on the routed netlists of `mee` and `mee_short` | r08, r09 |
| line and branch coverage | at least 90% | 98.0% of lines, 96.9% of branches on the RTL of r20 | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%) and 19 of 20 (95%), mutant 0 proved equivalent by the check, on the RTL of r20 with signoff 1.6d; the same on `f25da13`'s RTL in two runs | signoff mutants (`signoff run --only coverage,mutants`) |
| equivalence, RTL match, gate simulation, crossings, structure, placement, grid, macros, power, parasitics, corners, constraints | pass | pass on the routed databases of `mee` and `mee_short`, and frozen on `mee_short` | r10 sign-off |
| power on the workload at 909 ps | reported | `mee`: 173.2 mW at the typical corner, 130.5 mW of it in the 23 macros, 6.05 mW leakage; `mee_short`: 172.7 mW, 130.4 mW in the macros; estimates, resting on the macros' typical-only models and the specified macro power | r10 sign-off |
| IR drop | at most 3% at the workload's power | `mee`: VDD 16.5% (104 mV), VSS 12.5% (78.7 mV), worst at the east register files; `mee_short`: VDD 16.4%, VSS 11.7%; estimates, since the macros' power is the specified figure | r10 sign-off |
| DRC | no marker | `mee`: 14 judged rules broken on 137 of 684 windows (M4.S.2 242 markers, M4.S.1 114, M4.AUX.3 111 and more); `mee_short`: 16 of 19 items fail on 130 of 648 windows (M4.S.2 1,311 markers and more) | r10 sign-off |
| LVS | clean | `mee`: 868 shorts, VDD to VSS among them; opens, ports and wells pass; `mee_short`: 573 shorts, VDD to VSS among them | r10 sign-off |
| slew and capacitance | Liberty's and the SDC's limits | `mee`: 1,885 pins over the slew limit at SS, worst 0.956 ns on the scan enable; one pin 0.7 fF over its capacitance; `mee_short`: 1,125 pins over the slew limit at SS, 5 over their capacitance | r10 sign-off |

## Status

The design is **not signed off**. The RTL was frozen at commit `17080c3` for the routed runs r08 to r12. Runs r13, r16
and r18 to r20 changed it again, with the placed timing report as the reason (`runs/r13_placement.rst`,
`runs/r14_synthesis_trials.rst`, `runs/r17_port_bounds.rst`): the current RTL is placed but not routed, and every routed figure below comes from
the RTL of `17080c3` and the flow before r13. Both outlines are routed to GDS: the base `mee`
in run r08 and the shortened `mee_short` in run r09, each through four detailed-routing passes that leave violations
(12,949 and 62,778). Each has been run through `signoff run` whole to its verdict (run r10,
`runs/r10_signoff.rst`): **SIGNOFF OPEN** on both, every failing item in `signoff/pending`, and the main figures in
`runs/signoff.csv`. A timing ECO stage for the base (`make eco`) runs to its global routing; its detailed routing
stopped in its first pass on a pin without an access point (run r12, `runs/r12_eco_route.rst`).

What is closed:

- The trial netlist's placed bound is met: -29.5 ps at SS with `scan_en` held low after the placement's repair
  (r20), against -45 ps. Fence regions beside the west pins during global placement (`flow/port_bounds.tcl`) hold
  the R channel's registers and the AR inputs' logic, nets are weighed by slack at six points of global placement,
  the threshold swap (`flow/vt_swap.tcl`) runs ahead of repair, and a second repair follows legalisation
  (`flow/repair_again.tcl`). The spread between placements remains wide: the same placement flow on r19's RTL, which differs
  from r20's in the root increment alone, left -52.6 ps after the first repair and -50.0 ps after a second
  (`runs/r17_port_bounds.rst`). None of it is routed.
- Every unit of the plan is written at full size, with the review fixes in it. The top-level bench (twelve runs) passes
  on the RTL, with coverage and mutant scores above their bars, and runs in CI.
- Both Murphi models pass (`make model`, about 200 s), and each counterexample they found is a bench test.
- The floorplan, pins, power grid, scan replacement, 16 chains, clock tree with the macro branch, and both outlines
  are scripted. The shortened outline holds the base's scan-inserted netlist and keeps the west, east and south pins
  exactly.
- On both routed levels (r10), sign-off's lock, design, bench, structure, coverage, equivalence, placement,
  gate-level simulation, mutants, crossings, RTL match, grid, macros, power, parasitics, corners, exceptions,
  constrained, sdc and goals checks pass, and frozen on `mee_short`; no signal net is open. The base's global routing
  has no overflow.
- The own checks are written and each has been seen to fail on a bad input: the four-state reset check, the floorplan
  rule script (starting utilization of both outlines), the Vt mix, the clock report, the pin comparison and the scan
  shift simulation. The scan shift simulation, the Vt mix and the pin comparison pass on both routed outlines (r08, r09).

What is open (also in `signoff/pending`):

- Routing: four detailed-routing passes left 12,949 violations on `mee` (4 h 32 min on 8 threads) and 62,778 on
  `mee_short` (4 h 1 min on 14 threads, 47 GB); sign-off's routing check counts 12,751 and 51,094 markers, and
  3,040 and 16,690 shorts in the wires. The markers lie on M2 to M4 between the macro rows, at the counter cache and
  the tree walker (x 96 to 192 um on `mee`, 108 to 144 on `mee_short`), where the cells' density lies within the
  range of bins without markers (`make hotspots`, run r11). A global-routing probe with every layer derated by 0.30 leaves 26,220
  overflowing edges on the base's placement, 98% of them on the east-west layers, which over the two macro rows is
  M6 alone. Two floorplan trials were judged at placement and both rejected (`runs/r11_floorplan_trials.rst`): a
  partial placement blockage over the band made global placement diverge, and staggered macro rows doubled the
  probe's overflow. More detailed-routing passes, a narrower datapath between the counter cache and the tree walker,
  or a larger core are what is left; none has been tried.
- Timing of the routed `mee`: -642.8 ps of setup at SS, worst from the counter cache's set register into the tree
  walker's data register, and hold misses of up to 99 ps on the chains' scan inputs. The ECO stage repairs the hold
  misses with 11,664 buffers (+5.0 ps at FF on the extracted wires), but its detailed routing stopped in the first
  pass (run r12: `DRT-1231` on a scan-enable pin that the ECO did not touch, with 46 GB held at 20% of the pass),
  so sign-off has not read it. The next attempt destroys the wires of the nets on such pins too.
- Timing of the routed `mee_short`: -721.9 ps of setup at SS, worst from the tree walker into counter-data macro 0's
  write data, and hold misses of up to 203.5 ps at SS on scan inputs; the ECO has not been applied to it.
- IR drop of 16.5% on VDD against 3%, worst at the east register files, with 36 feed points a net.
- Slew on 1,885 pins at SS, most on the scan-enable net.
- The clock tree misses its own targets on both routed outlines: 151.4 ps of skew at SS and 619.8 ps of insertion on
  `mee`, 252.1 ps and 714.3 ps on `mee_short`, with macro offsets from 105.3 ps ahead to 43.0 ps behind the register
  mean on `mee` and from 106.0 ps ahead to 39.3 ps behind on `mee_short`.
- Placed timing of r20 meets its bound, but its worst paths, from `noc_arvalid` to the key store and the counter
  macros, will lose about 60 ps once the macro clock branch leads the registers after the clock tree, and a
  placement one RTL change away (r19) left -52.6 ps. The maintenance data select of r18 to r20 is one-hot and relies
  on a LOOKUP hitting at most one way; no check asserts it (`runs/r17_port_bounds.rst`).
- Size: 157,359 logic cells at synthesis (r20; 157,998 in r16) against the size check's 150,000 and the plan's 50,000. Mapping the
  flops with their data inverted at D took the count to 150,677, but the netlist then failed the placed rule script
  on its chains and needed a narrower core, on which the AR port paths failed by up to 158 ps (runs r14 and r15), so
  it was taken out again.
- The shortened outline starts at 58.4% rather than 56%, because the base's netlist after global placement carries
  that placement's buffering.
- Five mutants survive the bench, four of the 30 over all modules (26 of 30, 86.7%) and one of the 20 in control. The
  RTL changes of r16 drew mutant 0, the walker's shadow root never retired. The signoff release of the earlier
  sessions stopped its equivalence proof after a fixed 20 s and left it a survivor in three of five local CI runs, which stood as a
  'tool:' row in `signoff/pending`. signoff 1.6d gives the proof about a minute: in two runs of the mutants check on
  the RTL of `f25da13`, and a third on the RTL of r20, it proved mutant 0 equivalent each time, and the row was
  removed. Reading the RTL agrees that
  it changes no port: every root write arms the shadow with the value that the register block then holds, and the
  core reset clears both. For the five survivors, a trace of every output port in every cycle of the twelve runs
  was identical with and without each of them (on the RTL before r13, where the control survivor was numbered 107),
  and reading the RTL found no input sequence that would show them. No test catches them, and they stay listed (mutant 0 with them, for its reading):

  | mutant | change | why no output changes |
  | --- | --- | --- |
  | 0 (proved equivalent by signoff 1.6d) | tree walker's shadow root never retired | the shadow holds the root that the register block shows once the write lands |
  | 15 | enable of counter-data macro 3 held high | extra reads in idle cycles, whose data no register takes |
  | 16 | dispatch idle held high in `STATUS.IDLE` | a request in dispatch is always also an unanswered request of the NoC slave, which clears the bit |
  | 19 | one match term of pending entry 24, block 0 on lane 1, dropped | block 0 never completes a keystream on that lane |
  | 28 | reset of `line[0]` in the pending buffer lost | the line address is read only while the entry is live, after it is written |
  | 108 | tree walker's transfer address taken before the read port settles | every use of the address follows a settled write of it |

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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the four-state reset check and its fault, the flow through placement of `mee` with its checks, `signoff run --early` on both levels, and the floorplan rule script with its fault (about 50 minutes on eight threads) |
| `make place`, `cts`, `grt`, `route`, `finish` | the flow of `mee` to that stage in `build/mee`; add `FLOW_VARIANT=short` for `mee_short`, or `FLOW_VARIANT=band` or `stagger` for the floorplan trials of r11 (`flow/band.mk`, `flow/stagger.mk`), whose synthesis gives the base's netlist |
| `make place-timing`, `report-placed` | the placement's own repair branch of `mee` (threshold swap by `flow/vt_swap.tcl`, then `repair_timing`, then a second repair once legal by `flow/repair_again.tcl`; about an hour on six threads in r20), and its timing by unit at SS with `scan_en` held low (`flow/report_placed.tcl`): the trial netlist's placed figure |
| `make short` | the base through placement, its scan-inserted netlist, and `mee_short` to GDS |
| `make eco` | the timing ECO on the routed `mee`: slew and hold repair at the fast corner, incremental routing, final report and GDS, as variant `eco` |
| `make signoff` | both levels to GDS, `signoff run` on each, and the own checks (hours) |
| `scripts/grt_probe.tcl` | the global-routing probe of r11: a placed database routed with every layer derated by 0.30, its overflow written as a marker report for `make hotspots`'s script (`MEE_DB`, `MEE_PROBE_REPORT`) |
| `make hotspots` | where the router's markers of a routed level lie, in bins of 12 um with the cells' utilization and pin density under them and the units of the marked nets (`scripts/route_hotspots.tcl`); add `FLOW_VARIANT=short` |
| `make views` | the hand-off views of a level: abstract, Liberty at SS and FF, netlist, SDC, GDS and SPEF |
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
