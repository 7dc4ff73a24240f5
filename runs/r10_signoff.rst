Whole sign-off of both routed levels to their verdicts (r10)
===========================================================

Run r10 runs ``signoff run`` whole, with ``--record``, on the routed databases and GDS of r08 (``mee``) and r09
(``mee_short``), unchanged, so that every check reaches its result once. Both runs ran side by side with seven jobs
each (``signoff run signoff/mee.toml -j 7 --record`` and ``signoff run signoff/mee_short.toml -j 7 --record``,
``patience = 4``), from 21:13 to 23:53 (``mee``, 9,557 s to its routing check's end) and to 23:42
(``mee_short``, 8,945 s). Before them, the pending rows that the shortened outline's macros and power checks and the
record checks were expected to pass were taken out; both runs then ended with no pending row left unused. The RTL
is that of the freeze (commit ``17080c3``).

Verdicts
--------

::

    SIGNOFF OPEN mee (not signed off): 20 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mee_short (not signed off): 21 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical;
      not applicable: antenna, rebuilt, levels, faults, record

Every check that failed stands in ``signoff/pending`` with its figure; nothing is signed off. Both runs wrote their
main figures to ``runs/signoff.csv`` (15 a level), which later runs are held to within 2%.

Passed on both: lock, design, bench, structure, coverage, equivalence, placement, gate-level simulation, mutants,
crossings, RTL match, grid, macros, power, parasitics, corners, exceptions, constrained, sdc and goals; and frozen
(against the base's ``3_scan.v``) on ``mee_short``.

What the checks that ran for the first time found
-------------------------------------------------

The routing check (the router's checker afresh with the technology LEF's rules, then a trace of every wire) ran
for the first time to its end on both levels. It checks the die in 18 strips (six each at three tile sizes), about
1.5 minutes each on four threads, which ran between the other checks from 21:42 to 23:52 (``mee``) and from 21:54 to
23:42 (``mee_short``):

.. list-table::
   :header-rows: 1

   * - item
     - ``mee``
     - ``mee_short``
   * - router-rule markers
     - 12,751 in 36 rules (end-of-line keep-out on M2 2,634, shorts on M2 1,581, keep-out on M4 1,412 and on M3
       1,171, spacing on M3 988, shorts on M3 813 and on M4 659)
     - 51,094 in 35 rules (shorts on M2 7,852, keep-out on M2 5,634 and on M4 4,371, shorts on M4 4,168 and on M3
       4,075)
   * - shorts traced in the wires
     - 3,040
     - 16,690
   * - open signal nets
     - 0 of 204,188
     - 0 of 200,558
   * - nets above M7, wires outside the die
     - none
     - none

The power check passed on both; its figures, at the typical corner (sign-off's default) over the workload run of
12,198 ns, with the macros' power the specification's estimates: ``mee`` 173.2 mW (130.5 mW in the macros, 6.05 mW
leakage), ``mee_short`` 172.7 mW (130.4 mW in the macros, 5.86 mW leakage). The drop at that power, with the 36 feed
points a net of ``power.sources``: ``mee`` VDD 16.5% (104.0 mV at ``u_pending_buffer.u_pend_data_1``), VSS 12.5%;
``mee_short`` VDD 16.4% (103.5 mV at ``u_pend_data_1``), VSS 11.7% (73.5 mV at ``u_pend_data_7``), against 3%.

Clocks on ``mee_short``: port registers up to 136.2 ps from the clock mean at SS (484 of 2,203), 131.4 ps at TT
(433) and 127.9 ps at FF (351), against 45.45 ps; clock slew 122.4 ps at TT on 125 of 25,050 clock pins against
60 ps. Its macros check passed.

The checks that r08 and r09 had reached gave the same figures again, since the databases are the same: setup
-642.8 ps (``mee``) and -721.9 ps (``mee_short``) at SS, hold -99.0 and -203.5 ps at their worst corner, judged DRC
markers 618 and 3,580, 868 and 573 shorts in the GDS, 1,885 and 1,125 pins over the slew limit at SS, and 158,650
cells against 150,000. They are in ``signoff/pending`` and in the README's table.
