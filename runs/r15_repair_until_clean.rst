==================================================================
Run 15: repair rounds until the extraction is clean
==================================================================

Run 14 ended with three small misses, all left by the last of its three
fixed repair passes: setup -0.021 ns on one gains-unit endpoint, three
register outputs up to 326 fF (limit 300 fF), and the ``dmd_valid`` port
register 0.679 ns after the mean clock arrival (limit 0.5 ns). The last
pass repaired on estimated wires and nothing measured its result before
sign-off. Run 15 changed the repair round (``flow/eco.tcl``) only.

Cause and fix
-------------

* The round now repeats until its own extraction shows no miss, with at
  most five repairs. A miss is setup or hold under 0.01 ns, any slew, load
  or fanout violation, a macro output over 99% of its load limit, or a
  port-path register more than 0.45 ns after the mean register arrival.
  The flow's extraction equals sign-off's: run 14's final SPEF and
  sign-off's typical SPEF carry the same net capacitances.
* Setup and hold repair run only when the extraction misses them, so that
  a late round makes only the edits that it needs.
* The ``dmd_valid`` register hung on a leaf buffer that the first round
  split off, fed across the lane 0 histogram macro; the feed net carried
  0.43 pF and 0.58 ns of slew. A late port-path register with no gate to
  climb now moves to the nearest leaf net of the same clock source within
  200 um whose buffer arrives at most 0.3 ns after the mean. In this run it
  moved to ``clknet_5_16_0_clk_regs`` in the second round.

The base flow was not changed. Its routed database is the same as run
14's (equal ``6_final.def`` checksums).

Trials
------

