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
