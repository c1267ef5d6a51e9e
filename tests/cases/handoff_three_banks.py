import sys

import klayout.db as db

bank_gds, out = sys.argv[1], sys.argv[2]

# The bank's own layout under a top with one bank short.
layout = db.Layout()
layout.read(bank_gds)
bank = layout.cell("itc_bank")
if bank is None:
    sys.exit(f"{bank_gds} has no cell itc_bank")
top = layout.create_cell("itc_top")
width = bank.bbox().width()
for column in range(3):
    top.insert(db.CellInstArray(bank.cell_index(), db.Trans(column * width, 0)))
layout.write(out)