The repair round was started seven times on that database before it ran
to the end. Each stop named a fault of the new script or of the tools,
and each fix is in the commit that followed it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - start
     - stop
     - fix
   * - 1
     - ``sta::max_fanout_violation_count``: signal 11 in
       ``CheckFanouts::check``, round 1
     - fanout violations counted from ``report_check_types``
   * - 2
     - EST-0104 after the gate climb, which now ran after the estimate
     - estimate and extraction read again after a climb or move
   * - 3
     - stopped in round 2: no leaf within the 0.2 ns arrival bound for
       ``_8038_`` (nearest at 0.21 ns)
     - bound 0.3 ns after the mean
   * - 4
     - RSZ-0074 in ``repair_timing -setup`` in round 4, where setup was
       already +0.022 ns
     - timing repair only on a miss; a stopped setup repair is repeated
       without buffering
   * - 5
     - RSZ-0074 in ``repair_design`` in round 4, after hold repair
     - a resizer command that stops ends its step, not the round
   * - 6
     - ran to the end, clean after 4 rounds of repair; sign-off failed
       routing (9,883 Min_Area violations on Metal2 to Metal4), drc (one
       M2.a and one M2.b at 2546.56, 391.01 um) and electrical (a tap
       macro's ``A_DOUT[34]`` at 64.07 fF, limit 64)
     - each round's result is written before the next extraction, which
       drops the wires' patches; macro outputs held 1% under their limit
   * - 7
     - ran to the end, clean after 3 rounds of repair; sign-off failed
       electrical only (``_8410_/Q`` at 300.5 fF, limit 300)
     - the round reads its slow extraction 1% above sign-off's 1.12
       (run 16)

The sixth start shows what the patches did. Sign-off's note read::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

and the seventh start, which writes before the extraction, passed routing
and DRC.

The last two misses come from one difference. OpenSTA's load check takes
the load pins' rising capacitance, while sign-off takes the larger of rise
and fall. On the macro output of the sixth start the flow read
0.0637 to 0.0641 pF (``report_net``) and reported no violation.

Run 17 showed that this cause is wrong for ``_8410_/Q``: the flow's own
extraction reads that net over 300 fF with either load, and OpenSTA's
report of the net fails it. The violation count that the round used
treats an excess under about 1 fF as zero.

Repair rounds of the seventh start
----------------------------------

The figures at the start of a round are the extracted state that the
round before it left (lines FLW-0960, FLW-0961 and FLW-0972 of
6_0_eco.log).

.. list-table::
   :header-rows: 1

   * - round
     - extracted at its start: setup, hold
     - slew and load misses
     - repaired, estimated: setup, hold
     - nets rerouted
   * - 1
     - -0.285 ns, -0.070 ns
     - 26, 28
     - +0.163 ns, -0.042 ns
     - 941
   * - 2
     - -1.557 ns, -0.355 ns
     - 1, 4
     - +0.112 ns, -0.189 ns
     - 293
   * - 3
     - -0.126 ns, -0.070 ns
     - 0, 0
     - +0.166 ns, +0.080 ns
     - 106
   * - 4
     - +0.016 ns, +0.053 ns
     - 0, 0
     - no miss, stop
     -

::

    [INFO FLW-0971] _8038_: 5.193 ns against a mean of 4.459 ns, moved to leaf net clknet_5_16_0_clk_regs
    [INFO FLW-0972] round 4: no miss on the extraction, 3 rounds of repair
    [INFO FLW-0965] cells 685 added, 1977 s

Sign-off of the seventh start
-----------------------------

A clean clone of commit a417d25 ran the base flow (``make gds``, 31
minutes at 8 threads). The clone was then brought to commit e48fbec by
fast-forward, which changed ``flow/eco.tcl``, ``doc/spec.rst`` and
signoff/pending only, and ``make signoff SIGNOFF_ARGS=--record`` ran the
repair round, sign-off and the project's checks.

::

    FAIL  electrical   25 of 28 items passed, 420 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _8410_/Q 300.5 fF (at most 300)
    PASS  slack        60 of 60 items passed, 422 s
    PASS  routing      6 of 6 items passed, 488 s
    PASS  clocks       24 of 24 items passed, 572 s
    PASS  drc          3 of 3 items passed, 822 s
    SIGNOFF FAIL cmc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The verdict is FAIL and not OPEN because the pending list had been
emptied on the repair round's clean extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15, seventh start
   * - setup WNS at slow
     - -0.021 ns, 1 endpoint
     - +0.016 ns
   * - hold WNS (fast)
     - +0.045 ns
     - +0.047 ns
   * - port skew at slow
     - 0.679 ns
     - 0.437 ns
   * - clock-pin slew at typical
     - 114.6 ps
     - 105.7 ps
   * - standard-cell pins over their load limit
     - 3 (worst 326 fF)
     - 1 (300.5 fF)
   * - macro pins over their limits
     - 0
     - 0
   * - power (sign-off workload)
     - 43.28 mW
     - 43.24 mW
   * - IR drop
     - 0.47%
     - 0.46%
   * - cell area
     - 765,831 um2
     - 766,323 um2

The project's eight scripts (``make checks``) all passed on the final
database and netlist:

::

    PASS scan_shift 8 chains of 667 667 667 667 667 667 663 360 flops (5025 in all), 200 bits each arrived in order
    PASS x_check 0 samples with an unknown control output, 0 beats with unknown data, 4096 of 4096 beats out, 4 ring bytes
    PASS bist_netlist good macros: done 1, fail 0 after 26108 cycles, BIST_MAP 0000, STATUS 0600; stuck bit in lane 0 trace macro 0: done 1, fail 1, BIST_MAP 0001, STATUS 0e00
    PASS power_ratio standard cells idle 4.7315 mW (11.3%), quarter 14.3382 mW (34.4%), full 41.5927 mW; limits 15% and 40%; pins annotated 98.1/98.1/98.1%
    PASS gated_flops 4861 of 5025 flops (96.7%) behind clock gates, 90% needed (free from clk 155, free from ring_clk 9, gated from clk 4510, gated from ring_clk 351)
    PASS outline aspect core 4888.80 x 979.02 um, 4.994:1; utilization starting 52.0% (synthesis, 52% planned); placed_utilization 57.3% with scan and port buffers; pin_sides north 36, south 34, west 42
    PASS tm2 0 TopMetal2 shapes (layer 134) in cmc, 0 wider than 5.0 um, no TM2.bR violation
    PASS clock_slew does not apply: constraints/cmc.sdc sets no set_max_transition -clock_path, so the clock pins are held only to Liberty's slew limits, which sign-off checks

``make signoff`` wrote the run row
``e48fbec,sign-off,0.016,not measured,0.047,0,0,766322.726,FAIL,8 threads``.

Power, views and extra DRC rules
--------------------------------

``make power``, ``make views``, ``make check-views``,
``make check-views-case``, ``make picture`` and ``make drc-extra`` then ran
in the same clone. The power table (build/power/power_table.rpt) reads:

::

    run            bench run       clk cycles      window (ns)                  cells of full  SRAM by  SRAM by block by block by    pins
                                                                                 (mW)         analysis accesses analysis accesses  dumped
    idle           +test=idle      1038 to 5038    8646.525 to 41982.525        4.732   11.4%   0.005*   0.005*   4.737*   4.737*   98.1%
    quarter load   +test=quarter   389 to 19013    3237.759 to 158450.175      14.338   34.5%   0.620*   6.564*  14.959*  20.902*   98.1%
    full load      +test=workload  5044 to 19012   42032.529 to 158441.841     41.593  100.0%  14.963*  31.402*  56.555*  72.995*   98.1%

The table rounds the ratios (11.4%, 34.5%), the power-ratio script
truncates them (11.3%, 34.4%); the SRAM figures (marked) are estimates
from the kit's typical macro Liberty. The views' check passed all ten
comparisons (114 pins, 2 clocks) and failed on its renamed-pin case as it
must. The kit's extra DRC rules passed on this run's GDS:

::

    PASS  drc          3 of 3 items passed, 3537 s

What failed or went unchecked
-----------------------------

The repair round took 1,977 s, against 2,105 s in run 14. The gap between
a round's estimate and the next extraction is still 1.2 to 1.7 ns after
the first round, and was not analysed. The seventh start is not a
clean-checkout run in the strict sense, because its clone was
fast-forwarded between the base flow and the repair round; no input of
the base flow differs between the two commits. The load miss stays in
signoff/pending; run 16 tried a 1% margin on the round's slow extraction
and dropped it. A targeted buffer on ``_8410_``'s net was not tried.
