#!/usr/bin/env python3
"""Write a small GDS of the pad ring with three faults, for the pad ring check.

The ring follows the flow's pad order and the pad cells of rtl/dragonet_chip.sv, drawn as bare
boxes. The faults: vid_clk and adc_data[5] exchanged on the west side, spi_miso drawn as an input
pad, and no label on the bond pad of irq.
"""

import argparse
import re

import klayout.db as db

PAD_WIDTH = 80.0
PAD_LENGTH = 180.0
BOND = 70.0
PITCH = 100.0
MARGIN = 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pads", required=True)
    parser.add_argument("--chip", required=True, help="RTL of the chip top with its pad instances")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    order = {side: names.split() for side, names in
             re.findall(r"set\s+pad_order\((\w+)\)\s*\{([^}]*)\}", open(args.pads).read())}
    cell_of = {name: cell for cell, name in re.findall(r"(sg13g2_IOPad\w+)\s+(pad_\w+)\s*\(", open(args.chip).read())}
    label_of = {}
    for cell, name, port in re.findall(r"(sg13g2_IOPad\w+)\s+(pad_\w+)\s*\(\.pad\((\w+(?:\[\d+\])?)\)",
                                       open(args.chip).read()):
        label_of[name] = port
    for name in cell_of:
        if name not in label_of:
            label_of[name] = re.match(r"pad_(iovdd|iovss|vdd|vss)", name).group(1).upper()

    # faults
    west = order["west"]
    first, second = west.index("pad_vid_clk"), west.index("pad_adc_data5")
    west[first], west[second] = west[second], west[first]
    cell_of["pad_spi_miso"] = "sg13g2_IOPadIn"
    del label_of["pad_irq"]

    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(134, 0)
    text = layout.layer(134, 25)
    outline = layout.layer(8, 0)
    top = layout.create_cell("dragonet_chip")
    masters = {}
    for cell in sorted(set(cell_of.values())):
        masters[cell] = layout.create_cell(cell)
        masters[cell].shapes(outline).insert(db.DBox(0, 0, PAD_WIDTH, PAD_LENGTH))
    bond = layout.create_cell("bondpad_70x70")
    bond.shapes(metal).insert(db.DBox(0, 0, BOND, BOND))

    size = 2 * (MARGIN + BOND + PAD_LENGTH) + 16 * PITCH
    top.shapes(outline).insert(db.DBox(0, 0, size, size))
    start = MARGIN + BOND + PAD_LENGTH
    for side, names in order.items():
        for index, name in enumerate(names):
            offset = start + index * PITCH + (PITCH - PAD_WIDTH) / 2
            if side in ("north", "south"):
                x = offset
                pad_y = MARGIN + BOND if side == "south" else size - MARGIN - BOND - PAD_LENGTH
                bond_y = MARGIN if side == "south" else size - MARGIN - BOND
                pad = db.DCplxTrans(1, 0, False, x, pad_y)
                bond_at = db.DPoint(x + (PAD_WIDTH - BOND) / 2, bond_y)
            else:
                y = size - offset - PAD_WIDTH
                pad_x = MARGIN + BOND if side == "west" else size - MARGIN - BOND - PAD_LENGTH
                bond_x = MARGIN if side == "west" else size - MARGIN - BOND
                pad = db.DCplxTrans(1, 90, False, pad_x + PAD_LENGTH, y)
                bond_at = db.DPoint(bond_x, y + (PAD_WIDTH - BOND) / 2)
            top.insert(db.DCellInstArray(masters[cell_of[name]].cell_index(), pad))
            top.insert(db.DCellInstArray(bond.cell_index(), db.DCplxTrans(bond_at.x, bond_at.y)))
            if name in label_of:
                top.shapes(text).insert(db.DText(label_of[name], bond_at.x + BOND / 2, bond_at.y + BOND / 2))
    layout.write(args.output)


if __name__ == "__main__":
    main()
