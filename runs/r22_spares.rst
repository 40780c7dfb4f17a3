==================================================
Run 22: spare cell groups, release 1.2
==================================================

Run 22 is the closing run of release 1.2, which adds 49 groups of spare
cells for metal-only changes. A clean clone of commit d27944f ran
``make signoff SIGNOFF_ARGS=--record`` at the pinned 8 threads: the base
flow from synthesis to GDS, the repair round, the whole sign-off run, the
project's nine scripts and the run row. While sign-off ran, the clone was
brought to commit 32d2e2b, which changes documents and the project's check
scripts only (the chain trace of the outline check, the spare count of the
gated-flop check and the SRAM read data of the power scripts), so the
project's scripts ran at that commit and the run row names it:
``32d2e2b,sign-off,0.143,not measured,0.056,0,0,773531.338,PASS,8 threads``.
No file of the flow, the RTL, the constraints or the bench changed after
d27944f.

A first start from commit 76350f6 stopped after 11 minutes, in detailed
placement, because the placement stage does not export the flow setting
that the spare stage read for the macro halo::

    Error: detail_place.tcl, 42 can't read "::env(MACRO_PLACE_HALO)": no such variable

Commit d27944f takes the halo from the 10 um hard blockage that the macro
placement script draws around every macro, and run 22 was started again
from a new clone.

Flow
----

The spare stage ran at the end of detailed placement::

    [INFO FLW-0957] 49 spare groups: 46 on the lattice (pitch 347.7 um), 3 added
    [INFO FLW-0959] 784 spare cells in 49 groups, fixed

The base flow took 65 minutes. Global route had no overflow and read setup
at -0.17 ns after its repair (run 21: -0.15 ns). The repair round delayed
three early port-path registers and stopped after two repairs, the aim that
release 1.1 had missed::

    [INFO FLW-0960] round 1 extracted: setup wns -0.131 tns -0.131, hold wns -0.141 tns -0.503
    [INFO FLW-0960] round 1 repaired, estimated wires: setup wns 0.175 tns 0.000, hold wns -0.046 tns -1.169
    [INFO FLW-0960] round 2 extracted: setup wns 0.103 tns 0.000, hold wns -0.111 tns -0.177
    [INFO FLW-0960] round 2 repaired, estimated wires: setup wns 0.103 tns 0.000, hold wns 0.080 tns 0.000
    [INFO FLW-0960] round 3 extracted: setup wns 0.142 tns 0.000, hold wns 0.056 tns 0.000
    [INFO FLW-0972] round 3: no miss on the extraction, 2 rounds of repair
    [INFO FLW-0965] cells 434 added, 1229 s

The estimate gap of run 18's analysis is still there: round 1 estimated
setup 0.072 ns better than the next extraction, and round 2 hold 0.024 ns
better. Round 2 found a hold miss of 0.111 ns (0.177 ns in all) and its
repair left no miss on the next extraction.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 480 s
    PASS  slack        60 of 60 items passed, 552 s
    PASS  clocks       24 of 24 items passed, 682 s
    PASS  constrained  26 of 26 items passed, 682 s
    PASS  lvs          11 of 11 items passed, 1032 s
    PASS  gatesim      18 of 18 items passed, 1047 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1272 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Equivalence, the RTL comparison, the structure and crossing checks and
the check of unconstrained paths read the final netlist with the 784 spare
cells in place and pass. OpenSTA's ``check_setup`` lists the 98 spare
flops' clock pins as unclocked, and sign-off's constrained check passes
with them.

Project scripts
---------------

In the make run, eight of the nine scripts passed and ``scan_shift``
failed::

    FAIL scan_shift 5026 of 5075 scan flops on the chains

