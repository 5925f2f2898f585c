#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# every n-well must touch a tap cell, counting tap cells at every level of the hierarchy
NWELL = (1, 0)
TAP_PREFIX = "TAPCELL"


def tap_boxes(layout, top):
    taps = db.Region()
    instances = db.RecursiveInstanceIterator(layout, top)
    while not instances.at_end():
        cell = layout.cell(instances.inst_cell().cell_index())
        if cell.name.startswith(TAP_PREFIX):
            taps.insert(cell.bbox().transformed(instances.trans() * instances.inst_trans()))
        instances.next()
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--remove-taps-in", default=None,
                        help="delete the tap cells inside this cell first (the check's bad input)")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL  wells: cannot read {arguments.gds}: {error}")
        return 1
    top = layout.top_cell()

    # BAD INPUT
    if arguments.remove_taps_in:
        cell = layout.cell(arguments.remove_taps_in)
        if cell is None:
            print(f"FAIL  wells: no cell {arguments.remove_taps_in} to damage")
            return 1
        removed = [instance for instance in cell.each_inst() if instance.cell.name.startswith(TAP_PREFIX)]
        for instance in removed:
            instance.delete()
        print(f"wells: removed {len(removed)} tap cells from {arguments.remove_taps_in}")

    # WELLS AGAINST TAPS
    wells = db.Region(top.begin_shapes_rec(layout.layer(*NWELL))).merged()
    taps = tap_boxes(layout, top)
    if wells.count() == 0 or taps.count() == 0:
        print(f"FAIL  wells: {wells.count()} n-wells and {taps.count()} tap cells in {top.name}")
        return 1
    untapped = wells.not_interacting(taps)
    print(f"wells: {top.name}, {wells.count()} n-wells, {taps.count()} tap cells at every level")
    if untapped.count() > 0:
        places = [polygon.bbox().center().to_dtype(layout.dbu) for polygon in list(untapped.each())[:5]]
        listed = ", ".join(f"{point.x:.3f},{point.y:.3f}" for point in places)
        print(f"FAIL  wells: {untapped.count()} n-wells touch no tap cell, e.g. at {listed} um")
        return 1
    print("PASS  wells: every n-well touches a tap cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
