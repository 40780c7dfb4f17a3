# -----------------------------------------------------------------------------
# gds_compare.py  Metal-only revision against its base GDS
# -----------------------------------------------------------------------------
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

ROUTING_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTING_VIAS = ["Via1", "Via2", "Via3", "Via4"]
EMPTY_LAYERS = ["TopVia2", "TopMetal2"]
TOLERANCE_UM = 0.2
WORKERS = 4
LISTED = 3


def fail(text):
    print(f"FAIL gds_compare {text}")
    sys.exit(1)


if len(sys.argv) != 7:
    fail(f"usage: {sys.argv[0]} BASE_GDS REV_GDS NETS BASE_DEF REV_DEF WORK")
base_gds, rev_gds, nets_file, base_def, rev_def, work = sys.argv[1:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
layer_map = os.path.join(platform, "sg13g2.map")
tech_lef = os.path.join(platform, "lef/sg13g2_tech.lef")
properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
for path in (base_gds, rev_gds, nets_file, base_def, rev_def, layer_map, tech_lef, properties):
    if not os.path.isfile(path):
        fail(f"no file {path}")
os.makedirs(work, exist_ok=True)
start = time.time()

# =============================================================================
# Layers
# =============================================================================

# Rows of the map read "NAME  PURPOSES  LAYER  DATATYPE". Routing takes the
# net row of each metal and the via row of each cut.
rows = []
with open(layer_map) as map_file:
    for line in map_file:
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#"):
            rows.append((words[0], words[1].split(","), (int(words[2]), int(words[3]))))
routing = {}
for name in ROUTING_METALS + ROUTING_VIAS:
    purpose = "NET" if name in ROUTING_METALS else "VIA"
    numbers = [row[2] for row in rows if row[0] == name and purpose in row[1]]
    if len(numbers) != 1:
        fail(f"no single {purpose} row of {name} in {layer_map}")
    routing[numbers[0]] = name
empty_numbers = {row[2][0] for row in rows if row[0] in EMPTY_LAYERS}
if len(empty_numbers) != len(EMPTY_LAYERS):
    fail(f"no rows of {' and '.join(EMPTY_LAYERS)} in {layer_map}")

# Names from the kit's layer properties, for the report only
names = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = (entry.findtext("source") or "").split("@")[0]
    if name and "/" in source:
        try:
            layer, datatype = (int(value) for value in source.split("/"))
        except ValueError:
            continue
        names.setdefault((layer, datatype), name.replace(".drawing", ""))
names.update(routing)


def layer_name(numbers):
    return names.get(numbers, f"{numbers[0]}/{numbers[1]}")


# =============================================================================
# Layouts
# =============================================================================

layouts = {}
for side, path in (("base", base_gds), ("revision", rev_gds)):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells in {path}")
    layouts[side] = layout
base, revision = layouts["base"], layouts["revision"]
if base.dbu != revision.dbu:
    fail(f"database units differ: {base.dbu} and {revision.dbu} um")
if base.top_cell().name != revision.top_cell().name:
    fail(f"top cells differ: {base.top_cell().name} and {revision.top_cell().name}")
dbu = base.dbu

# =============================================================================
# Touched nets
# =============================================================================

# Each net's routing is taken from both DEFs, so that removed and added wires
# are both covered. Only the DEF header, its vias and the listed nets are
# read, with the platform's technology LEF for widths and via masters. Net
# names are compared without DEF escapes.
with open(nets_file) as handle:
    touched = {line.strip().replace("\\", "") for line in handle if line.strip()}


def touched_def(source, target):
    header, vias, nets, found = [], [], [], set()
    section = None
    keep = False
    with open(source) as handle:
        for line in handle:
            if section is None:
                if line.startswith("VIAS "):
                    section = "VIAS"
                elif line.startswith("NETS "):
                    section = "NETS"
                    continue
                elif line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA")):
                    header.append(line)
                    continue
                else:
                    continue
            if section == "VIAS":
                vias.append(line)
                if line.startswith("END VIAS"):
                    section = None
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                keep = name in touched
                if keep:
                    found.add(name)
            if keep:
                nets.append(line)
    if not header or not any(line.startswith("UNITS") for line in header):
        fail(f"no DEF header in {source}")
    with open(target, "w") as handle:
        handle.writelines(header + vias + [f"NETS {len(found)} ;\n"] + nets + ["END NETS\n", "END DESIGN\n"])
    return found


options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech_lef]
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
touched_layout = db.Layout()
touched_layout.dbu = dbu
touched_top = touched_layout.create_cell("touched")
found = set()
for side, path in (("base", base_def), ("revision", rev_def)):
    reduced = os.path.join(work, f"touched_{side}.def")
    found |= touched_def(path, reduced)
    routes = db.Layout()
    routes.read(reduced, options)
    if routes.dbu != dbu:
        fail(f"DEF units of {path} differ from the GDS")
    for index in routes.layer_indexes():
        info = routes.get_info(index)
        if (info.layer, info.datatype) not in routing:
            continue
        region = db.Region(routes.top_cell().begin_shapes_rec(index))
        target = touched_layout.layer(info.layer, info.datatype)
        touched_top.shapes(target).insert(region)