It compared the flops on the chains with every scan flop of the netlist,
and the 49 spare scan flops stand on no chain by design. Commit 9fec9c2
counts a spare scan flop whose clock is tied low apart, and ``make checks``
then ran again on the same build at commit c672634, which adds run 22's
record of sign-off figures. Its status was 0::

    PASS scan_shift 8 chains of 667 667 667 667 667 667 664 360 flops (5026 in all), 200 bits each
      arrived in order; 49 unused spare scan flops off the chains
    PASS x_check 0 samples with an unknown control output, 0 beats with unknown data, 4096 of 4096 beats out, 4 ring bytes
    PASS bist_netlist good macros: done 1, fail 0 after 26108 cycles, BIST_MAP 0000, STATUS 0600;
      stuck bit in lane 0 trace macro 0: done 1, fail 1, BIST_MAP 0001, STATUS 0e00
    PASS power_ratio standard cells idle 1.8488 mW (4.7%), quarter 11.5438 mW (29.4%), full 39.2147 mW;
      limits 15% and 40%; pins annotated 98.2/98.2/98.2%
    gated_flops spares: flops 98, clock gates 49, clocks tied low, left out of the ratio
    PASS gated_flops 4957 of 5026 flops (98.6%) behind clock gates, 90% needed
      (free from clk 60, free from ring_clk 9, gated from clk 4606, gated from ring_clk 351)
    PASS outline 17 checks; aspect core 4888.80 x 979.02 um, 4.994:1; utilization starting 52.0% ...;
      scan_chains 5026 scan flops, 0 plain, chain lengths 667 667 667 667 667 667 664 360, 5026 chained;
      scan_spares unused spare flops off the chains: 98 ...
    PASS tm2 0 TopMetal2 shapes (layer 134) in cmc, 0 wider than 5.0 um, no TM2.bR violation
    PASS clock_slew does not apply: constraints/cmc.sdc sets no set_max_transition -clock_path ...
    PASS spare_reach 49 groups, 784 spare cells (784 at insertion), 47343 cells within 250 um,
      worst 227.7 um (g_lane\[1\].u_lane/_18008_ at (3514.6, 557.5))

The outline check now passes all 17 of its items, the scan chain items
included, which the outline script had ignored on release 1.1's layout.

The spare check's failing case, the final database with group
``spare_g10`` removed, fails it. ``make check-case-spare_reach`` ran at
commit b5c1b00, after a first try showed that the result line named only
the first of the two faults, so that the case did not find the reach fault
that it expects::

    FAIL spare_reach 2 faults: 768 spare cells, 784 at insertion; 71 cells beyond 250 um of a complete
      group, worst 382.7 um (clkload144 at (1077.8, 281.6)); ...
    spare_reach failed on its case as it must

Release 1.1 against release 1.2
-------------------------------

The table compares run 21 (release 1.1) with run 22. The power figures are
standard cells at typical from the power ratio script, which now gives the
832 SRAM outputs their dumped activity (commit a3835a6). Run 21 is given
with the script it was signed off with and with the corrected script, on
its own final netlist and activity.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21, release 1.1
     - run 22, release 1.2
   * - setup WNS at slow
     - +0.112 ns
     - +0.143 ns
   * - hold WNS (fast)
     - +0.060 ns
     - +0.056 ns
   * - port skew at slow
     - 0.336 ns
     - 0.321 ns
   * - clock-pin slew at typical
     - 102.0 ps
     - 111.6 ps
   * - power (sign-off workload)
     - 40.64 mW
     - 40.62 mW
   * - IR drop (VSS)
     - 0.40% (4.80 mV)
     - 0.41% (4.87 mV)
   * - idle, standard cells
     - 1.844 mW (corrected 1.844)
     - 1.849 mW
   * - quarter load, standard cells
     - 11.529 mW (corrected 11.553)
     - 11.544 mW
   * - full load, standard cells
     - 39.058 mW (corrected 39.232)
     - 39.215 mW
   * - idle and quarter against full
     - 4.7% and 29.5% (corrected 4.7% and 29.4%)
     - 4.7% and 29.4%
   * - standard cells in the final layout, without fill
     - 47,352
     - 48,127
   * - spare cells
     - none
     - 784 in 49 groups
   * - cell area
     - 760,660 um2
     - 773,531 um2
   * - flops behind gates
     - 98.6% (4,957 of 5,026)
     - 98.6% (4,957 of 5,026), 98 spare flops left out
   * - repair round
     - 3 repairs, 470 cells, 1,944 s
     - 2 repairs, 434 cells, 1,229 s
   * - worst distance to a complete spare group
     - none
     - 227.7 um, against 250 um

