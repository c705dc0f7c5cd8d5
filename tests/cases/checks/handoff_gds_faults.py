#!/usr/bin/env python3
# A small GDS with one empty standard cell beside an empty SRAM macro, which the GDS cell check must reject
# Run: FAULT_DIR=/tmp/faults $PYTHON_EXE tests/cases/checks/handoff_gds_faults.py

import os

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("minyar_ce")
layer = layout.layer(30, 0)
top.shapes(layer).insert(kdb.Box(0, 0, 10000, 10000))
for name in ("fakeram7_64x256", "INVx1_ASAP7_75t_R"):
    cell = layout.create_cell(name)
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(1000, 1000)))

os.makedirs(os.environ["FAULT_DIR"], exist_ok=True)
path = os.path.join(os.environ["FAULT_DIR"], "minyar_ce_empty_inverter.gds")
layout.write(path)
print(f"fault: {os.path.basename(path)} has an empty INVx1_ASAP7_75t_R beside the empty SRAM macro")
