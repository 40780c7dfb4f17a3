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
120 or 125 MHz by the speed grade, and the corrected channels leave for the framer on the south long
edge at the same rate. The byte-wide register ring, the scan chains and the
memory test use the west short edge. Twelve of the fourteen SRAM macros
stand in two rows along the long edges, and the other two in the middle of
the band between the rows, which holds about 34,000 standard cells.

The ports and registers are specified in the Kurashiki-CMC interface
document, and the operation in the Kurashiki-CMC specification.

Release 1.2 adds 49 groups of spare cells, 784 cells in all, which are
inserted after detailed placement and serve metal-only changes after
tape-out (section `Spare cells`_). The function, latency, ports, pin positions,
registers and port budgets are those of release 1.1, and so is the abstract
LEF. The netlist, GDS, parasitics and timing views are new, and the chip
must take them again.

Release 1.3 adds the tap hold bit ADAPT.HOLD as a metal-only revision of
release 1.2 (section `Release 1.3 revision`_). Only Metal1 to Metal5 and
Via1 to Via4 changed. Every other mask, every cell and its place, the pins,
the outline and the supply straps are those of release 1.2, so the chip's
LEF and the block's place stay as they are. The netlist, GDS, parasitics
and timing views are new, and the chip's fill must be redone over the
block. The figures of that section come from run 24.

Release 1.4 is a new layout of the whole block, built at 8.333 ns and
signed off at both speed grades on run 36, with the handshake mends of
section `Resets`_ and a 125 MHz grade on the same database (section `Speed
grades`_). Every mask changes. The ports, registers, latency, outline and
port budgets stay those of release 1.3, and the function too, apart from
the CTRL writes and status reads around resets that the interface now
specifies. Setup slack at slow is +0.384 ns at 8.333 ns and +0.051 ns at
8.0 ns, and hold slack +0.051 ns at fast (run 36).

Release 1.4 is withdrawn, because its GDS breaks the kit's cumulative
antenna rule on three SRAM address nets. Release 1.5 replaces it with a new
layout of the same design, which has an ``sg13g2_antennanp`` diode at every
SRAM input and at every gate that an SRAM output drives, 3,087 in all, and
293 more from the router's antenna repair. Every mask changes again. The
ports, pins, registers, outline, function and port budgets are release
1.4's. The diodes stand in the physical netlist and the GDS, and not in the
netlist without physical cells. Setup slack at slow is +0.350 ns at
8.333 ns and +0.017 ns at 8.0 ns, hold slack +0.045 ns at fast, and block
power at full load 40.94 mW at 120 MHz and 42.57 mW at 125 MHz (run 37).
Unless a table names run 24, run 36 or run 37, the figures of these notes
are release 1.2's, from run 22.

The figures of these notes come from run 22, the closing run of release 1.2,
a ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a clean clone of
commit d27944f. The outline, pins, straps and the places of the clock
tree's top cells were read with OpenROAD from the final database of run 22.
The repair round of run 22 stopped when its own extraction showed no miss,
after two rounds of repair that added 434 cells.

Run 22 ended ``SIGNOFF PASS cmc: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. In the same ``make signoff`` the scan
shift script of ``make checks`` failed with the line below, because it
counted the 49 spare scan flops, which are on no chain by design, as flops
missing from the chains. The other eight scripts passed.

.. code-block:: text

   FAIL scan_shift 5026 of 5075 scan flops on the chains

Commit 9fec9c2 counts a spare scan flop whose clock is tied low apart from
the chains. ``make checks`` was then run again on the same build at commit
c672634, which holds that fix and run 22's record of sign-off figures, and
all nine scripts passed. The release run of the sign-off command
(``signoff run signoff/cmc.toml --release``) was then made on the same
build at commit c672634. It ended ``SIGNOFF PASS cmc: 30 passed; not
applicable: frozen, rebuilt, levels, faults``. Run 23 repeated the whole
``make signoff`` from a clean clone of c672634 and passed it, with sign-off's
figures equal to run 22's record, all nine scripts passing and the same
final netlist.

Release 1.1 is run 21 at commit fa01f06, which ended ``SIGNOFF PASS cmc: 29
passed`` with every one of the project's own checks passing, and its
release run of the sign-off command ended ``SIGNOFF PASS cmc: 30 passed``.
Where these notes compare with release 1.1, the figures are run 21's.
Release 1.0 is run 18 at commit 79cb7a7, and the few figures of release 1.0
that are still quoted are run 18's.

Each measured figure stands in a table whose heading names the run, so that
a later run can replace it cell by cell. Section `Open items`_ lists what is
still open and what was not checked.

-------
Outline
-------

The origin is the south-west corner of the die, and north is the long edge
toward the demodulator. The boxes below were read from the final database
of run 22. They are the same as in runs 18 and 21.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Box
     - Lower left, run 22 (um)
     - Upper right, run 22 (um)
     - Size, run 22 (um)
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
     - none (0 shapes in run 22)
     - supply rails and routes, under rule TM2.bR

----
Pins
----

The 112 signal pins lie on the north, south and west edges, grouped by
interface as summarized below. The east edge has no pin. Each pin is a
rectangle 0.20 um wide that reaches 0.72 um into the die from its edge.
Positions are pin centers, along the edge from the origin, read from the
final database of run 22. Each of the 112 pins has the same layer, size and
position as in the final database of run 21, so a chip floorplan made for
release 1.1 keeps its pin positions. The abstract LEF of the hand-off views
is written from the final database.

Release 1.1 put 67 of the 112 pins at other positions than release 1.0
(run 18). A chip floorplan made for release 1.0 must therefore take the
positions again from the tables below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - Interface
     - Pins
     - Edge
     - Layer
     - Span along the edge, run 22 (um)
   * - main clock and reset
     - 2
     - north
     - Metal2
     - x 2,461.92 to 2,462.88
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
     - y 320.46 to 563.22
   * - scan and test mode
     - 18
     - west
     - Metal3
     - y 223.02 to 778.26
   * - memory test
     - 4
     - west
     - Metal3
     - y 309.54 to 387.66

The north and south pins lie in the 40 um gap between the two center macros
of each row. The pin placer chose the positions within each window by wire
length, so the bits of a bus are not in index order. The chip must connect
them as the tables below give them.

The main clock and reset are placed as follows.

====================  =========  ==================
Pin                   Direction  x, run 22 (um)
====================  =========  ==================
``clk``               in         2,462.88
``rst_n``             in         2,461.92
====================  =========  ==================

The demodulator pins are placed as follows.

