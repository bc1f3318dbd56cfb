import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The westmost inverter, moved east by one placement site (0.46 um)
inverter = layout.cell("sky130_fd_sc_hd__inv_1").cell_index()
instances = [instance for instance in top.each_inst() if instance.cell_index == inverter]
instance = min(instances, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
position = instance.trans.disp * layout.dbu
print(f"moved the inverter at ({position.x:.2f}, {position.y:.2f}) um by one site")
instance.transform(db.Trans(db.Vector(round(0.46 / layout.dbu), 0)))
layout.write(target)
