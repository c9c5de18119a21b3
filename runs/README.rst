Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties,
on clk unless noted. Hold is the worst hold slack at the fast corner; before
the clock tree it is taken with ideal clocks and is not a result. Cell area
leaves out the 16 macros (5,617.9 um2). Cells leave out taps and end caps.

==========  =========  ==========  =========  =====  =========  ========  =====  ==========  ======
Run         Tree       Stage       WNS (ps)   TNS    Hold (ps)  Overflow  DRC    Area (um2)  Cells
==========  =========  ==========  =========  =====  =========  ========  =====  ==========  ======
spans-s1    2e5fa41    synthesis   n/a        n/a    n/a        n/a       n/a    11,456.6    84,292
spans-s2    2e5fa41    synthesis   n/a        n/a    n/a        n/a       n/a    12,927.0    94,477
spans-s3    2e5fa41    synthesis   n/a        n/a    n/a        n/a       n/a    14,452.9    105,253
place-s2    961bc76    placement   +6.6       0      (-12.7)    n/a       n/a    14,355      92,397
place-s1    a7528be    placement   +34.9      0      (-12.6)    n/a       n/a    12,628.9    81,587
==========  =========  ==========  =========  =====  =========  ========  =====  ==========  ======

Records:

* ``spans.rst``: the SPANS trial and the choice of SPANS = 1.
* ``place.rst``: the first placements on the real RTL.

``fsync_place.png`` is the placed layout of place-s1, and
``place_worst_path.txt`` its worst path on clk.
