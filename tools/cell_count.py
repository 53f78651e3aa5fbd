"""Cell counts of the synthesized netlist, from the cell usage report of synthesis."""
import re
import sys

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
    if match:
        counts[match[2]] = counts.get(match[2], 0) + int(match[1])

macros = sum(n for cell, n in counts.items() if cell.startswith("RM_IHPSG13"))
pads = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_IOPad"))
cells = {cell: n for cell, n in counts.items() if cell.startswith("sg13g2_") and not cell.startswith("sg13g2_IOPad")}
buffers = sum(n for cell, n in cells.items() if re.match(r"sg13g2_(buf|dlygate)", cell))
ties = sum(n for cell, n in cells.items() if re.match(r"sg13g2_tie", cell))
flops = sum(n for cell, n in cells.items() if re.match(r"sg13g2_(s?df|dl)", cell))
total = sum(cells.values())

print(f"standard cells       {total}")
print(f"  buffers            {buffers}")
print(f"  ties               {ties}")
print(f"  flip-flops         {flops}")
print(f"  logic cells        {total - buffers - ties}  (buffers and ties aside)")
print(f"macros               {macros}")
print(f"pads                 {pads}")
