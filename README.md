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

The picture is the final database of run 10 (4,924.8 x 1,001.7 um die),
after the repair round, made with scripts/layout_dump.tcl and
scripts/layout_png.py, the recipe of `make picture`.

**The design is not signed off.** The last whole sign-off run (run 10,
`make signoff` from a clean checkout of commit de107bd) ended `SIGNOFF FAIL`
with 25 checks passed. Open: setup slack on 3 endpoints (-0.134 ns), one
register clock pin at 160.6 ps against 150 ps, and slew on 4 macro data
inputs and load on one macro output; of the project's own scripts, the
power-ratio script failed on idle power (15.2% of full load against 15%).
Every miss is listed in signoff/pending with its figure. The one failed check, rtl, failed only on
its pending row, which that run left with nothing to hold and which is now
removed; the RTL comparison itself passed. **RTL freeze is declared at
commit 7975428** (see the specification, section RTL freeze).

## Targets and measured figures

The table below holds each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in runs/.
Figures marked 10 come from run 10, the whole sign-off run on the frozen
RTL (commit 7975428) with the flow of commit de107bd, and from the
project's own scripts on its layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), OCV 5%, uncertainty 250 ps | slack >= 0 | -0.134 ns on 3 endpoints (func, bist) | 10 |
| Hold at every corner, uncertainty 50 ps | slack >= 0 | 0.051 ns (fast) | 10 |
| Placed WNS at slow, func and bist | within 5% (-0.42 ns) | 0.00 ns | 09 |
| Latency, last beat in to first beat out | <= 540 cycles | 306 cycles | 10 (`test=workload`) |
| Output of an 8,192-channel trace | <= 4,096 cycles | 4,096 cycles | 10 |
| Full traces checked against the model | >= 3 | 5 | 10 |
| Starting utilization | 52% | 51.9% | 01 |
| Outline aspect | 5:1 | 4.994:1 | 10, scripts/outline.sh |
| Static IR drop at 1.25 x full load | <= 2% (1.6% at the workload) | 0.56% (6.70 mV) at 52.32 mW | 10 |
| Flops behind clock gates | >= 90% | 96.7% (4,855 of 5,019) | 10, scripts/gated_flops.sh |
| Idle standard-cell power / full load | <= 15% | 15.2% (7.90 of 51.93 mW), over the limit | 10, scripts/power_ratio.sh |
| Quarter load / full load | <= 40% | 38.0% (19.74 mW) | 10, scripts/power_ratio.sh |
| SRAM enables: none idle, one per word and access | assertions hold | hold in all nine runs | `make bench` |
| Clock-pin slew at typical | <= 150 ps | 160.6 ps on 1 of 5,019 pins | 10 |
| Port-path registers from the mean clock arrival | <= 0.5 ns | 0.332 ns | 10 |
| Slew and load at every pin | Liberty's limits | 4 macro data inputs (worst 0.669 ns, limit 0.595), 1 macro output (67.1 fF, limit 64) | 10 |
| Standard cells (specification's ceiling 62,000) | about 31,000 planned | 34,274 after synthesis | 10 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 10 |
| Coverage, lines / branches | 90% | 99.1% / 98.5% | 10 |
| TopMetal2 shapes in the block | none | none | 10, scripts/tm2.py |
| Scan chains shifted on the final netlist | eight | eight (666 x 6, 663, 360 flops) | 10, scripts/scan_shift.sh |
| Memory test on the final netlist | passes, reports a planted fault | passes; BIST_MAP 0001 with the fault | 10, scripts/bist_netlist.sh |
| DRC (main rules), LVS, RTL comparison | clean, equal | clean, equal | 10 |

The power ratios come from the final netlist of run 10 with the repair
round's extracted parasitics at the typical corner, and the activity of the
bench runs `test=idle`, `test=quarter` and `test=workload` dumped by
Verilator 5.046 from a copy of the bench with one added statement that works
round a Verilator fault in SAIF tracing; the script records the windows and
the files' checksums. Seven of the project's eight scripts passed on run
10's layout; the power-ratio script failed on idle power, which stands in
signoff/pending as `idle_power` (run 08's layout read 11.7%).

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-exact
reference model; the RTL of every unit at full size, frozen; the
self-checking bench (nine runs, all passing) with its gating assertions;
constraints for the three modes; the flow to a routed GDS with no router
violation, no antenna, clean DRC and LVS and IR drop within its limit; the
repair round on the routed database as part of `make signoff`; the RTL
comparison of the final netlist; hold at every corner; the project's own
checks except the idle power ratio.

Open, each in signoff/pending: setup slack on three endpoints, on a path
that carries a chain of 16 rebuffer cells from the base flow's timing
repair at global route; one register clock pin 10.6 ps over the
clock-pin slew bar; slew on four trace-macro data inputs and load on one
tap-macro output, where the repair round's own extraction reads them under
the macros' limits and sign-off's slow corner reads capacitance 1.12 times
that; standard-cell power at idle, 15.2% of full load against 15%, whose
cause is not analysed. Lane placement regions are not implemented, because the placer
diverges with any region beside fourteen macros (run 03).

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
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, Liberty per corner, SDC per mode |

The gating assertions (tb/cmc_checks.sv) are bound to the wrappers and run in
`make bench`; the sign-off bench leaves them out, because it counts a `bind`
as reaching inside the design.

## Documents

- doc/spec.rst, the specification with its floorplan and clocking
- doc/interface.rst, ports, registers and the outcome where requests meet
- doc/design_review.rst, the review table
- runs/, the run table and the record of each run that decided something
