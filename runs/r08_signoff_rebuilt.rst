=====================================================
Run 08: whole sign-off on the rebuilt layout (cf89072)
=====================================================

The flow ran again from synthesis on the current RTL (with the fresh mark on
the first transfer after a ring reset, and the post-placement hook's repair
of the moved enable flops), to a routed GDS with no overflow, no router
violation and no antenna. ``signoff run signoff/cmc.toml --record`` then ran
every check in all modes and corners from a clean clone of commit cf89072,
in about 18 minutes. It ended ``SIGNOFF FAIL`` with 25 checks passed and
wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - checks passed
     - 23
     - 25
   * - setup WNS at slow, func and bist (ns)
     - -1.252 (66 endpoints)
     - -0.090 (1 endpoint)
   * - hold WNS, worst corner (ns)
     - -0.358
     - -0.093
   * - slew / capacitance misses at slow
     - 52 / 44
     - 31 / 15
   * - clock-pin slew at typical (ps, limit 150)
     - 562 on 50 pins
     - 399 on 23 pins
   * - port-register skew at slow (ns, limit 0.5)
     - 0.580
     - 0.376
   * - crossings
     - 202 unlisted
     - 10 of 10 passed
   * - gate-level simulation, synthesized and final netlists
     - ring_traffic failed
     - 18 of 18 passed
   * - power at the workload (mW)
     - 50.67
     - 50.32
   * - static IR drop, six taps per rail
     - 0.52%
     - 0.51% (6.12 mV)
   * - cell area (um2), utilization
     - 779,740, 57.6%
     - 783,752, 57.7%

The command's own lines for what is left::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.090172 ns, _16364_/Q to _16323_/D; 1 of 12060 endpoints miss
                 hold/func/fast_1p32V_m40C: -0.071338 ns, g_lane[1].u_lane/_19066_/Q to _17609_/SCD; 20 of 11860 endpoints miss
    FAIL  electrical  slew/func/slow_1p08V_125C: 31 pins over; worst _17127_/D 4.471 ns (at most 2.507)
    FAIL  clocks  slew/func/typ_1p20V_25C: 399.35 ps (at most 150), _17619_/CLK; 23 of 4961 pins over
    FAIL  rtl  registers: 8 of 5269 registers' next states differ from the RTL: u_hist0.u_sram.a_read_done, ...

The setup miss ends on the lane root-gate enable flop (``u_gate_lane[0].enable``,
520 fF on its Q), the hold misses are scan inputs of the tap collars, and
the worst slew is on the gains unit's ``ref_magnitude`` inputs. None of them
had a repair after detailed routing: the scripted repair of run 07 is not yet
part of the signed-off path. The clock-pin slew misses are flops that a
clock-gate cell drives with no buffer below it. The RTL comparison names
eight registers and five histogram BIST enables whose next state differs;
the final netlist is proved equal to the synthesized one, so the difference
arises in synthesis and was not diagnosed in this run.

Each miss stands in signoff/pending with its figure. The picture in the
README is this run's routed database.

``make checks`` then ran the project's own scripts on this layout, and all
eight passed::

    PASS scan_shift 8 chains of 658 658 658 658 658 658 653 360 flops (4961 in all), 200 bits each arrived in order
    PASS x_check 0 samples with an unknown control output, 0 beats with unknown data, 4096 of 4096 beats out, 4 ring bytes
    PASS bist_netlist good macros: done 1, fail 0 after 26108 cycles, BIST_MAP 0000, STATUS 0600; stuck bit in lane 0 trace macro 0: done 1, fail 1, BIST_MAP 0001, STATUS 0e00
    PASS power_ratio standard cells idle 5.8717 mW (11.7%), quarter 17.6618 mW (35.3%), full 49.9527 mW; limits 15% and 40%; pins annotated 98.3/98.3/98.3%
    PASS gated_flops 4893 of 4961 flops (98.6%) behind clock gates, 90% needed
    PASS outline aspect core 4888.80 x 979.02 um, 4.994:1; utilization starting 51.9%; placed_utilization 57.7%; pin_sides north 36, south 34, west 42
    PASS tm2 0 TopMetal2 shapes (layer 134) in cmc, 0 wider than 5.0 um, no TM2.bR violation
    PASS clock_slew does not apply: constraints/cmc.sdc sets no set_max_transition -clock_path

The x_check script simulates the RTL, which by then held the divider and
reference-sum change of the next commit; the other seven read this run's
netlist, parasitics and GDS. The clock-slew script does not apply because the
SDC sets no clock-path slew limit; sign-off's own clock-pin slew check is the
one that fails.
