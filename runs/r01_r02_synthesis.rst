First full synthesis (r01, r02)
===============================

The first synthesis of the full-size RTL (r01) gave 211,372 cells, 24,818 of them flops, and 24,269 um2 of standard
cells, four times the planned 50,000 cells. The report's largest groups were AO21 (34,795 cells), BUFx2 from ABC
(23,915) and the flops. A generic-gate synthesis of each unit on its own put the AES core first (45,504 gates), then the
pending buffer (41,489), the tree walker (20,507) and the counter cache (18,616).

The AES core held 56 table S-boxes of 562 cells each. A composite-field S-box (GF((2^4)^2), 292 cells, 16 levels, 523 ps
alone) took the core from 54,226 to 38,075 cells in the same synthesis flow and left 90 ps of slack in round stage A.
With it, r02 gave 193,039 cells, of which 170,482 are logic cells (buffers and ties left out) and 24,077 are flops, and
22,862 um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - logic cells
     - flops
     - standard-cell area (um2)
   * - r01
     - 211,372
     - not counted
     - 24,818
     - 24,269
   * - r02
     - 193,039
     - 170,482
     - 24,077
     - 22,862

The size check allows 1.5 times the 100,000 cells of the limits, so r02 is still over it by 14%. The flops are mostly in
the pending buffer (6,162), the AES core (3,697), the tree walker (3,592), the counter cache (3,163) and the NoC slave
(2,796). The overrun is listed in ``signoff/pending``. ``ROUND_UNITS`` stays at 3, the value nearest the planned size
among those that keep the 18-cycle rate, since 4 adds a round unit of about 3,500 cells.
