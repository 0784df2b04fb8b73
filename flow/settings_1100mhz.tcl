# armavir_rte layout settings of the 1.1 GHz speed grade (doc/spec.rst, Speed grades): an overlay read after
# flow/settings.tcl, which sets only what the grade changes; every other setting is the 1.0 GHz block's.

# clock tree
# The driver of a moved macro clock gate's new net may take two larger sizes, so that the count banks' write
# and read gates move up the tree: 74 macro hold cells in place of 694, at 9.5 ps of setup on a count bank's
# own read-modify-write registers, and 14.37 mW against 14.33 (run r16)
set macro_clock_upsize 2
