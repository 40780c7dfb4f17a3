=====================================================================
Runs 35 and 36: port skew and the 125 MHz grade in the repair rounds
=====================================================================

Run 34 laid out the fresh-sample mend of ``cmc_cdc`` and missed port skew
by 5 ps on one register, and its 125 MHz timing read -0.209 ns, below run
31's -0.202 ns. Both causes lay in the repair rounds on the routed
database. Run 35 tried the mended rounds on a copy of run 34's routed
database, and run 36 is the clean ``make signoff`` of the result.

Cause of the port skew miss
---------------------------

Every round of run 34 from the second on flagged the same register and
left it::

    [INFO FLW-0970] _8114_: 4.156 ns against a mean of 3.626 ns, no leaf of clk_chain_214 within reach
    [WARNING FLW-0973] misses left after 5 rounds of repair: late port registers 1

``_8114_`` is the ``dmd_sot`` capture register. It hangs on the subtree of
the free-branch registers below their delay chain (two
``sg13g2_dlygate4sd3_1``), so it has no gating cell to climb, and no leaf
of that subtree within 200 um arrived early enough for a leaf move. Its
clock path at slow on run 34's sign-off extraction::

     2    0.049    0.101    0.196    3.499 ^ clkbuf_2_3_0_clk_free_regs/X (sg13g2_buf_4)
     4    0.144    0.241    0.317    3.816 ^ clkbuf_3_6_0_clk_free_regs/X (sg13g2_buf_4)
     2    0.099    0.103    0.324    4.140 ^ eco_clk_1_4/X (sg13g2_buf_8)
                   0.107    0.017    4.157 ^ _8114_/CLK (sg13g2_sdfrbpq_1)

The rounds time with the 5% late derate and sign-off reads arrivals
without it, so the rounds' 0.530 ns is sign-off's 0.505 ns. The rounds
had the right judgement and no remedy. Where neither a gate climb nor a
leaf move reaches a late port register, each round now sizes up the
buffers between the register and its clock source, one step at a time and
the slowest output first, until the register is within 0.35 ns of the
mean (commit 7e8f995). A path with a buffer over 0.4 ns of output slew
anywhere up to the clock port is left to the sizing of such drivers later
in the same round, which mended 33 registers in run 34's first round.

Cause of the 125 MHz figure
---------------------------

The worst path at 8.0 ns on run 34 started at a ``sg13g2_sdfrbpq_1`` with
eight loads and ran through a placement ``sg13g2_buf_1`` with eight more::

     8   57.7877    0.3735    0.5783    3.9116 ^ g_lane[1].u_lane/_18538_/Q (sg13g2_sdfrbpq_1)
     8   43.5579    0.2825    0.4200    4.3317 ^ g_lane[1].u_lane/place20156/X (sg13g2_buf_1)

It met 8.333 ns by 0.124 ns, and the rounds repair setup only where the
120 MHz grade misses, so no round touched it. Each round now also sizes up,
without buffering, the paths that miss 8.0 ns by the setup repair's margin
of 0.1 ns: ``repair_timing -setup -setup_margin 0.433 -skip_buffering
-skip_gate_cloning -skip_buffer_removal`` at 8.333 ns. The stop rule of
the rounds is unchanged.

Run 35
------

Run 35 ran ``make eco`` at commit 7e8f995, 7 threads, on a copy of run
34's build up to the routed database (whose inputs are the same at every
commit since 69a32aa). Its rounds read::

    round 1 extracted: setup wns -0.812 tns -11.838, hold wns -0.336 tns -3.501
    _8114_: clkbuf_4_13_0_clk_free_regs from sg13g2_buf_8 to sg13g2_buf_16
    round 1, 125 MHz grade sized, estimated wires: setup wns 0.382 tns 0.000, hold wns -0.365 tns -1.004
    round 2 extracted: setup wns -1.459 tns -4.650, hold wns -0.203 tns -1.986
    _8114_: 4.177 ns against a mean of 3.631 ns, 3 clock buffer steps up, now 3.892 ns
    round 3 extracted: setup wns 0.211 tns 0.000, hold wns 0.051 tns 0.000
    _8045_: 4.071 ns against a mean of 3.643 ns, 2 clock buffer steps up, now 3.983 ns
    round 4 extracted: setup wns -0.000 tns -0.000, hold wns 0.051 tns 0.000
    round 5 extracted: setup wns 0.383 tns 0.000, hold wns 0.051 tns 0.000
    round 5: no miss on the extraction, 4 rounds of repair

The rounds ended clean for the first time since run 31, in 3,406 s with
702 cells added. Round 2's setup miss (``_8359_/D``, -1.459 ns) came from
a weak driver left on a long wire after round 1, and round 2's drive
repair buffered it. The 32 registers below the overloaded free-branch
trunk buffer of round 1 were left to its sizing, as intended. The sign-off
command's timing, clocks and electrical checks passed at both periods,
and its layout checks (DRC, LVS, antenna, grid, IR, power, routing,
gate-level bench, equivalence) passed at 8.333 ns. The power ratio script
with the mended bench copy passed on run 35's layout::

    PASS power_ratio clk 8.333 ns, standard cells idle 2.1927 mW (5.5%), quarter 11.8884 mW (29.8%), full 39.8500 mW; limits 15% and 40%

