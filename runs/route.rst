First routing
=============

With the two flow faults of the clock-tree trial fixed, the flow ran again on
the frozen RTL: ``make gds THREADS=6`` through the clock tree (runs place-2,
cts-2), then ``flow/scripts/route.tcl`` at ten threads. equiv, run on cts-2's
database before routing, now passes all six items (it failed on the macro
inputs before the fixes).

Timing by stage, slow corner, clk:

==========  ========  ========  ==========
Stage       WNS (ps)  TNS (ps)  Hold fast
==========  ========  ========  ==========
place-2     +16.8     0         (ideal)
cts-2       +2.6      0         +5.0
groute-2    -41.3     -575      -9.1
==========  ========  ========  ==========

Global routing had no overflow. Its parasitics cost 44 ps against the
placement estimate. The worst path is in the derotator multiply: the cosine
register ``u_rot.cos1[11]`` drives 63 partial-product loads through two
placement buffers (77 and 119 ps), then an 18-bit add. The RTL fix this calls
for is to register the sine and cosine once per partial-product group, so that
no bit fans out to more than about 16 loads. It is not made, since the RTL is
frozen for this pass. The clock tree starts with five delay buffers at the
root (about 165 ps) that balance the register tree against the macro and
clock-gate branches.

Detailed routing at ten threads took 31.7 GB at its peak (34 GB later). An
earlier attempt at four threads, beside other large jobs, was stopped by the
kernel for lack of memory. The router's violation count by pass:

=========  ===========  ==========
Pass       Violations   Minutes
=========  ===========  ==========
initial    24,680       34
1st        3,130        39
2nd        2,628 (30%)  stopped
=========  ===========  ==========

The run was stopped in its second pass, at the end of the working session, so
there is no routed or final database, GDS, ECO round or whole sign-off run yet.
The next run should start the router from this flow unchanged and let it
finish; at this rate it needs about an hour more.
