=====================================================
Run 16: a 1% load margin in the repair round, dropped
=====================================================

Run 15 ended with one miss: ``_8410_/Q`` drives 300.5 fF at slow against
its 300 fF limit. The repair round's extraction equals sign-off's, but
OpenSTA's load check takes the loads' rising pin capacitance, while
sign-off takes the larger of rise and fall, so the round read the net under
its limit. Run 16 read the round's slow extraction at 1.1312 times nominal
capacitance (1% above sign-off's 1.12), so that such a net would count as a
miss and be buffered (commit 4e13b9d).

Run 17 later found the real cause: OpenSTA's violation count treats an
excess under about 1 fF as zero, while the flow's extraction reads the net
over 300 fF with either load.

The run used a clean clone of commit 4e13b9d whose base-flow results were
copied from run 15's build (the same base-flow inputs), at 8 threads.

Result
------

The margin changed the first round's repairs (28 slew and 30 load misses
against 26 and 28), and the rounds that followed did not converge. From the
third round on, every setup repair stopped with RSZ-0074 (a fresh route that
reaches one of two pins) and was repeated by sizing alone, which did not
close the last paths. Lines of 6_0_eco.log:

::

    [INFO FLW-0960] round 3 extracted: setup wns -0.599 tns -2.750, hold wns 0.020 tns 0.000
    [WARNING FLW-0979] round 3: repair_timing stopped: RSZ-0074
    [INFO FLW-0960] round 4 extracted: setup wns -0.134 tns -0.134, hold wns 0.041 tns 0.000
    [WARNING FLW-0979] round 4: repair_timing stopped: RSZ-0074
    [INFO FLW-0960] round 5 extracted: setup wns -0.072 tns -0.072, hold wns 0.045 tns 0.000
    [WARNING FLW-0979] round 5: repair_timing stopped: RSZ-0074
    [INFO FLW-0960] round 6 extracted: setup wns -0.071 tns -0.071, hold wns 0.045 tns 0.000
    [WARNING FLW-0973] misses left after 5 rounds of repair: setup -0.071
    [INFO FLW-0965] cells 696 added, 2783 s

.. list-table::
   :header-rows: 1

   * - figure, by the repair round's last extraction
     - run 15
     - run 16
   * - setup WNS at slow
     - +0.016 ns
     - -0.071 ns
   * - hold WNS
     - +0.053 ns
     - +0.045 ns
   * - slew and load misses
     - 0, 0 (sign-off: 1 load)
     - 0, 0
   * - rounds of repair
     - 3
     - 5, not converged
   * - cells added
     - 685
     - 696

The change was reverted, so the flow of the following commit equals run
15's (commit e48fbec). Sign-off, the checks and the views were not run on
run 16's database, because the round's own extraction already showed the
setup miss; the run was stopped in the flow's final report, before
sign-off.

What failed or went unchecked
-----------------------------

RSZ-0074 is not understood. It met nets that the round had not touched, in
``repair_timing`` and ``repair_design`` alike, and in runs 15 and 16 only
after the second round. The load miss of run 15 stays open with its cause.
