# ---------------------------------------------------------------
# compare_gds.py : layer XOR of a metal-only ECO's GDS
# ---------------------------------------------------------------
# klayout -zz -r scripts/compare_gds.py -rd reference=OLD.gds
#   -rd revised=NEW.gds -rd top=hpe_top [-rd masks=FILE] [-rd lyp=LYP]

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# Metal stack, bottom up
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv", "dfpad"]
MARKUP = ["TEXT", "prBoundary"]

# Purposes of a stack layer that draw on its mask. Labels, text, net,
# boundary and the resistor, probe and no-fill markers draw on none.
MASK_PURPOSES = ["drawing", "pin", "mask", "filler", "slit", "OPC"]

start = time.time()
failures = []
masks_path = globals().get("masks", "")
lyp_path = globals().get("lyp", "") or os.path.join(os.environ.get("PDK_ROOT", ""),
                                                   "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# The mask list is written on a pass only, and one left from an
# earlier run goes first, so that a failing ECO's list is never quoted.
if masks_path and os.path.exists(masks_path):
    os.remove(masks_path)


def stop(message):
    print(f"FAIL  {message}")
    print("GDS COMPARE FAIL: the comparison did not run")
    sys.exit(1)


# ---------------------------------------------------------------
# Layer names and classes
# ---------------------------------------------------------------
try:
    entries = list(ElementTree.parse(lyp_path).iter("properties"))
except (OSError, ElementTree.ParseError) as error:
    stop(f"cannot read the layer properties {lyp_path}: {error}")

names = {}
for entry in entries:
    name, source = entry.findtext("name") or "", entry.findtext("source") or ""
    numbers = source.split("@")[0].strip().split("/")
    if "." in name and len(numbers) == 2 and all(number.isdigit() for number in numbers):
        names[(int(numbers[0]), int(numbers[1]))] = name
if not names:
    stop(f"{lyp_path} names no layer")

stack_numbers = {key[0]: name.split(".")[0] for key, name in names.items()
                 if name.split(".")[0] in STACK}


# Every layer outside the metal stack, text and boundary is a base
# layer, MIM and the kit's marker layers included, because a metal-only
# ECO draws on none of them.
def classify(key):
    """Class of a layer/datatype and the mask it draws on."""
    name = names.get(key)
    group, purpose = name.split(".", 1) if name else (stack_numbers.get(key[0]), None)
    if group in STACK:
        if purpose is None or purpose in MASK_PURPOSES:
            return "mask", group
        return "marker", None
    if group in MARKUP:
        return "marker", None
    return "base", None


base_groups = []
for name in names.values():
    group = name.split(".")[0]
    if group not in STACK + MARKUP and group not in base_groups:
        base_groups.append(group)

# ---------------------------------------------------------------
# Both layouts
# ---------------------------------------------------------------
layouts = []
for path in (reference, revised):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cell(top) is None:
        stop(f"{path} holds no cell {top}")
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    stop(f"database units differ: {layouts[0].dbu} um in {reference}, {layouts[1].dbu} um in {revised}")
dbu = layouts[0].dbu
read_seconds = time.time() - start

# ---------------------------------------------------------------
# Shape counts
# ---------------------------------------------------------------
def flat_counts(layout):
    """Shapes of each layer/datatype under the top cell, as if flat."""
    copies = {layout.cell(top).cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in copies:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + copies[cell_index] * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(number * layout.cell(cell_index).shapes(index).size()
                                                  for cell_index, number in copies.items())
    return counts


counts = [flat_counts(layout) for layout in layouts]
keys = set(counts[0]) | set(counts[1])

# ---------------------------------------------------------------
# XOR by layer
# ---------------------------------------------------------------
# Both layouts stay hierarchical in deep shape stores, so that cells
# placed alike in both compare once per cell and not per instance.
# Texts are compared in a store of their own, as 2 dbu boxes, so that
# a moved label never counts as mask area.
threads = len(os.sched_getaffinity(0))
shape_store = pya.DeepShapeStore()
shape_store.threads = threads
text_store = pya.DeepShapeStore()
text_store.threads = threads
text_store.text_enlargement = 1


def region(layout, key, store, flags):
    index = layout.find_layer(*key)
    if index is None:
        return pya.Region()
    shapes = layout.cell(top).begin_shapes_rec(index)
    shapes.shape_flags = flags
    return pya.Region(shapes, store)


rows = []
changed_masks = set()
for key in sorted(keys):
    kind, mask = classify(key)
    reference_shapes = region(layouts[0], key, shape_store, pya.Shapes.SAll)
    revised_shapes = region(layouts[1], key, shape_store, pya.Shapes.SAll)
    difference = (reference_shapes ^ revised_shapes).merged()
    texts = region(layouts[0], key, text_store, pya.Shapes.STexts) ^ \
        region(layouts[1], key, text_store, pya.Shapes.STexts)
    area = difference.area() * dbu * dbu
    polygons = difference.count()
    moved_texts = texts.merged().count()
    rows.append((key, kind, counts[0].get(key, 0), counts[1].get(key, 0), area, polygons, moved_texts))
    if polygons and kind == "base":
        failures.append(f"base layer {names.get(key, 'unnamed')} {key[0]}/{key[1]} differs "
                        f"by {area:.3f} um2 in {polygons} polygons")
    if polygons and kind == "mask":
        changed_masks.add(mask)

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
print(f"Reference  {reference}")
print(f"Revised    {revised}")
print(f"Top cell   {top}, flattened, {dbu} um database unit")
print()
print(f"{'layer':<9}{'name':<22}{'class':<8}{'reference':>12}{'revised':>12}"
      f"{'xor um2':>14}{'xor polygons':>14}{'texts moved':>13}")
for key, kind, reference_count, revised_count, area, polygons, moved_texts in rows:
    if polygons:
        change = f"{area:14.3f}{polygons:14d}"
    else:
        change = f"{'same':>14}{'':>14}"
    texts = f"{moved_texts:13d}" if moved_texts else ""
    print(f"{key[0]:>3}/{key[1]:<5}{names.get(key, '(unnamed)'):<22}{kind:<8}"
          f"{reference_count:12d}{revised_count:12d}{change}{texts}".rstrip())
print()

# Base set, wrapped
print("Base layers, in every datatype, with every layer that the kit leaves unnamed:")
line = " "
for group in base_groups:
    if len(line) + len(group) > 90:
        print(line)
        line = " "
    line += " " + group
print(line)
print("Texts are compared by position only, and no text fails the comparison.")
print()

masks_in_order = [name for name in STACK if name in changed_masks]
print(f"Compared {len(rows)} layers in {time.time() - start:.0f} s ({read_seconds:.0f} s reading) "
      f"with {threads} threads")
print(f"Changed masks  {' '.join(masks_in_order) if masks_in_order else 'none'}")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    print(f"GDS COMPARE FAIL: {len(failures)} base layers differ")
    sys.exit(1)

if masks_path:
    with open(masks_path, "w") as output:
        output.write("".join(f"{name}\n" for name in masks_in_order))
print("GDS COMPARE PASS: no base layer differs")
