# -----------------------------------------------------------------------------
# power_table.py  Power figures at typical with their activity
# -----------------------------------------------------------------------------
import difflib
import hashlib
import re
import sys
from pathlib import Path

RUNS = [("idle", "idle"), ("quarter", "quarter load"), ("workload", "full load")]


def fail(message):
    sys.exit(f"FAIL power_table {message}")


def md5(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest()


def read(path):
    if not path.is_file():
        fail(f"no {path}")
    return path.read_text()


work = Path(sys.argv[1])
bench = Path(sys.argv[2])
libraries = sys.argv[3:]

# Verdict of the ratio script
# Only a pass or a missed ratio leaves figures that can be handed over.
verdict = read(work / "verdict.txt").strip().splitlines()
verdict = verdict[-1] if verdict else ""
if not re.match(r"^(PASS|FAIL) power_ratio standard cells idle ", verdict):
    fail(f"the ratio script gave no figures: {verdict or 'no output'}")

# Power groups of each run, in W
power = {}
annotated = {}
for run, _ in RUNS:
    rows = {}
    for line in read(work / f"{run}.power.rpt").splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Total", "Macro", "Pad"):
            rows[fields[0]] = float(fields[4])
            if fields[0] == "Macro":
                rows["Leakage"] = float(fields[3])
    if set(rows) != {"Total", "Macro", "Pad", "Leakage"}:
        fail(f"no Total, Macro and Pad rows in {run}.power.rpt")
    power[run] = rows
    counts = dict(line.split()[:2] for line in read(work / f"{run}.annotation.rpt").splitlines() if line.strip())
    annotated[run] = 100.0 * int(counts["saif"]) / (int(counts["saif"]) + int(counts["unannotated"]))

# Window of each run and the clock toggles that the bench itself dumped
provenance = read(work / "activity.txt").splitlines()
windows = {}
for line in provenance:
    match = re.match(r"^\+test=(\w+)\s+(\d+) to (\d+)\s+([0-9.]+) to ([0-9.]+)", line)
    if match:
        windows[match.group(1)] = match.groups()[1:]
bench_clock = {}
for run, _ in RUNS:
    if run not in windows:
        fail(f"no window of {run} in activity.txt")
    text = read(work / f"{run}.saif")
    scope = text.find("(INSTANCE dut")
    clock = re.compile(r"^\s*\(clk \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)", re.M).search(text, max(scope, 0))
    if scope < 0 or not clock:
        fail(f"no clk of the dut in {run}.saif")
    cycles = int(windows[run][1]) - int(windows[run][0])
    bench_clock[run] = int(clock.group(1)) / cycles

# Toggles as the power analysis read them
toggles = {}
for run, _ in RUNS:
    table = {}
    for line in read(work / f"{run}.toggles.rpt").splitlines()[1:]:
        match = re.match(r"^(.+?)\s+(\d+)\s+([0-9.]+|-)\s+([0-9.]+|-)\s+(\S+)$", line)
        if match:
            table[match.group(1)] = match.groups()[1:]
    for name in ("clk", "dmd_phase0", "dmd_phase1", "frm_phase0", "frm_phase1", "read data, all macros",
                 "A_MEN, all macros", "B_MEN, all macros"):
        if name not in table or table[name][1] == "-":
            fail(f"no toggles of {name} in {run}.toggles.rpt")
    toggles[run] = table

# Read and write energy of each macro port, from the clock pin's internal
# power in the macro Liberty (pJ for a rising and a falling edge)
ENERGY = re.compile(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([0-9.]+)\s*\)\s*;\s*\}'
                    r'\s*fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([0-9.]+)\s*\)')
energy = {}
for library in libraries:
    text = Path(library).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    if not cell or not cell.group(1).startswith("RM_"):
        continue
    for port in "AB":
        start = text.find(f"pin({port}_CLK)")
        if start < 0:
            continue
        block = text[start:text.find("pin(", start + 4)]
        states = {re.sub(r"\s", "", when): float(rise) + float(fall) for when, rise, fall in ENERGY.findall(block)}
        write_energy = states.get(f"{port}_MEN&{port}_WEN&!{port}_REN")
        read_energy = states.get(f"{port}_MEN&!{port}_WEN&{port}_REN")
        if write_energy is None or read_energy is None:
            fail(f"no read and write energy of {cell.group(1)} port {port} in {library}")
        energy[cell.group(1), port] = (read_energy, write_energy)

# Macro accesses of each run
# The wrappers drive REN as MEN and not WEN, so the share of cycles with a read
# is the share of REN high, and with a write that of MEN less REN.
ENABLE = re.compile(r"^(\S+)/([AB])_(MEN|REN) (RM_\w+)$")
accesses = {}
for run, _ in RUNS:
    ports = {}
    for name, (_, _, high, _) in toggles[run].items():
        match = ENABLE.match(name)
        if match:
            ports.setdefault((match.group(1), match.group(2), match.group(4)), {})[match.group(3)] = float(high)
    if not ports:
        fail(f"no macro enables in {run}.toggles.rpt")
    first, last, start, end = windows[run]
    frequency = (int(last) - int(first)) / ((float(end) - float(start)) * 1e-9)
    total = 0.0
    for (macro, port, master), high in ports.items():
        if (master, port) not in energy or set(high) != {"MEN", "REN"}:
            fail(f"no energy or enables for {macro} port {port} ({master})")
        read_energy, write_energy = energy[master, port]
        total += frequency * (high["REN"] * read_energy + max(0.0, high["MEN"] - high["REN"]) * write_energy) * 1e-12
    accesses[run] = total + power[run]["Leakage"]

