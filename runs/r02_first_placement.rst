============================
Run 02: first placed netlist
============================

The first global placement of the full design, with scan flops swapped in
before the grid and eight chains stitched by location, gave these figures at
the slow corner with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - func
     - -0.32
     - -0.99
     - 5
   * - bist
     - -0.32
     - -0.99
     - 5

The worst path runs inside ``g_lane[0].u_lane`` through about 40 logic levels,
mostly the carry chain of the tap update's product and sum. The crossings
(+6.83 ns), the reset recovery paths (+4.13 ns) and ``ring_clk`` paths
(+15.3 ns) meet. Both modes are within 5% of the period (-0.42 ns), so the
RTL was not changed; timing repair after placement takes the rest.

The flow's own lines::

    slack (VIOLATED)  -0.316
    g_lane[0].u_lane/_18526_/D (sg13g2_sdfrbpq_1)

The floorplan check passed 15 of 15 items on this database (aspect 4.994:1,
placed utilization 55.1%, 12 + 2 macros fixed in their rows and
orientations, pins 36 north, 34 south and 42 west, Metal2 to Metal5, eight
chains over 4,965 scan flops), and failed as intended on the two broken
cases under tests/cases. The early sign-off run passed lock, sdc,
constrained and exceptions in every mode once the ports without a
specification budget had entries in the sign-off configuration.

The picture below is the placed database after detailed placement, coloured
by unit as in the README (lane 0 blue, lane 1 green, histograms orange, clock
gates yellow, other logic grey, macros dark grey). The two lanes separate
into their halves without placement regions, and the tap macros at both ends
are reached across an emptier band.

.. image:: placed.png
