===================================================================
Run 10: make signoff from a clean checkout, frozen RTL (de107bd)
===================================================================

A fresh clone of the repository, with an empty build folder, ran
``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record``. The clone started at
commit afbb107 and took commit de107bd, which changed only flow/eco.tcl,
before its repair round began; its first repair round, on the older script,
was stopped and the same command was started again with ``NUM_CORES=12``,
which rebuilt only the repair round from the unchanged routed database.
Every stage before the repair round ran from the committed files of
afbb107, which equal de107bd's outside flow/eco.tcl. The run wrote
runs/signoff.csv.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 34,274 cells by sign-off's count (32,127 logic cells)
   * - clock tree
     - 27 register clock pins over 150 ps at slow before the clock repair;
       8 drivers moved to their loads, 6 repeaters
   * - global route
     - overflow 0 on every layer; setup WNS -0.19 ns by the flow's report
   * - detailed route
     - 0 router violations, 0 antenna violations
   * - flow's final report of the routed database
     - setup WNS -1.49 ns (its own extraction, slow)
   * - repair round, before its rounds
     - two gating cells above late port-path registers climbed 3 and 2
       levels
   * - repair round 1
     - extracted: setup -1.486 ns, hold -0.067 ns, 67 slew and 89
       capacitance misses against the round's tighter limits; 28 drivers
       resized and 21 buffered, 10 clock leaves split
   * - repair round 2
     - extracted: setup +0.036 ns, hold -0.282 ns, 9 slew and 57
       capacitance misses; 11 resized, 7 buffered, 3 clock leaves split;
       645 cells added in all, 1,387 s

The base flow's figures equal run 09's, which ran at 8 threads.

Sign-off
--------

``SIGNOFF FAIL`` with 25 checks passed. The one failed check, rtl, failed
only because its pending row had nothing left to hold (the comparison
itself passed); that row is removed. Open, with their rows in
signoff/pending:

::

    OPEN  electrical   22 of 28 items passed
          slew/func/slow_1p08V_125C: 4 pins over; worst g_lane[1].u_trace_buf/g_macro[1].u_sram.u_macro/A_DIN[10] 0.6693 ns (at most 0.5952)
          capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_tap_bank/g_macro[2].u_sram.u_macro/A_DOUT[27] 67.09 fF (at most 64)
    OPEN  slack        58 of 60 items passed
          setup/func/slow_1p08V_125C: -0.13395 ns (at least 0), _17623_/Q to _17587_/D; 3 of 12171 endpoints miss, by 0.1634 ns in all
    OPEN  clocks       21 of 24 items passed
          slew/func/typ_1p20V_25C: 160.57 ps (at most 150), _17084_/CLK; 1 of 5019 pins over
    FAIL  rtl          7 of 8 items passed
          pending/*: nothing fails under the pending row cmc:rtl: remove the row

The same lines stand for the shift and bist modes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 10
   * - setup WNS at slow, func and bist (ns)
     - -0.090 (1 endpoint)
     - -0.134 (3 endpoints)
   * - hold WNS, worst corner (ns)
     - -0.093
     - 0.051 (fast)
   * - slew / capacitance misses at slow
     - 31 / 15
     - 4 / 1, all on macro pins
   * - clock-pin slew at typical (ps, limit 150)
     - 399 on 23 pins
     - 160.6 on 1 pin
   * - port-path registers from the mean arrival (ns, limit 0.5)
     - 0.376
     - 0.332
   * - rtl comparison
     - 8 registers, 5 macro inputs differ
     - passes
   * - power at the workload (mW)
     - 50.32
     - 52.32
   * - static IR drop, six taps per rail
     - 0.51% (6.12 mV)
     - 0.56% (6.70 mV)
   * - cell area (um2), utilization
     - 783,752, 57.7%
     - 799,056, 58.0%

Worst paths by class, slow corner, func mode:

- register to register: ``_17623_/Q`` to ``_17587_/D``, -0.134 ns, through
  ``u_gate_end`` and the gains unit; the path carries 16 ``rebuffer`` cells
  in series (``rebuffer25506`` to ``rebuffer25521``) that the base flow's
  timing repair at global route strung, about 2 ns of delay;
- asynchronous (recovery): met, the reset fan-out from ``_16753_``;
- port paths and crossings (``set_max_delay``): met;
- hold: met at every corner, worst 0.051 ns at fast.

Flow against sign-off
---------------------

The repair round's own extraction after its second round read setup
+0.036 ns before that round's repair and +0.200 ns on estimated wires
after it; sign-off read -0.134 ns on the endpoint that the round had
repaired to +0.202 ns estimated. The difference is the second round's new
wires, which the round sees only as estimates, and sign-off's slow corner,
which reads capacitance 1.12 times the extraction rules' nominal value.
The macro-pin misses are of the same kind: the flow's nominal extraction
read them under the macros' limits of 0.6 ns and 64 fF.

What is left, and what the records show about it
------------------------------------------------

- The rebuffer chain is a known behaviour of the resizer, which can string
  dozens of rebuffers along one path and then fail on it: removing such
  chains before the repair round's timing repair is the next change of the
  round; it was not made in this run.
- The macro-pin misses need the round's tighter limits on macro pins as
  well, which it sets only for standard cells now.
- The one clock pin over the bar (``_17084_``) was not over 140 ps at slow
  in the round's own extraction.

The project's own scripts ran on this layout as the last part of
``make signoff``; seven passed and the power-ratio script failed on idle
power (15.2% of full load against 15%; run 08's layout read 11.7%), which
stands in signoff/pending as ``idle_power``. Its cause was not analysed in
this run::

    PASS scan_shift 8 chains of 666 666 666 666 666 666 663 360 flops (5019 in all), 200 bits each arrived in order
    PASS x_check 0 samples with an unknown control output, 0 beats with unknown data, 4096 of 4096 beats out, 4 ring bytes
    PASS bist_netlist good macros: done 1, fail 0 after 26108 cycles, BIST_MAP 0000, STATUS 0600; stuck bit in lane 0 trace macro 0: done 1, fail 1, BIST_MAP 0001, STATUS 0e00
    FAIL power_ratio standard cells idle 7.8954 mW (15.2%), quarter 19.7371 mW (38.0%), full 51.9330 mW; limits 15% and 40%; pins annotated 98.3/98.3/98.3%; parasitics build/flow/results/ihp-sg13g2/cmc/eco/6_final.spef; activity build/checks/power/activity.txt
    PASS gated_flops 4855 of 5019 flops (96.7%) behind clock gates, 90% needed (free from clk 155, free from ring_clk 9, gated from clk 4504, gated from ring_clk 351)
    PASS outline aspect core 4888.80 x 979.02 um, 4.994:1; utilization starting 52.0% (synthesis, 52% planned); placed_utilization 58.0% with scan and port buffers; pin_sides north 36, south 34, west 42
    PASS tm2 0 TopMetal2 shapes (layer 134) in cmc, 0 wider than 5.0 um, no TM2.bR violation
    PASS clock_slew does not apply: constraints/cmc.sdc sets no set_max_transition -clock_path, so the clock pins are held only to Liberty's slew limits, which sign-off checks

``make signoff`` therefore ended with exit status 2, and scripts/run_row.py
wrote the row ``de107bd,sign-off,-0.134,not measured,0.051,0,0,799056.317,FAIL``
(the sign-off report has no setup TNS figure; the table's TNS is the sum
that the slack check prints).
