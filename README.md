# Kurashiki-CMC

Kurashiki-CMC is the adaptive common-mode phase canceller of a DAS
interrogator, built as one flat hard block (`cmc`) in IHP SG13G2 at 120 MHz.
Each trace of up to 8,192 channels of 16-bit differential phase arrives two
channels per cycle. The block averages the reference channels, builds a
512-bucket histogram of the fiber channels per channel position, takes the
fiber-wide median at trace end, and reads the trace back from its buffer while
it subtracts a two-tap estimate (reference and median) from every channel and
updates both taps by normalized LMS. Corrected channels leave two per cycle.
Configuration arrives over a byte-wide register ring on its own 25 MHz clock,
and an RTL memory test drives the BIST ports of the fourteen SRAM macros.

![Routed layout of cmc, coloured by unit: lane 0 blue, lane 1 green,
histograms orange, gains unit light orange, clock tree yellow, other logic
grey, macros dark grey](runs/layout.png)

The picture is the final database of run 21 (4,924.8 x 1,001.7 um die),
after the repair round, made by `make picture`.

**The design is signed off, as release 1.1 at commit fa01f06.** Run 21,
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit fa01f06
at the pinned 8 threads, ended `SIGNOFF PASS cmc: 29 passed`, and all
eight of the project's own scripts passed. signoff/pending is empty. The
release run, `signoff run signoff/cmc.toml --release` on the same build
after the record of run 21 was committed (commit c0d818b, which adds run
records and runs/signoff.csv only), ended `SIGNOFF PASS cmc: 30 passed`. Idle
standard-cell power is 1.84 mW at typical, against 4.64 mW in release 1.0
and the release's target of 2.3 mW (runs/r21_release.rst). **RTL freeze is
declared at commit 7975428**, with the one later change of release 1.1
(see the specification, section RTL freeze).

## Releases

| Release | Commit | What changed | Run |
|---|---|---|---|
| 1.0 | 79cb7a7 | first signed-off block: idle standard-cell power 4.64 mW at typical | 18, runs/r18_release.rst |
| 1.1 | fa01f06 | the free (ungated) clock branch under one buffer, balanced by groups with its delay below the enable gates and its buffers sized to their loads; one entry buffer at the `clk` pin; enables on `cmc_in`'s beat copy (60 free registers instead of 155); early port-path registers delayed in the repair round. Idle standard-cell power 4.64 to 1.84 mW | 21, runs/r21_release.rst |

Release 1.0 is rebuilt from its own commit: `git checkout 79cb7a7`, then
`make signoff` in that checkout with an empty `build/`. Nothing in the later
commits is needed for it.

## Targets and measured figures