====================  =========  ==================
Pin                   Direction  x, run 22 (um)
====================  =========  ==================
``dmd_valid``         in         2,460.96
``dmd_sot``           in         2,460.00
``dmd_phase0[0]``     in         2,444.64
``dmd_phase0[1]``     in         2,451.36
``dmd_phase0[2]``     in         2,452.32
``dmd_phase0[3]``     in         2,453.28
``dmd_phase0[4]``     in         2,454.24
``dmd_phase0[5]``     in         2,455.20
``dmd_phase0[6]``     in         2,456.16
``dmd_phase0[7]``     in         2,457.12
``dmd_phase0[8]``     in         2,458.08
``dmd_phase0[9]``     in         2,459.04
``dmd_phase0[10]``    in         2,445.60
``dmd_phase0[11]``    in         2,446.56
``dmd_phase0[12]``    in         2,447.52
``dmd_phase0[13]``    in         2,448.48
``dmd_phase0[14]``    in         2,449.44
``dmd_phase0[15]``    in         2,450.40
``dmd_phase1[0]``     in         2,465.76
``dmd_phase1[1]``     in         2,476.32
``dmd_phase1[2]``     in         2,475.36
``dmd_phase1[3]``     in         2,469.60
``dmd_phase1[4]``     in         2,472.48
``dmd_phase1[5]``     in         2,477.28
``dmd_phase1[6]``     in         2,468.64
``dmd_phase1[7]``     in         2,478.24
``dmd_phase1[8]``     in         2,467.68
``dmd_phase1[9]``     in         2,480.16
``dmd_phase1[10]``    in         2,479.20
``dmd_phase1[11]``    in         2,474.40
``dmd_phase1[12]``    in         2,471.52
``dmd_phase1[13]``    in         2,473.44
``dmd_phase1[14]``    in         2,466.72
``dmd_phase1[15]``    in         2,470.56
====================  =========  ==================

The framer pins are placed as follows.

====================  =========  ==================
Pin                   Direction  x, run 22 (um)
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
Pin                   Direction  y, run 22 (um)
====================  =========  ==================
``ring_clk``          in         442.26
``ring_rst_n``        in         320.46
``ring_in_valid``     in         513.66
``ring_in_data[0]``   in         547.26
``ring_in_data[1]``   in         493.50
``ring_in_data[2]``   in         505.26
``ring_in_data[3]``   in         527.94
``ring_in_data[4]``   in         548.94
``ring_in_data[5]``   in         492.66
``ring_in_data[6]``   in         563.22
``ring_in_data[7]``   in         542.22
``ring_out_valid``    out        520.38
``ring_out_data[0]``  out        504.42
``ring_out_data[1]``  out        482.58
``ring_out_data[2]``  out        478.38
``ring_out_data[3]``  out        479.22
``ring_out_data[4]``  out        496.86
``ring_out_data[5]``  out        489.30
``ring_out_data[6]``  out        501.06
``ring_out_data[7]``  out        508.62
====================  =========  ==================

The scan and test-mode pins are placed as follows.

====================  =========  ==================
Pin                   Direction  y, run 22 (um)
====================  =========  ==================
``scan_en``           in         773.22
``test_mode``         in         317.94
``scan_in[0]``        in         774.90
``scan_in[1]``        in         560.70
``scan_in[2]``        in         778.26
``scan_in[3]``        in         771.54
``scan_in[4]``        in         223.02
``scan_in[5]``        in         775.74
``scan_in[6]``        in         776.58
``scan_in[7]``        in         310.38
``scan_out[0]``       out        369.18
``scan_out[1]``       out        401.10
``scan_out[2]``       out        366.66
``scan_out[3]``       out        744.66
``scan_out[4]``       out        774.06
``scan_out[5]``       out        274.26
``scan_out[6]``       out        777.42
``scan_out[7]``       out        627.90
====================  =========  ==================

The memory-test pins are placed as follows.

====================  =========  ==================
Pin                   Direction  y, run 22 (um)
====================  =========  ==================
``bist_en``           in         309.54
``bist_start``        in         322.98
``bist_done``         out        381.78
``bist_fail``         out        387.66
====================  =========  ==================

------
Supply
------

Straps
======

The block's supply pins are its TopMetal1 straps, which run the full height
of the die in pairs of VDD and VSS. Inside the block they reach the cell
rails through via stacks and the macros through Metal5 straps. Their
geometry, read from the final database of run 22, is listed below. It is
the same as in runs 18 and 21. Pair k is centered at x = k W / 60.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value, run 22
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
     - VDD strap x, run 22 (um)
     - VSS strap x, run 22 (um)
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
ideal sources at the six tap points of each rail on the TopMetal1 straps. It
takes the power of its workload run, which is an average over the whole
bench run (29,422 ``clk`` cycles, 245.2 us). That run includes reset,
configuration, the first trace's input and the last traces' readback, so its
power lies below full load (section `Power`_).

The drop scales with the current. The table below therefore gives sign-off's
measured drop, the same at 1.25 times sign-off's power, and an estimate at
1.25 times full load. The estimate takes the larger of the two full-load
block power figures of section `Power`_ (70.62 mW by accesses in run 22)
and scales sign-off's drop linearly. What is left to the chip is counted
from the estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - VDD, run 22
     - VSS, run 22
   * - power of sign-off's workload run, typical corner
     - 40.62 mW
     - 40.62 mW
   * - drop in the block at that power, measured
     - 4.36 mV (0.363%)
     - 4.87 mV (0.406%)
   * - worst point
     - ``u_hist0/place21781`` at 2,026.05, 476.45 um
     - ``eco_clk_2_5`` at 2,023.08, 472.88 um
   * - drop at 1.25 times sign-off's power
     - 4.36 x 1.25 = 5.45 mV (0.454%)
     - 4.87 x 1.25 = 6.09 mV (0.507%)
   * - share of the 2% limit at 1.25 times sign-off's power
     - 22.7%
     - 25.4%
   * - full-load block power, estimate, run 22
     - 70.62 mW
     - 70.62 mW
   * - drop at 1.25 times full load, estimate
     - 4.36 x 1.25 x 70.62 / 40.62 = 9.48 mV
       (0.790%)
     - 4.87 x 1.25 x 70.62 / 40.62 = 10.58 mV
       (0.882%)
   * - share of the 2% limit at 1.25 times full load, estimate
     - 39.5%
     - 44.1%
   * - left to the chip at 1.25 times full load, estimate
     - 24.00 - 9.48 = 14.52 mV (1.210%)
     - 24.00 - 10.58 = 13.42 mV (1.118%)

The full-load figure rests on the SRAM estimates of section `Power`_, which
use the typical macro model alone, so the last three rows are estimates too.

------
Clocks
------

