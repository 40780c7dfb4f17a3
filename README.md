# Kurashiki-CMC

Kurashiki-CMC is the adaptive common-mode phase canceller of a DAS
interrogator, built as one flat hard block (`cmc`) in IHP SG13G2. Each
trace of up to 8,192 channels of 16-bit differential phase arrives two
channels per cycle. The block averages the reference channels, builds a
512-bucket histogram of the fiber channels per channel position, takes the
fiber-wide median at trace end, and reads the trace back from its buffer
while it subtracts a two-tap estimate (reference and median) from every
channel and updates both taps by normalized LMS. Corrected channels leave
two per cycle. Configuration arrives over a byte-wide register ring on its
own 25 MHz clock, and an RTL memory test drives the BIST ports of the
fourteen SRAM macros. One layout serves two speed grades, 120 MHz and
125 MHz.

![Routed layout of cmc, coloured by unit: lane 0 blue, lane 1 green,
histograms orange, gains unit light orange, clock tree yellow, other logic
grey, macros dark grey, spare groups magenta](runs/layout.png)

The picture is run 37's final database, made as `make
picture` makes it. Each spare group is drawn as its cells' bounding box
grown by 6 um, so that it shows at this scale.

**Release 1.5 is signed off at both speed grades.** Run 37 built the
layout of commit 87863b2 at 7 threads in one checkout from an empty build,
in three steps (`make cts`, `make eco`, then `make signoff
SIGNOFF_ARGS=--record`), and its sign-off runs ended `SIGNOFF PASS cmc: 29 passed` and
`SIGNOFF PASS cmc_125mhz: 29 passed`. Every hand-off step and every
project check passed in that run but the power-ratio script, which counted
the new diodes on the SRAM read data as loads without activity; after its
fix it passed on the same build, run by hand
(runs/r37_macro_antennas.rst). The release runs of both grades (`make
release`) on the same build, at commit 2e6db09 with its record, ended
`SIGNOFF PASS cmc: 30 passed` and `SIGNOFF PASS cmc_125mhz: 30 passed`.
The figures below are run 37's
unless a row names another run.

## Releases

| Release | Commit | What changed | Run |
|---|---|---|---|
| 1.0 | 79cb7a7 | first signed-off block: idle standard-cell power 4.64 mW at typical | 18, runs/r18_release.rst |
| 1.1 | fa01f06 | the free (ungated) clock branch under one buffer, balanced by groups with its delay below the enable gates and its buffers sized to their loads; one entry buffer at the `clk` pin; enables on `cmc_in`'s beat copy (60 free registers instead of 155); early port-path registers delayed in the repair round. Idle standard-cell power 4.64 to 1.84 mW | 21, runs/r21_release.rst |
| 1.2 | d27944f | 49 spare cell groups (784 cells) for metal-only changes, inserted after detailed placement within 250 um of every cell, with a reach check in `make checks`; the metal-only ECO procedure in the specification; the scan checks follow the repair round's delay cells and count spares apart; the power scripts give the SRAM read data its activity; `make density`. Function, ports, latency and bench unchanged | 22, runs/r22_spares.rst |
| 1.3 | 9b282f9 | the tap hold bit ADAPT.HOLD (0x0A): a held trace is corrected as usual but writes no tap word. Metal-only revision of release 1.2 on 15 spare cells of 7 groups; masks changed: Metal1 to Metal5 and Via1 to Via4 only. Full-load block power 40.63 mW with HOLD clear, 36.17 mW with every trace held | 24, runs/r24_hold_eco.rst |
| 1.4 | 19e1bb3 | withdrawn: its GDS breaks the kit's cumulative antenna rule on three SRAM address nets (ratios 223 to 264 on Metal4 against 200). A new full-layer layout (every mask changes); the handshake mends of `cmc_cdc`, the last one telling a fresh transfer apart by the request synchronizer's first sample, with four new bench runs; carry-select dividing step and power sum; read capture registers at their macro pins; clock cells without loads removed; the 125 MHz grade signed off on the same database. Block power 41.16 mW at 120 MHz and 42.80 mW at 125 MHz | 36, runs/r35_port_skew_grade.rst |
| 1.5 | 87863b2 | release 1.4's design with an antenna diode at every SRAM input and at every gate that an SRAM drives (3,087 `sg13g2_antennanp`), and the antenna check by layer `make antenna-strict`. Every mask changes; function, ports, pins, registers and outline are release 1.4's. Block power 40.94 mW at 120 MHz and 42.57 mW at 125 MHz | 37, runs/r37_macro_antennas.rst |

An earlier release is rebuilt from its own commit: for example
`git checkout fa01f06`, then `make signoff` in that checkout with an empty
`build/`. Nothing in the later commits is needed for it. Release 1.3 is
rebuilt the same way from commit 9b282f9, with `make base` first, because
its build starts from release 1.2's layout and needs commit d27944f in the
clone's history. Its metal-only scripts (eco/, scripts/gds_compare.py with
its cases) stay in this tree outside the build and CI, and run at commit
9b282f9.

## Targets and measured figures

The table holds each target of the specification against the figures of
release 1.5 and the run or check that made them. Every figure marked 37
comes from run 37's sign-off runs or from the project's own scripts on its
final layout; where the 125 MHz grade differs, both are given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), OCV 5%, uncertainty 250 ps | slack >= 0 | +0.350 ns at 8.333 ns; +0.017 ns at 8.0 ns | 37 |
| Hold at every corner, uncertainty 50 ps | slack >= 0 | +0.045 ns (fast) | 37 |
| Latency, last beat in to first beat out | <= 540 cycles | 306 cycles | 37 (`test=workload`) |
| Output of an 8,192-channel trace | <= 4,096 cycles | 4,096 cycles | 37 |
| Full traces checked against the model | >= 3 | 5 | 37 |
| Starting utilization | 52% | 52.1% at synthesis (57.5% placed, with scan and port buffers) | 37, scripts/outline.sh |
| Outline | 5:1, die at most 4,933,200 um2 | 4,933,172 um2 (4,924.8 by 1,001.7 um) | 37 |
| Static IR drop at 1.25 x full load | <= 2% (1.6% at the workload) | 0.395% (4.73 mV) at 40.94 mW; 0.410% (4.92 mV) at 42.57 mW at 8.0 ns | 37 |
| Flops behind clock gates | >= 90% | 98.6% (4,966 of 5,036) | 37, scripts/gated_flops.sh |
| Idle standard-cell power (release 1.1 on) | <= 2.3 mW at typical | 2.17 mW at 8.333 ns, 2.25 mW at 8.0 ns | 37, scripts/power_ratio.sh |
| Idle standard-cell power / full load | <= 15% | 5.4% (2.17 of 39.57 mW) at 8.333 ns; 5.4% (2.25 of 41.21 mW) at 8.0 ns | 37, scripts/power_ratio.sh |
| Quarter load / full load | <= 40% | 29.8% (11.80 mW) at 8.333 ns; 29.8% (12.28 mW) at 8.0 ns | 37, scripts/power_ratio.sh |
| SRAM enables: none idle, one per word and access; none written in a held trace | assertions hold | hold in all twenty-four runs | `make bench` |
| Clock-pin slew at typical | <= 150 ps | 86.1 ps | 37 |
| Port-path registers from the mean clock arrival | <= 0.5 ns | 0.312 ns (83 registers of `clk`) | 37 |
| Slew, load and fanout at every pin | Liberty's limits | no pin over | 37 |
| Spare groups within reach of every functional cell | <= 250 um | 229.6 um, 49 groups of 16 cells, every one of 50,847 cells within reach | 37, scripts/spare_reach.sh |
| Standard cells (specification's ceiling 62,000) | about 31,000 planned | 34,893 after synthesis; 32,823 at sign-off, buffers, ties and diodes aside | 37 |
| Mutants caught, all / control | 85% / 70% | 90.0% / 80.0% (27 of 30 and 16 of 20 caught), the same by the design's own bench alone in the release runs | 37 |
| Coverage, lines / branches | 90% | 99.1% / 98.6% | 37 |
| TopMetal2 shapes in the block | none | none | 37, scripts/tm2.py |
| Scan chains shifted on the final netlist | eight | eight (668, 668, 668, 668, 668, 668, 666 and 362 flops) | 37, scripts/scan_shift.sh |
| Memory test on the final netlist | passes, reports a planted fault | passes in 26,108 cycles; BIST_MAP 0001 with the fault | 37, scripts/bist_netlist.sh |
| DRC (main rules), LVS, RTL comparison, equivalence | clean, equal | clean, equal | 37 |
| Antenna ratio by layer, with the SRAMs' own wires and gates | <= 200 (a metal ratio up to 220 stands) | no gate at or over 200 | 37, scripts/antenna_strict.sh |
| DRC, the kit's extra rules | clean | clean, 862 rules in 4,705 s | 37, `make drc-extra` |
| Block power at full load | reported | 40.94 mW at 8.333 ns, 42.57 mW at 8.0 ns (typical, workload); 36.35 mW with every trace held | 37, `make hold-power` for the last |

The power ratios come from the final netlist of run 37 with the flow's
extraction of the final layout at the typical corner, and the activity of
the bench runs `test=idle`, `test=quarter` and `test=workload` dumped by
Verilator 5.046 from a copy of the bench with two added statements
(`ring_clk = 1'b0;` ahead of the ring clock's first delay and `rst_n =
1'b0;` ahead of the main release's delay in `test=ctrl_both_resets`, each
writing the value already held) that work round a Verilator fault in SAIF
tracing; the script records the windows and the files' checksums, and runs
at both clocks. `make power` adds the breakdown
by clock-network group and the activity behind each figure. Sign-off's own
power figure (40.94 mW in run 37) averages over the whole workload run from
time 0, and the script over three steady trace slots; on run 18 the window
explained 6.8 of the 7.1 mW between their standard-cell parts, and the
Liberty revisions that sign-off reads the rest (doc/integration.rst,
section Power).

