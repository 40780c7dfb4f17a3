======================================
Run 06: first whole sign-off (commit 3169433)
======================================

``signoff run signoff/cmc.toml`` ran every check on the M1 database of run 05
in all three modes at the slow, typical and fast corners. It took about 20
minutes and ended ``SIGNOFF FAIL`` with 23 checks passed. The verdicts, as
the command printed them, are below.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or first item
   * - lock, design, size, structure, placement, antenna, equiv,
       parasitics, corners, bench, grid, coverage, routing, constrained,
       exceptions, sdc, macros, power, lvs, mutants, ir, drc, goals
     - PASS
     - power 50.67 mW; latency 306, out 4,096, full traces 5
   * - slack
     - FAIL
     - setup -1.25 ns (slow, func and bist), ``_16249_/Q`` (``beat_ch0[0]``)
       to ``_16343_/D`` (``u_in.pair_sum[14]``), 66 endpoints; hold -0.36 ns
       on the scan input of ``_17832_``, 8 to 16 endpoints
   * - electrical
     - FAIL
     - 52 slew and 44 capacitance misses at slow; worst slew 4.96 ns on the
       D pin of the root-gate enable flop ``_16581_``, worst load 434 fF
   * - clocks
     - FAIL
     - clock-pin slew 562 ps at typical on 50 of 4,965 pins (limit 150 ps);
       port-register skew 0.58 ns at slow (limit 0.5 ns)
   * - crossings
     - FAIL
     - 202 crossings with no entry (none were listed yet)
   * - gatesim, rtl
     - FAIL
     - ``test=ring_traffic`` fails on both netlists at trace 37, and 1,507
       registers differ from the RTL
   * - record
     - ERROR
     - runs/signoff.csv had no row yet

The gate-level and RTL comparisons failed because the layout was older than
the RTL: the netlist was synthesized before the fix that marks the first
transfer after a ring reset, and the failing run is exactly the case that
fix covers. The flow was started again from synthesis on the current RTL.
The crossings are now listed in the sign-off configuration: the two
synchronized inputs, the handshake toggles, both reset synchronizers, and
the two held register sets that are captured only when their synchronized
request toggles.

The timing, electrical and clock misses are the ones run 05 found, now
timed by sign-off one corner at a time. The setup miss is larger than the
flow's own figure (-0.71 ns), because sign-off reads its own extraction and
derates each corner alone. The clock-pin slew misses sit on flops driven
directly by an ``sg13g2_slgcp_1`` clock gate with no buffer below it.

DRC passed with the kit's main rules (the extra rules and density were not
run; the configuration leaves them to the release run), LVS passed on all 11
items, and static IR drop at the chip's six taps per rail passed the 1.6%
limit with 0.52% on VDD (6.25 mV) and 0.52% on VSS (6.18 mV) at the
workload's 50.67 mW (8.76 mW of it in the macros, 25.08 mW in the clock
network). Utilization of the final layout is 57.6% (779,740 um2 of cells and
1,978,192 um2 of macros over 4,786,233 um2 of core).