The block has two clocks, listed below. They enter as plain clocks and are
asynchronous to each other. ``clk`` is the ADC clock divided by two outside
the block. Both clocks must run while either reset is asserted. Either
clock may stop while neither reset is asserted, and the crossings complete
when it runs again. Sign-off timed each clock pin as driven by an
``sg13g2_buf_2``, like the other inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Clock
     - Pin, run 22
     - ``func``
     - ``shift``
     - ``bist``
     - Uncertainty, setup and hold
   * - ``clk``
     - north, x 2,462.88 um
     - 8.333 ns
     - 40 ns
     - 8.333 ns
     - 0.25 ns, 0.05 ns
   * - ``ring_clk``
     - west, y 442.26 um
     - 40 ns
     - 40 ns
     - 40 ns
     - 0.25 ns, 0.05 ns

Sign-off times the block with a derate of 5% early and late on cells and
nets, and with extracted parasitics at max RC at the slow corner
(1.08 V, 125 C), nominal RC at typical (1.2 V, 25 C) and min RC at fast
(1.32 V, -40 C).

Clock pin load
==============

The ``clk`` pin drives one buffer, ``clk_entry_buf`` (``sg13g2_buf_8``),
which is placed beside the pin with its lower left corner at 2,460.00,
986.58 um. Every other cell of the tree hangs below that buffer, so the
chip's driver sees one input pin and a short net. The capacitance of the pin
is listed below. It is the buffer's input pin capacitance from the
standard-cell Liberty plus the wire of the port net from sign-off's
extraction of run 22, which has 26.6 ohm between the pin and the buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Buffer input pin (fF)
     - Wire, run 22 (fF)
     - Total, run 22 (fF)
   * - slow
     - 8.00
     - 1.59
     - 9.59
   * - typical
     - 8.57
     - 1.42
     - 9.99
   * - fast
     - 9.25
     - 1.25
     - 10.50

Release 1.0 had no entry buffer. Its ``clk`` net carried 312 fF to six loads
in ``func`` at slow, so that with the ``sg13g2_buf_2`` driving cell the pin
read 0.995 ns of slew and 0.64 to 0.81 ns of delay (run 18). With the same
driving cell the pin of run 22 reads 0.047 ns of slew and 0.025 ns of delay
at slow, and 0.031 ns and 0.016 ns at typical, for a rising edge. These
figures were read for these notes with OpenSTA on sign-off's database,
parasitics and constraints of the corner.

Clock tree
==========

Below ``clk_entry_buf`` the ``clk`` tree has five branches. Four of them
start at the root gates (``sg13g2_slgcp_1``), which stop the clock of their
region while it has no work: ``u_gate_lane[0]`` and ``u_gate_lane[1]`` for
the two lanes with their macros, ``u_gate_end`` for the histograms, median
and divider, and ``u_gate_bist`` for the BIST sequencer and collars. Their
enables come from flops in ``cmc_ctrl``, and section Clock gating and idle
power of the specification gives when each gate is open.

The fifth branch is free and runs below one buffer, ``clk_free_buf``
(``sg13g2_buf_4``). It serves the registers that must sample while every
region is asleep and the enable gates of the free units, whose registers
load through register enables (60 registers and 37 gates in run 22).
Together with the trunk from the entry buffer to the root gates, it is the
only part of the ``clk`` tree that toggles while the block is idle. Release
1.1 rebuilt its delay. One chain above ``clk_free_buf`` keeps the branch
level with the gated regions, and each enable gate takes the rest of its
delay in a chain below the gate, where it toggles only while the gate is
open.

The branches of run 22 are listed below with the clock arrival at their
register clock pins in ``func``, counted from the ``clk`` pin. Locations are
lower left corners, read from the final database of run 22. The root gate
of lane 0 stands 1.44 um west of its place in run 21, and the other top
cells of the tree have not moved.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 12 12 12

   * - Branch
     - Location, run 22 (um)
     - Register clock pins, run 22
     - Mean at slow, run 22 (ns)
     - Range at slow, run 22 (ns)
     - Mean at typical, run 22 (ns)
     - Mean at fast, run 22 (ns)
   * - lane 0, root gate ``u_gate_lane[0]``
     - 1,238.88, 502.74
     - 1,473
     - 3.679
     - 3.275 to 4.070
     - 2.292
     - 1.514
   * - lane 1, root gate ``u_gate_lane[1]``
     - 3,539.04, 502.74
     - 1,466
     - 3.282
     - 3.102 to 3.544
     - 2.061
     - 1.379
   * - trace end, root gate ``u_gate_end``
     - 2,590.56, 370.44
     - 794
     - 4.158
     - 3.628 to 4.880
     - 2.573
     - 1.686
   * - memory test, root gate ``u_gate_bist``
     - 2,381.76, 374.22
     - 157
     - 4.116
     - 3.778 to 4.487
     - 2.534
     - 1.654
   * - free, behind the enable gates
     - 1,967.04, 510.30 (``clk_free_buf``)
     - 716
     - 3.667
     - 3.489 to 3.974
     - 2.279
     - 1.513
   * - free, free registers
     - as above
     - 60
     - 3.551
     - 3.484 to 3.694
     - 2.208
     - 1.480

The port budgets count from the mean over all registers of the clock
(section `Insertion delay`_), not from a branch. The chip needs no other
figure of the tree than the pin load above and the mean arrival below.

``ring_clk`` enters on the west edge and serves only the ring node, the
register file and the ring side of the crossings at the west end.

Insertion delay
===============

The insertion delay is the arrival of the clock at the register clock pins,
counted from the clock pin of the block. The port budgets count from the
mean of these arrivals, so a chip clock tree that balances the block must
treat its clock pin as a sink with the mean arrival as insertion delay. Skew
is the latest less the earliest arrival over the register clock pins of the
clock. The port-register spread is the largest distance from the mean of a
register on a port path, which sign-off holds to 3% of the period or 500 ps,
whichever is larger. The figures of run 22 are listed below. They are the
same in the three modes.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 12 16

   * - Clock
     - Corner
     - Earliest, run 22 (ns)
     - Mean, run 22 (ns)
     - Latest, run 22 (ns)
     - Skew, run 22 (ns)
     - Port-register spread, run 22 (ns)
     - Spread limit (ns)
   * - ``clk``
     - slow
     - 3.102
     - 3.647
     - 4.880
     - 1.778
     - 0.321
     - 0.5 (1.2 in ``shift``)
   * - ``clk``
     - typical
     - 1.957
     - 2.273
     - 3.001
     - 1.044
     - 0.186
     - 0.5 (1.2 in ``shift``)
   * - ``clk``
     - fast
     - 1.322
     - 1.505
     - 1.964
     - 0.642
     - 0.107
     - 0.5 (1.2 in ``shift``)
   * - ``ring_clk``
     - slow
     - 2.005
     - 2.188
     - 2.397
     - 0.393
     - 0.204
     - 1.2
   * - ``ring_clk``
     - typical
     - 1.179
     - 1.335
     - 1.460
     - 0.281
     - 0.148
     - 1.2
   * - ``ring_clk``
     - fast
     - 0.716
     - 0.853
     - 0.940
     - 0.223
     - 0.132
     - 1.2

