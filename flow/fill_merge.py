# Kerikeri fill merge
import os
import pya

# Read the fill parts over the layout, which adds their instances to its top cell
layout = pya.Layout()
layout.read(os.environ["FILL_INPUT"])
for path in os.environ["FILL_PARTS"].split():
    layout.read(path)
    print(f"fill merge: read {path}")

# Fail on a part whose top cell does not match the layout's
top_names = [cell.name for cell in layout.top_cells()]
if top_names != [os.environ["DESIGN_TOP"]]:
    print(f"fill merge: top cells {top_names}")
    raise SystemExit(1)
layout.write(os.environ["FILL_OUTPUT"])
print(f"fill merge: wrote {os.environ['FILL_OUTPUT']}")
