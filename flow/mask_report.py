# ==============================================================================
# mask_report.py : layers changed between two GDS streams
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_LAYER = re.compile(r"(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")
ORIENTATIONS = ("r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135")
PASS, FAIL, ERROR = 0, 1, 2


class NotUnderstood(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names and classes
# ------------------------------------------------------------------------------
def read_layer_names(path):
    if not os.path.isfile(path):
        raise NotUnderstood("layer properties %s not found" % path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise NotUnderstood("layer properties %s unreadable (%s)" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name is None and source is None:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not name or not match:
            raise NotUnderstood("layer properties %s: entry %r at %r not understood" % (path, name, source))
        names[(int(match[1]), int(match[2]))] = name.strip()
    if not names:
        raise NotUnderstood("layer properties %s hold no layers" % path)
    return names


def layer_class(name, held):
    if name is None:
        return "front-end"
    base = name.split(".")[0]
    if base in held:
        return "held"
    if ROUTING_LAYER.match(base):
        return "free"
    return "front-end"


# ------------------------------------------------------------------------------
# Stream contents
# ------------------------------------------------------------------------------
# Cells are keyed by content, not by name, so a cell renamed between two
# streams still matches. The content id of a cell covers its own shapes and
# its instances, whose children are again given by content id.
def shape_key(shape, cell_name):
    if shape.is_box():
        box = shape.box
        return (box.left, box.bottom, box.right, box.top)
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return (box.left, box.bottom, box.right, box.top)
        return "polygon " + str(polygon)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    raise NotUnderstood("cell %s holds a shape of a kind not understood (%s)" % (cell_name, shape))


def placement_key(inst):
    array = inst.cell_inst
    if array.is_complex():
        key = (str(array.cplx_trans),)
    else:
        trans = array.trans
        key = (trans.rot, trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return key, array.size()


class Stream:
    def __init__(self, path, top_name, registry):
        self.path = path
        if not os.path.isfile(path):
            raise NotUnderstood("%s not found" % path)
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise NotUnderstood("%s unreadable (%s)" % (path, str(error).splitlines()[0]))

        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name is None and len(tops) != 1:
            raise NotUnderstood("%s has top cells %s, expected exactly one" % (path, tops or "none"))
        self.top_name = top_name or tops[0]
        if tops != [self.top_name]:
            raise NotUnderstood("%s has top cells %s, expected only %s" % (path, tops, self.top_name))
        self.top = self.layout.cell(self.top_name).cell_index()

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise NotUnderstood("%s has a layer without GDS number (%s)" % (path, info))
            if (info.layer, info.datatype) in self.layers.values():
                raise NotUnderstood("%s has layer %d/%d twice" % (path, info.layer, info.datatype))
            self.layers[index] = (info.layer, info.datatype)

        self.identity = {}
        self.cell_of = {}
        self.shapes = {}
        self.instances = {}
        self.flat = {}
        for index in self.layout.each_cell_bottom_up():
            self.read_cell(index, registry)

    def read_cell(self, index, registry):
        cell = self.layout.cell(index)
        if cell.is_ghost_cell():
            raise NotUnderstood("%s: cell %s is placed but not defined" % (self.path, cell.name))

        shapes = {}
        for layer_index, layer in self.layers.items():
            counter = collections.Counter(shape_key(shape, cell.name)
                                          for shape in cell.shapes(layer_index).each())
            if counter:
                shapes[layer] = counter

        instances = collections.Counter()
        for inst in cell.each_inst():
            placement, size = placement_key(inst)
            instances[(self.identity[inst.cell_index], size) + placement] += 1

        # Flat shape counts, own shapes first
        flat = collections.Counter({layer: sum(counter.values()) for layer, counter in shapes.items()})
        placed = collections.Counter()
        for key, count in instances.items():
            placed[key[0]] += count * key[1]
        for child, count in placed.items():
            for layer, number in self.flat[self.cell_of[child]].items():
                flat[layer] += count * number

        self.shapes[index] = shapes
        self.instances[index] = instances
        self.flat[index] = flat
        if index == self.top:
            return
        content = (frozenset((layer, frozenset(counter.items())) for layer, counter in shapes.items()),
                   frozenset(instances.items()))
        identity = registry.setdefault(content, len(registry))
        self.identity[index] = identity
        self.cell_of.setdefault(identity, index)

    def name_of(self, identity):
        return self.layout.cell(self.cell_of[identity]).name


# ------------------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------------------
# Instances that left and came at the same placement are compared cell by
# cell below it. Any other instance that left or came counts with every flat
# shape of its cell, so a moved cell changes each layer it draws.
class Difference:
    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.removed = collections.Counter()
        self.added = collections.Counter()
        self.top_changes = []

    def compare(self, old_index, new_index, factor, at_top):
        if not at_top and self.old.identity[old_index] == self.new.identity[new_index]:
            return
        old_shapes = self.old.shapes[old_index]
        new_shapes = self.new.shapes[new_index]
        for layer in set(old_shapes) | set(new_shapes):
            before = old_shapes.get(layer, collections.Counter())
            after = new_shapes.get(layer, collections.Counter())
            self.removed[layer] += factor * sum((before - after).values())
            self.added[layer] += factor * sum((after - before).values())

        old_instances = self.old.instances[old_index]
        new_instances = self.new.instances[new_index]
        gone = old_instances - new_instances
        came = new_instances - old_instances
        gone_at = collections.defaultdict(list)
        came_at = collections.defaultdict(list)
        for key, count in gone.items():
            gone_at[key[1:]].extend([key[0]] * count)
        for key, count in came.items():
            came_at[key[1:]].extend([key[0]] * count)

        for place in set(gone_at) | set(came_at):
            size = place[0]
            left = gone_at.get(place, [])
            arrived = came_at.get(place, [])
            pairs, left, arrived = pair_by_name(left, arrived, self.old, self.new)
            for old_child, new_child in pairs:
                if at_top:
                    self.top_changes.append(("changed", self.old.name_of(old_child), place))
                self.compare(self.old.cell_of[old_child], self.new.cell_of[new_child], factor * size, False)
            for child in left:
                if at_top:
                    self.top_changes.append(("removed", self.old.name_of(child), place))
                for layer, number in self.old.flat[self.old.cell_of[child]].items():
                    self.removed[layer] += factor * size * number
            for child in arrived:
                if at_top:
                    self.top_changes.append(("added", self.new.name_of(child), place))
                for layer, number in self.new.flat[self.new.cell_of[child]].items():
                    self.added[layer] += factor * size * number


def pair_by_name(left, arrived, old, new):
    pairs = []
    arrived = list(arrived)
    unpaired = []
    for child in left:
        name = old.name_of(child)
        match = next((i for i, other in enumerate(arrived) if new.name_of(other) == name), None)
        if match is None:
            unpaired.append(child)
        else:
            pairs.append((child, arrived.pop(match)))
    while unpaired and arrived:
        pairs.append((unpaired.pop(0), arrived.pop(0)))
    return pairs, unpaired, arrived


def compare_cell_names(old, new):
    old_names = {old.layout.cell(index).name: identity for index, identity in old.identity.items()}
    new_names = {new.layout.cell(index).name: identity for index, identity in new.identity.items()}
    changed = sorted(name for name in set(old_names) & set(new_names) if old_names[name] != new_names[name])
    new_contents = set(new_names.values())
    old_contents = set(old_names.values())
    renamed = sorted(name for name in set(old_names) - set(new_names) if old_names[name] in new_contents)
    removed = sorted(name for name in set(old_names) - set(new_names) if old_names[name] not in new_contents)
    added = sorted(name for name in set(new_names) - set(old_names) if new_names[name] not in old_contents)
    same = len(set(old_names) & set(new_names)) - len(changed)
    return same, changed, renamed, removed, added


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def layer_label(layer, names):
    return names.get(layer, "unknown")


def name_list(names, limit=8):
    if not names:
        return "none"
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += " and %d more" % (len(names) - limit)
    return text


def write_report(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def run(arguments):
    started = time.time()
    held = set(re.split(r"[\s,]+", arguments.held.strip())) - {""}
    names = read_layer_names(arguments.layer_properties)
    known = {name.split(".")[0] for name in names.values()}
    unknown_held = sorted(held - known)
    if unknown_held:
        raise NotUnderstood("held layers %s are not in the layer properties" % ", ".join(unknown_held))

    for path in (arguments.old, arguments.new):
        if not os.path.isfile(path):
            raise NotUnderstood("%s not found" % path)

    registry = {}
    old = Stream(arguments.old, arguments.top, registry)
    new = Stream(arguments.new, arguments.top or old.top_name, registry)
    if old.top_name != new.top_name:
        raise NotUnderstood("top cells differ (%s, %s)" % (old.top_name, new.top_name))
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise NotUnderstood("database units differ (%g, %g um)" % (old.layout.dbu, new.layout.dbu))

    difference = Difference(old, new)
    difference.compare(old.top, new.top, 1, True)

    # Layer table
    old_flat = old.flat[old.top]
    new_flat = new.flat[new.top]
    layers = sorted(set(old_flat) | set(new_flat))
    rows = []
    unchanged = []
    failing = collections.defaultdict(list)
    for layer in layers:
        label = layer_label(layer, names)
        kind = layer_class(names.get(layer), held)
        removed = difference.removed[layer]
        added = difference.added[layer]
        if removed == 0 and added == 0 and old_flat[layer] == new_flat[layer]:
            unchanged.append("%s %d/%d" % (label, *layer))
            continue
        if removed == 0 and added == 0:
            raise NotUnderstood("layer %d/%d changed its count without shapes added or removed" % layer)
        rows.append((label, "%d/%d" % layer, kind, old_flat[layer], new_flat[layer], removed, added))
        if kind != "free":
            failing[kind].append(label if label != "unknown" else "unknown %d/%d" % layer)
    masks = sorted({row[0].split(".")[0] for row in rows if row[0] != "unknown"})

    same, changed, renamed, removed_cells, added_cells = compare_cell_names(old, new)
    moves = collections.Counter(change[0] for change in difference.top_changes)

    if failing:
        parts = ["%s layers changed (%s)" % (kind, ", ".join(failing[kind])) for kind in ("front-end", "held")
                 if failing[kind]]
        verdict = "MASK REPORT FAIL: " + " and ".join(parts)
    elif rows:
        verdict = "MASK REPORT PASS: only free metal and via layers changed (%s)" % ", ".join(row[0] for row in rows)
    else:
        verdict = "MASK REPORT PASS: no layer changed"

    lines = ["Mask report for %s" % old.top_name,
             "",
             "Old layout       %s" % arguments.old,
             "New layout       %s" % arguments.new,
             "Held layers      %s" % (" ".join(sorted(held)) or "none"),
             "Layer names      %s" % arguments.layer_properties,
             "",
             "Changed layers, with flat shape counts:",
             "",
             "%-20s %-8s %-10s %10s %10s %9s %9s" % ("Layer", "GDS", "Class", "Old", "New", "Removed", "Added")]
    for row in rows:
        lines.append("%-20s %-8s %-10s %10d %10d %9d %9d" % row)
    if not rows:
        lines.append("none")
    lines += ["",
              "Unchanged layers (%d): %s" % (len(unchanged), ", ".join(unchanged) or "none"),
              "Layer names with changes: %s" % (", ".join(masks) or "none"),
              "",
              "Top cell placements: %d removed, %d added, %d changed in place" % (
                  moves["removed"], moves["added"], moves["changed"])]
    for change, cell, place in sorted(difference.top_changes, key=lambda item: (item[2], item[0]))[:10]:
        where = place[1:] if len(place) > 1 else place
        if len(where) >= 3 and isinstance(where[1], int):
            where = "%s at (%.3f, %.3f) um" % (ORIENTATIONS[where[0]], where[1] * old.layout.dbu,
                                              where[2] * old.layout.dbu)
        lines.append("  %-8s %-32s %s" % (change, cell, where))
    if len(difference.top_changes) > 10:
        lines.append("  and %d more" % (len(difference.top_changes) - 10))
    lines += ["Cell definitions: %d equal by name, changed %s, renamed %s, removed %s, added %s" % (
                  same, name_list(changed), name_list(renamed), name_list(removed_cells), name_list(added_cells)),
              "Run time %.0f s" % (time.time() - started),
              "",
              verdict]
    write_report(arguments.report, lines)
    print("\n".join(lines[7:]))
    return FAIL if failing else PASS


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS streams of a block layer by layer.")
    parser.add_argument("old", help="released GDS")
    parser.add_argument("new", help="revised GDS")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--held", default="", help="layer names that must not change, such as 'Metal5 TopMetal1'")
    parser.add_argument("--top", help="top cell, by default the only top cell of the old GDS")
    parser.add_argument("--layer-properties", help="KLayout layer properties that name the layers, "
                        "by default the kit's sg13g2.lyp under PDK_ROOT")
    arguments = parser.parse_args()

    # Any exception ends as an error, because Python's own exit status for
    # one would read as a plain failure.
    try:
        if arguments.layer_properties is None:
            if not os.environ.get("PDK_ROOT"):
                raise NotUnderstood("PDK_ROOT is not set")
            arguments.layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech",
                                                      "klayout", "tech", "sg13g2.lyp")
        return run(arguments)
    except (NotUnderstood, OSError) as error:
        verdict = "MASK REPORT ERROR: %s" % error
    except Exception:
        traceback.print_exc()
        verdict = "MASK REPORT ERROR: internal fault, see the traceback above"
    try:
        write_report(arguments.report, ["Mask report", "", verdict])
    except OSError:
        pass
    print(verdict)
    return ERROR


if __name__ == "__main__":
    sys.exit(main())