## What is closed and what is open

Closed for release 1.5 at both grades: every check of the sign-off command
on run 37's layout, and the project's checks listed above. signoff/pending
is empty. The handshake mends are covered by `test=ctrl_after_reset`,
`test=status_main_reset`, `test=fresh_main_reset` and
`test=ctrl_both_resets`, each shown to fail on the RTL before its mend.
The sign-off bench holds its limit of twelve runs, so these four run in
`make bench` and as an extra bench of `signoff/cmc.toml` for coverage and
mutants; at a release run they do not count.

The layout is built at 8.333 ns because three builds at 8.0 ns missed: run
26 routed with detours in the gains unit's channel to -1.9 ns, and run 29,
with the unit legalized with padding, overflowed at global route. The
125 MHz grade is met by sizing its paths in the repair rounds on the
routed database (runs/r35_port_skew_grade.rst).

In the same `make signoff` of run 37: `make antenna-strict` found no gate
at or over the antenna limit on the final GDS (section Antenna diodes at
the macros of the specification). `make views` wrote the hand-off
views (the SDC of every mode at both grades among them), and `make
check-views` passed all ten of its comparisons (114 ports and 2 clocks in every view). `make spef-drivers` counted 894 drivers without parasitics: 588 open outputs of spare cells and 306 clock dummy loads, and no other kind. `make density` passed: no layer is over a maximum, and the minimums (Metal1 26.5%, Metal5 8.8% global) are left to the chip's fill.
`make drc-extra` ran the kit's extra rules clean (862 rules in 4,705 s). `make hold-power` gave 36.35 mW at full load
with every trace held. The rst_n margin at 8.0 ns (about 13.8 ns) was
measured on release 1.3's layout only.

