==================================================================
Run 18: clean-checkout sign-off, release 1.0
==================================================================

Run 18 is the closing run of the block. A clean clone of commit 79cb7a7
(the repair round's load check of run 17, and an empty pending list) ran
``make signoff SIGNOFF_ARGS=--record`` at the pinned 8 threads: the base
flow from synthesis to GDS, the repair round, the whole sign-off run, the
project's eight scripts and the run row. Nothing was copied into the
clone. After the sign-off run had ended, and while the project's scripts
ran, the clone was brought to commit f4fa39f, which changes only
runs/signoff.csv; no script reads that file.

Flow
----

The base flow took 50 minutes, longer than run 15's 31 because other runs
shared the machine. Its routed database equals run 15's (equal
``6_final.def`` checksums). The repair round ran as in run 17 and ended
with the same layout (equal ``6_final.def`` and ``6_final.v``
checksums):

.. list-table::
   :header-rows: 1

   * - round
     - extracted at its start: setup, hold
     - slew and load violations
     - repaired, estimated: setup, hold
     - nets rerouted
   * - 1
     - -0.285 ns, -0.070 ns
     - 26, 28
     - +0.163 ns, -0.042 ns
     - 945
   * - 2
     - -1.070 ns, -0.313 ns
     - 0, 1
     - +0.120 ns, -0.088 ns
     - 271
   * - 3
     - -0.083 ns, -0.024 ns
     - 0, 0 (one load above 99% of its limit)
     - +0.155 ns, +0.080 ns
     - 125
   * - 4
     - +0.017 ns, +0.050 ns
     - 0, 1
     - +0.017 ns, +0.080 ns
     - 13
   * - 5
     - +0.017 ns, +0.051 ns
     - 0, 0
     - no miss, stop
     -

::

    [INFO FLW-0971] _8038_: 5.056 ns against a mean of 4.457 ns, moved to leaf net clknet_5_16_0_clk_regs
    [INFO FLW-0972] round 5: no miss on the extraction, 4 rounds of repair
    [INFO FLW-0965] cells 677 added, 2850 s

Sign-off
--------

::

    PASS  electrical   28 of 28 items passed, 425 s
    PASS  slack        60 of 60 items passed, 426 s
    PASS  routing      6 of 6 items passed, 435 s
    PASS  clocks       24 of 24 items passed, 646 s
    PASS  lvs          11 of 11 items passed, 741 s
    PASS  drc          3 of 3 items passed, 811 s
    PASS  power        4 of 4 items passed, 896 s
    PASS  ir           2 of 2 items passed, 1021 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures against run 15 are these.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 18
   * - setup WNS at slow
     - +0.016 ns
     - +0.017 ns
   * - hold WNS (fast)
     - +0.047 ns
     - +0.045 ns
   * - port skew at slow
     - 0.437 ns
     - 0.438 ns
   * - clock-pin slew at typical
     - 105.7 ps
     - 106.6 ps
   * - pins over their load limit
     - 1 (300.5 fF)
     - 0
   * - power (sign-off workload)
     - 43.24 mW
     - 43.15 mW
   * - IR drop
     - 0.46% (5.58 mV)
     - 0.46% (5.52 mV)
   * - cell area
     - 766,323 um2
     - 766,350 um2

The project's eight scripts passed on the final database and netlist:

::

    PASS scan_shift 8 chains of 667 667 667 667 667 667 663 360 flops (5025 in all), 200 bits each arrived in order
    PASS x_check 0 samples with an unknown control output, 0 beats with unknown data, 4096 of 4096 beats out, 4 ring bytes
    PASS bist_netlist good macros: done 1, fail 0 after 26108 cycles, BIST_MAP 0000, STATUS 0600; stuck bit in lane 0 trace macro 0: done 1, fail 1, BIST_MAP 0001, STATUS 0e00
    PASS power_ratio standard cells idle 4.6384 mW (11.1%), quarter 14.2434 mW (34.3%), full 41.5092 mW; limits 15% and 40%; pins annotated 98.1/98.1/98.1%
    PASS gated_flops 4861 of 5025 flops (96.7%) behind clock gates, 90% needed (free from clk 155, free from ring_clk 9, gated from clk 4510, gated from ring_clk 351)
    PASS outline aspect core 4888.80 x 979.02 um, 4.994:1; utilization starting 52.0% (synthesis, 52% planned); placed_utilization 57.3% with scan and port buffers; pin_sides north 36, south 34, west 42
    PASS tm2 0 TopMetal2 shapes (layer 134) in cmc, 0 wider than 5.0 um, no TM2.bR violation
    PASS clock_slew does not apply: constraints/cmc.sdc sets no set_max_transition -clock_path, so the clock pins are held only to Liberty's slew limits, which sign-off checks

The run row was written after the clone had been brought to commit
f4fa39f, so it names that commit:
``f4fa39f,sign-off,0.017,not measured,0.045,0,0,766349.942,PASS,8 threads``.

Release run
-----------

The figures that ``--record`` wrote to runs/signoff.csv were committed
as f4fa39f, and ``signoff run signoff/cmc.toml --release`` ran on the
same build at that commit, with its own output folder:

::

    PASS  electrical   28 of 28 items passed, 489 s
    PASS  slack        60 of 60 items passed, 491 s
    PASS  lvs          11 of 11 items passed, 792 s
    PASS  drc          3 of 3 items passed, 796 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) and lists
no check as not run.

Power, views and extra DRC rules
--------------------------------

``make power``, ``make views``, ``make check-views``,
``make check-views-case``, ``make picture`` and ``make drc-extra`` ran in
the same clone. The power table (build/power/power_table.rpt) reads:

::

    run            bench run       clk cycles      window (ns)                  cells of full  SRAM by  SRAM by block by block by    pins
                                                                                 (mW)         analysis accesses analysis accesses  dumped
    idle           +test=idle      1038 to 5038    8646.525 to 41982.525        4.638   11.2%   0.005*   0.005*   4.643*   4.643*   98.1%
    quarter load   +test=quarter   389 to 19013    3237.759 to 158450.175      14.243   34.3%   0.620*   6.564*  14.864*  20.807*   98.1%
    full load      +test=workload  5044 to 19012   42032.529 to 158441.841     41.509  100.0%  14.963*  31.402*  56.472*  72.912*   98.1%

The SRAM figures (marked) are estimates from the kit's typical macro
Liberty. The views' check passed all ten comparisons (114 pins, 2 clocks)
and failed on its renamed-pin case as it must. The kit's extra DRC rules
(``make drc-extra``) passed on this run's GDS, with no marker:

::

    PASS  drc          3 of 3 items passed, 4208 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked

What failed or went unchecked
-----------------------------

RSZ-0074 stopped the setup repair of round 3 and the second electrical
repair of rounds 3 and 4, as in run 17; its cause is not known. A round's
estimate still reads setup 1.2 ns better than the next extraction after
the first round (round 2: +0.120 estimated, -1.070 extracted), and this
gap was not analysed. The kit's density rules were not run, and DRC and
LVS treat the macros as black boxes.
