import pya

# The partition's layout and the top's DEF both hold generated via cells, and
# the GDS merge joins cells by name. A via of the same name but another
# enclosure then takes the shapes of both, which shorts top wires beside it.
# The partition's via cells get its name in front.
layout = pya.Layout()
layout.read(source)
if layout.cell(design) is None:
    raise RuntimeError(f"{source} has no cell {design}")

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"VIA_{design}_{cell.name[4:]}"
        renamed += 1

layout.write(target)
print(f"{renamed} via cells renamed in {target}")