The mutation check leaves seven survivors. Each was applied by hand to a
copy of the RTL and run through all twenty-two bench runs with every
output port hashed, and none changes a port in the two-lane bench: a sum
bit that one trace cannot reach, a remainder reloaded before it is read,
three macro reads whose data is unused, a reset-only path that the
window's mark clear undoes, and a rounding register reloaded five cycles
before it is used. No test was written for them. On run 37 the same seven survive as on run 34, in the mutants' own list of verdicts.

The diodes have no dumped activity and count among the unannotated pins,
so the power-ratio script read 96.1% of pins annotated in run 37, against
98.1% in runs 14 and 15 (its floor is 95%). A diode draws
leakage only, which the analysis counts. On run 37's final layout 1,219
tied-off SRAM inputs are protected by their own tie cell's output drain,
at most 33 um from the pin, with no diode nearer. The antenna check by layer was not
run on release 1.4's GDS in this tree: its three faulty nets were measured
on that GDS outside the project's runs.

Carried over: the repair round's estimate gap found on run 18's data
(runs/r18_repair_estimate.rst); the sign-off bench leaves out the bound
checks of the tap macros' per-trace enables, which run in `make bench`
only; lane placement regions are not implemented, because the placer
diverges with any region beside fourteen macros (run 03); the block has no
fill, and the kit's density minimums are left to the chip's fill; the power
analysis leaves the SRAM read-data nets' own switching (about 0.05 mW at
full load) out.

## Building

The project needs the installed tools it was built with: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator 5, Icarus Verilog, KLayout with its Python module,
and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result; nothing
built is committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off source checks (lock, design, bench, mutants, coverage for `cmc`; lock, design, bench for `cmc_125mhz`), the flow through global placement with its checks and the early sign-off run of both grades, and the bench with its bound assertions |
| `make bench` | the twenty-four bench runs on Verilator (the twelve of `cmc`, the four reset runs of the handshakes, and eight at 7.993 ns), with the gating assertions and the tap macros' per-trace enable and content checks |
| `make bench-one-lane` | the bench with `LANES = 1` (outside sign-off) |
| `make gds` | the flow from synthesis to the routed database and GDS, built at 8.333 ns |
| `make eco` | the repair round on that routed database, whose result is the final layout |
| `make signoff` | `make eco`, both sign-off runs (`signoff/cmc.toml` at 8.333 ns and `signoff/cmc_125mhz.toml` at 8.0 ns) beside the project's own checks, `make drc-extra`, `make antenna-strict`, `make density`, `make views`, `make check-views`, `make spef-drivers` and `make hold-power`, and a run-table row for each grade (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make release` | the sign-off command's release run of both grades on that build, once its record (runs/signoff.csv) is committed |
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
| `make antenna-strict` | the kit's antenna rules on the final GDS, read by layer with the SRAMs' own wires and gates (`check-case-antenna_strict` must fail) |

The gating assertions (tb/cmc_checks.sv) are bound to the wrappers and run in
`make bench`; the sign-off bench leaves them out, because it counts a `bind`
as reaching inside the design.

## Documents

- doc/spec.rst, the specification with its floorplan and clocking
- doc/interface.rst, ports, registers and the outcome where requests meet
- doc/design_review.rst, the review table
- doc/integration.rst, the integration notes for the chip team
- runs/, the run table and the record of each run that decided something
