#!/usr/bin/env python3
"""Copy of a generated pad list with four faults, for the pad ring check.

The faults: the nets of vid_clk and adc_data[5] exchanged on the west side, the centre of
spi_miso moved by 10 um, and the cell of irq given as an input pad.
"""

import argparse
import csv
import re


def csv_cell(text):
    return '"%s"' % text.replace('"', '""') if re.search(r'[,"]', text) else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pad-list", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.pad_list).read().split("\n")
    rows = {}
    for number, line in enumerate(lines):
        if re.match(r"   (north|east|south|west), ", line):
            rows[next(csv.reader([line.strip()], skipinitialspace=True))[5]] = number

    def edit(net, column, change):
        cells = next(csv.reader([lines[rows[net]].strip()], skipinitialspace=True))
        cells[column] = change(cells[column])
        lines[rows[net]] = "   " + ", ".join(csv_cell(cell) for cell in cells)

    edit("vid_clk", 5, lambda net: "adc_data[5]")
    edit("adc_data[5]", 5, lambda net: "vid_clk")
    edit("spi_miso", 2, lambda centre: "%.3f" % (float(centre) + 10.0))
    edit("irq", 4, lambda cell: "sg13g2_IOPadIn")
    open(args.output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
