#!/usr/bin/env python3
# Layer comparison of two GDS files

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

NAME = "compare_gds_layers"
ROUTING_LAYER = re.compile(r"(M[1-9]|V[1-9]|Pad)$")
BASE_ROUTING_LAYER = "M1"
LIST_LIMIT = 20
MASK_MARGIN_UM = 0.2


class CannotRun(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def microns(value, dbu):
    return f"{value * dbu:.6f}".rstrip("0").rstrip(".")


# Layer names of the kit
# The display names of the .lyp come first. The DEF layer map of the .lyt names a few more, such as the
# die area, which the .lyp leaves unnamed.
def kit_layer_names():
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    properties_files = sorted(glob.glob(os.path.join(platform_dir, "**", "*.lyp"), recursive=True))
    if len(properties_files) != 1:
        raise CannotRun(f"expected one layer properties file (.lyp) in {platform_dir}, found {len(properties_files)}")
    names = {}
    for node in ElementTree.parse(properties_files[0]).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    for technology_file in sorted(glob.glob(os.path.join(platform_dir, "**", "*.lyt"), recursive=True)):
        with open(technology_file) as technology:
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read()):
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CannotRun(f"no layer names in {properties_files[0]}")
    return names, properties_files[0]


class Layers:
    def __init__(self, names):
        self.names = names

    def name(self, key):
        return self.names.get(key, "unnamed")

    def label(self, key):
        return f"{key[0]}/{key[1]} ({self.name(key)})"

    def stem(self, key):
        return re.split(r"[ .]", self.name(key))[0]

    def is_routing(self, key):
        return key in self.names and ROUTING_LAYER.match(self.stem(key)) is not None

    def is_upper(self, key):
        return self.is_routing(key) and self.stem(key) != BASE_ROUTING_LAYER