At slow the port-register spread of ``clk`` is 0.321 ns, within its 0.5 ns
limit. It is set by ``g_lane[1].u_tap_bank/_1448_``, whose clock arrives at
3.326 ns, before the mean of 3.647 ns. As in release 1.1, the repair round
of run 22 added buffer stages in front of the clock pin of three early
port-path registers, for example ``g_lane[1].u_tap_bank/_1255_`` (3.366 ns
against a mean of 3.862 ns at slow by its own extraction, 2 stages). At
typical and fast the spread is within the limit, and ``ring_clk`` is well
within its limit at every corner. The skew of ``clk`` at slow grew from
1.664 ns in run 21 to 1.778 ns. The latest register, in the trace-end
branch, arrives 0.153 ns later than in run 21 and the earliest 0.039 ns
later. Skew has no limit of its own, and the port budgets count from the
mean.

The register clock pins behind the two clocks are counted below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Register clock pins, run 22
     - Registers on port paths, run 22
   * - ``clk``
     - 4,666
     - 84
   * - ``ring_clk``
     - 360
     - 105

Slack
=====

The worst slack of each mode in run 22 is listed below. Hold is given at
slow as well as at fast, because the two corners can set it on different
paths. The worst setup path runs from ``u_norm/_8847_/Q`` to
``u_norm/_8871_/D``. The worst hold path at slow runs from ``_7530_/Q`` to
``u_hist0/_540_/D``, and at fast from ``g_lane[1].u_trace_buf/_1081_/Q`` to
``u_hist1/_543_/SCD``. Setup and hold are met at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup at slow, run 22 (ns)
     - Hold at slow, run 22 (ns)
     - Hold at fast, run 22 (ns)
   * - ``func``
     - 0.143
     - 0.075
     - 0.056
   * - ``shift``
     - 14.891
     - 0.075
     - 0.056
   * - ``bist``
     - 0.143
     - 0.075
     - 0.056

The slack of the port paths against the budgets of section `Port budgets`_
is listed below for the ``func`` mode, whose figures the ``bist`` mode
repeats. The ``shift`` mode has more slack on the scan and memory-test
ports, because its period is 40 ns. Every port path has its smallest hold
slack at fast. The worst setup path from ``dmd_*`` runs from ``dmd_valid``
to ``_7259_/GATE``, and the smallest hold slack of a port path is on
``scan_in[7]``, into ``_7570_/SCD``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup at slow, run 22 (ns)
     - Hold at fast, run 22 (ns)
   * - ``dmd_*``
     - 1.331
     - 0.211
   * - ``frm_*``
     - 2.416
     - 0.212
   * - ``ring_in_*``
     - 14.891
     - 0.173
   * - ``ring_out_*``
     - 18.749
     - 0.166
   * - ``scan_in[*]``
     - 1.285
     - 0.142
   * - ``scan_out[*]``
     - 2.060
     - 0.238
   * - ``bist_done``, ``bist_fail``
     - 2.810
     - 0.291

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
       and out of reset, a start-of-trace from the third to the 263rd rising
       ``clk`` edge after the pin rises is refused, and from the 264th it is
       judged by the usual rules.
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
   ``ring_rst_n`` rises, then write the configuration over the ring. A
   CTRL write made once both resets have risen acts, in either order of
   release. One made while ``rst_n`` is still low acts after the release
   or is lost, as the interface's table of requests that meet gives.
#. Send the first trace once STATUS reads INIT_BUSY 0 in a read made at
   least 12 ``ring_clk`` cycles after the later of the two resets rises.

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

Each functional flop is on one of eight scan chains, stitched by placement
after synthesis. The chains and their lengths on the final netlist of run
22 are listed below. ``scan_out`` is tied to 0 in the RTL, so the chains
exist only in the netlist, which also gives the order of the flops on each
chain. The 98 spare flops, a scan flop and a flop with reset in each spare
group, are on no chain (section `Spare cells`_).

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 22 26

   * - Chain
     - Clock
     - Input
     - Output
     - Flops, run 22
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
     - 664
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 360
   * - all
     -
     -
     -
     - 5,026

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

The result of the shift simulation on the final netlist of run 22 is given
below. It comes from the second run of ``make checks`` at commit c672634
(section `Block`_).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result, run 22
   * - shift of a 200-bit pattern through each chain at 25 MHz
     - all eight chains passed, with each bit in order
   * - unused spare scan flops off the chains
     - 49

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
netlist of run 22 gave the results below. The planted fault holds bit 5 of
the read data of lane 0's first trace macro at 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result, run 22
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
ring clock running. The figures below were taken at the typical corner on
the final netlist with its extracted parasitics. The standard-cell figures
of each load come from the power-ratio script of ``make checks`` on the
final database of run 22, in the second run of ``make checks`` at commit
c672634 (section `Block`_). Since commit a3835a6 the power scripts give the
SRAM read data the activity of the dump (section `Open items`_). Run 21's
figures are listed beside them as the corrected script gives them on run
21's final database.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 9 32

   * - Load
     - Standard cells, run 22 (mW)
     - Share of full load, run 22
     - Standard cells, run 21 (mW)
     - Limit
     - Activity
   * - idle
     - 1.85
     - 4.7%
     - 1.84
     - 15%
     - bench run ``test=idle``, 4,000 ``clk`` cycles from 1,000 cycles after
       the main reset ends (cycles 1,038 to 5,038)
   * - quarter
     - 11.54
     - 29.4%
     - 11.55
     - 40%
     - bench run ``test=quarter``, four trace slots from the first
       start-of-trace (cycles 389 to 19,013)
   * - full
     - 39.21
     - 100%
     - 39.23
     -
     - bench run ``test=workload``, three trace slots from the second
       start-of-trace (cycles 5,044 to 19,012)

Idle standard-cell power is 1.85 mW, within the 2.3 mW that the
specification sets in section Idle power budget, and quarter and full load
lie below release 1.0's (14.24 and 41.51 mW in run 18), as that section
requires. The spare cells do not switch, so they add only their leakage.

