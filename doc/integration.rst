===============================
Kurashiki-CMC integration notes
===============================

.. sectnum::
   :suffix: .

-----
Block
-----

Kurashiki-CMC (top module ``cmc``) removes the common-mode phase from the
traces of the DAS interrogator. It is delivered as one flat hard block in
IHP SG13G2, a 5:1 strip that sits between two neighbors. Traces arrive from
the phase demodulator on the north long edge, two channels per cycle at
120 MHz, and the corrected channels leave for the framer on the south long
edge at the same rate. The byte-wide register ring, the scan chains and the
memory test use the west short edge. Twelve of the fourteen SRAM macros
stand in two rows along the long edges, and the other two in the middle of
the band between the rows, which holds about 34,000 standard cells.

The ports and registers are specified in the Kurashiki-CMC interface
document, and the operation in the Kurashiki-CMC specification.

The figures of these notes come from run 18, the release run. That run was a
``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a clean clone of
commit 79cb7a7. Its repair round stopped when its own extraction showed no
miss, after four rounds of repair that added 677 cells.

Run 18 ended ``SIGNOFF PASS cmc: 29 passed``, and every one of the
project's own checks passed. The release run of the sign-off command
(``--release``) on the same build ended ``SIGNOFF PASS cmc: 30 passed``,
with the figures of run 18 as its record. The block is signed off as
release 1.0 at commit 79cb7a7.

Each measured figure stands in a table whose heading names the run, so that
a later run can replace it cell by cell. Section `Open items`_ lists what is
still open and what was not checked.

-------
Outline
-------

The origin is the south-west corner of the die, and north is the long edge
toward the demodulator. The boxes below were read from the final database
of run 18. They are the same as in run 15.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Box
     - Lower left, run 18 (um)
     - Upper right, run 18 (um)
     - Size, run 18 (um)
   * - die
     - 0.00, 0.00
     - 4,924.80, 1,001.70
     - 4,924.80 x 1,001.70
   * - core
     - 17.76, 11.34
     - 4,906.56, 990.36
     - 4,888.80 x 979.02

The core is sized for 52% starting utilization at an aspect of 5:1, as
section Outline of the specification derives. The die adds the margins
given below. W is the die width.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Item
     - Rule
     - Value (um)
   * - core width
     - square root of five times the core area, in whole sites of 0.48 um
     - 4,888.80
   * - core height
     - core width divided by 5, rounded up to 259 rows of 3.78 um
     - 979.02
   * - die width W
     - core width plus at least 9.6 um on each side, rounded up to a
       multiple of 28.8 um, so that the strap pitch W / 60 falls on the
       0.48 um track grid
     - 4,924.80
   * - west margin
     - half the spare width, rounded down to whole sites (37 sites)
     - 17.76
   * - east margin
     - the rest of the spare width
     - 18.24
   * - die height
     - core height plus three rows (11.34 um) above and below
     - 1,001.70

The layers are divided between block and chip as listed below. The chip
routes over the block on TopMetal2 only.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Layer
     - Use in the block
     - Use by the chip over the block
   * - Metal1
     - cells and their rails
     - none
   * - Metal2 to Metal5
     - signal routes, macro straps on Metal5
     - none
   * - TopMetal1
     - supply straps, which are the block's supply pins
     - none, apart from the TopVia2 cuts of the taps
   * - TopMetal2
     - none (0 shapes in run 18)
     - supply rails and routes, under rule TM2.bR

----
Pins
----

The 112 signal pins lie on the north, south and west edges, grouped by
interface as summarized below. The east edge has no pin. Each pin is a
rectangle 0.20 um wide that reaches 0.72 um into the die from its edge.
Positions are pin centers, along the edge from the origin, read from the
final database of run 18. They are the same as in run 15. The abstract LEF
of the hand-off views is written from the same database.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - Interface
     - Pins
     - Edge
     - Layer
     - Span along the edge, run 18 (um)
   * - main clock and reset
     - 2
     - north
     - Metal2
     - x 2,460.96 to 2,464.80
   * - demodulator input
     - 34
     - north
     - Metal2
     - x 2,444.64 to 2,480.16
   * - framer output
     - 34
     - south
     - Metal2
     - x 2,444.64 to 2,480.16
   * - register ring
     - 20
     - west
     - Metal3
     - y 496.86 to 574.98
   * - scan and test mode
     - 18
     - west
     - Metal3
     - y 223.02 to 778.26
   * - memory test
     - 4
     - west
     - Metal3
     - y 253.26 to 391.86

The north and south pins lie in the 40 um gap between the two center macros
of each row. The pin placer chose the positions within each window by wire
length, so the bits of a bus are not in index order. The chip must connect
them as the tables below give them.

The main clock and reset are placed as follows.

====================  =========  ==================
Pin                   Direction  x, run 18 (um)
====================  =========  ==================
``clk``               in         2,464.80
``rst_n``             in         2,460.96
====================  =========  ==================

The demodulator pins are placed as follows.

