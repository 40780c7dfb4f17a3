=====================================
Run 04: sign-off checks on the sources
=====================================

``signoff run signoff/cmc.toml --only lock,design,bench,mutants,coverage``
was run three times while the bench took shape. The first run failed the
design check on the bound assertion file::

    FAIL  design  13 of 14 items passed
      fail bench/inside: 4 places where the bench reaches inside the design:
      tb/cmc_checks.sv:209 bind cmc, tb/cmc_checks.sv:218 bind cmc_sram_1p, ...

Sign-off counts every ``bind`` as reaching inside the design. The gating
assertions therefore stay in tb/cmc_checks.sv, bound to the wrappers, and run
in the project's own bench target (``make bench``), which CI runs; the
sign-off bench leaves that file out. Each assertion was seen to fail once on a
changed copy of the RTL (a lane gate stuck open, a histogram read not
suppressed, a tap read above the mark, an extra macro enable, BIST entry
without drain, swapped rows, a dropped tap write).

The second run (bench as first written) passed bench and coverage and failed
mutants: 22 of 30 caught over all modules (85% needed), control logic passed.
The survivors named a configuration bit that no run changed, the collision
rule's exact boundary, a memory-test restart on the collar selection, the
third ring edge after a ring reset, and the lane gate held open. The bench
gained checks for each that a legal stimulus can reach.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 22 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 16 of 20
   * - line coverage
     - 98.55%
     - 99.04%
   * - branch coverage
     - 98.08%
     - 98.47%
   * - bench simulation, nine runs
     - 1.3 s
     - 2.8 s

The survivors left cannot be seen at the ports by any legal stimulus: a
pair-sum bit that 4,096-channel histograms never reach, a write-through read
on histogram port B whose capture register is reloaded before use, a divider
remainder bit that is reloaded after the shift search, the lane gate held
open (power only; the bound assertion ``a_closed`` catches it in ``make
bench``), and four control mutants that change only macro pins or a stray
write below the post-reset mark clear.

The same run also caught a fault in the design. The bench's new ring-reset
case (one INIT and one STATUS_CLEAR write, then a ring reset) failed on the
crossing as first written, because the ring side's command toggles returned
to 0 while the main side kept its last seen values; the fresh mark on the
first transfer after a ring reset fixed it.