# One GDS file with its own indexes
class Side:
    def __init__(self, label, path, top_name, layers):
        say(f"reading {label} {path}")
        if not os.path.isfile(path):
            raise CannotRun(f"{label} file {path} is missing")
        started = time.time()
        self.label = label
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CannotRun(f"{label} file {path} cannot be read: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CannotRun(f"{label} file {path} has no cell {top_name}")
        if not self.top.is_top():
            raise CannotRun(f"{top_name} is placed inside another cell in the {label} file")
        self.dbu = self.layout.dbu
        self.layer_index = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layer_index[(info.layer, info.datatype)] = index
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.routing_cells = self.find_routing_cells(layers)
        self.flat_cache = {}
        say(f"{label} holds {len(self.cells)} cells, read in {time.time() - started:.1f} s")

    # Find cells drawn only on metal and via layers
    # These are the vias that the stream places from the routed DEF. Their instances in the top are compared
    # as the shapes that they draw.
    def find_routing_cells(self, layers):
        routing = set()
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            drawn = [key for key, index in self.layer_index.items() if not cell.shapes(index).is_empty()]
            if not all(layers.is_routing(key) for key in drawn):
                continue
            if all(child in routing for child in cell.each_child_cell()):
                routing.add(cell_index)
        return {self.layout.cell(index).name for index in routing}

    def flat_shapes(self, cell_name):
        if cell_name not in self.flat_cache:
            cell = self.cells[cell_name]
            shapes = []
            for key, index in self.layer_index.items():
                iterator = kdb.RecursiveShapeIterator(self.layout, cell, index)
                while not iterator.at_end():
                    shapes.append((key, shape_object(iterator.shape(), self.label).transformed(iterator.trans())))
                    iterator.next()
            self.flat_cache[cell_name] = shapes
        return self.flat_cache[cell_name]

    def instance_name(self, prop_id):
        if prop_id:
            for _, value in self.layout.properties(prop_id):
                if isinstance(value, str):
                    return value
        return None

    def instances(self, cell):
        for instance in cell.each_inst():
            child = self.layout.cell(instance.cell_index).name
            name = self.instance_name(instance.prop_id)
            if instance.is_regular_array():
                for trans in instance.cell_inst.each_cplx_trans():
                    yield child, trans, name
            else:
                yield child, instance.cplx_trans, name

    def shape_count(self, cell, key):
        return cell.shapes(self.layer_index[key]).size() if key in self.layer_index else 0

    def own_instances(self, cell):
        return collections.Counter((child, str(trans)) for child, trans, _ in self.instances(cell))

    def own_shapes(self, cell, key):
        counts = collections.Counter()
        if key in self.layer_index:
            for shape in cell.shapes(self.layer_index[key]).each():
                counts[shape_key(shape_object(shape, self.label))] += 1
        return counts


def shape_object(shape, label):
    if shape.is_text():
        return shape.text
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return shape.polygon
    raise CannotRun(f"unexpected shape {shape} in the {label} file")


# Polygons are normalized by KLayout (first point, orientation, no collinear points), so boxes, paths and
# polygons of one outline give one key. Properties such as net names are left out, as no mask carries them.
def shape_key(item):
    if isinstance(item, kdb.Text):
        return ("text", item.string, str(item.trans))
    return ("polygon", item)


def trans_text(trans, dbu):
    orientation = f"{'m' if trans.is_mirror() else 'r'}{trans.angle:g}"
    if trans.is_mag():
        orientation += f" x{trans.mag:g}"
    return f"{orientation} at ({microns(trans.disp.x, dbu)}, {microns(trans.disp.y, dbu)})"


def signed_difference(base_counts, eco_counts):
    difference = collections.Counter(base_counts)
    difference.subtract(eco_counts)
    return difference


def split_difference(difference):
    only_base = sum(count for count in difference.values() if count > 0)
    only_eco = sum(-count for count in difference.values() if count < 0)
    return only_base, only_eco


class Comparison:
    def __init__(self, base, eco, layers, top_name):
        self.base = base
        self.eco = eco
        self.layers = layers
        self.top_name = top_name
        self.lines = []
        self.failures = []
        self.layer_keys = sorted(set(base.layer_index) | set(eco.layer_index))

    def output(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text, summary):
        self.output(f"{NAME}: FAIL {text}")
        self.failures.append(summary)

    def note(self, text):
        self.output(f"{NAME}: {text}")

    def listed(self, items, text):
        for item in items[:LIST_LIMIT]:
            self.fail(text(item), "instance")
        if len(items) > LIST_LIMIT:
            self.note(f"{len(items) - LIST_LIMIT} more not listed")
            self.failures.extend(["instance"] * (len(items) - LIST_LIMIT))

    # Compare every cell definition once
    def cell_definitions(self):
        base_names = set(self.base.cells) - {self.top_name}
        eco_names = set(self.eco.cells) - {self.top_name}
        for label, side, names in (("base", self.base, base_names - eco_names),
                                   ("ECO", self.eco, eco_names - base_names)):
            for name in sorted(names):
                if name in side.routing_cells:
                    self.note(f"via cell {name} only in {label}")
                else:
                    self.fail(f"cell {name} only in {label}", "cell")
        shared = sorted(base_names & eco_names)
        say(f"comparing {len(shared)} cell definitions")
        for name in shared:
            base_cell = self.base.cells[name]
            eco_cell = self.eco.cells[name]
            for key in self.layer_keys:
                only_base, only_eco = split_difference(
                    signed_difference(self.base.own_shapes(base_cell, key), self.eco.own_shapes(eco_cell, key)))
                if only_base or only_eco:
                    self.fail(f"cell {name} differs on {self.layers.label(key)}: {only_base} shapes only in base, "
                              f"{only_eco} only in ECO", "cell")
            only_base, only_eco = split_difference(
                signed_difference(self.base.own_instances(base_cell), self.eco.own_instances(eco_cell)))
            if only_base or only_eco:
                self.fail(f"cell {name} differs in its instances: {only_base} only in base, "
                          f"{only_eco} only in ECO", "cell")

    # Collect the top's instances
    # Cell instances are kept by master and placement, via instances as the shapes that they draw.
    def top_instances(self, side, routing_cells):
        cells = collections.defaultdict(list)
        vias = collections.Counter()
        placements = {}
        count = 0
        for child, trans, name in side.instances(side.top):
            count += 1
            key = (child, str(trans))
            placements[key] = trans
            if child in routing_cells:
                vias[key] += 1
            else:
                cells[key].append(name)
        say(f"{side.label} {self.top_name} places {count} instances, {sum(vias.values())} of them vias")
        return cells, vias, placements

    def top_cell_instances(self, base_cells, eco_cells, base_placements, eco_placements):
        only_base = []
        only_eco = []
        for key in sorted(set(base_cells) | set(eco_cells)):
            base_names = list(base_cells.get(key, []))
            eco_names = list(eco_cells.get(key, []))
            for name in list(base_names):
                if name in eco_names:
                    base_names.remove(name)
                    eco_names.remove(name)
            only_base += [(key, name) for name in base_names]
            only_eco += [(key, name) for name in eco_names]

        # Pair changes by instance name to report moves
        eco_by_name = collections.defaultdict(list)
        for key, name in only_eco:
            eco_by_name[name].append(key)
        changed = []
        removed = []
        for key, name in only_base:
            if name is not None and eco_by_name[name]:
                changed.append((name, key, eco_by_name[name].pop(0)))
            else:
                removed.append((key, name))
        added = [(key, name) for name, keys in eco_by_name.items() for key in keys]
        dbu = self.base.dbu

        def change_text(item):
            name, base_key, eco_key = item
            base_trans = base_placements[base_key]
            eco_trans = eco_placements[eco_key]
            if base_key[0] != eco_key[0]:
                return (f"instance {name} changed master from {base_key[0]} to {eco_key[0]} "
                        f"({trans_text(base_trans, dbu)} in base, {trans_text(eco_trans, dbu)} in ECO)")
            change = "flipped" if base_trans.disp == eco_trans.disp else "moved"
            return (f"instance {name} ({base_key[0]}) {change} from {trans_text(base_trans, dbu)} "
                    f"to {trans_text(eco_trans, dbu)}")

        self.listed(changed, change_text)
        self.listed(removed, lambda item: f"instance {item[1] or 'without a name'} ({item[0][0]}) "
                                          f"{trans_text(base_placements[item[0]], dbu)} only in base")
        self.listed(added, lambda item: f"instance {item[1] or 'without a name'} ({item[0][0]}) "
                                        f"{trans_text(eco_placements[item[0]], dbu)} only in ECO")

    # Compare the top's shapes layer by layer
    def top_layers(self):
        routing_cells = self.base.routing_cells & self.eco.routing_cells
        routing_cells |= self.base.routing_cells - set(self.eco.cells)
        routing_cells |= self.eco.routing_cells - set(self.base.cells)
        base_cells, base_vias, base_placements = self.top_instances(self.base, routing_cells)
        eco_cells, eco_vias, eco_placements = self.top_instances(self.eco, routing_cells)

        say(f"comparing cell instances of {self.top_name}")
        self.top_cell_instances(base_cells, eco_cells, base_placements, eco_placements)

        say(f"comparing shapes of {self.top_name} on {len(self.layer_keys)} layers")
        differences = {}
        totals = {}
        for key in self.layer_keys:
            differences[key] = signed_difference(self.base.own_shapes(self.base.top, key),
                                                 self.eco.own_shapes(self.eco.top, key))
            totals[key] = [self.base.shape_count(self.base.top, key), self.eco.shape_count(self.eco.top, key)]
        for column, (side, vias) in enumerate(((self.base, base_vias), (self.eco, eco_vias))):
            per_cell = collections.Counter()
            for (child, _), count in vias.items():
                per_cell[child] += count
            for child, count in per_cell.items():
                for key, _ in side.flat_shapes(child):
                    totals.setdefault(key, [0, 0])[column] += count
                    differences.setdefault(key, collections.Counter())

        # Add the shapes of vias placed in one file only
        via_difference = signed_difference(base_vias, eco_vias)
        for (child, placement), count in via_difference.items():
            if count == 0:
                continue
            side, placements = (self.base, base_placements) if count > 0 else (self.eco, eco_placements)
            for key, item in side.flat_shapes(child):
                differences[key][shape_key(item.transformed(placements[(child, placement)]))] += count

        rows = []
        for key in sorted(differences):
            only_base, only_eco = split_difference(differences[key])
            if only_base or only_eco:
                rows.append((key, totals[key][0], totals[key][1], only_base, only_eco))
        if not rows:
            self.note(f"no layer differs in {self.top_name}")
            return []
        say(f"measuring the mask change of {len(rows)} layers")
        changes = {key: self.mask_change(key, differences[key]) for key, *_ in rows}
        self.output(f"{'layer':<8} {'name':<16} {'class':<6} {'base':>9} {'ECO':>9} {'only base':>10} {'only ECO':>9} "
                    f"{'mask um2':>10}")
        for key, base_count, eco_count, only_base, only_eco in rows:
            kind = "upper" if self.layers.is_upper(key) else "base"
            self.output(f"{f'{key[0]}/{key[1]}':<8} {self.layers.name(key):<16} {kind:<6} "
                        f"{base_count:>9} {eco_count:>9} {only_base:>10} {only_eco:>9} {changes[key]:>10.4f}")
        for key, *_ in rows:
            if self.layers.is_upper(key):
                continue
            if changes[key] > 0:
                self.fail(f"base layer {self.layers.label(key)} differs in {self.top_name}", "base layer")
            else:
                self.note(f"base layer {self.layers.label(key)} has other shapes but the same mask in {self.top_name}")
        return [key for key, *_ in rows if changes[key] > 0]

    # Measure how far a layer's mask changed
    # Shapes can change while the mask stays, for example a via's pad drawn again inside the pin that it lands on.
    # The mask is the merged geometry of every cell on the layer, taken in windows around the changed shapes.
    def mask_change(self, key, difference):
        windows = kdb.Region()
        margin = int(round(MASK_MARGIN_UM / self.base.dbu))
        for item, count in difference.items():
            if count and item[0] == "polygon":
                windows.insert(item[1].bbox().enlarged(margin, margin))
        windows.merge()
        masks = []
        for side in (self.base, self.eco):
            region = kdb.Region()
            if key in side.layer_index:
                for window in windows.each():
                    box = window.bbox()
                    region += kdb.Region(side.top.begin_shapes_rec_touching(side.layer_index[key], box)) & kdb.Region(box)
            masks.append(region.merged())
        return (masks[0] ^ masks[1]).area() * self.base.dbu * self.base.dbu

    def verdict(self, changed_layers):
        if not self.failures:
            if changed_layers:
                names = ", ".join(self.layers.name(key) for key in changed_layers)
                return 0, f"PASS {len(changed_layers)} masks differ in {self.top_name}, all V1 or above ({names})"
            return 0, f"PASS no layer, cell or instance differs in {self.top_name}"
        counts = collections.Counter(self.failures)
        parts = [f"{count} {kind} {'difference' if count == 1 else 'differences'}"
                 for kind, count in sorted(counts.items())]
        return 1, f"FAIL {', '.join(parts)}"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", default="cdo_top")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    started = time.time()
    comparison = None
    try:
        names, properties_file = kit_layer_names()
        say(f"layer names from {properties_file}")
        layers = Layers(names)
        base = Side("base", arguments.base, arguments.top, layers)
        eco = Side("ECO", arguments.eco, arguments.top, layers)
        if abs(base.dbu - eco.dbu) > 1e-12:
            raise CannotRun(f"database units differ: {base.dbu} um in base, {eco.dbu} um in ECO")
        comparison = Comparison(base, eco, layers, arguments.top)
        comparison.cell_definitions()
        changed_layers = comparison.top_layers()
        status, verdict = comparison.verdict(changed_layers)
    except CannotRun as error:
        status, verdict = 2, f"FAIL cannot compare: {error}"
    except Exception as error:
        status, verdict = 2, f"FAIL cannot compare: {type(error).__name__}: {error}"
    lines = list(comparison.lines) if comparison else []
    finished = f"compared in {time.time() - started:.1f} s"

    # Write the report before the verdict so that a report that cannot be written fails the check
    if arguments.report:
        header = [f"base: {os.path.abspath(arguments.base)}", f"ECO: {os.path.abspath(arguments.eco)}"]
        try:
            with open(arguments.report, "w") as report:
                report.write("\n".join(header + lines + [f"{NAME}: {finished}", f"{NAME}: {verdict}"]) + "\n")
        except OSError as error:
            status, verdict = 2, f"FAIL cannot write the report {arguments.report}: {error}"
    say(finished)
    say(verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
