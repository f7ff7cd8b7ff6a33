import argparse
import collections
import csv
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Layer-by-layer difference of two GDS files of one block.")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("top")
parser.add_argument("--base", help="comma-separated kit layer names or N/D numbers that count as base layers")
parser.add_argument("--tech", help="folder of the kit's KLayout technology (default $FLOW_HOME/platforms/asap7/KLayout)")
parser.add_argument("--table", help="also write the table to this .rst or .csv file")
parser.add_argument("--flat", action="store_true", help="XOR every layer flat over the whole block")
parser.add_argument("--threads", type=int, default=4, help="threads of the flat XOR")
arguments = parser.parse_args()


def stop(message):
    print(f"MASK ERROR {message}")
    print("MASK RESULT error")
    sys.exit(2)


# KIT LAYERS
# Names come from the layer properties of the kit's technology, and the few
# layers that have no name there (the DEF outline) from its LEF/DEF layer map.
tech_dir = arguments.tech
if tech_dir is None:
    if "FLOW_HOME" not in os.environ:
        stop("no --tech folder and no FLOW_HOME")
    tech_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
tech_files = glob.glob(os.path.join(tech_dir, "*.lyt"))
if len(tech_files) != 1:
    stop(f"expected one .lyt technology file in {tech_dir}, found {len(tech_files)}")
try:
    technology = ElementTree.parse(tech_files[0]).getroot()
    properties_file = os.path.join(tech_dir, technology.findtext("layer-properties_file", "").strip())
    properties = ElementTree.parse(properties_file).getroot()
except (OSError, ElementTree.ParseError) as error:
    stop(f"kit technology not readable: {error}")

kit = {}
for entry in properties.iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
    if source is None:
        continue
    key = (int(source.group(1)), int(source.group(2)))
    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
    if label and key not in kit:
        kit[key] = label
for layer_map in technology.iter("layer-map"):
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
        kit.setdefault((int(layer), int(datatype)), name)
if not kit:
    stop(f"no layers in {properties_file}")
stack_order = {key: position for position, key in enumerate(kit)}

# BASE AND METAL
# The devices of an ASAP7 cell are drawn from well to SDT with the threshold
# implants, and reach M1 through the local interconnect (LIG on the gate, LISD
# on source and drain) and V0. These lie below M1 and occur only inside the
# cells, so they are base layers: a change there means a changed or moved
# cell. M1 to M9 and V1 to V9 carry the routing and are the metal masks.
# Pin, label, net and blockage purposes, the cell boundary, the outline and
# the SRAM rule marker make no mask and are reported apart as markers.
marker_purposes = {"pin", "label", "net", "blockage"}
marker_names = {"boundary", "text", "sramdrc", "die area", "diearea"}


def split_name(label):
    if "." in label and " " not in label:
        name, _dot, purpose = label.partition(".")
        return name, purpose.lower()
    words = label.split()
    if len(words) > 1 and words[-1].lower() in marker_purposes | {"drawing"}:
        return " ".join(words[:-1]), words[-1].lower()
    return label, "drawing"


def layer_class(key):
    name, purpose = split_name(kit[key])
    if purpose in marker_purposes or name.lower() in marker_names:
        return "marker"
    if base_override is not None:
        return "base" if key in base_override else "metal"
    return "metal" if re.fullmatch(r"[MV][1-9]", name, re.IGNORECASE) else "base"


base_override = None
if arguments.base:
    base_override = set()
    for item in arguments.base.split(","):
        item = item.strip()
        number = re.fullmatch(r"(\d+)/(\d+)", item)
        if number:
            matches = [(int(number.group(1)), int(number.group(2)))]
        else:
            matches = [key for key, label in kit.items()
                       if split_name(label)[0].lower() == item.lower() and split_name(label)[1] == "drawing"]
        if not matches or any(key not in kit for key in matches):
            stop(f"--base names {item}, which is no drawing layer of the kit")
        base_override.update(matches)