Sign-off's power check gave the figures below for the whole block over the
whole workload run (245.2 us), which is not full load (section
`Static IR drop`_).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 22 (mW)
     - Run 21 (mW)
   * - whole block
     - 40.62
     - 40.64
   * - of which macros
     - 8.75
     - 8.75
   * - of which clock network
     - 14.85
     - 14.86

The SRAM estimates, the activity, the breakdown by clock-network group and
the checksums below come from the breakdown and table steps of ``make
power`` (``scripts/power_groups.tcl`` and ``scripts/power_table.py``) at
commit c672634. These were run for these notes on the output of run 22's
power-ratio script, with the final database and parasitics of that run. The
simulations were not run again. The breakdown gave the standard-cell totals
of the power-ratio script to within 0.002 mW.

The idle standard-cell power is split by clock-network group below. The
free ``clk`` tree is every ungated buffer and delay cell of ``clk``, from the
entry buffer to the root gates, the enable gates and the free registers.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group
     - Cells, run 21
     - Idle, run 21 (mW)
     - Cells, run 22
     - Idle, run 22 (mW)
   * - free ``clk`` tree
     - 75
     - 1.08
     - 76
     - 1.09
   * - root gates
     - 4
     - 0.01
     - 4
     - 0.01
   * - enable gates on the free branch
     - 37
     - 0.07
     - 37
     - 0.07
   * - free registers
     - 60
     - 0.31
     - 60
     - 0.31
   * - gated ``clk`` trees and registers
     - 7,096
     - 0.16
     - 7,097
     - 0.16
   * - ``ring_clk`` domain
     - 511
     - 0.21
     - 511
     - 0.21
   * - data logic and macro leakage
     - 39,583
     - 0.01
     - 40,356
     - 0.01
   * - standard cells and macro leakage
     -
     - 1.85
     -
     - 1.85

The data logic of run 22 includes the 784 spare cells. Release 1.0 (run 18)
drew 4.64 mW at idle, of which 3.36 mW in its free ``clk`` tree.

