# ===========================================================================
# read_handoff_gds.py : hand-off GDS of a level read back in KLayout
# ===========================================================================

import os
import sys

import pya

# The SRAM has no layout in the kit, so its cell stays empty in the top.
EMPTY_ALLOWED = {"cdeq_top": {"fakeregfile_128x64"}, "cdeq_tile": set()}
MACROS = {"cdeq_top": {"cdeq_tile": 8, "fakeregfile_128x64": 12}, "cdeq_tile": {}}

faults = 0


def figure(name, value):
    print(f"figure {name} {value}")


def fault(text):
    global faults
    print(f"fault {text}")
    faults += 1


def shape_count(cell):
    return sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())


def read(views, level):
    design = f"cdeq_{level}"
    path = os.path.join(views, f"{design}.gds")
    if not os.path.isfile(path):
        raise RuntimeError(f"missing view {path}")

    layout = pya.Layout()
    layout.read(path)

    tops = [cell.name for cell in layout.top_cells()]
    figure("top_cell", ",".join(tops))
    if tops != [design]:
        fault(f"{path} has the top cells {tops}, not {design} alone")
        return
    top = layout.cell(design)

    box = top.dbbox()
    figure("dbu_um", f"{layout.dbu:g}")
    figure("bbox", f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    figure("cells", layout.cells())

    used = [index for index in layout.layer_indexes() if not top.bbox(index).empty()]
    figure("layers", len(used))
    pairs = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in used)
    figure("layer_list", " ".join(f"{layer}/{datatype}" for layer, datatype in pairs))

    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    figure("instances", sum(placed.values()))
    figure("top_shapes", shape_count(top))

    # Only the SRAM may be empty
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    figure("empty_cells", ",".join(empty) if empty else "none")
    for name in empty:
        if name not in EMPTY_ALLOWED[design]:
            fault(f"cell {name} has no layout")

    for name, count in MACROS[design].items():
        cell = layout.cell(name)
        key = "tile" if name == "cdeq_tile" else "sram"
        if cell is None:
            fault(f"no cell {name} beneath {design}")
            continue
        figure(f"{key}_placed", placed.get(name, 0))
        figure(f"{key}_shapes", shape_count(cell))
        figure(f"{key}_children", cell.child_instances())
        if placed.get(name, 0) != count:
            fault(f"{design} places {placed.get(name, 0)} of {name}, not {count}")
        if name in EMPTY_ALLOWED[design]:
            continue
        if cell.is_empty() or shape_count(cell) + cell.child_instances() == 0:
            fault(f"cell {name} is empty")
        tile_box = cell.dbbox()
        figure(f"{key}_bbox", f"{tile_box.left:.3f} {tile_box.bottom:.3f} {tile_box.right:.3f} {tile_box.top:.3f}")


def main():
    try:
        views = os.environ["HANDOFF_DIR"]
        level = os.environ["HANDOFF_LEVEL"]
        if level not in ("tile", "top"):
            raise RuntimeError(f"HANDOFF_LEVEL must be tile or top, not {level}")
        read(views, level)
    except (KeyError, RuntimeError) as error:
        print(f"fault {error}")
        print("read FAIL")
        sys.exit(2)
    print(f"read {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


main()