The power ratio script
----------------------

Run 34's power ratio script stopped in Verilator 5.046 with
``V3Localize.cpp:210: AstVarRef not under function`` at the ``fork`` of
``test=ctrl_both_resets``. Its branch for the main release opens with
``#(delay_ns)``, the same form that the bench copy already works round for
the ring clock. The copy now also writes ``rst_n`` the 0 that it holds
there, ahead of that delay, which raises no event. Turning off the bench's
tracing by file also removed the crash but dropped the netlist, which the
bench instantiates, from the dump, and turning it off by scope left the
crash in place.

Run 36
------

Run 36 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 19e1bb3 at 7 threads, with an empty build folder. Since that
commit, ``make signoff`` also runs the 120 MHz grade as the sign-off
command's release run, the kit's extra and density rules, the hand-off
views and their check, the unannotated SPEF drivers and the held-trace
power.

Its flow equals run 35's: the tree stage's database and the routing
guides are the same files, and the repair rounds read the same figures
round by round, ending ``round 5: no miss on the extraction, 4 rounds of
repair`` with 702 cells added, in 3,042 s.

The 120 MHz grade's sign-off run inside ``make signoff`` stopped at once,
because the release run and ``--record`` cannot be combined::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ``cmc`` run was made again by hand in the same clone and build,
``signoff run signoff/cmc.toml --record``, beside the rest of ``make
signoff``. ``make signoff`` no longer asks for a release run, and ``make
release`` runs it for both grades once the record of the build is
committed. The sign-off runs ended::

    SIGNOFF PASS cmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cmc_125mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks all passed::

    PASS scan_shift 8 chains of 668 668 668 668 668 668 666 362 flops (5036 in all), 200 bits each arrived in order; 49 unused spare scan flops off the chains
    PASS bist_netlist good macros: done 1, fail 0 after 26108 cycles, BIST_MAP 0000, STATUS 0600; stuck bit in lane 0 trace macro 0: done 1, fail 1, BIST_MAP 0001, STATUS 0e00
    PASS power_ratio clk 8.333 ns, standard cells idle 2.1927 mW (5.5%), quarter 11.8884 mW (29.8%), full 39.8500 mW; limits 15% and 40%
    PASS power_ratio clk 8.0 ns, standard cells idle 2.2686 mW (5.4%), quarter 12.3689 mW (29.8%), full 41.4979 mW; limits 15% and 40%
    PASS gated_flops 4966 of 5036 flops (98.6%) behind clock gates, 90% needed
    PASS spare_reach 49 groups (0 used by a change), 784 spare cells (784 at insertion), 47806 of 47806 cells within 250 um of a complete group, worst 229.6 um

``x_check``, ``outline``, ``tm2`` and ``clock_slew`` passed as well. ``make
views`` wrote every view, and ``make check-views`` passed its ten
comparisons. ``make spef-drivers`` counted 894 drivers without parasitics
(588 spare-cell outputs and 306 clock dummy loads). ``make density``
passed, with the minimums left to the chip's fill. ``make hold-power``
read 36.57 mW with every trace held. ``make drc-extra`` ran the kit's 862 extra rules clean in 4,809 s.

.. list-table:: Run 36 against run 34, sign-off command
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 36
   * - setup at 8.333 ns, slow
     - +0.124 ns
     - +0.384 ns
   * - setup at 8.0 ns, slow
     - -0.209 ns (8 endpoints)
     - +0.051 ns
   * - hold, fast
     - +0.059 ns
     - +0.051 ns
   * - port skew
     - 0.505 ns (limit 0.5 ns)
     - 0.371 ns
   * - clock-pin slew
     - 83.7 ps
     - 83.0 ps
   * - block power, full load
     - 41.05 mW (42.68 mW at 8.0 ns)
     - 41.16 mW (42.80 mW at 8.0 ns)
   * - static IR drop
     - 0.396%; 0.412% at 8.0 ns
     - 0.408% (4.90 mV); 0.424% at 8.0 ns
   * - idle standard-cell power, 8.333 ns
     - not measured
     - 2.19 mW (5.5% of full load)
   * - cell area
     - 777,474 um2
     - 777,630 um2

``make release`` in the same clone and build, at commit c40ee4e, which
adds the record, ended::

    SIGNOFF PASS cmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cmc_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants are 90.0% and 80.0% caught, the same by the design's own bench
alone in the release runs, with the same seven survivors as run 34, and coverage 99.1% of lines and 98.6% of branches. Idle standard-cell
power rose from run 31's 2.00 mW to 2.19 mW, within the 2.3 mW that
release 1.1 set; the breakdown by clock-network group (``make power``) was
not run, so the share of the sized free-branch buffers in it is not known.

Not run or not checked
----------------------

- The rst_n margin at 8.0 ns was not measured on this layout.
- The two walks up the clock path in the new sizing step of
  ``flow/eco.tcl`` repeat each other; they were left as run.
- CI was not run on these commits before landing.