mask_layers = sorted((key for key in kit if layer_class(key) != "marker"), key=stack_order.get)
for kind in ("base", "metal"):
    names = [split_name(kit[key])[0] for key in mask_layers if layer_class(key) == kind]
    print(f"MASK {kind} layers: {' '.join(names)}")


# READ BOTH FILES
def read(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} not readable: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        stop(f"no cell {arguments.top} in {path}")
    unknown = sorted(str(layout.get_info(index)) for index in layout.layer_indexes()
                     if (layout.get_info(index).layer, layout.get_info(index).datatype) not in kit)
    if unknown:
        stop(f"{path} has layers unknown to the kit: {' '.join(unknown)}")
    print(f"MASK read {path}: {layout.cells()} cells, {top.child_instances()} instances in {arguments.top}, "
          f"{time.time() - start:.1f} s")
    return layout, top


old_layout, old_top = read(arguments.old)
new_layout, new_top = read(arguments.new)
if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
    stop(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
dbu = old_layout.dbu

# HIERARCHICAL COMPARE
# The compare pairs cells by name and reports only what differs: shapes of a
# cell in one file only, and instances (cell and placement) in one file only.
# Each difference marks its bounding box as dirty on its layer, in the
# coordinates of the cell that holds it. Outside the dirty boxes both files
# have the same shapes, so the XOR below looks only inside them. Past a limit
# of changes (a layout placed or routed anew, say) a layer is compared flat
# over the whole block instead, tile by tile on a fixed number of threads,
# because the local flatten runs on one thread and the dirty boxes would fill
# the memory.
start = time.time()
limit = 50000
dirty = collections.defaultdict(list)
flat_keys = set()
instance_changes = []
instance_count = collections.Counter()
changed_cells = collections.defaultdict(set)
only_in = {"old": [], "new": []}
state = {"cell": None, "layer": None}


def shape_only(shape, _property=None):
    key = state["layer"]
    changed_cells[state["cell"]].add(key)
    if key in flat_keys:
        return
    boxes = dirty[(state["cell"], key)]
    boxes.append(shape.bbox().enlarged(1, 1))
    if len(boxes) > limit:
        flat_keys.add(key)


def begin_layer(info, _index_old, _index_new):
    state["layer"] = (info.layer, info.datatype)


# The instance handed to a callback lives only as long as the callback.
def instance_only(change):
    def record(instance, _property=None):
        instance_count[change] += 1
        changed_cells.setdefault(state["cell"], set())
        if len(instance_changes) < limit:
            instance_changes.append((change, state["cell"], instance.dup()))
    return record


difference = db.LayoutDiff()
difference.on_begin_cell = lambda cell_old, _cell_new: state.update(cell=cell_old.name)
difference.on_begin_layer = begin_layer
for side in ("a", "b"):
    for kind in ("polygon", "box", "path", "text", "edge"):
        setattr(difference, f"on_{kind}_in_{side}_only", shape_only)
difference.on_instance_in_a_only = instance_only("removed")
difference.on_instance_in_b_only = instance_only("added")
difference.on_cell_in_a_only = lambda cell: only_in["old"].append(cell.name)
difference.on_cell_in_b_only = lambda cell: only_in["new"].append(cell.name)
# Missing layers are compared as empty ones, so that their shapes are reported
# one by one like any other.
flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.DontSummarizeMissingLayers
same = difference.compare(old_top, new_top, flags)

# Instances carry their cell's own layers.
cell_layers = {}


def layers_of(layout, cell_index):
    if (id(layout), cell_index) not in cell_layers:
        cell = layout.cell(cell_index)
        boxes = []
        for index in layout.layer_indexes():
            box = cell.bbox(index)
            if not box.empty():
                info = layout.get_info(index)
                boxes.append(((info.layer, info.datatype), box))
        cell_layers[(id(layout), cell_index)] = boxes
    return cell_layers[(id(layout), cell_index)]


if sum(instance_count.values()) > len(instance_changes):
    flat_keys |= {(layout.get_info(index).layer, layout.get_info(index).datatype)
                  for layout in (old_layout, new_layout) for index in layout.layer_indexes()}
    instance_changes = instance_changes[:20]
for change, parent, instance in instance_changes:
    layout = old_layout if change == "removed" else new_layout
    placements = list(instance.each_cplx_trans() if instance.is_complex() else instance.each_trans())
    for key, box in layers_of(layout, instance.cell_index):
        for placement in placements:
            dirty[(parent, key)].append(box.transformed(placement).enlarged(1, 1))

# Dirty boxes of a cell below the top are repeated at each of its placements
# in either file.
placements_of = {}


def top_placements(name):
    if name == arguments.top:
        return [db.ICplxTrans()]
    if name not in placements_of:
        found = {}
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            cell = layout.cell(name)
            if cell is None:
                continue
            iterator = db.RecursiveInstanceIterator(layout, top)
            iterator.targets = [cell.cell_index()]
            for _ in iterator.each():
                placement = iterator.trans() * iterator.inst_trans()
                found[str(placement)] = placement
        placements_of[name] = list(found.values())
    return placements_of[name]


areas = collections.defaultdict(db.Region)
for (cell_name, key), boxes in dirty.items():
    if key in flat_keys:
        continue
    region = db.Region(boxes)
    for placement in top_placements(cell_name):
        areas[key].insert(region.transformed(placement))
compare_time = time.time() - start
removed = instance_count["removed"]
added = instance_count["added"]
sub_cells = sorted(name for name in changed_cells if name != arguments.top)
print(f"MASK compared in {compare_time:.1f} s: {'identical' if same else 'different'}, "
      f"{removed} instances removed, {added} added, {len(sub_cells)} cells changed below {arguments.top}")
for name in only_in["old"]:
    print(f"MASK cell only in old: {name}")
for name in only_in["new"]:
    print(f"MASK cell only in new: {name}")
for name in sub_cells:
    layers = " ".join(f"{key[0]}/{key[1]}" for key in sorted(changed_cells[name])) or "none"
    instances = sum(1 for change in instance_changes if change[1] == name)
    print(f"MASK cell changed: {name}, shapes on {layers}, {instances} instances, "
          f"{len(top_placements(name))} placements")
listed = 0
for change, parent, instance in instance_changes:
    if listed == 20:
        break
    layout = old_layout if change == "removed" else new_layout
    print(f"MASK instance {change} in {parent}: {layout.cell(instance.cell_index).name} "
          f"{instance.cplx_trans.to_dtype(dbu) if instance.is_complex() else instance.trans.to_dtype(dbu)}"
          f"{f' array {instance.na}x{instance.nb}' if instance.is_regular_array() else ''}")
    listed += 1
if removed + added > listed:
    print(f"MASK ... {removed + added - listed} more instance changes")


# XOR BY LAYER
def layer_index(layout, key):
    return layout.find_layer(key[0], key[1])


def texts_of(layout, top, key, area):
    index = layer_index(layout, key)
    texts = collections.Counter()
    if index is None:
        return texts
    iterator = db.RecursiveShapeIterator(layout, top, index, area, False) if area is not None \
        else db.RecursiveShapeIterator(layout, top, index)
    iterator.shape_flags = db.Shapes.STexts
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        texts[(text.string, text.x, text.y)] += 1
    return texts


def polygons_within(layout, top, key, area):
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
    iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    return db.Region(iterator) & area


def flat_xor(key):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = arguments.threads
    processor.tile_size(50.0, 50.0)
    for name, layout, top in (("old", old_layout, old_top), ("new", new_layout, new_top)):
        index = layer_index(layout, key)
        if index is None:
            iterator = db.RecursiveShapeIterator(layout, top, [])
        else:
            iterator = db.RecursiveShapeIterator(layout, top, index)
        iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        processor.input(name, iterator)
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, old ^ new);")
    processor.execute("mask XOR")
    return result