The activity behind the three windows is given below in toggles per ``clk``
cycle, with the share of time high in parentheses. A bus figure is the mean
of its bits, the read data figure is the mean over the 832 data outputs of
the fourteen macros, and the enable figures are the mean over the macros
that have the port (all fourteen for ``A_MEN``, the two histogram macros for
``B_MEN``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Signal
     - Idle, run 22
     - Quarter, run 22
     - Full, run 22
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
   * - SRAM read data
     - 0
     - 0.0048 (0.14)
     - 0.0316 (0.37)
   * - ``A_MEN``
     - 0
     - 0.0642 (0.07)
     - 0.3434 (0.31)
   * - ``B_MEN``
     - 0
     - 0.0001 (0.25)
     - 0.0004 (0.98)

The activity is taken from the bench runs on the final netlist, without cell
delays, so glitch power is left out. The power-ratio script found activity
for 98.2% of the pins in each of its three runs. It dumps the activity from
a copy of the bench with one added statement (``ring_clk = 1'b0;``), which
works round a fault in the SAIF tracing of Verilator. Leakage was measured
at typical only.

The two full-load figures for the standard cells differ. The standard-cell
part of sign-off's figure is 31.87 mW in run 22 (40.62 mW less 8.75 mW of
macros), against 39.21 mW from the power-ratio script of the same run. An
analysis on run 18, where the two were 34.40 and 41.51 mW, traced the
difference of 7.11 mW. The window explains 6.81 mW of it. Sign-off averages
the whole workload run from time 0 to the bench's end (29,422 ``clk``
cycles), which includes reset, configuration, the first trace's input and
the last traces' readback, while the script takes three steady trace slots.
The rest came from the Liberty files that sign-off reads. Its copy of the
typical standard-cell library from the ORFS platform (revision 0.1.3,
against the kit's 0.1.4) gave 0.45 mW less, and its own SRAM views gave
0.15 mW more. The script's figure
is therefore the full-load figure. The difference is 7.34 mW in run 22,
against 7.17 mW in run 21 before the correction of the power scripts, which
added 0.17 mW to the script's figure of run 21. It was not analyzed again.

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
     - SRAM by analysis, run 22 (mW)
     - SRAM by accesses, run 22 (mW)
     - Block by analysis, run 22 (mW)
     - Block by accesses, run 22 (mW)
   * - idle
     - 0.005
     - 0.005
     - 1.854
     - 1.854
   * - quarter
     - 0.620
     - 6.564
     - 12.164
     - 18.108
   * - full
     - 14.963
     - 31.402
     - 54.177
     - 70.617

The two estimates differ by a factor of two at full load, and sign-off's
macro figure of 8.75 mW over the whole workload run (run 22) is lower than
either. None of them has been compared with a measured macro. At idle the
SRAM power is leakage alone, because no enable is raised. The larger
full-load figure, 70.62 mW by accesses, is the one that section
`Static IR drop`_ scales.

The power table names the files that it read by their md5 checksums. Those
of run 22 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - md5, run 22
   * - final database
     - ``7d7c9fa9fa45507978679fed59627472``
   * - final netlist
     - ``0c63821d4030b0e2c1fd7af43617c9e6``
   * - extracted parasitics
     - ``b7813647e5a943e8490efdd9ce53cf54``

-----------
Spare cells
-----------

The block holds 49 groups of spare cells for metal-only changes after
tape-out, as the specification's section on spare cells and metal-only
ECOs describes. Each group holds two inverters, a NAND2, a NOR2, an A21OI,
a MUX2, an XOR2, a ``sg13g2_buf_4``, a delay cell, a flop with reset, a scan
flop, a clock gate and four ``sg13g2_tielo`` cells, 16 cells in all. Every
spare input is tied low through its own group's tie cells, the outputs are
open, and the flops and clock gates have their clocks tied low, so the
spares never switch. They are on no scan chain. Every functional standard
cell lies within 250 um of a complete group. In run 22 the farthest
functional cell, ``g_lane[1].u_lane/_18008_``, lies 227.7 um from its
nearest complete group, as the spare reach script of ``make checks`` gives
it.

A change that uses spares keeps every base layer of the block, its pins and
its abstract, so the chip's LEF and the block's place stay as they are. The
chip receives a new GDS, netlist, SPEF and timing views, and must fill the
block's area again (section `Density and fill`_).

The groups of the final layout are listed below, each by its center. The
table is written from the final database by ``make spare-table``, from run
24's here, so the seven groups that release 1.3 used
are marked with the cells that it took (section `Release 1.3 revision`_).

.. include:: spare_groups.rst

--------------------
Release 1.3 revision
--------------------

Release 1.3 makes the block's first functional change after release 1.2 as
a metal-only revision. The change is specified in the specification's
section Tap hold and the register ADAPT in the interface document. The
base is release 1.2's own final database, which ``make base`` rebuilds
from commit d27944f (the clone's history must hold that commit) and checks
against run 22's checksums. The script ``eco/hold.tcl`` maps the change
onto 15 spare cells of 7 groups and routes again only the nets that it
touched, with antennas mended by jumpers alone. Run 24 built it from a
clean clone, and its base's final netlist, DEF, database and SDC had run
22's checksums.

The masks that the chip must take again are listed below, as the GDS
comparison script of ``make checks`` gives them for run 24 (the shapes
that differ, XORed by layer, all lie on the 85 rerouted nets).

.. list-table:: Masks of release 1.3 against release 1.2 (run 24)
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Release 1.3
   * - wells, Activ, GatPoly, implants, Cont and every other layer below
       Metal1
     - unchanged
   * - Metal1 to Metal5, Via1 to Via4
     - changed on the 85 rerouted nets only
   * - TopVia1, TopMetal1
     - unchanged (the supply straps)
   * - TopVia2, TopMetal2
     - empty, as before

The block carries no fill, so the chip's fill over the block's area must
be generated again from the new GDS, because the routing layers changed.
The density figures of section `Density and fill`_ are those of release
1.2; run 24's are given in its record.

The spare cells that the change used, with their connections, and every
load that it moved from one net to another are listed in release 1.3's
patch table (doc/eco_patch.rst at commit 9b282f9), as its script wrote them
in run 24. Release 1.3 is rebuilt from that commit: ``git checkout
9b282f9``, then ``make base`` and ``make signoff`` with an empty
``build/``, since its build needs release 1.2's commit d27944f in the
clone's history.

Six registers are new, each on a spare scan flop on a leaf of its own
clock gate, and each is stitched into its domain's scan chain ahead of the
register whose leaf it shares. The chains are therefore longer by one
where a register joined them: 668, 667, 668, 668, 667, 668 and 664 flops
on ``clk`` and 362 on ``ring_clk``, 5,032 in all. Every flop is on a
chain. 43 spare scan flops remain.

With every trace held, full load draws less, because the eight tap macros
see reads only. The table below gives sign-off's block power, which
averages the bench's workload run from time 0 at typical with the SRAMs'
Liberty power, for the run ``test=workload`` (HOLD clear) and for
``test=workload +hold=1``, the same five 8,192-channel traces at the
560-cycle gap after a write of ADAPT.HOLD and a settling wait of 2 us. The
held run is 2.36 us longer, which lowers its average by less than 0.1%.

.. list-table:: Block power at full load, HOLD clear and set (run 24, typical)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - HOLD clear
     - HOLD set
     - Change
   * - block power
     - 40.63 mW
     - 36.17 mW
     - -4.46 mW
   * - SRAM macros
     - 8.75 mW
     - 6.82 mW
     - -1.93 mW
   * - standard cells
     - 31.89 mW
     - 29.36 mW
     - -2.53 mW
   * - clock network
     - 14.85 mW
     - 14.58 mW
     - -0.28 mW
   * - energy of the run
     - 9,960 nJ in 245.2 us
     - 8,956 nJ in 247.6 us
     -

The standard cells draw 2.53 mW less too, 1.30 mW of it in combinational
and 0.95 mW in sequential cells by sign-off's breakdown. With HOLD set the
tap bank's write enables and the address mux in front of each tap macro
stop switching, but the saving was not broken down further, so its causes
are not established.

After the change 42 groups are complete. The spare check lists the 7
groups that the change used and the cells beyond 250 um of a complete
group, 14,367 of the 47,343 functional cells in run 24 (the worst at
449.4 um), all within reach of a used group, whose remaining cells serve a
later change.

------------
Speed grades
------------

From release 1.4 the block has two speed grades of one layout, built at
8.333 ns and signed off twice on the same final database: as ``cmc`` with
``clk`` at 8.333 ns (120 MHz, for a 240 MS/s ADC) and as ``cmc_125mhz``
with ``clk`` at 8.0 ns (125 MHz, for a 250 MS/s ADC). This section
describes how the chip uses the two grades. Both grades of release 1.5 are
signed off on run 37.
The grade is the chip's choice of ``clk`` period in its functional and
memory-test modes. Nothing in the block is configured for it, and its
cycle behaviour is the same at both. Scan shift and ``ring_clk`` stay at
25 MHz, and the port budgets are the same in ns at both grades.

The constraints of each grade are the hand-off SDC files below, one for
each mode. The chip's timing of the block must use the files of its grade,
and the files of the 125 MHz grade also serve a chip that runs the block
below 125 MHz.

.. list-table:: Hand-off constraints by speed grade
   :header-rows: 1
   :widths: 20 20 60

   * - Grade
     - ``clk`` in ``func`` and ``bist``
     - Files
   * - 120 MHz
     - 8.333 ns
     - ``cmc_func.sdc``, ``cmc_shift.sdc``, ``cmc_bist.sdc``
   * - 125 MHz
     - 8.0 ns
     - ``cmc_125mhz_func.sdc``, ``cmc_125mhz_shift.sdc``,
       ``cmc_125mhz_bist.sdc``

The source of all six is ``constraints/cmc.sdc``, which takes the period
from the variable ``CLK_PERIOD`` (8.333 or 8.0, 8.0 by default). The
shift-mode files of the two grades are equal. The abstract LEF and the
Liberty timing models are one set for both grades, because a timing model
holds arcs and not the period.

Every mask of release 1.5 differs from release 1.3's, for both grades, so
the chip takes the new GDS, LEF, netlist, parasitics and timing views, and
its fill over the block must be generated again. The 120 MHz product moves
to release 1.5 at its next tape-out. A chip already built on release 1.2's
base layers keeps release 1.3, the metal-only revision, which stays at
120 MHz only.

----------------
Density and fill
----------------

The block carries no fill on any layer. The chip's fill must cover the
block's area on every layer from Activ to TopMetal2, inside the outline and
between the block's own shapes, so that the kit's density rules hold on the
chip. A fill that treats the block as a keep-out cannot meet them, because
every window over the block is below the window minimum on Metal2 and
Metal5, as are 22 of the 24 windows on Metal4 (run 22).

The kit's density deck was run on the GDS of run 22 with ``make density``,
which writes the deck's markers and log and a table of the measured figures
into ``build/density``. The die of the block (4,924.80 x 1,001.70 um,
4,933,172 um2) was taken as the chip area, and the windows are those of the
deck, 800 x 800 um stepped by 400 um, with the last row and column flush
with the die edge (24 windows). The global rules apply to the whole chip and
the window rules to every window of the chip, so the figures show what the
block's area contributes and where it is weakest. The deck gives the global
figures in its log and a window's figure only where that window breaks a
rule. The script of the target (``scripts/density.py``) measures every
window on the layers as the deck derives them and agrees with the deck on
the global figures and on the worst window of each broken rule.

The figures of run 22 are listed below against the kit's limits. A window
figure is the sparsest window for a minimum and the densest for a maximum.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14 14 14

   * - Layer
     - Global min / max
     - Global, run 22
     - Window min / max
     - Sparsest window, run 22
     - Densest window, run 22
     - Deck markers, run 22
   * - Activ
     - 35% / 55%
     - 31.55%
     - 25% / 65%
     - 28.67%
     - 34.20%
     - AFil.g
   * - GatPoly
     - 15% / none
     - 23.57%
     - none
     -
     -
     - none
   * - Metal1
     - 35% / 60%
     - 26.46%
     - 25% / 75%
     - 18.07%
     - 31.01%
     - M1.j, M1Fil.h (12 windows)
   * - Metal2
     - 35% / 60%
     - 19.01%
     - 25% / 75%
     - 11.23%
     - 22.75%
     - M2.j, M2Fil.h (24 windows)
   * - Metal3
     - 35% / 60%
     - 22.07%
     - 25% / 75%
     - 12.42%
     - 28.43%
     - M3.j, M3Fil.h (20 windows)
   * - Metal4
     - 35% / 60%
     - 21.61%
     - 25% / 75%
     - 11.80%
     - 25.03%
     - M4.j, M4Fil.h (22 windows)
   * - Metal5
     - 35% / 60%
     - 8.75%
     - 25% / 75%
     - 4.35%
     - 14.42%
     - M5.j, M5Fil.h (24 windows)
   * - TopMetal1
     - 25% / 70%
     - 9.58%
     - none
     -
     -
     - TM1.c
   * - TopMetal2
     - 25% / 70%
     - 0.00%
     - none
     -
     -
     - TM2.c
   * - LBE
     - none / 20%
     - 0.00%
     - none
     -
     -
     - none

No maximum is broken, and the slit rule (Slt.i) has no marker on any metal.
GatPoly meets its minimum without fill. The fill that the chip must supply
over the block is given below. The global row is the area that brings the
block's area to the global minimum on its own, and the window row the area
that the sparsest window needs. The chip may meet the global minimum with
denser fill elsewhere, but every window over the block must reach its own
minimum. TopMetal2 is the chip's layer, so its rails over the block count
toward its 25%.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Global, to the minimum, run 22 (um2)
     - Sparsest window, to 25%, run 22 (um2)
     - Headroom to the window maximum, densest window, run 22
   * - Activ
     - 169,970 (3.45 points)
     - none
     - 30.80 points
   * - Metal1
     - 421,450 (8.54 points)
     - 44,330 (6.93 points)
     - 43.99 points
   * - Metal2
     - 788,945 (15.99 points)
     - 88,112 (13.77 points)
     - 52.25 points
   * - Metal3
     - 637,960 (12.93 points)
     - 80,482 (12.58 points)
     - 46.57 points
   * - Metal4
     - 660,407 (13.39 points)
     - 84,496 (13.20 points)
     - 49.97 points
   * - Metal5
     - 1,295,079 (26.25 points)
     - 132,179 (20.65 points)
     - 60.58 points
   * - TopMetal1
     - 760,491 (15.42 points)
     - no window rule
     - no window rule
   * - TopMetal2
     - 1,233,293 (25.00 points)
     - no window rule
     - no window rule

On Metal1 to Metal5 the fill must therefore add from about 7 to 21
percentage points in the sparsest window, while the global maximum (60%)
and the window maximum (75%) leave at least 33 points above the block's
figures. On run 22 the deck ran for 1,273 s with four threads, and its log
gives at most 1.2 GB. The whole target took about 25 minutes, from the
deck's start to the writing of the table. Its peak memory was not measured.
The density check of sign-off (``density`` under ``[decks]``) is meant for
a layout with fill and is not set for the block.

--------------
Hand-off views
--------------

The views are written from the final database into ``build/views`` by the
commands below, and ``make views`` writes all of them. None is committed.
For run 22, ``make views`` wrote every file in the table from the run's
final database, and ``make check-views`` passed. The check found the same
114 ports (the 112 signal pins and the two supplies) in the netlists, the
LEF, the GDS pin labels and each of the three Liberty files, and the two
clocks as clock pins in the LEF and in each Liberty file. The LEF of run 22
is the same file, byte for byte, as that of run 21. The case with a renamed
LEF pin (``make check-views-case``) failed as it must on the views of run
22, as on those of runs 18 and 21, with the lines below.

.. code-block:: text

   FAIL views LEF pins against netlist ports: only in LEF: ring_reset_n; only in netlist: ring_rst_n
   FAIL views GDS pin labels against LEF pins: only in GDS: ring_rst_n; only in LEF: ring_reset_n
   views failed on its case as it must

Each of the three Liberty sessions of run 22 reported 862 drivers that the
SPEF view leaves unannotated (274 in run 21), where sign-off's own
extraction left none of the 47,898 loaded nets without parasitics. ``make
spef-drivers`` sorts them by kind from the database. They are drivers
with no load, which have no parasitics to give: 588 open outputs of the
spare cells (12 in each of the 49 groups), 272 open outputs of the clock
tree's dummy loads, and two delay buffers in the histograms' clock
(``u_hist0/delaybuf_32_clk``, ``u_hist1/delaybuf_25_clk``) that end chains
of buffers driving nothing. Run 24's views of release 1.3 leave 847, the 15
spare outputs that the change connected fewer. The figures in these notes
were not read from the views.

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
     - ``cmc_func.sdc``, ``cmc_shift.sdc``, ``cmc_bist.sdc``, and the same
       three as ``cmc_125mhz_*.sdc``
     - constraints of each mode and speed grade as read on the built clock
       tree, with the port budgets counted from the mean clock arrival

The kit gives the macros' fast model at 1.32 V and -55 C only, so the fast
views pair it with the standard cells at 1.32 V and -40 C.

The views of release 1.0 do not fit releases 1.1 and 1.2, whose pins have
moved. The LEF of release 1.1 fits release 1.2, but its other views do not,
because the netlist and layout have changed.

----------
Open items
----------

Sign-off's pending list is empty. Run 22 passed every item of sign-off.

In run 22 no pin is over its slew, load or fanout limit at any corner. The
closest load at slow is 62.75 fF against 64 fF (``A_DOUT[22]`` of lane 0's
tap macro 3). The macro pin closest to its slew limit at slow is
``A_DIN[56]`` of lane 0's trace macro 1, at 0.578 ns against 0.595 ns. The
worst register clock-pin slew is 111.6 ps at typical against 150 ps
(``g_lane[1].u_trace_buf/_1013_/CLK``).

Two faults of the repair round were analyzed on run 18, as the run record
"Run 18 again: the repair round's estimate gap and RSZ-0074" gives. After
its first round, each round of run 18 estimated setup 1.2 to 1.7 ns better
than the next extraction showed. The nets that a round makes or rewires are
estimated from placement and then routed through a block that is already
fully routed, where long edited nets extract up to about twice their
estimate. Edits made through the database (gate climbs, split clock leaves,
drive buffers) are not estimated at all. The round's global route routes
nothing on a routed block, so once every net has a wire, ``repair_timing``
switches to global routes that the routed nets do not have, and the resizer
stops with RSZ-0074. This happened three times in run 18.

The aim for release 1.1 was a repair round that converges in two repairs.
Run 21 needed three. The round of run 22 needed two repairs, which added
434 cells. The first repair estimated setup at +0.175 ns, and the next
extraction read +0.103 ns with a hold miss of 0.111 ns. The second repair
cleared the hold miss, and the last extraction read +0.142 ns of setup and
+0.056 ns of hold. No resizer command stopped with RSZ-0074. The causes are
still in the flow, so a round that buffers many long nets can again
estimate far from its extraction, and RSZ-0074 can occur again. A trial
patch that estimates the edited nets was run from run 18's base database
and was not taken into the flow.

The open item of release 1.1 on the SRAM read data is closed. The kit's
SRAM views give the read data an arc from the clock of type
``rising_edge``, and OpenROAD's propagation of the dumped activity does not
cross it, so the power scripts gave no toggles to the 832 SRAM output pins
or to the cells that they drive, though the dump has their activity. Since
commit a3835a6 the power scripts take each macro output off its net once
the delays are found, so that its loads start the propagation with their
own dumped activity. On run 21's final database the corrected script gives
39.23 mW at full load against 39.06 mW, 11.55 mW at quarter load against
11.53 mW, and the same 1.84 mW at idle. The figures of run 22 in section
`Power`_ come from the corrected script. The switching of the read data
nets themselves, about 0.05 mW at full load, is still outside the
analysis.

Sign-off's IR-drop check runs at the power of its whole workload run, which
lies below full load, and its limit of 1.6% (2% divided by 1.25) takes that
power as full load. The drop at 1.25 times full load in section
`Static IR drop`_ is therefore an estimate scaled from sign-off's drop, and
no IR-drop run at full load has been made.

In the ``make signoff`` of run 22 the scan shift script failed, because it
counted the 49 spare scan flops as flops missing from the chains (section
`Block`_). After its fix, the second run of ``make checks`` on the same
build passed every script. The results of the scan shift, the four-state
check after reset and the memory test are given in sections `Scan`_ and
`Memory test`_, and those of the power-ratio script in section `Power`_.
The gated-flop script counted 4,957 of the 5,026 flops (98.6%) behind clock
gates, against the 90% that the specification requires. It leaves out the
98 spare flops and the 49 spare clock gates, whose clocks are tied low. The
spare reach script found the 49 groups with all 784 cells and every
functional cell within 250 um of a complete group.

The kit's extra DRC rules, which sign-off leaves out above 10,000 cells,
were run on the GDS of run 22 with ``make drc-extra``, a DRC-only run of
the sign-off command. The deck ran 862 rules in 5,696 s and found no
violation, with the macros as black boxes. They were not run on the GDS of
run 21.

The clock-slew script does not apply, because the constraints set no
clock-path transition limit. The clock pins are therefore held only to
their Liberty limits, which sign-off checks.

The following were not checked in run 22.

- The 862 drivers that the SPEF view leaves unannotated were not examined
  (section `Hand-off views`_).
- DRC and LVS treat the macros as black boxes.
- No metal-only change has been made with the spare groups, so the
  procedure in the specification's section Metal-only ECO procedure has not
  been run on the block.
- The kit's density rules break their minimums on the GDS of run 22,
  because the block has no fill. They hold only once the chip's fill is
  placed (section `Density and fill`_), and they have not been run on a
  chip layout with fill.
- TM2.bR over the block depends on the chip's TopMetal2 and can only be
  checked at chip level. The block itself draws no TopMetal2 shape.
- Equivalence was checked with ``scan_en`` and ``test_mode`` at 0 only, and
  32 of its 19,555 compare points rest on 20,000 random cycles rather than
  a proof.
- No capture mode is timed and no test pattern set exists (section `Scan`_).
- The power of the memory test and the leakage at the slow corner were not
  measured, and the SRAM power rests on the typical macro model alone.

----------------------
Sources of the figures
----------------------

The figures of these notes were taken from the runs as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figures
     - Source
   * - boxes, pins, straps, locations of the clock tree's top cells
     - the final database of run 22 (``eco/6_final.odb``), read with
       OpenROAD (``read_db``) for these notes, and compared with the final
       database of run 21
   * - TopMetal2 shapes
     - the TopMetal2 script of ``make checks`` on the GDS of run 22
   * - insertion delay, skew, port-register spread, slack, port slack
     - the sign-off report of run 22 and its timing tables for each mode
       and corner. The earliest and latest arrivals come from the
       per-register table, whose spread at slow equals the report's skew.
   * - clock branches
     - the per-register table of sign-off at each corner, with each
       register assigned to its branch by tracing its clock net in the
       final database of run 22 for these notes
   * - clock pin load, slew and delay
     - the ``sg13g2_buf_8`` Liberty, the port net in sign-off's extraction
       of run 22, and an OpenSTA session on sign-off's database of run
       22 for these notes
   * - IR drop, whole-block power
     - the IR-drop and power checks of sign-off in run 22. The full-load
       drop is scaled from them with the power table's block figure of
       run 22.
   * - standard-cell power ratios, scan chains, memory test, gated flops,
       spare reach
     - the scripts of ``make checks`` in its second run on the build of run
       22, at commit c672634, on the final netlist and database of that run
   * - activity, SRAM estimates, clock-network breakdown, checksums
     - ``scripts/power_groups.tcl`` and ``scripts/power_table.py`` at commit
       c672634 on the power-ratio script's output of run 22, run for these
       notes
   * - run 21 figures
     - release 1.1 of these notes, except the power figures of the
       corrected power scripts on run 21's final database
   * - release 1.0 figures
     - run 18, as recorded in release 1.0 of these notes
   * - hand-off views
     - ``make views``, ``make check-views`` and the case with a renamed LEF
       pin on the final database of run 22
   * - densities
     - ``make density`` on the GDS of run 22, run for these notes
   * - extra DRC rules
     - ``make drc-extra`` on the GDS of run 22