missing = sorted(touched - found)
if missing:
    fail(f"{len(missing)} listed nets in neither DEF, first {missing[0]}")

# A shape drawn from the DEF and its GDS copy can differ by a via's
# enclosure or a wire end, so the nets' region is grown by 0.2 um
grow = int(round(TOLERANCE_UM / dbu))
touched_path = os.path.join(work, "touched.oas")
for numbers in routing:
    index = touched_layout.layer(*numbers)
    region = db.Region(touched_top.shapes(index)).merged().sized(grow)
    touched_top.shapes(index).clear()
    touched_top.shapes(index).insert(region)
touched_layout.write(touched_path)
print(f"touched nets: {len(touched)} listed, routing grown by {TOLERANCE_UM} um in {touched_path}")

# =============================================================================
# Cells and instances
# =============================================================================

# A cell that holds only routing, TopVia1 or TopMetal1 shapes is a via, and
# its instances belong to the routing comparison. Every other cell must be
# the same in both layouts, shape for shape, and be placed at the same
# places under the same instance names.
top_metal = {row[2] for row in rows if row[0] in ("TopVia1", "TopMetal1")}


def via_cells(layout):
    allowed = set(routing) | top_metal
    result = set()
    for cell in layout.each_cell():
        used = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                for index in layout.layer_indexes() if not cell.bbox(index).empty()}
        if used and used <= allowed:
            result.add(cell.name)
    return result


def instance_key(layout, instance):
    name = layout.properties(instance.prop_id) if instance.prop_id else []
    array = (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else None
    return (str(dict(name).get(1, "")), instance.cell.name, str(instance.cplx_trans), str(array))


def own_texts(cell, index):
    if index is None:
        return Counter()
    return Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                   for shape in cell.shapes(index).each(db.Shapes.STexts))


def cell_children(layout, cell, vias):
    return Counter(instance_key(layout, instance) for instance in cell.each_inst()
                   if instance.cell.name not in vias)


vias = via_cells(base) | via_cells(revision)
placed = {}
for side, layout in layouts.items():
    placed[side] = cell_children(layout, layout.top_cell(), vias)
removed = placed["base"] - placed["revision"]
added = placed["revision"] - placed["base"]
masters = len({key[1] for key in placed["base"]})
instance_faults = []
if removed or added:
    example = next(iter(removed or added))
    instance_faults.append(f"instances differ ({sum(removed.values())} removed, {sum(added.values())} added, "
                           f"first {example[0] or example[1]} {example[1]} at {example[2]})")
print(f"instances: {sum(placed['base'].values())} in the base, {sum(placed['revision'].values())} in the "
      f"revision, {masters} masters, {sum(removed.values())} removed, {sum(added.values())} added "
      f"(via cells left to the routing layers: {len(vias)})")

# Cell contents, each cell by its own shapes and children
all_layers = set()
for layout in (base, revision):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        all_layers.add((info.layer, info.datatype))
cells_compared = 0
cell_faults = []
for cell in base.each_cell():
    if cell.name in vias or cell.name == base.top_cell().name:
        continue
    other = revision.cell(cell.name)
    if other is None:
        cell_faults.append(f"cell {cell.name} missing in the revision")
        continue
    cells_compared += 1
    if cell_children(base, cell, vias) != cell_children(revision, other, vias):
        cell_faults.append(f"cell {cell.name} differs in its instances")
    for numbers in sorted(all_layers):
        index, index_other = base.find_layer(*numbers), revision.find_layer(*numbers)
        shapes = db.Region(cell.shapes(index)) if index is not None else db.Region()
        shapes_other = db.Region(other.shapes(index_other)) if index_other is not None else db.Region()
        if not (shapes ^ shapes_other).is_empty() or own_texts(cell, index) != own_texts(other, index_other):
            cell_faults.append(f"cell {cell.name} differs on {layer_name(numbers)}")
for cell in revision.each_cell():
    if cell.name not in vias and base.cell(cell.name) is None:
        cell_faults.append(f"cell {cell.name} added in the revision")
print(f"cells: {cells_compared} compared by their own shapes and instances, {len(cell_faults)} differ")

# =============================================================================
# Flattened layers
# =============================================================================

# Every layer is XORed on the flattened top cell, four layers at a time in
# worker processes that share the layouts read above. Each worker uses one
# thread, which measured faster than four threads on one layer. Labels are
# compared on the top cell alone, because the cells below were compared
# with theirs.