start = time.time()
rows = []
keys = set(areas) | flat_keys
if arguments.flat:
    keys |= {(layout.get_info(index).layer, layout.get_info(index).datatype)
             for layout in (old_layout, new_layout) for index in layout.layer_indexes()}
flat_layers = []
class_order = {"base": 0, "metal": 1, "marker": 2}
for key in sorted(keys, key=lambda key: (class_order[layer_class(key)], stack_order[key])):
    area = areas.get(key, db.Region()).merged()
    if arguments.flat or key in flat_keys or area.count() > limit:
        flat_layers.append(key)
        result = flat_xor(key).merged()
        old_texts = texts_of(old_layout, old_top, key, None)
        new_texts = texts_of(new_layout, new_top, key, None)
    elif area.is_empty():
        continue
    else:
        result = polygons_within(old_layout, old_top, key, area) ^ polygons_within(new_layout, new_top, key, area)
        result.merge()
        old_texts = texts_of(old_layout, old_top, key, area)
        new_texts = texts_of(new_layout, new_top, key, area)
    texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    if result.is_empty() and texts == 0:
        continue
    name, _purpose = split_name(kit[key])
    rows.append({"layer": f"{key[0]}/{key[1]}", "name": kit[key], "short": name, "class": layer_class(key),
                 "polygons": result.count(), "area": result.area() * dbu * dbu, "texts": texts})
