r02: first layout, synthesis to routed GDS
==========================================

The first layout of the real RTL ran every stage from synthesis to the merged GDS. Setup was met at each
stage, but the first attempt missed every port path after the clock tree.

Port paths after the tree
-------------------------

After the clock tree, every path from an input port and to an output port lost about 270 ps, and the
reset mask to ``laneN_valid`` read -76 ps, with per-context clock-gate enables in retire at -107 ps. The
stages after the tree read the constraints before telling them that the tree was built, so the port
delays, which count from the mean clock arrival, lost their reference pin. The stages now set the
clock-tree flag before they read the constraints, and those paths came back to positive slack.

Two electrical faults showed in sign-off's electrical check on that layout: repair skipped ``scan_en``,
which case analysis holds, so 20 scan-enable pins missed their slew limit, and 193 input ports drove logic
with no buffer. The flow now frees ``scan_en`` for repair and buffers every port.

Result
------

=======================  ============  ==========  ==============================================
Stage                    Setup (ps)    Hold (ps)   Notes
=======================  ============  ==========  ==============================================
placed (ideal clock)     +62.8         n/a         utilization 56.0% at start, 62.4% placed
clock tree               +32.4         +10.0       latency 234 to 254 ps, skew 20.5 ps
global route             +36.8         +10.1       overflow 81 tracks, 106% in the tightest spot
routed and extracted     +33.9         +7.7        0 router violations
=======================  ============  ==========  ==============================================

The worst placed paths were the count-bank read into the A4 match and count decrement (240 ps of macro
read, then 16 cells), the R1 pick from ``oldest`` over 64 contexts, and the child-window difference in I4.
About 8,000 hold buffers went in: 4,500 on scan shift paths, 1,000 at macro inputs for their 50 ps of
hold, and the rest on data paths.

The global-route overflow sits in the west middle band around (38, 84) um, where the ingress data fans
out to the per-context state. Detailed routing cleared it with no violation, so no change was made.
