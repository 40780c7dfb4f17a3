=================================
Run 01: trial synthesis and LANES
=================================

The first full synthesis counted the block for both values of ``LANES``,
flat, with Yosys clock gating (``sg13g2_slgcp_1``) and the flow's ABC script
for area. The table below gives the figures of the flow's synthesis report.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2)
     - ABC buffers
     - cells without buffers
     - flops
     - clock gates
   * - 2
     - 34,424
     - 524,831
     - 2,156
     - 32,268
     - 4,978
     - 171
   * - 1
     - 24,055
     - 383,194
     - 1,557
     - 22,498
     - 3,935
     - 153

Two lanes are kept. Their count is the nearest to the planned 31,000 cells
(32,268 without buffers against 22,498), and their cell area of about
0.507 mm2 clears the 0.41 mm2 below which twelve wide macros no longer fit two
rows of six with the planned gaps. One lane would have needed the closed-up
rows, and it doubles ``out_cycles`` to 8,191, which the specification's limit
of 4,096 does not allow. The planned size in the specification was corrected
to about 34,000 cells.

The outline follows from the two-lane area without ABC buffers::

    core area  = (1,978,192 + 507,212) / 0.52 = 4,779,623 um2
    core width = sqrt(5 x 4,779,623) = 4,888.6 um, rounded to 4,888.80 um
    core height = 977.8 um, rounded to 979.02 um (259 rows)

This gives an aspect of 4.994:1 and a starting utilization of 51.9%.

Not run here: a synthesis at the slow corner's own clock target per unit.
Each unit's cell count at the start was taken from unit synthesis without
clock gates and is not repeated.
