import re
import sys

import klayout.db as db

gds_file, lef_files, blocks = sys.argv[1], sys.argv[2].split(), set(sys.argv[3:])

# sizes of the blocks from their LEF, since a register file has no layout of its own
sizes = {}
for path in lef_files:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# A block placed mirrored (FS or FN in the DEF) comes out of the DEF reader mirrored about its
# origin, a whole height or width away from its place. Each instance is moved so that its
# outline starts at the DEF's location again, which leaves one placed unmirrored as it is.
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
moved = 0
for instance in list(top.each_inst()):
    name = instance.cell.name
    if name not in blocks:
        continue
    if name not in sizes:
        sys.exit(f"no LEF size for {name}")
    trans = instance.dcplx_trans
    turn = db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), 0, 0)
    outline = db.DBox(0, 0, *sizes[name]).transformed(turn)
    if outline.left == 0 and outline.bottom == 0:
        continue
    instance.dcplx_trans = db.DCplxTrans(db.DVector(-outline.left, -outline.bottom)) * trans
    moved += 1
layout.write(gds_file)
print(f"moved {moved} mirrored blocks in {gds_file}")
