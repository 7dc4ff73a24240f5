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
after the clock tree, where the macros show more plainly, is `doc/images/mee_base_4_cts.png` (run r06).*

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. The bench, coverage and mutant figures come
from `make ci` on a clean clone. Timing and clock figures before routing are from the flow's own reports and the clock
report, with placement parasitics, not from sign-off.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with OCV | 909 ps, slack not negative | WNS -210.5 ps, TNS -1,171 ns after the tree and its repair | r06 |
| hold | slack not negative at SS and FF | -73 ps at FF and -91 ps at SS after hold repair (one corner loaded) | r06 |
| clock skew | at most 10% of the period (own target) | 120.5 ps at SS, 85.1 ps at FF between registers of `clk` (`mee_short`: 147.3, 84.1) | r06, r07 |
| insertion delay | at most 450 ps at SS (own target) | 495 ps mean, 548 ps latest at SS (`mee_short`: 507, 575) | r06, r07 |
| macro clock offset | about 60 ps ahead of the register mean at SS | 35 ps ahead on average, from 94 ps ahead to 52 ps behind, 6 of 33 pins behind (`mee_short`: 43 ps ahead on average, none behind) | r06, r07 |
| global routing | no overflow | no overflow after 12 passes (`mee`); 544 overflowing track edges after 30 passes in one column at x 114 to 138 um (`mee_short`) | r08 |
| detailed routing | no violation | 12,949 violations after four passes, most on M2 to M4 (`mee`); not run (`mee_short`) | r08 |
| sustained rate on counter hits | at most 18 cycles a line | 17.16 cycles a line | bench `test=workload` |
| keystream of a read hit | at most 26 cycles | 26 cycles, equal to the `LATENCY` register | bench `test=latency` |
| loaded keystream latency | reported | 88.5 cycles | bench `test=workload` |
| starting utilization, `mee` | 52.5% | 52.37% (23,912.2 um2 of cells in 45,663.6 um2 free) | r06 |
| starting utilization, `mee_short` | 56% | 58.36% (24,873.7 um2 of cells in 42,621.6 um2 free) | r07 |
| outline, `mee` | about 2:1, long east-west | die 356.4 x 181.44 um (64,665.2 um2), core 352.08 x 177.12 um | r06 |
| outline, `mee_short` | north strip of 6.25% of the free area ceded | die 356.4 x 172.8 um (61,585.9 um2), strip 8.64 um | r07 |
| cells | about 50,000, at most 150,000 logic cells at synthesis | 158,650 logic cells, 178,206 cells at synthesis; 202,550 after the tree | r06 |
| SLVT share | at most 35% | 1.6% of 202,550 cells (`mee`), 1.2% of 198,989 (`mee_short`) | r06, r07 |
| pins of the kept edges | unchanged between the outlines | 438 west, 426 east and 38 south pins unchanged; 106 north pins moved down 8.64 um in order | r07 |
| scan | 16 chains, each flushed | 16 chains of 1,565 or 1,566 flops pass the shift simulation on the clock-tree netlists of both outlines | r06, r07 |
| line and branch coverage | at least 90% | 98.5% of lines, 97.2% of branches | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| equivalence, RTL match, gate simulation, crossings | pass | pass on the clock-tree database of `mee` | r06, sign-off `--only` |
| power, IR drop, DRC, LVS, routed timing | met | not run: the design has not been routed | none |

## Status

The design is **not signed off**. The RTL is frozen at commit `17080c3`, the last change to `rtl/`: from here on an
RTL change needs a reason from a report, a review or a failing test. The first full pass reached the clock tree and
global routing on both outlines, not detailed routing, the GDS or a whole sign-off run.

What is closed:

- Every unit of the plan is written at full size, with the review fixes in it. The top-level bench (twelve runs) passes
  on the RTL, with coverage and mutant scores above their bars, and runs in CI.
- Both Murphi models pass (`make model`, about 200 s), and each counterexample they found is a bench test.
- The floorplan, pins, power grid, scan replacement, 16 chains, clock tree with the macro branch, and both outlines
  are scripted. The shortened outline holds the base's scan-inserted netlist and keeps the west, east and south pins
  exactly.
- On the clock-tree database of `mee`, sign-off's equivalence, RTL match (proof and random runs), gate-level simulation
  of the bench (24 items) and crossing checks pass, and the structure check passes with the fixed port bits listed.
- The own checks are written and each has been seen to fail on a bad input: the four-state reset check, the floorplan
  rule script (starting utilization of both outlines), the Vt mix, the clock report, the pin comparison and the scan
  shift simulation.

What is open (also in `signoff/pending`):

- Routing. Global routing overflows along the macro rows, where the counter and pending buses run (`runs/r06_clock_tree.rst`);
  the cause is the cell count in this floorplan. The 30-pass result (940 track edges) was lost to the flow's antenna
  step, which is now skipped. No detailed routing, GDS, DRC, LVS, power, IR drop or routed timing
  exists yet, and no whole sign-off run has been made on either level.
- Timing after the tree: -210.5 ps of setup, held by clock-gate enable checks and the r05 paths, and hold misses of up
  to 91 ps, at both corners. Hold repair with both corners loaded also chases paths into the register block that
  one-corner sign-off does not see. Issue 2's placed bound (-45 ps) is not met either (-144 ps in r05).
- The clock tree misses its own targets: 120.5 ps of skew at SS, 548 ps of insertion, and macro offsets spread from
  94 ps ahead to 52 ps behind the register mean rather than 60 ps ahead. The non-default rule at the root is taken off before global routing.
- Size: 158,650 logic cells at synthesis against the size check's 150,000 and the plan's 50,000.
- The shortened outline starts at 58.4% rather than 56%, because the base's netlist after global placement carries
  that placement's buffering.
- The design is one flat level, so no flat-timing script across levels is needed.

## Sign-off

The installed `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off. `signoff/mee.toml` and
`signoff/mee_short.toml` configure the two levels; each includes its locked limits file. The functional mode reads
`constraints/mee_func.sdc` and `constraints/mee_func_case.sdc`, which holds `scan_en` low; the flow reads the first
alone, so that scan paths get their hold repair. `signoff/pending` lists every open item with its figure.

## Building and testing

You need the tools that the project runs, as installed on the `chip` machine: the `signoff` command, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, with the ASAP7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3. `make model` also needs Debian's `rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the four-state reset check and its fault, the flow through placement of `mee` with its checks, `signoff run --early` on both levels, and the floorplan rule script with its fault (about 50 minutes on eight threads) |
| `make place`, `cts`, `grt`, `route`, `finish` | the flow of `mee` to that stage in `build/mee`; add `FLOW_VARIANT=short` for `mee_short` |
| `make short` | the base through placement, its scan-inserted netlist, and `mee_short` to GDS |
| `make signoff` | both levels to GDS, `signoff run` on each, and the own checks (hours) |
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
