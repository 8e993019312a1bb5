# Rewrite a GDS without the dates in its header, so that an unchanged layout
# streams to the same file
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
