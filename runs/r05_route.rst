=============================================
Run 05: clock tree, routing and GDS (F1, M1)
=============================================

Run F1 took the placed database through the clock tree, global and detailed
routing, fill and GDS. After the tree the macros were clocked 0.6 to 0.9 ns
after the registers of their own unit, which left the read path from the
macro into its capture register +0.06 ns and put hold misses on the macro
inputs::

    g_lane[0].u_tap_bank/g_macro[2] A_CLK at 3.896 ns, capture _1406_/CLK at 3.26 ns

Run M1 started from the same placed database and moved each macro's clock
pins up its branch, one buffer at a time and keeping the fanout limit of 8,
until they lead the mean register arrival of their unit by 0.6 ns (106
buffers bypassed). M1 was better on every figure and is the delivered
database.

.. list-table::
   :header-rows: 1

   * - figure
     - F1
     - M1
   * - hold endpoints after the tree
     - 1,138
     - 386
   * - hold buffers after the tree
     - 862
     - 312
   * - setup WNS at the end of repair at global route (ns)
     - -0.412
     - -0.302
   * - global route report, WNS / TNS (ns)
     - -0.67 / -37.18
     - -0.58 / -30.03
   * - global route overflow
     - 0
     - 0
   * - router violations after detailed route
     - 0
     - 0
   * - extracted setup WNS / TNS, func and bist (ns)
     - -0.67 / -3.27
     - -0.71 / -2.40
   * - extracted hold WNS, fast (ns)
     - -0.27
     - -0.34

Global route used layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5, with no overflow (usage Metal2 40.4%, Metal3 38.6%, Metal4 12.2%,
Metal5 12.9%). Detailed routing took 15 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 11533.   (0th iteration)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The figures above come from an OpenROAD session on the flow's extracted
parasitics, with both corners loaded; the sign-off run (run 06) times each
corner alone.

What is left: the worst setup path starts at a beat-stream flop that drives
0.29 pF at 1.8 ns of slew into the reference-sum adder (``u_in.pair_sum``),
and the next ones run through the gains unit's divider
(``u_norm.remainder_med``). About 50 slew, capacitance and fanout misses
remain, the worst on the D net of a root-gate enable flop that the
post-placement hook moves to the clock root after buffering. Global route's
estimate showed none of them, and the flow has no repair after detailed
routing yet. The next step is a scripted repair on the routed database and a
repair of the moved flops' inputs in the post-placement hook.
