# Kurashiki-CMC

Kurashiki-CMC is the adaptive common-mode phase canceller of a DAS
interrogator, built as one flat hard block (`cmc`) in IHP SG13G2 in two
speed grades, 120 MHz and 125 MHz, of one layout. Each trace of up to 8,192
channels of 16-bit differential phase arrives two channels per cycle. The
block averages the reference channels, builds a 512-bucket histogram of
the fiber channels per channel position, takes the fiber-wide median at
trace end, and reads the trace back from its buffer while it subtracts a
two-tap estimate (reference and median) from every channel and updates
both taps by normalized LMS. Corrected channels leave two per cycle.
Configuration arrives over a byte-wide register ring on its own 25 MHz
clock, and an RTL memory test drives the BIST ports of the fourteen SRAM
macros.

![Routed layout of cmc, coloured by unit: lane 0 blue, lane 1 green,
histograms orange, gains unit light orange, clock tree yellow, other logic
grey, macros dark grey, spare groups magenta](runs/layout.png)

The picture is release 1.3's final database (run 24), which is the
signed-off layout; release 1.4's new layout is not signed off and is not
shown. It was made as `make picture` makes it. Each spare group is drawn
as its cells' bounding box grown by 6 um, so that it shows at this scale.

**Release 1.3 at commit 9b282f9 is the signed-off design (run 24), at
120 MHz only.** It is the tap hold bit ADAPT.HOLD as a metal-only
revision of release 1.2, and ended `SIGNOFF PASS cmc: 30 passed` in
`make signoff`, and `SIGNOFF PASS cmc: 31 passed` in the release run
(runs/r24_hold_eco.rst). It is rebuilt from its own commit, as the
Releases section says.