====================  =========  ==================
Pin                   Direction  x, run 18 (um)
====================  =========  ==================
``dmd_valid``         in         2,460.00
``dmd_sot``           in         2,459.04
``dmd_phase0[0]``     in         2,461.92
``dmd_phase0[1]``     in         2,448.48
``dmd_phase0[2]``     in         2,451.36
``dmd_phase0[3]``     in         2,452.32
``dmd_phase0[4]``     in         2,453.28
``dmd_phase0[5]``     in         2,454.24
``dmd_phase0[6]``     in         2,455.20
``dmd_phase0[7]``     in         2,456.16
``dmd_phase0[8]``     in         2,457.12
``dmd_phase0[9]``     in         2,458.08
``dmd_phase0[10]``    in         2,444.64
``dmd_phase0[11]``    in         2,449.44
``dmd_phase0[12]``    in         2,445.60
``dmd_phase0[13]``    in         2,446.56
``dmd_phase0[14]``    in         2,447.52
``dmd_phase0[15]``    in         2,450.40
``dmd_phase1[0]``     in         2,467.68
``dmd_phase1[1]``     in         2,465.76
``dmd_phase1[2]``     in         2,476.32
``dmd_phase1[3]``     in         2,469.60
``dmd_phase1[4]``     in         2,472.48
``dmd_phase1[5]``     in         2,475.36
``dmd_phase1[6]``     in         2,468.64
``dmd_phase1[7]``     in         2,478.24
``dmd_phase1[8]``     in         2,473.44
``dmd_phase1[9]``     in         2,480.16
``dmd_phase1[10]``    in         2,477.28
``dmd_phase1[11]``    in         2,479.20
``dmd_phase1[12]``    in         2,471.52
``dmd_phase1[13]``    in         2,474.40
``dmd_phase1[14]``    in         2,466.72
``dmd_phase1[15]``    in         2,470.56
====================  =========  ==================

The framer pins are placed as follows.

====================  =========  ==================
Pin                   Direction  x, run 18 (um)
====================  =========  ==================
``frm_valid``         out        2,452.32
``frm_sot``           out        2,447.52
``frm_phase0[0]``     out        2,460.96
``frm_phase0[1]``     out        2,451.36
``frm_phase0[2]``     out        2,460.00
``frm_phase0[3]``     out        2,459.04
``frm_phase0[4]``     out        2,446.56
``frm_phase0[5]``     out        2,456.16
``frm_phase0[6]``     out        2,444.64
``frm_phase0[7]``     out        2,453.28
``frm_phase0[8]``     out        2,450.40
``frm_phase0[9]``     out        2,457.12
``frm_phase0[10]``    out        2,449.44
``frm_phase0[11]``    out        2,458.08
``frm_phase0[12]``    out        2,455.20
``frm_phase0[13]``    out        2,448.48
``frm_phase0[14]``    out        2,454.24
``frm_phase0[15]``    out        2,445.60
``frm_phase1[0]``     out        2,480.16
``frm_phase1[1]``     out        2,473.44
``frm_phase1[2]``     out        2,472.48
``frm_phase1[3]``     out        2,471.52
``frm_phase1[4]``     out        2,470.56
``frm_phase1[5]``     out        2,469.60
``frm_phase1[6]``     out        2,468.64
``frm_phase1[7]``     out        2,467.68
``frm_phase1[8]``     out        2,466.72
``frm_phase1[9]``     out        2,465.76
``frm_phase1[10]``    out        2,479.20
``frm_phase1[11]``    out        2,478.24
``frm_phase1[12]``    out        2,477.28
``frm_phase1[13]``    out        2,476.32
``frm_phase1[14]``    out        2,475.36
``frm_phase1[15]``    out        2,474.40
====================  =========  ==================

The ring pins are placed as follows.

====================  =========  ==================
Pin                   Direction  y, run 18 (um)
====================  =========  ==================
``ring_clk``          in         533.82
``ring_rst_n``        in         520.38
``ring_in_valid``     in         532.98
``ring_in_data[0]``   in         514.50
``ring_in_data[1]``   in         507.78
``ring_in_data[2]``   in         504.42
``ring_in_data[3]``   in         574.98
``ring_in_data[4]``   in         517.86
``ring_in_data[5]``   in         544.74
``ring_in_data[6]``   in         554.82
``ring_in_data[7]``   in         553.98
``ring_out_valid``    out        532.14
``ring_out_data[0]``  out        518.70
``ring_out_data[1]``  out        496.86
``ring_out_data[2]``  out        500.22
``ring_out_data[3]``  out        528.78
``ring_out_data[4]``  out        505.26
``ring_out_data[5]``  out        534.66
``ring_out_data[6]``  out        527.10
``ring_out_data[7]``  out        516.18
====================  =========  ==================

The scan and test-mode pins are placed as follows.

