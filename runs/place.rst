First placements
================

The first placement of the real RTL ran at SPANS = 2 (place-s2) and the next at
SPANS = 1 (place-s1), through ``make place`` (synthesis, scan flops, floorplan,
power grid, global placement, repair and detailed placement), four threads.

The floorplan sizes the core from the scanned netlist's area at 48% and 3:2.
The banks sit along the north and south core edges of the east half, four
mirrored pairs each with 14.5 um pin channels between them, and the
correlator, decoder and flywheel fill the west half, as the picture shows.

Both met setup at placement, so no RTL change was needed before routing:

=========  ==========  ==========  ========  ===========  ==============
Run        WNS clk     WNS ctrl    TNS       Utilization  Core (um)
=========  ==========  ==========  ========  ===========  ==============
place-s2   +6.6 ps     +544.4 ps   0         48.1%        249.7 x 166.3
place-s1   +34.9 ps    +597.5 ps   0         47.6%        239.8 x 159.8
=========  ==========  ==========  ========  ===========  ==============

The worst path of place-s1 (``place_worst_path.txt``) is in the derotator's
multiply: a sine-table output bit that fans out to 29 loads, buffered by
placement, into an 18-bit partial-product add. Hold is reported before the
clock tree with ideal clocks, so its -12.6 ps at the fast corner says nothing
yet. No SLVT cell was used.

The early sign-off (``signoff run --early``) on place-s2 first failed sdc on
the scan ports in func mode, which no port budget covered. With an entry that
gives them the tester's 40% it passes lock, placement (taps), sdc, constrained
and exceptions.