**Release 1.4, the 125 MHz grade, is not signed off.** This tree builds
one full-layer layout at 8.0 ns and signs it off twice: `signoff/cmc.toml`
at 8.333 ns and `signoff/cmc_125mhz.toml` at 8.0 ns. The specification,
constraints, bench runs, scripts and sign-off configurations of both
grades are in place, and the RTL change for the grade (a carry-select
subtraction in the gains unit's dividing step) passes the bench at both
clocks and a Yosys equivalence check against release 1.3's unit. The
layout does not close yet. Run 26, the best build, routed with setup at
-1.916 ns at 8.0 ns and -1.583 ns at 8.333 ns at slow, hold -0.246 ns,
before its repair round, timed by the sign-off command: the gains unit's
channel above the histogram macros is congested, and its nets detour
(runs/r25_speed_grade.rst). The misses stand in signoff/pending. No full
sign-off run, project check, extra DRC, density or view check has run on
the new layout.

## Releases

| Release | Commit | What changed | Run |
|---|---|---|---|
| 1.0 | 79cb7a7 | first signed-off block: idle standard-cell power 4.64 mW at typical | 18, runs/r18_release.rst |
| 1.1 | fa01f06 | the free (ungated) clock branch under one buffer, balanced by groups with its delay below the enable gates and its buffers sized to their loads; one entry buffer at the `clk` pin; enables on `cmc_in`'s beat copy (60 free registers instead of 155); early port-path registers delayed in the repair round. Idle standard-cell power 4.64 to 1.84 mW | 21, runs/r21_release.rst |
| 1.2 | d27944f | 49 spare cell groups (784 cells) for metal-only changes, inserted after detailed placement within 250 um of every cell, with a reach check in `make checks`; the metal-only ECO procedure in the specification; the scan checks follow the repair round's delay cells and count spares apart; the power scripts give the SRAM read data its activity; `make density`. Function, ports, latency and bench unchanged | 22, runs/r22_spares.rst |
| 1.3 | 9b282f9 | the tap hold bit ADAPT.HOLD (0x0A): a held trace is corrected as usual but writes no tap word. Metal-only revision of release 1.2 on 15 spare cells of 7 groups; masks changed: Metal1 to Metal5 and Via1 to Via4 only. Full-load block power 40.63 mW with HOLD clear, 36.17 mW with every trace held | 24, runs/r24_hold_eco.rst |
| 1.4 (not signed off) | not released | the 125 MHz speed grade: one full-layer layout built at 8.0 ns and signed off at 8.333 ns (`cmc`) and 8.0 ns (`cmc_125mhz`); every mask changes for both grades; read capture registers at their macro pins; the dividing step's subtraction as a carry-select pair; clock cells without loads removed. Runs 25 and 26 routed with setup misses of up to -1.9 ns | 25, 26, runs/r25_speed_grade.rst |

An earlier release is rebuilt from its own commit: for example
`git checkout fa01f06`, then `make signoff` in that checkout with an empty
`build/`. Nothing in the later commits is needed for it. Release 1.3 is
rebuilt the same way from commit 9b282f9, with `make base` first, because
its build starts from release 1.2's layout and needs commit d27944f in the
clone's history; the release 1.3 scripts (eco/, scripts/gds_compare.py)
are in that commit only.

## Targets and measured figures

The first table holds each target of the specification against the
figures of the signed-off design, release 1.3 at 120 MHz, and the run that
made them. Runs are recorded in runs/. Figures marked 24 come from run 24
(release 1.3) and from the project's own scripts on its layout, those
marked 22 from run 22 (release 1.2). The second table gives what has been
measured of release 1.4 at both grades.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), OCV 5%, uncertainty 250 ps | slack >= 0 | +0.143 ns | 24 |
| Hold at every corner, uncertainty 50 ps | slack >= 0 | +0.055 ns (typical, shift mode); +0.056 ns at fast | 24 |
| Latency, last beat in to first beat out | <= 540 cycles | 306 cycles | 24 (`test=workload`) |
| Output of an 8,192-channel trace | <= 4,096 cycles | 4,096 cycles | 24 |
| Full traces checked against the model | >= 3 | 5 | 24 |
| Starting utilization | 52% | 52.0% | 24, scripts/outline.sh |
| Outline | 5:1, die at most 4,933,200 um2 | 4.994:1, 4,933,172 um2 | 24 |
| Static IR drop at 1.25 x full load | <= 2% (1.6% at the workload) | 0.41% (4.87 mV) at 40.63 mW | 24 |
| Flops behind clock gates | >= 90% | 98.6% (4,962 of 5,032; 92 unused spare flops left out) | 24, scripts/gated_flops.sh |
| Idle standard-cell power (release 1.1 on) | <= 2.3 mW at typical | 1.85 mW | 24, scripts/power_ratio.sh |
| Idle standard-cell power / full load | <= 15% | 4.7% (1.85 of 39.23 mW) | 24, scripts/power_ratio.sh |
| Quarter load / full load | <= 40% | 29.4% (11.55 mW) | 24, scripts/power_ratio.sh |
| SRAM enables: none idle, one per word and access; none written in a held trace | assertions hold | hold in all twelve runs | `make bench` |
| Clock-pin slew at typical | <= 150 ps | 111.4 ps | 24 |
| Port-path registers from the mean clock arrival | <= 0.5 ns | 0.320 ns | 24 |
| Slew and load at every pin | Liberty's limits | no pin over | 24 |
| Spare groups within reach of every functional cell | <= 250 um | 227.7 um, 49 groups of 16 cells (release 1.2); after release 1.3, 42 complete groups, 14,367 cells beyond 250 um of one (worst 449.4 um) | 22, 24, scripts/spare_reach.sh |
| Standard cells (specification's ceiling 62,000) | about 31,000 planned | 34,233 after synthesis (34,250 for the changed RTL) | 22, 24 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 24 |
| Coverage, lines / branches | 90% | 99.1% / 98.5% | 24 |
| TopMetal2 shapes in the block | none | none | 24, scripts/tm2.py |
| Scan chains shifted on the final netlist | eight | eight (668, 667, 668, 668, 667, 668, 664, 362 flops) | 24, scripts/scan_shift.sh |
| Memory test on the final netlist | passes, reports a planted fault | passes in 26,108 cycles; BIST_MAP 0001 with the fault | 24, scripts/bist_netlist.sh |
| DRC (main rules), LVS, RTL comparison, equivalence with the changed RTL | clean, equal | clean, equal | 24 |
| DRC, the kit's extra rules | clean | clean, 862 rules in 4,340 s | 24, `make drc-extra` |
| Release 1.3 metal-only: base layers, cells, placement, pins and outline of release 1.2 | unchanged | unchanged (sign-off frozen check; GDS comparison: only Metal1 to Metal5 and Via1 to Via4 differ, on 85 rerouted nets) | 24, scripts/gds_compare.py |
| Block power at full load, HOLD clear / every trace held | reported | 40.63 / 36.17 mW (SRAMs 8.75 / 6.82 mW) | 24, sign-off and `make hold-power` |

Release 1.4 so far, with the run or check that measured each figure:

| Target | Limit | 120 MHz grade (`cmc`, 8.333 ns) | 125 MHz grade (`cmc_125mhz`, 8.0 ns) | Run |
|---|---|---|---|---|
| Setup at slow, OCV 5%, uncertainty 250 ps | slack >= 0 | -1.583 ns (missed) | -1.916 ns (missed) | 26, routed, before the repair round, `signoff run --only timing` |
| Hold at every corner | slack >= 0 | -0.246 ns (missed) | -0.246 ns (missed) | 26, as above |
| Port-path registers from the mean clock arrival | <= 0.5 ns | 0.905 ns (missed) | 0.905 ns (missed) | 26, as above |
| Clock-pin slew at typical | <= 150 ps | 648 ps (missed) | 648 ps (missed) | 26, as above |
| Setup of release 1.3's layout at 8.0 ns | slack >= 0 | +0.143 ns | -0.190 ns (dividing step) | 24's database, `signoff run --only timing` |
| Latency, output cycles, full traces | <= 540, <= 4,096, >= 3 | 306, 4,096, 5 | 306, 4,096, 5 | sign-off bench of each grade on the RTL |
| Bench runs, RTL | pass | twelve of `cmc` and four at 7.993 ns pass (`make bench`) | twelve pass | `make bench`, `signoff run signoff/cmc_125mhz.toml --only bench` |
| Mutants caught, all / control | 85% / 70% | 90.0% / 80.0% | not run for this grade | CI at 10955d0 |
| Coverage, lines / branches | 90% | 99.1% / 98.5% | not run for this grade | CI at 10955d0 |
| Power at idle, quarter and full load; IR drop; gating; spares; scan; memory test on the netlist; DRC, LVS, extra DRC, density, views | as above | not measured on the new layout | not measured | none |

The power ratios come from the final netlist of run 24 with the flow's
extraction of the revised layout at the typical corner, and the activity of the
bench runs `test=idle`, `test=quarter` and `test=workload` dumped by
Verilator 5.046 from a copy of the bench with one added statement
(`ring_clk = 1'b0;` ahead of the ring clock's first delay) that works round
a Verilator fault in SAIF tracing; the script records the windows and the
files' checksums. From release 1.2 the script gives the 832 SRAM outputs
the activity of the dump, which the analysis had left at zero; on run 21's
netlist that raises full load from 39.06 to 39.23 mW. `make power` adds
the breakdown by clock-network group and the activity behind each figure;
`make power-cts` gives the same figures and breakdown on the tree stage's
database with estimated wires, so that a clock tree is judged before
routing (run 19). Sign-off's own power figure (40.63 mW with the SRAMs in
run 24) averages over the whole workload run from time 0, and the script
over three steady trace slots; on run 18 the window explained 6.8 of the
7.1 mW between their standard-cell parts, and the Liberty revisions that
sign-off reads the rest (doc/integration.rst, section Power).

## What is closed and what is open

Closed for release 1.3, the signed-off design: the specification,
interface, review and integration documents; the bit-exact reference
model; the RTL of every unit at full size, frozen; the self-checking bench
with its gating assertions; constraints for the three modes; the flow to a
routed GDS with clean DRC and LVS; setup and hold in every mode at every
corner; port skew; clock-pin slew; slew, load and fanout at every pin;
idle and quarter-load power; the spare groups; the metal-only revision
with its frozen check; every one of the project's checks; the hand-off
views. Run 24's record gives the figures and what it left unchecked.

Closed for release 1.4: the specification's section on speed grades with
the budgets at 8.0 ns and the rst_n argument for both grades; one SDC for
both grades (`CLK_PERIOD`); the review of the grade (G1 to G5 and V1 to V4
in the review document); the carry-select dividing step, proved equal to
release 1.3's unit by a Yosys equivalence check and passing every bench
run; the bench's four runs at 7.993 ns; the sign-off configurations of both
grades, whose source checks pass; the power script at both clocks, the
memory test on the netlist at 8.0 ns, the SDC views of both grades, the
stricter spare-reach rule; the capture registers at their macro pins; the
removal of clock cells that drive nothing (17 and 29 in runs 25 and 26);
CI with an empty HOME.

Open for release 1.4, in signoff/pending: setup, hold, port skew,
clock-pin slew and pin slew and load at both grades on run 26's layout.
The cause is the gains unit's placement. Every cell of the unit below the
histogram macros' top edge is moved into the 170 um channel above them,
on top of the cells already there, so the channel routes by detours
(runs/r25_speed_grade.rst, section Cause). Moving only the cells inside the
macros' span, as release 1.3 did, left a column of the unit winding between
the south and north channels at 8.0 ns (trial t2, -1.70 ns at global
route). Nothing of the new layout has been signed off or checked, so the
power, IR, gating, spare reach, scan, memory test, DRC, LVS, density and
view figures of release 1.4 do not exist yet. The macro clock lead
overshoots its 0.6 ns target by up to one buffer (0.60 to 0.87 ns in runs
25 and 26). The reset margin at 8.0 ns (about 13.8 ns) was measured on
release 1.3's layout only. Seven mutants of the new draw survive (3 of 30
over all modules, 4 of 20 in control logic, CI at 10955d0), each listed in
that run's mutants.csv; the bench is held as released, so none got a new
test.