====================  =========  ==================
Pin                   Direction  y, run 18 (um)
====================  =========  ==================
``scan_en``           in         776.58
``test_mode``         in         519.54
``scan_in[0]``        in         231.42
``scan_in[1]``        in         223.86
``scan_in[2]``        in         778.26
``scan_in[3]``        in         772.38
``scan_in[4]``        in         223.02
``scan_in[5]``        in         769.86
``scan_in[6]``        in         777.42
``scan_in[7]``        in         485.94
``scan_out[0]``       out        775.74
``scan_out[1]``       out        269.22
``scan_out[2]``       out        268.38
``scan_out[3]``       out        758.10
``scan_out[4]``       out        774.90
``scan_out[5]``       out        418.74
``scan_out[6]``       out        774.06
``scan_out[7]``       out        585.90
====================  =========  ==================

The memory-test pins are placed as follows.

====================  =========  ==================
Pin                   Direction  y, run 18 (um)
====================  =========  ==================
``bist_en``           in         253.26
``bist_start``        in         323.82
``bist_done``         out        383.46
``bist_fail``         out        391.86
====================  =========  ==================

------
Supply
------

Straps
======

The block's supply pins are its TopMetal1 straps, which run the full height
of the die in pairs of VDD and VSS. Inside the block they reach the cell
rails through via stacks and the macros through Metal5 straps. Their
geometry, read from the final database of run 18, is listed below. It is
the same as in run 15. Pair k is centered at x = k W / 60.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value, run 18
   * - layer
     - TopMetal1
   * - strap width
     - 4.00 um
   * - gap between the straps of a pair
     - 3.00 um, VDD on the west, VSS on the east
   * - pair pitch (W / 60)
     - 82.08 um
   * - pairs
     - 59 (k = 1 to 59)
   * - first pair
     - VDD x 76.58 to 80.58 um, VSS x 83.58 to 87.58 um
   * - last pair
     - VDD x 4,837.22 to 4,841.22 um, VSS x 4,844.22 to 4,848.22 um
   * - strap length
     - y 0.00 to 1,001.70 um

Chip taps
=========

The chip's TopMetal2 rails cross the block along its length, VDD at one
quarter of the height from the north edge and VSS at one quarter from the
south edge. Each rail drops six taps at x = (2i + 1) W / 12, i = 0 to 5.
With H the die height, the VDD rail is centered at y = 3H / 4 (751.275 um)
and the VSS rail at y = H / 4 (250.425 um). Each tap lands on the strap of
its own net in pair 10i + 5, which is centered on the tap. The tap points and
the straps under them are listed below. Sign-off fed each net at these
twelve points.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - i
     - Tap x (um)
     - VDD strap x, run 18 (um)
     - VSS strap x, run 18 (um)
   * - 0
     - 410.40
     - 404.90 to 408.90
     - 411.90 to 415.90
   * - 1
     - 1,231.20
     - 1,225.70 to 1,229.70
     - 1,232.70 to 1,236.70
   * - 2
     - 2,052.00
     - 2,046.50 to 2,050.50
     - 2,053.50 to 2,057.50
   * - 3
     - 2,872.80
     - 2,867.30 to 2,871.30
     - 2,874.30 to 2,878.30
   * - 4
     - 3,693.60
     - 3,688.10 to 3,692.10
     - 3,695.10 to 3,699.10
   * - 5
     - 4,514.40
     - 4,508.90 to 4,512.90
     - 4,515.90 to 4,519.90

The TopVia2 cuts of a tap must stay on the strap of their own net, because
the strap of the other net lies 3.0 um beside it under the same rail.

TopMetal2 spacing
=================

The chip must keep rule TM2.bR of the kit over the block. Two TopMetal2
lines must be at least 5.0 um apart where one of them is wider than 5.0 um
and they run side by side for more than 50 um. The rule holds for the chip's
rails, straps and power rings as for any other TopMetal2 line. The block
draws no TopMetal2, so the rule can only be checked on the chip's layout.

--------------
Static IR drop
--------------

The static IR limit is 2% of the 1.2 V supply per rail at 1.25 times
full-load power. The limit covers the chip's grid and the block's grid
together, because their drops add. Sign-off measured the block's part with
ideal sources at the six tap points of each rail on the TopMetal1 straps, at
the power of the workload run, which is full load. The drop scales with the
current, so at 1.25 times full load it is 1.25 times the measured drop. The
table below gives the block's share of the limit and what is left to the
chip, from its supply to the taps with their TopVia2 cuts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - VDD, run 18
     - VSS, run 18
   * - power at the workload, typical corner
     - 43.15 mW
     - 43.15 mW
   * - supply current at full load
     - 36.0 mA
     - 36.0 mA
   * - drop in the block at full load
     - 5.52 mV (0.460%)
     - 5.41 mV (0.451%)
   * - worst point
     - ``delaybuf_91_clk`` at 2,461.90, 469.21 um
     - ``delaybuf_189_clk`` at 2,462.28, 465.32 um
   * - drop in the block at 1.25 times full load
     - 6.90 mV (0.575%)
     - 6.76 mV (0.564%)
   * - share of the 2% limit
     - 28.8%
     - 28.2%
   * - left to the chip at 1.25 times full load
     - 17.10 mV (1.425%)
     - 17.24 mV (1.436%)

