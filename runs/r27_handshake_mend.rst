=====================================================================
Runs 27 to 31: the handshake mends, laid out at 8.333 ns
=====================================================================

Two faults of the clock-domain handshakes in ``cmc_cdc`` were mended in
the RTL, and the block was laid out again from the tree. A CTRL write in
the first frame after a ring reset travelled in the fresh transfer, whose
toggles the main side only recorded, so INIT and STATUS_CLEAR were lost.
A main reset reloaded the status transfer register on every ``clk`` edge
while a ring-side capture of it could be pending. The same runs made the
third attempt at one layout built at 8.0 ns for the 125 MHz grade, which
failed, so the layout is now built at 8.333 ns and the 125 MHz grade is
timed on it. Runs 27 to 30 decided the flow and RTL; run 31 is the build
from the final tree.

Mends and their tests
---------------------

The main side now compares a fresh transfer's toggles with 0, their value
after a ring reset. The status transfer register's load waits for a flop
that the main reset clears, so the register holds through the reset and
first loads on the fourth ``clk`` edge after ``rst_n`` rises. A bench run
written for the fault found one more case in the first mend: a main reset
in the ``ring_clk`` cycle after the main side captured a fresh transfer
cuts the acknowledge, and the main side captures the same transfer again
on the fifth edge after release, so its STATUS_CLEAR acted twice. A fresh
transfer captured before the 18th ``clk`` edge after ``rst_n`` rises now
only records its toggles. Deferring the fresh transfer's commands by 8
cycles was tried first (commit f4f1ae1) and dropped, because at the ports
it behaves exactly as the first mend.

Three bench runs were added, each failing on the RTL before its mend::

    test=ctrl_after_reset,seed=15: BENCH ERROR cycle 2249: STATUS after a ring reset, CTRL on edge 4 reads 0005, expected 0000 (mask f3ff)
    test=status_main_reset,seed=16: BENCH ERROR cycle 1284: TRACES during a main reset after power-up reads 0000, expected 0001 (mask ffff)
    test=fresh_main_reset,seed=19: BENCH ERROR cycle 1582: STATUS after a main reset at step 0, -40.0 ns from the fresh load reads 0100, expected 0101 (mask f3ff)

``ctrl_after_reset`` fails in all eight of its cases on the RTL of commit
fd842f9, ``status_main_reset`` in 49 of its 60 reset phases, and
``fresh_main_reset`` in steps 0 to 28 of 60 on the first mend (commit
d8cf88c). Each also runs at 7.993 ns. The sign-off bench holds twelve runs
and all are in use, so the three run in ``make bench`` and as an extra
bench of ``signoff/cmc.toml`` for coverage and mutants.

Runs
----

Each run was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone,
at the thread count given.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Run
     - Commit, threads
     - Flow and result
   * - 27
     - 8fb15b0, 8
     - Built at 8.333 ns with release 1.2's move of the gains-unit cells
       inside the histogram macros' span (156 of 5,787 moved), first
       handshake mend. Tree +0.156 ns, 487 hold buffers; global route
       -0.503 ns after repair (final report -0.55 ns, no overflow);
       detailed route 0 violations. Routed, by the sign-off command:
       setup -0.572 ns (an enable path of a clock gate, then
       ``step[3]`` to ``power[31]`` at -0.313 ns through 54 ``nand3_1``
       stages), hold -0.008 ns, clock-pin slew 326 ps. Its repair rounds
       read -0.572, -0.797, -0.207 and -2.411 ns on their extractions and
       it was stopped in the fifth.
   * - 28
     - 9be102d, 6
     - Built at 8.0 ns, every gains-unit cell below the macros' top edge
       moved, then legalized with two sites of padding. With the padding
       on the detailed placer, its improvement step left one cell against
       its neighbour and the stage stopped (``DPL-0033``, padding check on
       ``u_norm/_5541_``). Legalized with padding in the global placement
       hook instead, it placed at +0.084 ns and was stopped in the tree
       stage when run 29 replaced it.
   * - 29
     - f0022b0, 6
     - As run 28, with the power sum as a carry-select pair. Placement
       +0.006 ns, tree -0.025 ns after repair; global route stopped with
       ``GRT-0116`` and a total overflow of 1,989 (Metal4 716, Metal5 580,
       Metal3 435, Metal2 258), over the histogram macros and beside the
       north row east of the center. The spread unit sent more of its nets
       across the macros. This was the third attempt at 8.0 ns.
   * - 30
     - d6509ea, 7
     - Built at 8.333 ns, span-only move, carry-select power sum, first
       handshake mend. Global route -0.165 ns after repair, no overflow;
       detailed route 0 violations. Routed, by the sign-off command:
       setup +0.012 ns, hold -0.255 ns at slow (19 endpoints), port skew
       0.635 ns, clock-pin slew 293 ps. Its repair rounds read -1.055 and
       then +0.039 ns (setup) and +0.029 ns (hold) on the flow's merged
       constraints.
   * - 31
     - a2db662, 7
     - The final RTL and flow; see below.

The power sum
-------------

Run 27's worst paths after routing, bar one enable path, ran from
``step[3]`` through the operand select and a 32-bit ripple adder into
``power[29]`` to ``power[31]`` (-0.173 to -0.313 ns at 8.333 ns). The
sum is now formed like the dividing step's subtraction: a 16-bit low part
and two 16-bit high parts, one for each carry, instances of ``cmc_add``
kept as modules in synthesis. A Yosys equivalence check of the new
``cmc_norm`` against the previous one proved 1,329 of 1,329 points, and
with the carry select inverted it left 16 unproven.

