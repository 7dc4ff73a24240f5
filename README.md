# Epsomite-MEE

Epsomite-MEE is an inline memory encryption and integrity engine for one die-to-die memory port. It encrypts every
64-byte line with AES-128 in counter mode, tags it with a 64-bit Carter-Wegman MAC over GF(2^64), and checks every line
that it reads back before the plaintext is released. Counters are split (a 64-bit major and 64 seven-bit minors for
each 4 KB page), held in a 256-block counter cache, and authenticated by a counter tree of up to four levels under a
root counter for each region. The block is one flat hardened level, `mee`, in ASAP7 at 1.1 GHz (909 ps) with 23 SRAM
macros, and has a second outline, `mee_short`, for the change order that cedes a strip along the north edge.

![mee after placement and timing repair, run r05](doc/images/mee_placed.png)

*`mee` after placement and timing repair (run r05): the eight counter SRAMs in a south and a north row on the west side, the key
store in the north row, the ten pending register files in the east columns, and the NoC and adapter pins on the west
and east edges. Supply straps are left out of the picture.*

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. The bench, coverage and mutant figures come
from `make ci` on a clean clone of the RTL that this README describes.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with OCV | 909 ps, slack not negative | placed WNS -144 ps and TNS -719 ns after repair, ideal clocks | r05 |
| sustained rate on counter hits | at most 18 cycles a line | 17.16 cycles a line | bench `test=workload` |
| keystream of a read hit | at most 26 cycles | 26 cycles, equal to the `LATENCY` register | bench `test=latency` |
| loaded keystream latency | reported | 88.5 cycles | bench `test=workload` |
| starting utilization | 52.5% | 52.37% (23,912.2 um2 of cells) | r05 |
| outline | about 2:1, long east-west | die 356.4 x 181.44 um (64,665 um2), core 352.08 x 177.12 um | r05 |
| cells | about 50,000, at most 150,000 logic cells at synthesis | 158,650 logic cells, 178,206 cells at synthesis | r05 |
| SLVT share | at most 35% | 0.3% (467 of 181,684 placed cells) | r05 |
| line and branch coverage | at least 90% | 98.5% of lines, 97.2% of branches | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| hold at FF, IR drop, DRC, LVS | met | not run: the design has not been through the clock tree and routing | none |

## Status

The RTL, the testbench, the reference model, the Murphi models, the constraints and the flow through placement are
in place for the full-size design. The design is **not signed off**, and the RTL is not frozen.

What is closed:

- Every unit of the plan is written at full size, with the review fixes in it. The top-level bench (twelve runs) passes
  on the RTL and on the RTL as Yosys reads it, with coverage and mutant scores above their bars.
- Both Murphi models pass (`make model`, about 200 s), and each counterexample they found is a bench test.
- The floorplan, pins, power grid, scan replacement and 16 chains are scripted, and the placed database passes the
  floorplan rule script, the placement checks and `signoff run --early` on both levels.

What is open (also in `signoff/pending`):

- Placed timing misses the 909 ps target: -144 ps after repair in r05, against the -45 ps bound for placement. The
  remaining paths are listed in `runs/r05_placement.rst`.
- The design is 3.6 times the planned cell count, and 6% over the size check's bar of 150,000 logic cells.
- Clock tree, routing, GDS, the shortened outline, power, IR drop, the scan shift simulation, the pin comparison and the
  full sign-off run have not been done. The feed points for the drop analysis in `signoff/mee.toml` were made for the
  first outline and must be made again (`make power-sources`) before the drop is analysed.
- The design is one flat level, so no flat-timing script across levels is needed.

## Building and testing

You need the tools that the project runs, as installed on the `chip` machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, with the ASAP7 platform), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. `make model` also needs Debian's `rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the four-state reset check and its fault, the flow through placement of `mee` with its checks, `signoff run --early` on both levels, and the floorplan rule script (about 45 minutes on eight threads) |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement of `mee` into `build/mee` |
| `make place-timing` | the same, then timing repair after placement |
| `make model` | the two Murphi models (outside CI) |

`build/` holds every result and is not committed; make it a link to a folder outside the checkout if you want results
to survive a fresh clone.

## Documents

- `doc/specification.rst`: the design, its units, pipeline, memories, clocks and floorplan
- `doc/interface.rst`: ports, registers and every outcome you can observe
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and what covers each
- `doc/models.rst`: the Murphi models
- `runs/`: the table of runs and a record of each run that decided something
