=========
Run table
=========

Each run below reached the stage given, and its record in this folder holds
the tool's own lines. Slack is at the slow corner in func for setup and the
worst corner for hold, in ns; area is standard cells without fill, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router DRC
     - cell area
   * - 01 trial synthesis
     - before 4a2e766
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 524,831
   * - 02 first placement
     - before 4a2e766
     - global placement
     - -0.32
     - -0.99
     - not timed
     - not run
     - not run
     - 524,831 (synthesis)
   * - 03 lane regions P1, P2
     - before 4a2e766
     - global placement (P1 diverged)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - 05 F1
     - before 4a2e766
     - GDS
     - -0.67
     - -3.27
     - -0.27
     - 0
     - 0
     - about 792,000
   * - 05 M1
     - before 4a2e766
     - GDS
     - -0.71
     - -2.40
     - -0.34
     - 0
     - 0
     - 779,740
   * - 06 whole sign-off on M1
     - before 4a2e766
     - sign-off
     - -1.25
     - -13.85
     - -0.36
     - 0
     - 0
     - 779,740
   * - 08 rebuilt flow and whole sign-off
     - 4a2e766 and later (cf89072)
     - sign-off
     - -0.090
     - -0.090
     - -0.093
     - 0
     - 0
     - 783,752
   * - 09 a: repair round as the final layout
     - 7975428 (frozen)
     - sign-off
     - -0.120
     - -0.120
     - met
     - 0
     - 0
     - not read
   * - 10 make signoff from a clean checkout
     - 7975428 (frozen), flow de107bd
     - sign-off
     - -0.134
     - -0.163
     - 0.051
     - 0
     - 0
     - 799,056
   * - 12 a fitted RC, gains unit
     - 7975428
     - global route
     - -0.13
     - -1.73
     - not timed
     - 0
     - not run
     - not read
   * - 12 b root gates held
     - 7975428
     - routed, repair round stopped
     - -0.39 (global route)
     - -10.54 (global route)
     - not timed
     - 0
     - 0
     - not read
   * - 13
     - 7975428
     - sign-off
     - -0.680
     - -1.117
     - -0.326
     - 0
     - 0
     - 765,274
   * - 14
     - 7975428
     - sign-off
     - -0.021
     - -0.021
     - 0.045
     - 0
     - 0
     - 765,831
   * - 15 repair until clean
     - 7975428
     - sign-off
     - 0.016
     - 0
     - 0.047
     - 0
     - 0
     - 766,323
   * - 16 load margin, dropped
     - 7975428
     - repair round
     - -0.071
     - -0.071
     - 0.045
     - 0
     - not read
     - not measured
   * - 17 load check, trial
     - 7975428
     - sign-off
     - 0.017
     - 0
     - 0.045
     - 0
     - 0
     - 766,350
   * - 18 release 1.0
     - 7975428
     - sign-off, PASS
     - 0.017
     - 0
     - 0.045
     - 0
     - 0
     - 766,350
   * - 19 free branch, trial
     - b1075b3
     - global route
     - -0.063
     - -0.2
     - not read
     - 0
     - not routed
     - not read
   * - 20 free branch
     - b1075b3
     - sign-off, port skew over
     - 0.024
     - 0
     - 0.060
     - 0
     - 0
     - 760,544
   * - 21 release 1.1
     - b1075b3
     - sign-off, PASS
     - 0.112
     - 0
     - 0.060
     - 0
     - 0
     - 760,660
   * - 22 spares, release 1.2
     - b1075b3
     - sign-off, PASS
     - 0.143
     - 0
     - 0.056
     - 0
     - 0
     - 773,531
   * - 23 release 1.2 again
     - b1075b3
     - sign-off, PASS
     - 0.143
     - 0
     - 0.056
     - 0
     - 0
     - 773,531
   * - 24 tap hold, release 1.3
     - 0a7a3bc
     - sign-off, PASS
     - 0.143
     - 0
     - 0.055
     - 0
     - 0
     - 773,531
   * - 25 125 MHz grade, first build
     - 92738d3
     - global route (GRT-0232); resumed at c6e5a70 to routing
     - -2.94
     - -147 (flow's extraction)
     - not timed
     - 0 at first route
     - not read
     - not read
   * - 26 125 MHz grade, Metal3 at 0.4
     - 888b516
     - routed; repair round
     - -1.916 (8.0 ns), -1.583 (8.333 ns)
     - -121.5 (8.0 ns)
     - -0.246
     - 0
     - 0
     - not read
   * - 27 built at 8.333 ns, span-only move
     - 794fb63
     - routed; four repair rounds, stopped in the fifth
     - -0.572
     - -1.454
     - -0.008
     - 0
     - 0
     - not read
   * - 28 8.0 ns, padded gains unit
     - 794fb63
     - placement (DPL-0033), restarted; stopped in the tree stage
     - +0.084 (placement, ideal clocks)
     - not timed
     - not timed
     - not run
     - not routed
     - not read
   * - 29 8.0 ns, padded, carry-select power sum
     - b7b6458
     - global route (GRT-0116)
     - +0.006 (placement, ideal clocks)
     - not timed
     - not timed
     - 1,989
     - not routed
     - not read
   * - 30 8.333 ns, carry-select power sum
     - b7b6458
     - routed; stopped in the third repair round
     - +0.012
     - 0
     - -0.255
     - 0
     - 0
     - not read
   * - 31 handshake mends, release 1.4
     - a2db662
     - sign-off, PASS at 8.333 ns
     - +0.131 (8.333 ns), -0.202 (8.0 ns)
     - 0 (8.333 ns), -3.246 (8.0 ns)
     - +0.072
     - 0
     - 0
     - 776,982
   * - 32 fresh-transfer mend
     - 966b27e
     - routed; stopped in the first repair round
     - -0.69 (finish report)
     - -3.71 (finish report)
     - -0.60 (finish report)
     - 0
     - 0
     - not read
   * - 33 trace-end gate at the clock root
     - 966b27e
     - repair rounds; round 4 kept, 34 late port registers
     - +0.100 (round 4 extraction)
     - 0 (round 4 extraction)
     - +0.080 (round 4 extraction)
     - 0
     - 0
     - not read
   * - 34 clock drivers sized in the repair rounds
     - 966b27e
     - sign-off, FAIL on port skew (0.505 ns)
     - +0.124 (8.333 ns), -0.209 (8.0 ns)
     - 0 (8.333 ns), -0.973 (8.0 ns)
     - +0.059
     - 0
     - 0
     - 777,474
   * - 35 repair rounds with clock-path and 125 MHz sizing
     - 966b27e
     - repair rounds, timing and layout checks
     - +0.384 (8.333 ns), +0.051 (8.0 ns)
     - 0
     - +0.051
     - 0
     - 0
     - 777,630
   * - 36 clean make signoff of release 1.4
     - 966b27e
     - sign-off, PASS at both grades
     - +0.384 (8.333 ns), +0.051 (8.0 ns)
     - 0
     - +0.051
     - 0
     - 0
     - 777,630
   * - 37 antenna diodes at the macro pins, release 1.5
     - 966b27e
     - sign-off, PASS at both grades
     - +0.350 (8.333 ns), +0.017 (8.0 ns)
     - 0
     - +0.045
     - 0
     - 0
     - 793,991

The RTL column names the source the netlist was synthesized from. Runs 01 to
06 all used RTL older than commit 4a2e766, which marks the first transfer
after a ring reset; run 08 used the RTL of commit cf89072, and runs 09 and
10 the frozen RTL of commit 7975428. Run 09 lists only its first pass of the
repair round; its other passes are in its record. Runs 12 to 14 used the
frozen RTL too, with cmc_norm kept as a module in synthesis, and so did
runs 15 to 18; run 15's row is its seventh start of the repair round, and
run 16's figures are the repair round's own last extraction. Run 17 ran
the repair round on a copy of run 15's base database, and run 18 is the
clean-checkout run of release 1.0, whose layout equals run 17's. Run 12's figures
are the flow's own at global route; those of runs 13 to 15, 17 and 18 come from the
sign-off command, and their TNS is the sum over the missing endpoints. Runs
13 to 18 ran at 8 threads. Runs 19 to 21 used the RTL of commit b1075b3,
which gives ``cmc_in``'s beat copy its enables; run 19's figures are the
flow's own at global route, after repair, and those of runs 20 and 21 come
from the sign-off command. Run 23 repeated run 22 from a clean clone of commit
c672634 and gave the same final netlist. Run 24 is release 1.3, a
metal-only revision of run 22's layout rebuilt from commit d27944f: its
netlist is release 1.2's with the patch of eco/hold.tcl, and the RTL column
names the changed RTL that its equivalence check read. Its figures come from
the sign-off command, its hold WNS at typical in the shift mode. All three ran at 8 threads. Run 21 is the
clean-checkout run of release 1.1 at commit fa01f06. Run 22, the
clean-checkout run of release 1.2 at commit d27944f, used the same RTL with
the spare groups added by the flow, at 8 threads, and its figures come from
the sign-off command. Run 06 itself was made with the configuration of commit
3169433. Run 04 checked the sources only (bench, coverage, mutants) and has no
layout figures. Runs 05 F1 and M1 were timed by an OpenROAD session on the
flow's extraction with both corners loaded; run 06 by the sign-off command,
one corner at a time. The F1 cell area is the design area at global route
less the macros. Runs 25 and 26 used the RTL of commit 31c5c70, with the dividing
step's carry-select, at an 8.0 ns period. Run 25's figures are the flow's
own extraction after its resumed routing; run 26's setup and hold come from
the sign-off command's timing alone on its routed database before the
repair round, and its router DRC count is the detailed router's own. Runs 27 to 31 ran at the
thread count that their record gives, and their setup, TNS and hold come from the
sign-off command's timing of the routed database before the repair rounds,
except run 31's, which come from its sign-off runs, and those of runs 28 and
29, which are the placement stage's own at 8.0 ns. Runs 32 and 33 give the flow's own figures, and run 34's
come from its sign-off runs; run 34's layout is run 33's up to the routed
database. Run 35's figures come from the sign-off command's timing and
layout checks on repair rounds run on a copy of run 34's routed database,
and those of runs 36 and 37 from their sign-off runs.
