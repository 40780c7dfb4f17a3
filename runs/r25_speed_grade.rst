=====================================================================
Runs 25 and 26: release 1.4 at 8.0 ns, congestion in the gains unit
=====================================================================

Release 1.4 builds the whole block at an 8.0 ns ``clk`` period and signs
the one layout off at both grades. Runs 25 and 26 are its first two full
builds. Neither reached sign-off: both routed with large setup misses in
the gains unit (``u_norm``), whose cells the flow packs into the channel
between the histogram macros and the north macro row. This record gives
what was built and measured, the causes found, and what was left
unchecked. Release 1.3 (commit 9b282f9, run 24) stays the signed-off
release.

Release 1.3 at 8.0 ns
---------------------

Release 1.3's final layout, timed by the sign-off command at 8.0 ns with
its own extraction (``signoff run --only timing`` with the 125 MHz limits
on run 24's database), gave setup -0.190 ns at slow and hold +0.055 ns
(typical, shift mode), with port skew 0.320 ns and clock-pin slew 111.4 ps
as at 8.333 ns. Four classes of path missed at slow::

    -0.190 ns  u_norm dividing step, remainder_med[20] to the remainder select
    -0.171 ns  lane estimate, med_value[10] to a product register of lane 0
    -0.143 ns  u_norm power accumulator, step[3] to power[31]
    -0.014 ns  u_norm shared multiplier, operand_x[2] to partial_low[23]

The dividing step's borrow rippled through about 25 ``sg13g2_nand3_1``
stages. Release 1.4 forms that subtraction as a carry-select pair of
``cmc_subtract`` instances (specification, section Short paths at 8.0 ns);
synthesized alone at 8.0 ns with zero wire load its worst path at slow
fell from 5.47 to 4.54 ns. The other three classes were left to placement
and sizing at 8.0 ns.

Trials before the run
---------------------

Each trial ran the flow from a clean clone at 8 threads and was judged at
placement, the tree stage or global route.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Trial
     - Flow
     - Result and fix
   * - t1
     - 807070f: the SDC's period variable and 8.0 ns in synthesis
     - Stopped in placement, once the read capture registers were seen up
       to 277 um from their macro pins on release 1.3's layout. Fix:
       ef15b12 places each one at its pin after global placement.
   * - t2
     - ef15b12: capture registers at the pins, clock cells without loads
       removed after the tree
     - The tree stage stopped in timing repair with ``EST-0104
       inconsistent parasitics state``, after 23 such cells were removed
       through the database (fix d0148f1). Resumed from the tree stage,
       its repair closed 15 setup endpoints, but global route read
       -1.70 ns on gains-unit paths whose registers drove up to 0.25 pF:
       1,608 of the unit's 5,402 cells stood in a column past the
       histogram macros' east end, from the south channel to the north
       one, where the move inside the macros' span did not reach them.
       Fix: 92738d3 moves every cell of the unit below the macros' top
       edge.
   * - t3
     - 658dc4c: the dividing step as a flat carry-select pair
     - Placement read -3.24 ns on the dividing step, 1.8 ns worse than t2:
       ABC had folded the pair back into one ripple, as the path's 25
       ``nand3_1`` stages showed. Fix: 31c5c70 makes each part an instance
       of ``cmc_subtract``, kept as a module in synthesis.
   * - t4
     - 31c5c70
     - Stopped after placement: 950 cells of the unit still stood beside
       the histogram macros. Run 25 took its place.

Run 25
------

Run 25 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at the
pinned 8 threads, started at commit f8ff4c7 and restarted twice from an
empty build before global route: at b935e25, to run the netlist's memory
test at 8.0 ns and the sign-off runs beside the checks, and at 92738d3,
once trial t2's global route had shown the gains-unit column. At 92738d3
the placement moved 1,229 of the unit's 5,891 cells into the channel and
every one of the 832 capture registers to its pin. Detailed placement read
-1.10 ns on ideal clocks. After the tree no setup endpoint missed on
estimated wires, 442 hold buffers went in, and the macro clock pins moved
up 96 buffers, for leads of 0.63 to 0.87 ns at slow. The tree stage
removed 17 clock cells without loads.

Global route had no overflow, and its timing repair took setup from
-3.000 to -0.097 ns (three endpoints left). The incremental route after
that repair then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Six horizontal tiles of 7.2 um in the gains unit's channel, between
x = 2,894 and 3,046 um and y = 684 and 770 um, overflowed by one track each
(capacity 20 to 22). Resuming at commit 888b516, with Metal3's adjustment
at 0.4 instead of 0.5, changed nothing, because ORFS reads
flow/fastroute.tcl in its floorplan stage and keeps the settings in the
database (the Makefile's floorplan now depends on the file, 5fed38e). With
0.4 and then 0.3 given to the router alone by a hook after placement
(f474c79, c6e5a70), three tiles overflowed, and then none. That last
resume routed, but its final global-route report read -2.69 ns and its
routed extraction -2.94 ns at slow: an ``inv_1`` in the unit drove 0.49 pF
on a net whose five pins lie within 25 x 151 um, so the router had
detoured round the full channel. The run was stopped there, and the flow
went back to run 26's settings (d49c993).

Run 26
------

Run 26 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 888b516 (Metal3 at 0.4 from the floorplan) at 8 threads. It was
stopped once at the start of detailed routing, while run 25 was tried
again, and resumed in the same clone and build with no file changed. Its
stages took 4 minutes of global placement, 12 of the tree, 17 of global
route and 52 of detailed route, on a machine shared with other runs.

.. list-table:: Run 26 by stage, 8.0 ns, slow corner
   :header-rows: 1
   :widths: 34 22 44

   * - Stage
     - Setup WNS
     - Notes
   * - synthesis
     - not timed
     - 34,603 cells, 2,509,020 um2 with the macros
   * - detailed placement, ideal clocks
     - -0.73 ns
     - 1,183 of 5,889 gains-unit cells moved into the channel, 832
       capture registers at their pins
   * - tree, estimated wires
     - 12 endpoints, repaired
     - 413 hold buffers; 85 macro clock moves, leads 0.60 to 0.85 ns; 29
       clock cells without loads removed
   * - global route, after repair
     - -0.542 ns
     - no overflow; 27 endpoints left; the stage's final report read
       -1.04 ns
   * - detailed route
     - not timed
     - 0 violations
   * - routed, extracted (flow and sign-off)
     - -1.916 ns (8.0), -1.583 ns (8.333)
     - hold -0.246 ns; 119 and 101 endpoints miss

The routed database was timed by the sign-off command alone
(``signoff run --only timing`` with each grade's limits on the flow's
6_final.odb, before the repair round). The worst path runs from
``u_norm/_7871_`` (``scaled_ref[4]``), whose net of five loads within
about 150 um extracted 0.53 pF at global route, to ``u_norm/_7842_``.
The same check failed port skew (0.905 ns against 0.5, on
``u_norm/_7709_``), clock-pin slew (648 ps against 150 at typical, on
``u_hist1/_591_``), pin slew (78 pins at slow) and capacitance (43 pins,
worst 743.5 fF). Sign-off's figures equal the flow's own extraction in
round 1 of the repair round::

    [INFO FLW-0960] round 1 extracted: setup wns -1.916 tns -121.530, hold wns -0.246 tns -2.214
    [INFO FLW-0974] round 1: setup -1.916, hold -0.246, slew 78, capacitance 45, fanout 18, load near limit 52, late port registers 34, early port registers 1
    [INFO FLW-0960] round 1 repaired, estimated wires: setup wns 0.105 tns 0.000, hold wns -0.025 tns -0.042

Round 1 touched 1,391 nets and removed 672 wires. The detailed route of
its edits then started from 21,793 violations and was at 13,683 after its
second pass, 50 minutes into the round, when this record was written, so
the round's own next extraction is not part of it, and no sign-off run was
made on its result::

    [INFO FLW-0964] round 1: 1391 nets touched, 672 wires removed
    [INFO DRT-0199]   Number of violations = 21793.
    [INFO DRT-0199]   Number of violations = 13683.

The picture below is run 26's routed database before the repair round,
drawn by the layout picture's scripts (scripts/layout_dump.tcl and
scripts/layout_png.py on the flow's 6_final.odb), with the same colours as
the README's picture. The gains unit (light orange) fills the channel
between the histogram macros and the north row and runs on east of them
to about x = 3,230 um.

.. image:: r26_layout.png
   :alt: Run 26's routed layout before the repair round, coloured by unit

Cause
-----

Both runs fail in the same place. Every gains-unit cell that global
placement leaves below the histogram macros' top edge is moved into the
channel above them, and the channel, 170 um high, already holds most of the
unit and part of lane 1's logic. The moved cells land in the lower half of
the channel, scaled from their depth, on top of the cells that the placer
put there. The channel then routes only by detours: nets of a few hundred
micrometres extract 0.5 to 0.75 pF, and their weak drivers take 1 to 2 ns.
Trial t2, which moved only the cells inside the macros' span, had the
opposite fault, a column of the unit that wound between the south and
north channels. The next attempt must move the unit without packing it:
spread the moved cells over the channel's free area, or legalize them with
a global placement pass that keeps the unit north of the macros.

What failed or went unchecked
-----------------------------

- Neither grade was signed off on the new layout. No full sign-off run,
  none of the project's checks and none of ``make drc-extra``, ``make
  density``, ``make views``, ``make check-views`` or ``make spef-drivers``
  ran on it. Power, IR drop, gating share, spare reach, scan shift and the
  memory test on the new netlist were not measured.
- No run was one ``make signoff`` from an empty build to its end: run 25
  was resumed at later commits, and run 26 was stopped once and resumed.
- The bench passed every run on the RTL with the new dividing step at
  both clocks (``make bench``, sixteen runs, and the 125 MHz grade's
  sign-off bench, twelve runs), and CI passed. Mutants and coverage ran
  in CI on the changed RTL only as the ``cmc`` configuration's source
  checks.
- The reset margin of the specification at 8.0 ns (about 13.8 ns) rests
  on release 1.3's layout. It was not measured on run 26's layout.
