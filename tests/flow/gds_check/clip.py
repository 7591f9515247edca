# A clip of a GDS for a DRC run that the whole die would take too long for:
# the top cell cut to a box (in um), written as its own top cell fde_chip.
# Run: klayout -zz -r tests/flow/gds_check/clip.py -rd in_gds=<gds> -rd out_gds=<gds> -rd box=x1,y1,x2,y2
import pya

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821 (set by -rd)
top = layout.cell("fde_chip")
x1, y1, x2, y2 = (float(value) for value in box.split(","))  # noqa: F821
clip_index = layout.clip(top.cell_index(), pya.DBox(x1, y1, x2, y2))
top.name = "fde_chip_whole"
layout.cell(clip_index).name = "fde_chip"
options = pya.SaveLayoutOptions()
options.select_cell(clip_index)
layout.write(out_gds, options)  # noqa: F821
print(f"CLIP: {in_gds} cut to ({box}) um, written to {out_gds}")  # noqa: F821
