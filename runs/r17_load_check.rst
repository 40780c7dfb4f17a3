==================================================================
Run 17: load check of the repair round, trial on run 15's base
==================================================================

Run 15 failed sign-off on one register output, ``_8410_/Q`` at 300.5 fF
against 300 fF at slow, which the repair round's own check had passed. Run
17 found the cause, changed the repair round (``flow/eco.tcl``, commit
261251e) and ran the changed round on a copy of run 15's base database.

Cause
-----

The repair round's extraction was read again on run 15's final database
(the round-3 SPEF with the round's scaling) in an OpenROAD session. It
gives the same load as sign-off, and OpenSTA's own report of that one net
fails it, but its violation count does not:

::

    _8410_/Q slow max 3.0051585135290604e-13 min 3.0014494578969875e-13
    violation count 0 slack -0.0005158362910151482 limit 0.30000001192092896
    Pin _8410_/Q ^ (corner slow)
    max capacitance    0.30
    capacitance        0.30
    -----------------------
    Slack             -0.00 (VIOLATED)

``sta::max_capacitance_violation_count`` and ``report_check_types
-violators`` treat an excess under about 1 fF as zero. The cause given in
the records of runs 15 and 16 (the rising pin capacitance of the loads) was
wrong: the larger and the smaller of the rising and falling loads are both
over 300 fF.

Fix
---

The round now reads, for every output of a cell or macro, the largest net
load over the corners (``[$net capacitance $scene max]``) and holds it 1%
under the output's own limit, taken from the Liberty of each corner (the
smaller limit counts; 64 fF for the SRAM outputs). A net over it counts as
a miss and gets a strong driver or a buffer after its driver, as the slew
and load repairs already did. On run 15's final database and extraction the
new check finds exactly one net, ``beat_ch0[8]`` (``_8410_/Q``), in 4 s.

Trial
-----

Run 15's build folder was copied without the repair round's folder, and
``make eco`` ran at 8 threads in a clone of 261251e. The round ended clean
after four repairs (run 15: three):

::

    [INFO FLW-0974] round 3: setup -0.083, hold -0.024, load near limit 1
    [WARNING FLW-0979] round 3: repair_timing stopped: RSZ-0074
    [WARNING FLW-0979] round 3: repair_design stopped: RSZ-0074
    [INFO FLW-0974] round 4: capacitance 1, load near limit 1
    [WARNING FLW-0979] round 4: repair_design stopped: RSZ-0074
    [INFO FLW-0972] round 5: no miss on the extraction, 4 rounds of repair
    [INFO FLW-0965] cells 677 added, 2978 s

Sign-off on the result (``signoff run signoff/cmc.toml`` with its own
output folder) failed only on two items that the commit itself left:

::

    FAIL  electrical   28 of 29 items passed, 516 s
            fail pending/*: nothing fails under the pending row cmc:electrical: remove the row
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 2832, recorded as 2826 (within 0.02)

The pending row was then removed (79cb7a7), and run 18 ran the whole
sign-off from a clean clone of that commit. Its layout equals this trial's
(equal ``6_final.def`` and ``6_final.v`` checksums).

What failed or went unchecked
-----------------------------

RSZ-0074 still stops resizer commands in late rounds. In this trial it
stopped the setup repair of round 3 on ``u_norm/_2766_`` and the second
``repair_design`` of rounds 3 and 4 on ``g_lane[0].u_lane/_06918_``, a
three-pin net whose driver and loads lie within 12 um and which no edit of
the round touched; the stop came before that command had repaired any net.
Its cause is not known. The round's next extraction judges what the stopped
command left, and round 4 read one load violation that round 3 had left and
repaired it by resizing.
