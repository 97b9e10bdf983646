# rewrites a GDS without the library and cell dates that the writer stamps, so that two builds of
# one layout give one file; run as klayout -b -r scripts/gds_no_dates.py -rd gds=FILE
import pya

layout = pya.Layout()
layout.read(gds)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
