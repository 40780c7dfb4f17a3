===========================================
Run 37: antenna diodes at the macro pins
===========================================

Release 1.4's final GDS (run 36) breaks the kit's cumulative antenna rule
on three SRAM address nets, and neither sign-off's antenna check nor the
router's ``check_antennas`` shows it. Run 37 is the clean ``make signoff``
of the layout with a diode at every macro input and at every gate that a
macro drives.

Cause
-----

The kit's antenna deck, edited so that a diode or driver protects a gate
only from the layer that joins them on up, reads on run 36's GDS, with the
wires and gates inside the macros::

    g_lane[0].u_trace_buf/g_macro[1].u_sram.u_macro/A_ADDR[5]  264 on Metal4, against 200
    g_lane[1].u_trace_buf/g_macro[0].u_sram.u_macro/A_ADDR[1]  231 on Metal4, against 200
    g_lane[1].u_trace_buf/g_macro[0].u_sram.u_macro/A_ADDR[5]  223 on Metal4, against 200

The macro LEFs give each pin a cumulative ratio of up to 82 of the 200
inside the macro (``ANTENNAMAXAREACAR``), which the router's check does
not add, and a net that reaches its driver over Metal5 leaves its lower
layers unprotected by that driver. The kit's own deck counts a driver
joined on any layer and passes these nets.

Fix
---

``flow/macro_diodes.tcl`` (commit b022ede), sourced before global routing,
puts an ``sg13g2_antennanp`` in front of each macro input pin, past the
macro's 10 um blockage, and on each gate that a macro output drives. A
diode within 20 um serves every pin or gate of its net there, and a pin
whose tie cell lies within 20 um is left to that cell. The flow stops when
a pin or gate has no diode of its net within 60 um after legalization, and
each repair round adds diodes where its repairs leave a target without one.
``scripts/antenna_strict.sh`` makes the edited deck from the kit's at run
time and lists every gate at or over the limit; ``make signoff`` runs it
as ``make antenna-strict``.

The diodes push 100 nets, mostly memory-test data nets, over Liberty's
fanout limit of 8, and the repair at global route buffered them::

    [INFO FLW-0912] 3038 antenna diodes at macro inputs and the gates that macros drive
    [INFO RSZ-0035] Found 100 fanout violations.
    Took 1115 seconds: repair_design -verbose

Run 37
------

Run 37 was built at 7 threads in one checkout from an empty build, in
three steps: ``make cts`` at commit 2039cd8, ``make eco`` at b022ede and
``make signoff SIGNOFF_ARGS=--record`` at 87863b2, which found the layout
up to date. The only input of the stages up to the clock tree that b022ede
changes is flow/config.mk, where it adds ``PRE_GLOBAL_ROUTE_TCL``, which
those stages do not read, and 87863b2 changes documents and a comment. It
is therefore not one unbroken ``make signoff`` from a clean checkout.
Global route read setup -0.124 ns
and hold -0.018 ns on estimated wires, with no overflow, and detailed
routing ended with 0 violations. The repair rounds read::

    round 1 extracted: setup wns -1.201 tns -20.180, hold wns -0.055 tns -0.173
    round 1: 25 antenna diodes added at macro pins
    round 2 extracted: setup wns -0.437 tns -6.632, hold wns -0.031 tns -0.230
    round 2: 23 antenna diodes added at macro pins
    round 3 extracted: setup wns 0.050 tns 0.000, hold wns 0.047 tns 0.000
    round 3: 1 antenna diodes added at macro pins
    round 4 extracted: setup wns 0.350 tns 0.000, hold wns 0.045 tns 0.000
    round 4: no miss on the extraction, 3 rounds of repair
    cells 651 added, 2435 s

Round 1's worst path is the flow's own ``scan_en`` max delay
(-1.27 ns on the routed database), which sign-off holds by case analysis.
The final database holds 3,087 macro diodes (3,038 from the flow, 49 from
the rounds) and 293 that the router's antenna repair added, and every one
of the 4,608 macro pins and gates has a diode or tie cell of its net
within 60 um. For 1,219 tied-off pins the nearest of these is the pin's own
tie cell, at most 33 um away.

The sign-off runs ended::

    SIGNOFF PASS cmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cmc_125mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release runs (``make release``) on the same build at commit 2e6db09,
which adds this run's record, ended::

    SIGNOFF PASS cmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cmc_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

with mutants at 90.0% and 80.0% by the design's own bench alone. The kit's
extra DRC rules (``make drc-extra``) ran clean, 862 rules in 4,705 s, and
``.ci/run`` in a clone of 2e6db09 with an empty HOME ended ``ci: 3 passed,
0 failed`` in 54 min 53 s beside the release runs.

The check by layer on the final GDS read::

    PASS antenna_strict 0 gates at or over the limit, 0 within 1.1 times the metal limit, none above

The same check on run 37's routed database before the repair rounds
passed too. On a copy of that GDS with the diode cell emptied (the
router's diodes with it) it failed on 268 gates, 142 of them inside the
macros (the worst of those 843 on Metal4, and 1,891 on Metal5 at a
buffer overall), so the check reads the macro gates and the diodes are
what clears them.

The table holds run 37 against run 36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
   * - setup slack at slow, 8.333 ns / 8.0 ns
     - +0.384 / +0.051 ns
     - +0.350 / +0.017 ns
   * - hold slack at fast
     - +0.051 ns
     - +0.045 ns
   * - port skew
     - 0.371 ns
     - 0.312 ns
   * - clock-pin slew at typical
     - 83.0 ps
     - 86.1 ps
   * - block power at full load, 120 / 125 MHz
     - 41.16 / 42.80 mW
     - 40.94 / 42.57 mW
   * - static IR drop, 120 / 125 MHz
     - 0.408 / 0.424%
     - 0.395 / 0.410%
   * - cell area
     - 777,630 um2
     - 793,991 um2
   * - gates over the antenna limit by layer
     - 3 nets
     - 0
   * - full-load power with every trace held
     - 36.57 mW
     - 36.35 mW

Failed or unchecked
-------------------

The power-ratio script of ``make checks`` failed at both clocks in this
``make signoff``::

    FAIL power_ratio read data lost: 832 of 1664 read-data loads annotated from the dump

The 832 diodes on the macro read data counted as read-data loads, and a
diode has no dumped activity. The script now leaves antenna cells out of
that count (commit 7dfded4), and was run again on the same build by hand::

    PASS power_ratio clk 8.333 ns, standard cells idle 2.1711 mW (5.4%), quarter 11.8039 mW (29.8%), full 39.5698 mW; ...; pins annotated 96.1/96.1/96.1%, read-data loads 832
    PASS power_ratio clk 8.0 ns, standard cells idle 2.2461 mW (5.4%), quarter 12.2809 mW (29.8%), full 41.2061 mW; ...; pins annotated 96.1/96.1/96.1%, read-data loads 832

The rest of ``make checks`` passed in the run. The diodes also count among
the pins without dumped activity, so the annotated share is 96.1%, against
98.1% in runs 14 and 15 and the script's floor of 95%.

The three faulty nets of run 36 were measured on run 36's GDS outside the
project's runs. That GDS was not rebuilt, so the project's own check by
layer has not been run on it.
