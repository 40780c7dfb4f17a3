========================
Run 03: lane regions
========================

The plan keeps each lane's cells in its half with placement regions. Two
attempts failed at global placement, and the block is built without them.

With a region around each lane's datapath (a 700 x 456 um box at W/4 and
3W/4), the global placer diverged::

    [INFO GPL-0015] Region area:                319438.000 um^2
    [INFO GPL-0017] Fixed instances area:       2201865.120 um^2
    [INFO GPL-0019] Utilization:                    -8.704 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts every site under a macro or blockage in the whole core
(2,201,865 um2) against the region's own area, so no region smaller than
about 2.5 mm2 gets a positive target density while the macros cover 41% of
the core. Region type (inclusive or exclusive) makes no difference. Stretching
each region's bounding box with a one-site box under a macro of the other
lane avoided the divergence, but the initial placer then clamped the lane's
cells to the bounding box and spread them over 3.5 mm of the band.

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - result
     - lane 0 x span (um)
     - inflation
     - congestion
   * - base
     - none
     - converged
     - 1,058 to 2,680
     - +3.0%
     - 1.16
   * - P1
     - datapath boxes
     - GPL-0305, diverged
     -
     -
     -
   * - P2
     - stretched boxes
     - converged
     - 789 to 4,464
     - +46.5%
     - 1.52

Without regions the two lanes still separate, because each reads only the
macros of its own half (see the layout picture). The plan's regions are
therefore not implemented, and the specification says so.