------
Clocks
------

The block has two clocks, listed below. They enter as plain clocks and are
asynchronous to each other. ``clk`` is the ADC clock divided by two outside
the block. Both clocks must run while either reset is asserted. Sign-off
timed each clock pin as driven by an ``sg13g2_buf_2``, like the other
inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - ``bist``
     - Uncertainty, setup and hold
   * - ``clk``
     - north, x 2,464.80 um
     - 8.333 ns
     - 40 ns
     - 8.333 ns
     - 0.25 ns, 0.05 ns
   * - ``ring_clk``
     - west, y 533.82 um
     - 40 ns
     - 40 ns
     - 40 ns
     - 0.25 ns, 0.05 ns

Sign-off times the block with a derate of 5% early and late on cells and
nets, and with extracted parasitics at max RC at the slow corner
(1.08 V, 125 C), nominal RC at typical (1.2 V, 25 C) and min RC at fast
(1.32 V, -40 C).

Insertion delay
===============

The insertion delay is the arrival of the clock at the register clock pins,
counted from the clock pin of the block. The port budgets count from the
mean of these arrivals, so a chip clock tree that balances the block must
treat its clock pin as a sink with the mean arrival as insertion delay. Skew
is the latest less the earliest arrival over the register clock pins of the
clock. The port-register spread is the largest distance from the mean of a
register on a port path, which sign-off holds to 3% of the period or 500 ps,
whichever is larger. The figures of run 18 are listed below.
They are the same in the three modes.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 12 16

   * - Clock
     - Corner
     - Earliest, run 18 (ns)
     - Mean, run 18 (ns)
     - Latest, run 18 (ns)
     - Skew, run 18 (ns)
     - Port-register spread, run 18 (ns)
     - Spread limit (ns)
   * - ``clk``
     - slow
     - 3.703
     - 4.253
     - 5.726
     - 2.023
     - 0.438
     - 0.5 (1.2 in ``shift``)
   * - ``clk``
     - typical
     - 2.274
     - 2.628
     - 3.601
     - 1.328
     - 0.289
     - 0.5 (1.2 in ``shift``)
   * - ``clk``
     - fast
     - 1.468
     - 1.711
     - 2.406
     - 0.939
     - 0.202
     - 0.5 (1.2 in ``shift``)
   * - ``ring_clk``
     - slow
     - 2.120
     - 2.263
     - 2.366
     - 0.246
     - 0.143
     - 1.2
   * - ``ring_clk``
     - typical
     - 1.290
     - 1.383
     - 1.435
     - 0.144
     - 0.093
     - 1.2
   * - ``ring_clk``
     - fast
     - 0.828
     - 0.888
     - 0.923
     - 0.095
     - 0.060
     - 1.2

The port-register spread of ``clk`` is within its 0.5 ns limit at every
corner. At slow the spread is 0.438 ns. It is set by ``_8067_``
(``u_in.s1_ch1[12]``, which takes ``dmd_phase1[12]``), whose clock arrives
at 3.815 ns, before the mean of 4.253 ns. The same register sets the spread
at typical and fast. The register of ``dmd_valid`` (``_8038_``, which holds
``u_in.s1_valid``) was moved by the repair round to the leaf net
``clknet_5_16_0_clk_regs`` in its second round, because the round's own
extraction put its clock at 5.056 ns against a mean of 4.457 ns. At slow,
sign-off has its clock at 4.438 ns, 0.185 ns after the mean.

The register clock pins behind the two clocks are counted below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Register clock pins, run 18
     - Registers on port paths, run 18
   * - ``clk``
     - 4,665
     - 83
   * - ``ring_clk``
     - 360
     - 105

Slack
=====

The worst slack of each mode in run 18 is listed below. Hold is given at
slow as well as at fast, because the two corners set it on different paths.
At slow the worst hold path is a scan path from a register of lane 0 to a
register of the top level (``g_lane[0].u_lane/_18916_`` to
``_7779_/SCD``), and at fast it is the path from ``scan_in[0]``. Setup and
hold are met at every corner. The worst setup path lies inside ``u_norm``,
from ``_8956_/Q`` to ``_8776_/D``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup at slow, run 18 (ns)
     - Hold at slow, run 18 (ns)
     - Hold at fast, run 18 (ns)
   * - ``func``
     - 0.017
     - 0.099
     - 0.045
   * - ``shift``
     - 13.992
     - 0.099
     - 0.045
   * - ``bist``
     - 0.017
     - 0.099
     - 0.045

