===========================================
Run 07: repair on the routed database (ECO)
===========================================

The routed database of run 05 (M1) had no repair after detailed routing.
``make eco`` (flow/eco.tcl) now runs one as a scripted stage on a copy in
its own flow variant: it reads the flow's parasitics for the slow and fast
corners, removes the fill, repairs slew, capacitance and fanout, then setup
and hold, legalizes only the new and resized cells, destroys the wires of
every net whose pins changed or moved, routes them again incrementally, and
writes a new database and GDS. A second round repeats this on an extraction
made in the same session.

The first version (E1) repaired on the parasitics alone, so every net it
created was timed as having no wire (EST-0027) and macro data inputs were
driven over 500 um by the smallest buffer. The delivered version (E2)
estimates the changed nets from placement before it reads the parasitics.
Each figure below was measured in an OpenROAD session with one mode and one
corner loaded, on each variant's own extraction; func and bist are alike.

.. list-table::
   :header-rows: 1

   * - func mode
     - routed (M1)
     - E1
     - E2 (delivered)
   * - setup WNS / TNS at slow (ns)
     - -0.712 / -2.400
     - -0.183 / -0.474
     - -0.341 / -1.387
   * - hold WNS at fast / slow (ns)
     - -0.146 / -0.336
     - +0.069 / +0.130
     - +0.080 / +0.141
   * - slew misses at slow / fast
     - 23 / 6
     - 25 / 5
     - 20 / 6
   * - capacitance misses
     - 23
     - 18
     - 7
   * - fanout misses
     - 7
     - 0
     - 0
   * - router violations / antennas
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - cells added
     -
     - 244
     - 370

Two setup paths are left for the RTL. The division step of the gains unit
compares and subtracts in one cycle (``u_norm.power[2]`` to
``u_norm.remainder_ref[17]``, -0.34 ns), and the reference sum takes the
beat-stream flop that also drives both trace buffers (``beat_ch0[0]`` to
``u_in.pair_sum[14]``, -0.15 ns). The fix for the first is to take the
compare from the subtractor's borrow or to split the step over two cycles,
for the second a local copy of the beat for the sum. Slew on 15 trace-buffer
macro data inputs (up to 0.94 ns against 0.60) and on the gains unit's
``ref_magnitude`` inputs is also left; the resizer did not touch those nets.

The root-gate enable flops' long D nets, which the post-placement hook had
made after buffering, are repaired in that hook now (``repair_design`` with
40% slew and 20% capacitance margin, because the placement estimate read
1.97 ns where extraction gave 4.44 ns). On the placed database that slew
fell to 0.13 ns for 295 buffers. Sign-off has not been run on the ECO
database, and its GDS has had no DRC or LVS.
