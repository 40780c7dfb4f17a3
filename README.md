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
histograms orange, clock tree yellow, other logic grey, macros dark grey](runs/layout.png)

The picture is the routed database of run 08 (4,924.8 x 1,001.7 um die), made
by scripts/layout_dump.tcl and scripts/layout_png.py.

**The design is not signed off.** The last whole sign-off run (run 08) ended
`SIGNOFF FAIL` with 25 checks passed and slack, electrical, clocks and rtl
failed; every miss is listed in signoff/pending with its figure. RTL freeze
has not been declared.

## Targets and measured figures

The table below holds each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in runs/. Figures
marked 08 come from the whole sign-off run on commit cf89072; the bench and
mutant figures come from the sign-off source checks of the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), OCV 5%, uncertainty 250 ps | slack >= 0 | -0.090 ns on 1 endpoint (func, bist) | 08 |
| Hold at every corner, uncertainty 50 ps | slack >= 0 | -0.093 ns (slow), -0.071 ns (fast), scan inputs | 08 |
| Placed WNS at slow, func and bist | within 5% (-0.42 ns) | -0.32 ns | 02 |
| Latency, last beat in to first beat out | <= 540 cycles | 306 cycles | 08 (`test=workload`) |
| Output of an 8,192-channel trace | <= 4,096 cycles | 4,096 cycles | 08 |
| Full traces checked against the model | >= 3 | 5 | 08 |
| Starting utilization | 52% | 51.9% | 01 |
| Outline aspect | 5:1 | 4.994:1 | 01 |
| Static IR drop at 1.25 x full load | <= 2% (1.6% at the workload) | 0.51% (6.12 mV) at 50.32 mW | 08 |
| Flops behind clock gates | >= 90% | 98.6% (4,893 of 4,961) | 08, scripts/gated_flops.sh |
| Idle standard-cell power / full load | <= 15% | 11.7% (5.87 of 49.95 mW) | 08, scripts/power_ratio.sh |
| Quarter load / full load | <= 40% | 35.3% (17.66 mW) | 08, scripts/power_ratio.sh |
| SRAM enables: none idle, one per word and access | assertions hold | hold in all nine runs | `make bench` |
| Clock-pin slew at typical | <= 150 ps | 399 ps on 23 of 4,961 pins | 08 |
| Standard cells (specification's ceiling 62,000) | about 31,000 planned | 34,262 after synthesis | 08 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 04, 08 |
| Coverage, lines / branches | 90% | 99.0% / 98.5% | 04 |
| TopMetal2 shapes in the block | none | none | 08, scripts/tm2.py |
| Scan chains shifted on the final netlist | eight | eight (658 x 6, 653, 360 flops) | 08, scripts/scan_shift.sh |
| Memory test on the final netlist | passes, reports a planted fault | passes; BIST_MAP 0001 with the fault | 08, scripts/bist_netlist.sh |
| DRC (main rules), LVS | clean | clean | 08 |

The power ratios come from the routed netlist of run 08 with the flow's
extracted parasitics at the typical corner, and the activity of the bench
runs `test=idle`, `test=quarter` and `test=workload` dumped by Verilator 5.046
from a copy of the bench with one added statement that works round a
Verilator fault in SAIF tracing; the script records the windows and the
files' checksums. All eight of the project's own scripts passed on run 08's
layout (`make checks`).

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-exact
reference model; the RTL of every unit at full size; the self-checking bench
(nine runs, all passing) with its gating assertions; constraints for the
three modes; the flow to a routed GDS with no router violation, no antenna,
clean DRC and LVS and IR drop within its limit; the project's own checks.

Open, each in signoff/pending: setup slack on one endpoint and hold on the
scan inputs of the tap collars, slew and capacitance, and clock-pin slew
below clock gates, none of which had a repair after detailed routing yet (the
scripted repair `make eco`, run 07, is not yet part of the signed-off path);
eight registers and five histogram BIST enables that the RTL comparison finds
different. The gains divider and the reference sum were changed after run 08
(commit after cf89072) to shorten the two RTL paths that run 07 named; the
layout has not been rebuilt with them. Lane placement regions are not
implemented, because the placer diverges with any region beside fourteen
macros (run 03).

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
| `make signoff` | `make gds`, the whole sign-off run, the project's own checks and a run-table row |
| `make checks` | the project's own checks on the final layout |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, Liberty per corner, SDC per mode |

The gating assertions (tb/cmc_checks.sv) are bound to the wrappers and run in
`make bench`; the sign-off bench leaves them out, because it counts a `bind`
as reaching inside the design.

## Documents

- doc/spec.rst, the specification with its floorplan and clocking
- doc/interface.rst, ports, registers and the outcome where requests meet
- doc/design_review.rst, the review table
- runs/, the run table and the record of each run that decided something
