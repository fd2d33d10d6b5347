First placement of the top
==========================

The top was placed with an abstract of the placed partition and a timing
view that held every partition pin to the partition's 40% budget. The
die follows from the partition outline: 2 x 1,193.76 + 29.76 = 2,417.28 um
of cluster width, 60 um and 80 um strips and 20 um margins give 2,597.76 um,
and 1.5:1 gives 3,897.18 um, which leaves 480 um for each band.

The first run missed by 3.69 ns (TNS -133.7 ns, 139 endpoints) after
repair. The paths showed four causes in the RTL:

- The merge stages drove each input's ready straight from both inputs'
  valid, a combinational path from one partition's output pin to another's
  input pin (-3.7 ns).
- ``cfg_rdata`` from the south row reached ``reg_rdata`` in one cycle
  (-2.7 ns), and ``cfg_wdata`` and ``cfg_addr`` reached the south row in
  one cycle (-1.2 ns).
- One reset synchronizer drove about 2,700 loads across the die (-2.3 ns).
- The top passed ``FFT_WIDTH`` to each partition, which a hardened block
  may not take.

Every partition interface now starts and ends in a register slice beside
the partition's pins (``pbl_stream_slice``), each partition and each band
has its own reset synchronizer, and the parameter is gone. The floorplan
then needed its own fixes, each found from the paths of the run before.

==============================  =========  =========  ===========================================
Run                             WNS (ns)   TNS (ns)   Fix that followed
==============================  =========  =========  ===========================================
old RTL, plan-size abstract     -3.69      -133.7     RTL slices, reset synchronizers
new RTL, fences                 -4.06      -16.9      channels closed to signal layers
channels closed                 -4.01      -65.1      register block fenced under its pins
register fence                  -9.56      -674       repair cells join the fence they sit in
repair cells in fences          -2.53      -233       buffers at each strip end for nets in both bands
band crossings buffered         +0.79      0
lane event counters in RTL      -0.82      -8.1       band synchronizers at the strip mouths
final                           +0.90      0          hold +0.23 ns with ideal clocks
==============================  =========  =========  ===========================================

The global route of the final placement, run only to measure congestion,
had no overflow, with a worst bin of 116% at the west edge of the last
merge level. The density and congestion maps are in
``images/pbl_top_place_placement.png`` and ``images/pbl_top_place_rudy.png``.

The longest core_clk logic path after placement is the lane event count
added into a 16-bit register counter in one cycle (+0.99 ns after sizing,
-2.45 ns before repair).

Unchecked: timing on extracted parasitics, and shift mode.