The cell area grew by 12,871 um2, of which the spares take 13,247 um2. Idle
power rose by 5 uW, of which the spares' leakage is 0.17 uW; the rest
follows the new placement.

Release run
-----------

The figures that ``--record`` wrote were committed as c672634, and
``signoff run signoff/cmc.toml --release`` ran on the same build at that
commit, with its own output folder::

    PASS  lvs          11 of 11 items passed, 1211 s
    PASS  drc          3 of 3 items passed, 1281 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1500 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) and lists no
check as not run.

Checks on the release GDS
-------------------------

``make drc-extra`` ran the kit's extra DRC rules, which sign-off leaves out
above 10,000 cells, on run 22's GDS, beside the release run::

    PASS  drc          3 of 3 items passed, 5696 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
            note: density was not checked

Its deck item reads ``ran 862 KLayout rules``, with no violation.

``make density`` ran the kit's density deck on run 22's GDS. The block has
no fill, so every minimum density but GatPoly's is missed, and no maximum
is broken. The integration notes give each layer's figures and what the
chip's fill must supply::

    Activ      AFil.g    min  35.00% global   31.55%       169970       1  fail
    Metal1     M1Fil.h   min  25.00% window   18.07%        44330      12  fail
    Metal2     M2Fil.h   min  25.00% window   11.23%        88112      24  fail
    Metal5     M5Fil.h   min  25.00% window    4.35%       132179      24  fail
    TopMetal1  TM1.c     min  25.00% global    9.58%       760491       1  fail
    PASS density figures agree with the deck's markers in 20 categories

``make views``, ``make check-views`` and ``make check-views-case`` ran on
run 22's final database. The views agree with the netlist on 114 ports,
and the case with a renamed LEF pin fails the check::

    FAIL views LEF pins against netlist ports: only in LEF: ring_reset_n; only in netlist: ring_rst_n
    views failed on its case as it must

Run 23
------

Because run 22's own ``make signoff`` ended with the scan shift miss, run 23
repeated the whole target from a clean clone of commit c672634 (run 22's
flow with the corrected scan shift script and run 22's record of figures)
at the same 8 threads, with ``make signoff`` and no ``--record``, so that
sign-off compared its figures with run 22's. The base netlist and DEF of
the two runs have the same md5 checksum, the repair round printed the same
lines (2 repairs, 434 cells, 1,388 s), and the final netlists are equal::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS spare_reach 49 groups, 784 spare cells (784 at insertion), 47343 cells within 250 um, ...
    c672634,sign-off,0.143,not measured,0.056,0,0,773531.338,PASS,8 threads

All nine of the project's scripts passed, and the target's exit status was
0.

What failed or went unchecked
-----------------------------

Run 22's own ``make signoff`` ended with a failure, because its scan shift
script counted the spare flops. The second ``make checks`` on its build
passed, and run 23 passed the whole target from a clean clone. The metal-only ECO procedure of the
specification was not rehearsed on the release database, so its steps
(incremental routing, jumper repair, the GDS comparison) are planned and
not run. DRC and LVS treat the macros as black boxes, and the RTL
comparison covers ``scan_en = 0`` and ``test_mode = 0`` with 32 points on
random cycles. The power figures leave the read-data nets' own switching
(about 0.05 mW at full load) outside the analysis, and the SRAM figures rest
on the kit's typical macro Liberty and are estimates.