# The two statements that the bench copy adds
changes = list(difflib.unified_diff(read(bench).splitlines(), read(work / "cmc_tb.sv").splitlines(), lineterm="", n=0))
added = [line[1:].strip() for line in changes if line.startswith("+") and not line.startswith("+++")]
removed = [line for line in changes if line.startswith("-") and not line.startswith("---")]
if added != ["ring_clk = 1'b0;", "rst_n = 1'b0;"] or removed:
    fail(f"the bench copy differs from {bench} by more than its two statements: {added} {removed}")

# =============================================================================
# Report
# =============================================================================

full = (power["workload"]["Total"] - power["workload"]["Macro"] - power["workload"]["Pad"]) * 1e3
out = []
out.append("Power at typical (1.20 V, 25 C), of the netlist and with the parasitics named below")
out.append("")
for line in provenance:
    if re.match(r"^(database|netlist|parasitics)\s", line):
        out.append(line)
for library in libraries:
    out.append(f"{'liberty':12s} {md5(library)}  {library}")
out.append(f"{'bench copy':12s} {md5(work / 'cmc_tb.sv')}  {work / 'cmc_tb.sv'} ({bench} plus: {' '.join(added)})")
out.append("")

out.append(f"{'run':14s} {'bench run':15s} {'clk cycles':15s} {'window (ns)':25s} {'cells':>8s} {'of full':>7s} "
           f"{'SRAM by':>8s} {'SRAM by':>8s} {'block by':>8s} {'block by':>8s} {'pins':>7s}")
out.append(f"{'':14s} {'':15s} {'':15s} {'':25s} {'(mW)':>8s} {'':>7s} "
           f"{'analysis':>8s} {'accesses':>8s} {'analysis':>8s} {'accesses':>8s} {'dumped':>7s}")
for run, label in RUNS:
    cells = (power[run]["Total"] - power[run]["Macro"] - power[run]["Pad"]) * 1e3
    first, last, start, end = windows[run]
    out.append(f"{label:14s} {'+test=' + run:15s} {first + ' to ' + last:15s} {start + ' to ' + end:25s} {cells:8.3f} "
               f"{100 * cells / full:6.1f}% {power[run]['Macro'] * 1e3:7.3f}* {accesses[run] * 1e3:7.3f}* "
               f"{power[run]['Total'] * 1e3:7.3f}* {cells + accesses[run] * 1e3:7.3f}* {annotated[run]:6.1f}%")
out.append("")
out.append("* estimate. SRAM power rests on the kit's typical macro Liberty, which gives")
out.append("  one scalar energy per clock edge for each enable state. The analysis weighs")
out.append("  each state by the product of its pins' shares of time high, as if they were")
out.append("  independent. The access figure counts each cycle with REN high as a read")
out.append("  and each other cycle with MEN high as a write, at the Liberty's energy, and")
out.append("  adds the macros' leakage. Pins dumped is the share of pins whose activity")
out.append("  came from the dump.")
out.append("")

out.append("Toggles per clk cycle over each window (bus figures are the mean of their bits);")
out.append("the clk rate used for power comes from the SDC clock, and the bench's own dump")
out.append("is given beside it.")
out.append("")
out.append(f"{'signal':22s} " + " ".join(f"{label:>22s}" for _, label in RUNS))
out.append(f"{'clk (bench dump)':22s} " + " ".join(f"{bench_clock[run]:22.4f}" for run, _ in RUNS))
for name in ("clk", "dmd_phase0", "dmd_phase1", "frm_phase0", "frm_phase1", "read data, all macros",
             "A_MEN, all macros", "B_MEN, all macros"):
    out.append(f"{name:22s} " + " ".join(f"{toggles[run][name][1]:>10s} high {toggles[run][name][2]:>6s}" for run, _ in RUNS))
out.append("")
out.append("Macro enables, toggles per clk cycle and share of time high in each run")
out.append("")
for name in toggles["idle"]:
    match = ENABLE.match(name)
    if match:
        out.append(f"{match.group(1) + '/' + match.group(2) + '_' + match.group(3):70s} "
                   + " ".join(f"{toggles[run][name][1]:>7s} {toggles[run][name][2]:>7s}" for run, _ in RUNS))
out.append("")

groups = work / "groups"
for run, label in RUNS:
    path = groups / f"{run}.groups.rpt"
    if path.is_file():
        out.append(f"Standard-cell power by clock-network group, {label} (mW)")
        out.append("")
        out.extend(path.read_text().rstrip().splitlines())
        out.append("")
out.append(verdict)
print("\n".join(out))
