# armavir_rte layout settings of the 1.1 GHz speed grade (doc/spec.rst, Speed grades): an overlay read after
# flow/settings.tcl, which sets only what the grade changes; every other setting is the 1.0 GHz block's.