def shape_count(layout, numbers):
    index = layout.find_layer(*numbers)
    if index is None:
        return 0
    count = 0
    iterator = layout.top_cell().begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def compare_layer(numbers):
    began = time.time()
    store = db.DeepShapeStore()
    store.threads = 1
    regions = []
    for layout in (base, revision):
        index = layout.find_layer(*numbers)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    result = {"numbers": numbers, "xor_count": difference.count(), "xor_area": difference.area() * dbu * dbu,
              "texts": (own_texts(base.top_cell(), base.find_layer(*numbers))
                        != own_texts(revision.top_cell(), revision.find_layer(*numbers))),
              "shapes": [shape_count(layout, numbers) for layout in (base, revision)]
              if numbers[0] in empty_numbers else None}
    outside = difference
    if numbers in routing and not difference.is_empty():
        index = touched_layout.find_layer(*numbers)
        outside = difference - db.Region(touched_top.shapes(index))
    result["outside_count"] = outside.count()
    result["outside_area"] = outside.area() * dbu * dbu
    if not outside.is_empty():
        box = outside.bbox()
        result["box"] = f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um"
        markers = db.Layout()
        markers.dbu = dbu
        cell = markers.create_cell("markers")
        cell.shapes(markers.layer(*numbers)).insert(outside.flatten())
        markers.write(os.path.join(work, f"markers_{numbers[0]}_{numbers[1]}.oas"))
    result["seconds"] = time.time() - began
    return result


# Every layer of either layout, and each routing and empty layer even where
# neither layout has it
for numbers in routing:
    all_layers.add(numbers)
for row in rows:
    if row[0] in EMPTY_LAYERS and ("NET" in row[1] or "VIA" in row[1]):
        all_layers.add(row[2])

# The routing metals and Activ are the largest and go first, so that the
# pool finishes together
order = sorted(all_layers, key=lambda numbers: (numbers not in routing and numbers != (1, 0), numbers))
context = multiprocessing.get_context("fork")
with context.Pool(WORKERS) as pool:
    results = pool.map(compare_layer, order, chunksize=1)

layer_faults = []
print()
print(f"{'layer':20s} {'gds':>7s} {'rule':6s} {'xor':>7s} {'xor (um2)':>12s} {'off nets':>9s} {'off nets (um2)':>15s} "
      f"{'time (s)':>9s}")
for result in sorted(results, key=lambda result: result["numbers"]):
    numbers = result["numbers"]
    name = layer_name(numbers)
    if numbers[0] in empty_numbers:
        rule = "empty"
        if any(result["shapes"]):
            layer_faults.append(f"{name} {numbers[0]}/{numbers[1]} holds shapes ({result['shapes'][0]} base, "
                                f"{result['shapes'][1]} revision)")
    elif numbers in routing:
        rule = "nets"
        if result["outside_count"]:
            layer_faults.append(f"{name} {numbers[0]}/{numbers[1]} differs off the touched nets "
                                f"({result['outside_count']} polygons, {result['outside_area']:.3f} um2, "
                                f"within {result['box']})")
    else:
        rule = "equal"
        if result["xor_count"]:
            layer_faults.append(f"{name} {numbers[0]}/{numbers[1]} differs ({result['xor_count']} polygons, "
                                f"{result['xor_area']:.3f} um2, within {result['box']})")
    if result["texts"]:
        layer_faults.append(f"{name} {numbers[0]}/{numbers[1]} labels differ")
    off_count, off_area = (f"{result['outside_count']:9d}", f"{result['outside_area']:15.3f}") if rule == "nets" \
        else (f"{'-':>9s}", f"{'-':>15s}")
    print(f"{name:20s} {numbers[0]:>3d}/{numbers[1]:<3d} {rule:6s} {result['xor_count']:7d} {result['xor_area']:12.3f} "
          f"{off_count} {off_area} {result['seconds']:9.1f}")
print()

# =============================================================================
# Result
# =============================================================================

elapsed = time.time() - start
faults = layer_faults + instance_faults + cell_faults
changed = sum(1 for result in results if result["xor_count"])
if faults:
    rest = [fault.split(" (")[0] for fault in faults[LISTED:]]
    more = f"; {len(rest)} more: {', '.join(rest)}" if rest else ""
    fail("; ".join(faults[:LISTED]) + more + f" ({rev_gds} against {base_gds}, {elapsed:.0f} s)")
print(f"PASS gds_compare {len(results)} layers, routing changed on {changed} layers within {len(touched)} touched "
      f"nets (grown {TOLERANCE_UM} um), base layers, TopVia1 and TopMetal1 equal, TopMetal2 empty, "
      f"{sum(placed['base'].values())} instances and {cells_compared} cells equal "
      f"({rev_gds} against {base_gds}, {elapsed:.0f} s)")
