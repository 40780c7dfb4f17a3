# -----------------------------------------------------------------------------
# saif_window.py  Window activity as the difference of two dumps
# -----------------------------------------------------------------------------
import re
import sys

FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
DURATION = re.compile(r"^(\s*\(DURATION )(\d+)(\)\s*)$")
TOP_INSTANCE = re.compile(r"^ \(INSTANCE (\S+)")

# Both dumps come from one run stopped at two times, so their lines match
# one for one and no count of the end dump is below that of the start.
top, start_name, end_name, out_name = sys.argv[1:5]
with open(start_name) as start_file, open(end_name) as end_file:
    start_lines = start_file.read().splitlines()
    end_lines = end_file.read().splitlines()
if len(start_lines) != len(end_lines):
    sys.exit(f"{start_name} and {end_name} differ in length")

out = []
nets = 0
span = None
skipping = False
for number, (first, last) in enumerate(zip(start_lines, end_lines), 1):
    # The reader takes one top instance, so packages dumped beside the
    # bench are left out.
    top_instance = TOP_INSTANCE.match(last)
    if top_instance:
        skipping = top_instance.group(1) != top
    if skipping:
        skipping = last != " )"
        continue

    duration_first = DURATION.match(first)
    duration_last = DURATION.match(last)
    if duration_first and duration_last:
        span = int(duration_last.group(2)) - int(duration_first.group(2))
        if span <= 0:
            sys.exit(f"empty window ({span} ps)")
        out.append(f"{duration_last.group(1)}{span}{duration_last.group(3)}")
        continue

    # The reader's names cannot hold a slash, so flat names get a double
    # underscore in its place, as the database does before reading.
    if number > 1 and "DIVIDER" not in last:
        first = first.replace("/", "__")
        last = last.replace("/", "__")

    fields_first = FIELD.findall(first)
    fields_last = FIELD.findall(last)
    if FIELD.sub("", first) != FIELD.sub("", last) or len(fields_first) != len(fields_last):
        sys.exit(f"line {number} differs: {first.strip()} / {last.strip()}")
    if not fields_last:
        out.append(last)
        continue
    counts = [int(new) - int(old) for (_, old), (_, new) in zip(fields_first, fields_last)]
    if min(counts) < 0:
        sys.exit(f"line {number} counts down: {last.strip()}")
    values = iter(counts)
    out.append(FIELD.sub(lambda field: f"({field.group(1)} {next(values)})", last))
    nets += 1

if span is None:
    sys.exit("no DURATION in the dumps")
with open(out_name, "w") as out_file:
    out_file.write("\n".join(out) + "\n")
print(f"{nets} nets over {span} ps")