The slack of the port paths against the budgets of section `Port budgets`_
is listed below for the ``func`` mode, whose figures the ``bist`` mode
repeats. The ``shift`` mode has more slack on the scan and memory-test
ports, because its period is 40 ns. Every port path has its smallest hold
slack at fast. The worst setup path from ``dmd_*`` ends on a port register
(``_8042_/D``, from ``dmd_phase0[3]``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup at slow, run 18 (ns)
     - Hold at fast, run 18 (ns)
   * - ``dmd_*``
     - 1.722
     - 0.259
   * - ``frm_*``
     - 2.241
     - 0.267
   * - ``ring_in_*``
     - 13.992
     - 0.205
   * - ``ring_out_*``
     - 18.400
     - 0.267
   * - ``scan_in[*]``
     - 0.656
     - 0.045
   * - ``scan_out[*]``
     - 2.133
     - 0.356
   * - ``bist_done``, ``bist_fail``
     - 2.678
     - 0.263

------------
Port budgets
------------

A port budget is the delay outside the block, counted from the mean register
clock arrival of the port's clock at each corner (section `Insertion delay`_),
not from the clock pin. The minimum delay is 0 ns at each clocked port. The
block was timed with an ``sg13g2_buf_2`` driving each input and with the
loads given for the outputs, so the chip's driver must be at least as strong
and its wire and load at most as heavy. The maximum delays of each mode are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 12 12 12 12

   * - Ports
     - Dir
     - Clock
     - ``func`` (ns)
     - ``shift`` (ns)
     - ``bist`` (ns)
     - Driver or load
   * - ``dmd_valid``, ``dmd_sot``, ``dmd_phase0``, ``dmd_phase1``
     - in
     - ``clk``
     - 3.3
     - 3.3
     - 3.3
     - ``sg13g2_buf_2``
   * - ``frm_valid``, ``frm_sot``, ``frm_phase0``, ``frm_phase1``
     - out
     - ``clk``
     - 3.75
     - 3.75
     - 3.75
     - 10 fF
   * - ``scan_in[0]`` to ``scan_in[6]``
     - in
     - ``clk``
     - 4.1665
     - 20
     - 4.1665
     - ``sg13g2_buf_2``
   * - ``scan_out[0]`` to ``scan_out[6]``
     - out
     - ``clk``
     - 4.1665
     - 20
     - 4.1665
     - 10 fF
   * - ``bist_done``, ``bist_fail``
     - out
     - ``clk``
     - 4.1665
     - 20
     - 4.1665
     - 10 fF
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 20
     - 20
     - 20
     - ``sg13g2_buf_2``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 20
     - 20
     - 20
     - 20 fF
   * - ``scan_in[7]``
     - in
     - ``ring_clk``
     - 20
     - 20
     - 20
     - ``sg13g2_buf_2``
   * - ``scan_out[7]``
     - out
     - ``ring_clk``
     - 20
     - 20
     - 20
     - 10 fF

The scan and memory-test status ports have half a period of their clock
outside the block. The other inputs are not clocked, and are constrained as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Ports
     - Constraint
   * - ``rst_n``, ``bist_start``
     - asynchronous, into two-flop synchronizers on ``clk``. Paths from the
       pin are bounded to one ``clk`` period (8.333 ns in ``func`` and
       ``bist``, 40 ns in ``shift``) without clock latency, and hold is not
       checked.
   * - ``ring_rst_n``
     - asynchronous, into a two-flop synchronizer on ``ring_clk``, bounded
       to 40 ns in the same way
   * - ``scan_en``, ``test_mode``
     - static, held by case analysis at 0 in ``func`` and ``bist`` and at 1
       in ``shift``. They change only while both clocks are stopped.
   * - ``bist_en``
     - held at 0 in ``func`` and ``shift`` and at 1 in ``bist``. It enters a
       synchronizer only, so it may change at any time.

------
Resets
------

Each clock domain has its own active-low reset. Both resets assert
asynchronously and release through a two-flop synchronizer, and the chip may
release them asynchronously. Their lengths and release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Reset
     - Clock
     - Minimum length
     - After release
   * - ``rst_n``
     - ``clk``
     - 20 ``clk`` cycles (167 ns)
     - The main domain leaves reset on the second rising ``clk`` edge after
       the pin rises. The post-reset window follows, in which INIT_BUSY reads
       1 and a start-of-trace is refused and counted. With the ring running
       and out of reset the window ends 263 ``clk`` cycles after the pin
       rises.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles (160 ns)
     - The ring node leaves reset on the second rising ``ring_clk`` edge and
       forwards nothing until it has seen ``ring_in_valid`` low for one
       cycle. The first byte of a frame can be taken on the fourth edge after
       the pin rises, with ``ring_in_valid`` low on the third. The registers
       return to their defaults.

The power-up order is as follows.

#. Start both clocks with both resets asserted.
#. Hold each reset for at least its minimum length with both clocks
   running.
#. Release the resets in either order.
#. Keep ``ring_in_valid`` low for at least one ``ring_clk`` cycle after
   ``ring_rst_n`` rises, then write the configuration over the ring.
#. Send the first trace once STATUS reads INIT_BUSY 0.

The post-reset window ends only after a configuration capture from the ring
side. When ``ring_rst_n`` is released after ``rst_n``, the window therefore
lasts until the first capture after the ring side's wait of 8 ``ring_clk``
cycles. Either reset may also be applied alone at any time, and the
specification gives its effect in section Resets. A ring reset returns the
registers to their defaults, so the configuration must be written again
after it.

In test mode (``test_mode`` 1) the reset pins reach the flops directly, past
the synchronizers.

----
Scan
----

Each flop is on one of eight scan chains, stitched by placement after
synthesis. The chains and their lengths on the final netlist of run 18 are
listed below. ``scan_out`` is tied to 0 in the RTL, so the chains exist only
in the netlist, which also gives the order of the flops on each chain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 22 26

   * - Chain
     - Clock
     - Input
     - Output
     - Flops, run 18
   * - 0
     - ``clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 667
   * - 1
     - ``clk``
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 667
   * - 2
     - ``clk``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 667
   * - 3
     - ``clk``
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 667
   * - 4
     - ``clk``
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 667
   * - 5
     - ``clk``
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 667
   * - 6
     - ``clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 663
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 360
   * - all
     -
     -
     -
     - 5,025

A shift runs as follows.

#. With both clocks stopped, set ``test_mode`` to 1, ``scan_en`` to 1 and
   ``bist_en`` to 0. ``scan_en`` selects the scan input of each flop and
   opens the clock gates through their test enables.
#. Hold ``rst_n`` and ``ring_rst_n`` high for the whole shift, because in
   test mode they clear the flops directly.
#. Run ``clk`` and ``ring_clk`` at 25 MHz. Chains 0 to 6 shift on ``clk``
   and chain 7 on ``ring_clk``, and each bit is taken on the rising edge.
   The port budgets of the ``shift`` mode apply.
#. A bit applied to a chain's input appears at its output after as many
   cycles of its clock as the chain has flops.

The result of the shift simulation on the final netlist of run 18 is given
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result, run 18
   * - shift of a 200-bit pattern through each chain at 25 MHz
     - all eight chains passed, with each bit in order

No capture mode is timed, and no test pattern set has been made for the
block.

-----------
Memory test
-----------

The memory test runs March C- on all fourteen macros at 120 MHz, one group
of macros at a time. The sequence below starts from normal operation with
``scan_en`` and ``test_mode`` at 0.

#. Raise ``bist_en``. A new start-of-trace is then refused (OVERRUN), a
   trace still arriving is discarded (SHORT), and traces received
   completely finish their readback before the macros switch to their BIST
   ports.
#. Read STATUS (address 0x10) over the ring until BIST_MODE (bit 9) reads 1.
   A status change reaches the ring registers within 12 ``ring_clk``
   cycles.
#. Raise ``bist_start`` and hold it high for at least 3 ``clk`` cycles.
   The pin is asynchronous, and an edge before BIST_MODE reads 1 is
   ignored.
#. ``bist_done`` falls at the start and rises when the last group is
   tested. ``bist_fail`` is valid while ``bist_done`` is high. Keep
   ``bist_en`` high until then, because lowering it abandons the test.
#. Read BIST_MAP (address 0x15) over the ring. Bits 0 to 13 mark the failing
   macros as the interface document gives in section Registers, and STATUS
   bits 10 and 11 repeat ``bist_done`` and ``bist_fail``.
#. Lower ``bist_en``. The macros return to their functional ports and the
   post-reset window runs, after which traces are accepted again. The next
   trace starts from the initial taps.

A test is started again from its first group by a new edge on ``bist_start``
(low for at least 3 ``clk`` cycles first). The simulation on the final
netlist of run 18 gave the results below. The planted fault holds bit 5 of
the read data of lane 0's first trace macro at 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result, run 18
   * - run time, ``bist_start`` edge to ``bist_done`` high
     - 26,108 ``clk`` cycles (217.6 us)
   * - good macros
     - ``bist_done`` 1, ``bist_fail`` 0, BIST_MAP 0x0000, STATUS 0x0600
   * - planted fault in lane 0, trace macro 0
     - ``bist_done`` 1, ``bist_fail`` 1, BIST_MAP 0x0001, STATUS 0x0E00

The power of the memory test was not measured. The test works on at most
three wide macros at a time, so that it draws less than full load.

-----
Power
-----

Full load is back-to-back 8,192-channel traces with every macro cycling,
quarter load one such trace in four trace slots, and idle no traces with the
ring clock running. The figures of run 18 are listed below, at the typical
corner on the final netlist with its extracted parasitics. The standard-cell
figures come from the project's power script as ``make power`` ran it on the
final database, and the whole-block figures from sign-off.

The power-ratio script of ``make checks`` gave the same standard-cell
figures in run 18.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 10 34

   * - Load
     - Power, run 18 (mW)
     - Share of full load, run 18
     - Limit
     - Activity
   * - idle, standard cells
     - 4.64
     - 11.1%
     - 15%
     - bench run ``test=idle``, 4,000 ``clk`` cycles from 1,000 cycles after
       the main reset ends (cycles 1,038 to 5,038)
   * - quarter, standard cells
     - 14.24
     - 34.3%
     - 40%
     - bench run ``test=quarter``, four trace slots from the first
       start-of-trace (cycles 389 to 19,013)
   * - full, standard cells
     - 41.51
     - 100%
     -
     - bench run ``test=workload``, three trace slots from the second
       start-of-trace (cycles 5,044 to 19,012)
   * - full, whole block
     - 43.15
     -
     -
     - bench run ``test=workload``, whole run (245.2 us)
   * - of which macros
     - 8.75
     -
     -
     - as above
   * - of which clock network
     - 17.29
     -
     -
     - as above

The activity behind the three windows is given below in toggles per ``clk``
cycle, with the share of time high in parentheses. A bus figure is the mean
of its bits, and the enable figures are the mean over the macros that have
the port (all fourteen for ``A_MEN``, the two histogram macros for
``B_MEN``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Signal
     - Idle, run 18
     - Quarter, run 18
     - Full, run 18
   * - ``clk``
     - 2.0000 (0.50)
     - 2.0000 (0.50)
     - 2.0000 (0.50)
   * - ``dmd_phase0``
     - 0
     - 0.0910 (0.52)
     - 0.3673 (0.45)
   * - ``dmd_phase1``
     - 0
     - 0.0905 (0.47)
     - 0.3660 (0.44)
   * - ``frm_phase0``
     - 0
     - 0.0938 (0.36)
     - 0.3607 (0.57)
   * - ``frm_phase1``
     - 0
     - 0.0935 (0.46)
     - 0.3618 (0.57)
   * - ``A_MEN``
     - 0
     - 0.0642 (0.066)
     - 0.3434 (0.307)
   * - ``B_MEN``
     - 0
     - 0.0001 (0.246)
     - 0.0004 (0.983)

The activity is taken from the bench runs on the final netlist, without cell
delays, so glitch power is left out. The power script found activity for
98.1% of the pins in each of its three runs. It dumps the activity from a
copy of the bench with one added statement (``ring_clk = 1'b0;``), which
works round a fault in the SAIF tracing of Verilator. The two sources rest
on different activity. Sign-off averages the whole workload run of
245.2 us, while the power script takes only its three trace slots from
42.0 us to 158.4 us. The standard-cell part of the sign-off figure
(34.40 mW) is lower than the full-load figure of the power script, and the
difference has not been analyzed. Leakage was measured at typical only.

``make power`` also estimates the SRAM power in each window, in two ways.
The kit's macro Liberty gives one scalar energy per clock edge for each
enable state. The analysis weighs each state by the product of its pins'
shares of time high, as if they were independent. The access count takes
every cycle with REN high as a read and every other cycle with MEN high as a
write, at the Liberty's energy, and adds the macros' leakage. Both rest on
the typical model alone, so every figure in the table below is an estimate.
The block figures add the standard-cell power of the same window.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Load
     - SRAM by analysis, run 18 (mW)
     - SRAM by accesses, run 18 (mW)
     - Block by analysis, run 18 (mW)
     - Block by accesses, run 18 (mW)
   * - idle
     - 0.005
     - 0.005
     - 4.643
     - 4.643
   * - quarter
     - 0.620
     - 6.564
     - 14.864
     - 20.807
   * - full
     - 14.963
     - 31.402
     - 56.472
     - 72.912

The two estimates differ by a factor of two at full load, and sign-off's
macro figure of 8.75 mW over the whole workload run is lower than either.
None of them has been compared with a measured macro. At idle the SRAM power
is leakage alone, because no enable is raised.

In the breakdown by clock-network group, the ungated part of the ``clk``
tree (210 cells) draws 3.36 mW in every window, which is 72% of the idle
standard-cell power. The ungated registers of ``clk`` add 0.80 mW.

The power table names the files that it read by their md5 checksums. Those
of run 18 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - md5, run 18
   * - final database
     - ``a7e04e7b2ec919bc8693b90f32b790be``
   * - final netlist
     - ``14c6ed13dd3231980412b66899d0cfdc``
   * - extracted parasitics
     - ``e4bfad4abf1161c428df9c5ddd0f77dd``

--------------
Hand-off views
--------------

The views are written from the final database into ``build/views`` by the
commands below, and ``make views`` writes all of them. None is committed.
For run 18, ``make views`` wrote every file in the table from the run's
final database, and ``make check-views`` passed. The check found the same
114 ports (the 112 signal pins and the two supplies) in the netlists, the
LEF, the GDS pin labels and each of the three Liberty files, and the two
clocks as clock pins in the LEF and in each Liberty file. It also failed on
its case with a renamed LEF pin, as it must. Each of the three Liberty
sessions of run 18 reported 272 drivers that the SPEF view leaves
unannotated, where sign-off's own extraction left none of the 47,643 loaded
nets without parasitics. These nets were not examined. The figures in these
notes were not read from the views.

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 46

   * - View
     - Command
     - Files
     - Content
   * - GDS
     - ``make views-gds``
     - ``cmc.gds``
     - the final layout with the macros' layouts
   * - LEF
     - ``make views-lef``
     - ``cmc.lef``
     - abstract with the signal pins, the clock pins marked as such, the
       TopMetal1 straps as supply pins, and the occupied layers as
       obstructions
   * - netlist
     - ``make views-netlist``
     - ``cmc.v``, ``cmc_physical.v``
     - the final Verilog netlist with the scan chains, without and with the
       physical cells (the second with supply pins)
   * - SPEF
     - ``make views-spef``
     - ``cmc_slow.spef``, ``cmc_typ.spef``, ``cmc_fast.spef``
     - nominal extraction with the kit's rules at typical, and the same with
       capacitance times 1.12 at slow (max RC) and times 0.88 at fast
       (min RC), as sign-off uses them
   * - Liberty
     - ``make views-lib``
     - ``cmc_slow.lib``, ``cmc_typ.lib``, ``cmc_fast.lib``
     - timing model of the ``func`` mode for each corner, each written in
       its own OpenROAD session with only that corner's libraries and SPEF
   * - SDC
     - ``make views-sdc``
     - ``cmc_func.sdc``, ``cmc_shift.sdc``, ``cmc_bist.sdc``
     - constraints of each mode as read on the built clock tree, with the
       port budgets counted from the mean clock arrival

The kit gives the macros' fast model at 1.32 V and -55 C only, so the fast
views pair it with the standard cells at 1.32 V and -40 C.

----------
Open items
----------

Sign-off's pending list is empty for run 18.

The load item that run 15 left open is closed. That run failed one register
output at slow (``_8410_/Q``, which holds ``beat_ch0[8]``, 300.5 fF against
300 fF). The repair round had passed it, because OpenSTA's violation count
treats an excess under about 1 fF as zero. The repair round now holds each
output's largest load over the corners to 99% of the output's own Liberty
limit. In run 18 no pin is over its slew, load or fanout limit at any
corner. The closest load at slow is 62.17 fF against 64 fF (``A_DOUT[47]``
of lane 0's tap macro 0).

Setup is met with 0.017 ns at slow, and hold at every corner, with 0.045 ns
at fast and 0.099 ns at slow. The macro pin closest to its slew limit at
slow is ``A_DIN[54]`` of lane 0's trace macro 1, at 0.575 ns against
0.595 ns. The worst register clock-pin slew is 106.6 ps at typical against
150 ps.

One fault of the repair round is open, and its cause is not known. The
resizer can stop with RSZ-0074 when it fails to build a tree from the global
routes of a net. The round then ends that step and goes on, and a stopped
setup repair is made again by sizing alone. In run 18 this happened three
times, listed below. The round still ended with no miss on its own
extraction.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Round
     - Step, run 18
     - Net, run 18
   * - 3
     - setup repair (``repair_timing``)
     - ``u_norm/_2766_``
   * - 3
     - second ``repair_design``
     - ``g_lane[0].u_lane/_06918_``, a local net with three pins
   * - 4
     - second ``repair_design``
     - ``g_lane[0].u_lane/_06918_``

Every script of ``make checks`` passed in run 18: the scan shift, the
four-state check after reset, the memory test, the power ratios, the gated
flops (96.7%), the outline, the TopMetal2 check and the clock slew.
The kit's extra DRC rules, which sign-off leaves out above 10,000 cells,
passed on the GDS of run 18 in a run of their own (``make drc-extra``).

The clock-slew script does not apply, because the constraints set no
clock-path transition limit. The clock pins are therefore held only to
their Liberty limits, which sign-off checks.

The following were not checked in run 18.

- The kit's density rules were not run, and DRC and LVS treat the macros
  as black boxes.
- TM2.bR over the block depends on the chip's TopMetal2 and can only be
  checked at chip level. The block itself draws no TopMetal2 shape.
- Equivalence was checked with ``scan_en`` and ``test_mode`` at 0 only, and
  32 of its 19,549 compare points rest on 20,000 random cycles rather than a
  proof.
- No capture mode is timed and no test pattern set exists (section `Scan`_).
- The power of the memory test and the leakage at the slow corner were not
  measured, and the SRAM power rests on the typical macro model alone.

----------------------
Sources of the figures
----------------------

The figures of these notes were taken from run 18 as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figures
     - Source in run 18
   * - boxes, pins, straps, TopMetal2 shapes
     - the final database, read with OpenROAD (``read_db``) for these notes,
       and its GDS
   * - insertion delay, skew, port-register spread, slack
     - the sign-off report and its timing tables for each mode and corner.
       The earliest and latest arrivals come from the per-register table,
       whose spread at slow equals the report's skew.
   * - IR drop, whole-block power
     - the IR-drop and power checks of sign-off
   * - standard-cell power ratios
     - the power-ratio script, which ``make power`` and ``make checks`` both
       run
   * - activity, SRAM estimates, clock-network breakdown, checksums
     - the power table of ``make power`` on the final database
   * - scan chains, memory test
     - the scan-shift and memory-test simulations of ``make checks`` on the
       final netlist
   * - hand-off views
     - ``make views`` and ``make check-views`` on the final database