Carried over from release 1.3: the repair round's estimate gap found on
run 18's data (runs/r18_repair_estimate.rst); the sign-off bench leaves out
the bound checks of the tap macros' per-trace enables, which run in
`make bench` only; lane placement regions are not implemented, because
the placer diverges with any region beside fourteen macros (run 03); the
block has no fill, and the kit's density minimums are left to the chip's
fill; the power analysis leaves the SRAM read-data nets' own switching
(about 0.05 mW at full load) out.

## Building

The project needs the installed tools it was built with: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout with its Python module,
and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result; nothing
built is committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off source checks (lock, design, bench, mutants, coverage for `cmc`; lock, design, bench for `cmc_125mhz`), the flow through global placement with its checks and the early sign-off run of both grades, and the bench with its bound assertions |
| `make bench` | the sixteen bench runs on Verilator (the twelve of `cmc` and four at 7.993 ns), with the gating assertions and the tap macros' per-trace enable and content checks |
| `make bench-one-lane` | the bench with `LANES = 1` (outside sign-off) |
| `make gds` | the flow from synthesis to the routed database and GDS, built at 8.0 ns |
| `make eco` | the repair round on that routed database, whose result is the final layout |
| `make signoff` | `make eco`, both sign-off runs (`signoff/cmc.toml` at 8.333 ns and `signoff/cmc_125mhz.toml` at 8.0 ns) beside the project's own checks, and a run-table row for each grade (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make hold-power` | sign-off's block power at full load with every trace held (signoff/cmc_hold_power.toml, at 8.333 ns) |
| `make picture` | runs/layout.png from the final database |
| `make checks` | the project's ten checks on the final layout, the power ratios at both clocks among them (`checks-cases` runs their failing cases) |
| `make spef-drivers` | the drivers that the SPEF view leaves unannotated, by kind |
| `make spare-table` | doc/spare_groups.rst, the integration notes' table of spare groups, from the final layout |
| `make views` | hand-off views: GDS, abstract LEF, netlists with and without physical cells, SPEF and Liberty per corner, SDC per mode for each grade |
| `make check-views` | the views' pins and clocks against the netlist (`check-views-case` must fail) |
| `make power` | standard-cell and block power at idle, quarter and full load with the activity behind each figure (`POWER_PERIOD_NS=8.0` for the 125 MHz grade) |
| `make power-cts` | the same figures and breakdown on the tree stage's database, with wires estimated from placement |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which sign-off leaves out above 10,000 cells |
| `make density` | the kit's density rules on the final GDS, with each layer's global and window figures |

The gating assertions (tb/cmc_checks.sv) are bound to the wrappers and run in
`make bench`; the sign-off bench leaves them out, because it counts a `bind`
as reaching inside the design.

## Documents

- doc/spec.rst, the specification with its floorplan and clocking
- doc/interface.rst, ports, registers and the outcome where requests meet
- doc/design_review.rst, the review table
- doc/integration.rst, the integration notes for the chip team
- runs/, the run table and the record of each run that decided something