xor_time = time.time() - start
if flat_layers:
    print(f"MASK flat XOR on {arguments.threads} threads: "
          f"{' '.join(f'{key[0]}/{key[1]}' for key in flat_layers)}")
print(f"MASK XOR in {xor_time:.1f} s")

# TABLE
header = ("layer", "kit name", "class", "polygons", "area um2", "texts")
print(f"MASK {header[0]:<8} {header[1]:<18} {header[2]:<7} {header[3]:>9} {header[4]:>13} {header[5]:>6}")
for row in rows:
    print(f"MASK {row['layer']:<8} {row['name']:<18} {row['class']:<7} {row['polygons']:>9} "
          f"{row['area']:>13.5f} {row['texts']:>6}")
if not rows:
    print("MASK no layer changed")

if arguments.table:
    directory = os.path.dirname(arguments.table)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.table, "w", newline="") as table:
        cells = [[row["layer"], row["name"], row["class"], str(row["polygons"]), f"{row['area']:.5f}",
                  str(row["texts"])] for row in rows]
        if arguments.table.endswith(".csv"):
            writer = csv.writer(table)
            writer.writerow(header)
            writer.writerows(cells)
        else:
            widths = [max([len(header[column])] + [len(line[column]) for line in cells]) for column in range(6)]
            rule = "  ".join("=" * width for width in widths)
            table.write(rule + "\n" + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip()
                        + "\n" + rule + "\n")
            for line in cells:
                table.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
            if not cells:
                table.write("  ".join("none".ljust(width) if column == 0 else "".ljust(width)
                                      for column, width in enumerate(widths)).rstrip() + "\n")
            table.write(rule + "\n")

# RESULT
masks = []
markers = []
for row in rows:
    names = markers if row["class"] == "marker" else masks
    label = row["name"] if row["class"] == "marker" else row["short"]
    if label not in names:
        names.append(label)
base = [row["short"] for row in rows if row["class"] == "base"]
print(f"MASKS changed: {' '.join(masks) if masks else 'none'}")
print(f"MARKERS changed: {', '.join(markers) if markers else 'none'}")
if base:
    print(f"MASK RESULT fail (base layers changed: {' '.join(base)})")
    sys.exit(1)
print("MASK RESULT pass")