The table below holds each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in runs/.
Figures marked 21 come from run 21 and from the project's own scripts on
its layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), OCV 5%, uncertainty 250 ps | slack >= 0 | +0.112 ns (func, bist) | 21 |
| Hold at every corner, uncertainty 50 ps | slack >= 0 | 0.060 ns (fast) | 21 |
| Latency, last beat in to first beat out | <= 540 cycles | 306 cycles | 21 (`test=workload`) |
| Output of an 8,192-channel trace | <= 4,096 cycles | 4,096 cycles | 21 |
| Full traces checked against the model | >= 3 | 5 | 21 |
| Starting utilization | 52% | 52.0% | 21, scripts/outline.sh |
| Outline | 5:1, die at most 4,933,200 um2 | 4.994:1, 4,933,172 um2 | 21 |
| Static IR drop at 1.25 x full load | <= 2% (1.6% at the workload) | 0.40% (4.80 mV) at 40.64 mW | 21 |
| Flops behind clock gates | >= 90% | 98.6% (4,957 of 5,026) | 21, scripts/gated_flops.sh |
| Idle standard-cell power (release 1.1) | <= 2.3 mW at typical | 1.84 mW | 21, scripts/power_ratio.sh |
| Idle standard-cell power / full load | <= 15% | 4.7% (1.84 of 39.06 mW) | 21, scripts/power_ratio.sh |
| Quarter load / full load | <= 40% | 29.5% (11.53 mW) | 21, scripts/power_ratio.sh |
| Quarter and full load (release 1.1) | no higher than 14.24 and 41.51 mW | 11.53 and 39.06 mW | 21, scripts/power_ratio.sh |
| SRAM enables: none idle, one per word and access | assertions hold | hold in all nine runs | `make bench` |
| Clock-pin slew at typical | <= 150 ps | 102.0 ps | 21 |
| Port-path registers from the mean clock arrival | <= 0.5 ns | 0.336 ns | 21 |
| Slew and load at every pin | Liberty's limits | no pin over | 21 |
| Standard cells (specification's ceiling 62,000) | about 31,000 planned | 34,233 after synthesis | 21 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 21 |
| Coverage, lines / branches | 90% | 99.1% / 98.5% | 21 |
| TopMetal2 shapes in the block | none | none | 21, scripts/tm2.py |
| Scan chains shifted on the final netlist | eight | eight (667 x 6, 664, 360 flops) | 21, scripts/scan_shift.sh |
| Memory test on the final netlist | passes, reports a planted fault | passes in 26,108 cycles; BIST_MAP 0001 with the fault | 21, scripts/bist_netlist.sh |
| DRC (main rules), LVS, RTL comparison | clean, equal | clean, equal | 21 |

The power ratios come from the final netlist of run 21 with the repair
round's extracted parasitics at the typical corner, and the activity of the
bench runs `test=idle`, `test=quarter` and `test=workload` dumped by
Verilator 5.046 from a copy of the bench with one added statement
(`ring_clk = 1'b0;` ahead of the ring clock's first delay) that works round
a Verilator fault in SAIF tracing; the script records the windows and the
files' checksums. `make power` adds the breakdown by clock-network group
and the activity behind each figure; `make power-cts` gives the same
figures and breakdown on the tree stage's database with estimated wires,
so that a clock tree is judged before routing (run 19). Sign-off's own
power figure (40.64 mW with the SRAMs in run 21) averages over the whole
workload run from time 0, and the script over three steady trace slots;
on run 18 the window explained 6.8 of the 7.1 mW between their
standard-cell parts, and the Liberty revisions that sign-off reads the
rest (doc/integration.rst, section Power).

## What is closed and what is open

Closed: the specification, interface, review and integration documents;
the bit-exact reference model; the RTL of every unit at full size, frozen;
the self-checking bench (nine runs, all passing) with its gating
assertions; constraints for the three modes; the flow to a routed GDS with
no router violation, no antenna, clean DRC and LVS and IR drop within its
limit; wire RC fitted to sign-off's extraction, so that global route reads
setup within 0.02 ns of the extracted figure (run 13, -0.17 against
-0.15 ns); the repair round on the routed database as part of
`make signoff`, which repeats until its own extraction shows no miss;
the RTL comparison of the final netlist; setup and hold in every mode at
every corner; port skew; clock-pin slew; the macros' pin limits; idle and
quarter-load power; slew, load and fanout at every pin; every one of the
project's own checks; the hand-off views and their cross-check; CI in
about 10 minutes.

Open: nothing stands in signoff/pending. Release 1.1 set out to make the
repair round converge in at most two repairs. The causes of its estimate
gap were found on run 18's data: nets that the round makes or rewires are
routed again through a full block and extract up to 1.84 times their
estimate, edits made through the database are never estimated, and
RSZ-0074 is the resizer building buffer trees from global routes that a
routed block does not have (runs/r18_repair_estimate.rst). A trial fix
closed the setup gap but missed hold and was not taken into the flow. With
release 1.1's tree the round converged in two repairs in run 20 and in
three in run 21, with no resizer stop; the causes remain in the flow.
The checks of early port-path registers were added after run 20 failed
port skew by 2 ps. The proof that release 1.1's `cmc_in` equals release
1.0's (k-induction, run 19) was run once and is not committed. The free
branch's message numbers FLW-0941 and FLW-0942 are also used by the
macro placement script for other messages.
Lane placement regions are not implemented, because the placer diverges
with any region beside fourteen macros (run 03); the gains unit is kept
north of the histogram macros by a move after global placement instead.
The kit's extra DRC rules, which sign-off leaves out above 10,000 cells,
passed on run 18's GDS (`make drc-extra`, 4,208 s) and were not run on run
21's. The block has no fill, and the kit's density minimums are left to
the chip's fill (`make density` gives the figures). Eight mutants survive
the bench (4 of 30 over all modules, 4 of 20 in control logic, above the
specification's 85% and 70%); run 04's
record gives why no legal stimulus shows them at the ports.

## Building

The project needs the installed tools it was built with: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout with its Python module,
and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result; nothing
built is committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off source checks (lock, design, bench, mutants, coverage), the flow through global placement with its checks and the early sign-off run, and the bench with its bound assertions |
| `make bench` | the nine bench runs on Verilator, with the gating assertions |
| `make bench-one-lane` | the bench with `LANES = 1` (outside sign-off) |
| `make gds` | the flow from synthesis to the routed database and GDS |
| `make eco` | the repair round on the routed database, whose results are the final layout |
| `make signoff` | `make eco`, the whole sign-off run, the project's own checks and a run-table row (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make picture` | runs/layout.png from the final database |
| `make checks` | the project's own checks on the final layout |
| `make views` | hand-off views: GDS, abstract LEF, netlists with and without physical cells, SPEF and Liberty per corner, SDC per mode |
| `make check-views` | the views' pins and clocks against the netlist (`check-views-case` must fail) |
| `make power` | standard-cell and block power at idle, quarter and full load with the activity behind each figure |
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
