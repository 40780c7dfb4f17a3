=======================================================
Run 09: frozen RTL, clock repair and the repair round
=======================================================

The flow ran from an empty build folder on the frozen RTL (commit 7975428)
with the synthesis and tree-stage changes of commits aa2a1f8 to 10873c9, at
8 threads, to a routed GDS. The repair round on the routed database
(``make eco``) was then written into the signed-off path and run three
times on that GDS, each followed by the whole sign-off command without
``--record``. Its misses, read from sign-off's own lines, decided each next
change of flow/eco.tcl. The run that these changes lead to, from a clean
checkout, is run 10.

RTL comparison
--------------

Run 08's rtl check named eight registers and five histogram BIST enables.
Two causes were found and removed:

- a lane's last channel index was always odd, so synthesis replaced its
  lowest register bit by a constant, which the comparison could not match;
  the lane now holds only the upper bits (commit 7975428, RTL);
- the two histogram collars are one BIST group with the same inputs, so
  flat synthesis merged their registers; the synthesis script now keeps
  them, and also keeps the two lane enable flops apart, which the clock
  plan asks for (commit aa2a1f8).

``signoff run --only rtl`` on the new synthesized netlist then passed in
82 s, and the rtl check of every sign-off run below passed (it reported
only the stale pending row).

Base flow
---------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 34,288 cells, two lane enable flops
   * - placement
     - setup WNS 0.00 ns (placement estimate, slow)
   * - clock tree
     - 27 register clock pins over 150 ps at slow before the clock repair;
       8 drivers moved to their loads, 6 repeaters; none over, read in a
       fresh session of the written database
   * - global route
     - overflow 0 on every layer, setup WNS -0.176 ns, hold met after
       repair
   * - detailed route
     - 0 router violations, 0 antenna violations
   * - flow's final report (6_finish.rpt, extracted)
     - setup WNS -1.49 ns, TNS -14.55 ns; 47 slew misses, worst 3.31 ns
       at ``_17618_/D`` (limit 2.51)

The final report's worst paths run through the gains unit's divider
operand registers (``u_norm.operand_y``), which sit up to 300 um from the
weak gates that drive their D pins; global routing had estimated these nets
at under half their extracted slew.

Repair round, three passes
--------------------------

.. list-table::
   :header-rows: 1

   * - pass
     - eco.tcl change
     - flow's extraction after round 2
     - sign-off
   * - a
     - repair round as in run 07, made the final layout
     - setup -0.184, hold met after repair
     - 25 passed; open: setup -0.120 ns (1 endpoint), 47 slew and 15
       capacitance misses (worst 3.64 ns at ``_17613_/D``), 22 clock pins
       over 150 ps at typical (258 ps), port-path registers 0.564 ns from
       the mean (32 of 83, limit 0.5)
   * - b
     - strong drivers for nets over a limit by extraction; split clock
       leaves; climb the gating cells above late port-path registers
     - setup +0.076, hold -0.279 before round 2's repair
     - clocks passed (slew and port skew); failed: 2 opens on the climbed
       clock nets (their old wires were kept), hence LVS and parasitics; one
       crossing lost from its list (the buffered register's output net was
       renamed); setup -0.116 ns (3 endpoints), 11 slew and 9 capacitance
       misses
   * - c
     - climbed nets rerouted; a buffered net keeps its driver; repairs to
       2.2 ns, 260 fF and a setup margin of 0.3 ns
     - setup +0.022, hold -0.165 before round 2's repair
     - crossings, routing and parasitics passed again; setup -1.097 ns on 5
       endpoints of lane 0, whose path now carried 36 ``rebuffer`` cells
       that the larger margin had strung; 5 macro data inputs over their
       0.6 ns slew limit (0.630 ns), a tap macro output at 67 fF (limit
       64), one clock pin at 229 ps at typical; this run was stopped
       before its IR, DRC and LVS checks ended

Pass c's changes that were kept, and the return to a setup margin of
0.2 ns, with buffers beside the loads of a macro input over its limit, at
the pin of a macro output, and clock leaves split from 140 ps at slow, are
commit de107bd, which run 10 built.

Flow against sign-off
---------------------

The flow's extraction and sign-off's differ at the slow corner: sign-off
reads net capacitance 1.12 times the extraction rules' nominal value (its
note in the corners check), and the flow's own extraction is nominal.
After pass b the repair round read setup +0.076 ns on its extraction,
where sign-off read -0.116 ns; nets that the round left at 2.4 ns and
290 fF were over 2.51 ns and 300 fF at sign-off. The round therefore
repairs to tighter limits (2.2 ns, 260 fF). Global routing's estimate was
further off: -0.176 ns there against -1.49 ns in the flow's extracted final
report, on the divider operand nets above.

What was not run
----------------

The project's own scripts (``make checks``) did not run on run 09's
layouts; they ran on run 10. Pass c's sign-off run was stopped before its
IR, DRC and LVS checks ended.
