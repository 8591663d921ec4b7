# TopMetal2 check

# Run as: $PYTHON_EXE scripts/check_top_metal2.py [GDS] from the repository's root.
# Exits 1 when the block draws on TopMetal2 or the check cannot run.
import os
import re
import sys

DEFAULT_GDS = "build/flow/results/ihp-sg13g2/cnp/sized_eco/6_final.gds"


def fail(message):
    print(f"check_top_metal2: FAIL {message}")
    sys.exit(1)


# Return the GDS layer number of a layer name from the kit's layer map.
def layer_number(name, map_paths):
    for path in map_paths:
        if not os.path.isfile(path):
            continue
        with open(path) as map_file:
            for line in map_file:
                fields = line.split()
                if len(fields) >= 4 and fields[0] == name and re.fullmatch(r"\d+", fields[-2]):
                    return int(fields[-2]), path
    return None, None


def main():
    gds = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_GDS
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    try:
        import klayout.db as kdb
    except ImportError:
        fail("no klayout module in this Python (run it with $PYTHON_EXE)")

    # find the layer numbers in the flow platform's map, else the PDK's
    map_paths = []
    if os.environ.get("FLOW_HOME"):
        map_paths.append(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map"))
    if os.environ.get("PDK_ROOT"):
        map_paths.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    numbers = {}
    for name in ("TopMetal1", "TopMetal2"):
        number, source = layer_number(name, map_paths)
        if number is None:
            fail(f"no {name} in a layer map (looked in {', '.join(map_paths) or 'nothing, FLOW_HOME and PDK_ROOT unset'})")
        numbers[name] = number
        print(f"check_top_metal2: {name} is GDS layer {number} in {source}")

    print(f"check_top_metal2: reading {gds}")
    layout = kdb.Layout()
    layout.read(gds)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {gds}, expected one")
    top = tops[0]

    # count shapes of every datatype through the hierarchy
    counts = {name: {} for name in numbers}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in numbers.items():
            if info.layer != number:
                continue
            shapes = 0
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
            counts[name][info.datatype] = shapes

    def summary(name):
        found = {datatype: shapes for datatype, shapes in sorted(counts[name].items()) if shapes}
        return ", ".join(f"{numbers[name]}/{datatype}: {shapes}" for datatype, shapes in found.items()) or "none"

    print(f"check_top_metal2: TopMetal1 shapes in {top.name}: {summary('TopMetal1')}")

    # The chip's TM2.bR spacing then holds trivially inside the block, which draws nothing there.
    top_metal2 = sum(counts["TopMetal2"].values())
    if top_metal2:
        fail(f"{top_metal2} shapes on TopMetal2 in {top.name} ({summary('TopMetal2')}), which belongs to the chip")
    print(f"check_top_metal2: PASS no shape on TopMetal2 in {top.name}")


if __name__ == "__main__":
    main()
