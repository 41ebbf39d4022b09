# ============================================================================
# layout_diff.py : exact layer differences between two GDS layouts
# ============================================================================

"""Differences of two layouts by layer and datatype.

Cells other than the top are compared shape by shape and instance by
instance. In the top cell, shapes and instances are compared as
multisets. Each difference is then measured by the XOR of the flattened
shapes of both layouts inside the boxes that it touches, which gives the
exact differing area without flattening the whole die. A layer whose
content differs inside a cell is flattened whole.
"""

import collections

import pya


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def shape_words(cell, index):
    return collections.Counter(shape.to_s() for shape in cell.shapes(index).each())


def instance_words(cell):
    words = collections.Counter()
    for instance in cell.each_inst():
        words[f"{instance.cell.name} {instance.dcplx_trans} {instance.na} {instance.nb} "
              f"{instance.da} {instance.db}"] += 1
    return words


class Differences:
    """Per (layer, datatype): count of differing items, boxes in top
    coordinates that hold them, and whether a cell's own content differs."""

    def __init__(self):
        self.count = collections.Counter()
        self.boxes = collections.defaultdict(list)
        self.whole = set()
        self.cells = collections.defaultdict(set)


def compare(base, new, top):
    found = Differences()
    base_keys, new_keys = layer_keys(base), layer_keys(new)
    keys = sorted(set(base_keys) | set(new_keys))
    base_top, new_top = base.cell(top), new.cell(top)
    if base_top is None or new_top is None:
        raise SystemExit(f"layout_diff.py: no top cell {top}")

    # Cells below the top, by name. A cell in one layout alone (a via that
    # only the new wiring uses) counts where it is placed.
    names = {c.name for c in base.each_cell()} & {c.name for c in new.each_cell()}
    for name in sorted(names - {top}):
        a, b = base.cell(name), new.cell(name)
        for key in keys:
            words_a = shape_words(a, base_keys[key]) if key in base_keys else collections.Counter()
            words_b = shape_words(b, new_keys[key]) if key in new_keys else collections.Counter()
            if words_a != words_b:
                found.count[key] += sum(((words_a - words_b) + (words_b - words_a)).values())
                found.whole.add(key)
                found.cells[key].add(name)
        if instance_words(a) != instance_words(b):
            for key in keys:
                found.whole.add(key)
                found.cells[key].add(name)

    # top cell shapes
    for key in keys:
        cell_a = [s for s in base_top.shapes(base_keys[key]).each()] if key in base_keys else []
        cell_b = [s for s in new_top.shapes(new_keys[key]).each()] if key in new_keys else []
        words_a = collections.Counter(s.to_s() for s in cell_a)
        words_b = collections.Counter(s.to_s() for s in cell_b)
        only_a, only_b = words_a - words_b, words_b - words_a
        if only_a or only_b:
            found.count[key] += sum(only_a.values()) + sum(only_b.values())
            for shapes, only in ((cell_a, only_a), (cell_b, only_b)):
                for shape in shapes:
                    if shape.to_s() in only:
                        found.boxes[key].append(shape.bbox())

    # top cell instances
    def by_word(layout, cell):
        table = collections.defaultdict(list)
        for instance in cell.each_inst():
            word = (f"{instance.cell.name} {instance.dcplx_trans} {instance.na} {instance.nb} "
                    f"{instance.da} {instance.db}")
            table[word].append(instance)
        return table

    table_a, table_b = by_word(base, base_top), by_word(new, new_top)
    for word in set(table_a) | set(table_b):
        extra = len(table_a.get(word, [])) - len(table_b.get(word, []))
        if not extra:
            continue
        layout, keyset, instances = (base, base_keys, table_a[word]) if extra > 0 else (new, new_keys, table_b[word])
        for instance in instances[:abs(extra)]:
            for key, index in keyset.items():
                box = instance.bbox(index)
                if not box.empty():
                    found.count[key] += 1
                    found.boxes[key].append(box)
    return found, base_keys, new_keys


def flat(layout, top, index, box):
    region = pya.Region()
    if index is None:
        return region
    if box is None:
        region.insert(layout.cell(top).begin_shapes_rec(index))
    else:
        iterator = pya.RecursiveShapeIterator(layout, layout.cell(top), index, box, True)
        region.insert(iterator)
        region &= pya.Region(box)
    return region


def xor_area(base, new, top, key, found, base_keys, new_keys, margin=1000):
    """XOR region of one layer, in database units squared, and the region."""
    if key in found.whole:
        boxes = [None]
    else:
        windows = pya.Region()
        for box in found.boxes[key]:
            windows.insert(box.enlarged(margin, margin))
        windows.merge()
        boxes = [polygon.bbox() for polygon in windows.each()]
    result = pya.Region()
    for box in boxes:
        result += flat(base, top, base_keys.get(key), box) ^ flat(new, top, new_keys.get(key), box)
    result.merge()
    return result