The repair round's last result
------------------------------

Run 27's third repair round, judged on estimated wires at +0.017 ns, read
-2.411 ns once routed and extracted; the resizer then stopped on two nets
of the power sum whose global routes reached only some of their pins
(``RSZ-0074``). The round that stopped was the result until now. When the
rounds end with a miss, ``flow/eco.tcl`` now keeps the written round with
the best extracted slack.

Run 31
------

Run 31 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit a2db662 at 7 threads. Before its repair round began, the clone was
brought to commit 18eb0d1, which adds the bench runs, the documents and the
repair round's choice of the best round, and before its sign-off runs to
e7772e2 (a comment of the SDC). Its first sign-off runs ended FAIL only on
pending rows keyed to whole checks under which nothing failed; with the
rows keyed to the failing items (commit b974d3a) the sign-off runs and the
checks ran again on the same build, and their figures are below.

.. list-table:: Run 31 by stage, slow corner
   :header-rows: 1
   :widths: 34 22 44

   * - Stage
     - Setup WNS
     - Notes
   * - synthesis
     - not timed
     - 34,912 cells
   * - detailed placement, ideal clocks
     - 0.00 ns
     - 57 of 5,830 gains-unit cells moved into the channel, 832 capture
       registers at their pins, 624 buffers from electrical repair
   * - tree, estimated wires
     - -0.025 ns after repair
     - 641 hold buffers; 79 macro clock moves, leads 0.64 to 0.82 ns;
       25 clock cells without loads removed
   * - global route, after repair
     - +0.001 ns
     - no overflow; the stage's final report read -0.05 ns (TNS -0.14 ns)
   * - detailed route
     - not timed
     - 0 violations
   * - routed, before the repair rounds (sign-off command)
     - -0.225 ns
     - an enable path of a clock gate; hold -0.103 ns, port skew
       0.544 ns, 6 slew and 10 capacitance pins over at slow
   * - repair rounds (flow's extraction, merged constraints)
     - -0.225, +0.133, -0.094, +0.131 ns
     - hold -0.103, -0.148, +0.057, +0.072 ns; 774, 85 and 23 nets
       touched; the fourth extraction had no miss
   * - final, sign-off command
     - +0.131 ns (8.333 ns), -0.202 ns (8.0 ns)
     - hold +0.072 ns; block power 41.215 mW at 8.333 ns and 42.854 mW
       at 8.0 ns

At 8.0 ns 34 of 12,208 endpoints miss, by 3.246 ns in all, in ``func``
and ``bist`` alike. The worst runs in lane 1, from
``g_lane[1].u_lane/_18545_`` to ``g_lane[1].u_lane/_18493_``, the lane
estimate's class of release 1.3 (-0.171 ns there). The two items stand in
signoff/pending with that figure.

The second pair of sign-off runs ended::

    SIGNOFF PASS cmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cmc_125mhz (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

and every one of the project's eleven checks passed, among them::

    PASS power_ratio clk 8.333 ns, standard cells idle 2.0019 mW (5.0%), quarter 11.8073 mW (29.5%), full 39.9330 mW; limits 15% and 40%
    PASS power_ratio clk 8.0 ns, standard cells idle 2.0693 mW (4.9%), quarter 12.2839 mW (29.5%), full 41.5832 mW; limits 15% and 40%
    PASS gated_flops 4967 of 5037 flops (98.6%) behind clock gates, 90% needed
    PASS spare_reach 49 groups (0 used by a change), 784 spare cells (784 at insertion), 47764 of 47764 cells within 250 um of a complete group, worst 227.5 um

In the first pair the checks' power script stopped when its netlist build
passed its 20-minute limit beside both sign-off runs; the limit is now an
hour. Static IR drop read 0.424% (5.09 mV) at 41.22 mW and 0.441% at
42.85 mW, against 1.6%; clock-pin slew 96.5 ps; port skew 0.371 ns.
Mutants: 90.0% and 80.0% caught with the extra bench, 86.7% and 80.0% by
the design's own bench alone. Seven survivors, each applied by hand and run
through all twenty-two bench runs with every output port hashed, change no
port of the two-lane bench; the eighth, a stuck bit of ``cmc_cdc``'s
settle counter, is caught only by ``test=ctrl_after_reset``.

Not run or not checked
----------------------

- The sign-off command's release run (``--release``) was not made on
  run 31's build.
- ``make drc-extra`` ran on run 31's GDS after the sign-off runs and
  passed: 862 rules clean in 4,892 s.
- ``make hold-power`` was not run on release 1.4's layout. ``make views``
  and ``make check-views`` (ten comparisons, all equal) and ``make
  spef-drivers`` (900 drivers without parasitics: 588 spare-cell outputs
  and 312 clock dummy loads, no other kind) ran on run 31's build, and so
  did ``make density``, which passed with every minimum left to the chip's
  fill.
- Run 30 was stopped in its third repair round, and run 27 in its fifth,
  once later runs had replaced them.
- The rst_n margin at 8.0 ns (about 13.8 ns) was measured on release 1.3's
  layout only.
- The macro clock leads of run 31 (0.64 to 0.82 ns) were read from the
  tree stage's log and not timed with the macro input setup at slow and
  the hold at fast.
