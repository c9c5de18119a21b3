Whole sign-off run
==================

``signoff run signoff/fsync.toml -j 10 --record`` on the final database of
run final-4 (flow of commit d1e9776, GDS streamed by ``make gds``), both
modes (func, shift), every group. Its figures are in ``signoff.csv`` as the
command recorded them; the run had reported every group but rtl, goals, levels, faults and record when this record was written. The project's own checks
ran beside it (``make checks``; margins after it, since it reads the run's
report).

Groups
------

See the README's targets table; the command's own lines follow when the run ends.

Misses
------

Each miss is a row in ``signoff/pending``.

* ``structure``: ``scan_in[0]`` and ``scan_in[8]`` unread, ``hold11910.A``
  and ``hold15901.A`` undriven. Timing-driven global placement
  (``global_placement -timing_driven``) left a buffer with no load on the
  nets of these two ports (``wire2848``, ``wire6910``; its repair reported
  2,850 buffers inserted and 2,848 gcells deleted). The scan stitching saw
  a port net with another load and gave the port a new net
  (``scan_in[0]_port``), so the dead net keeps the port's name. In the
  database each chain is whole (``PIN scan_in[0]`` to ``hold11910`` to the
  port buffer to the first flop), but the written netlist reads each port
  only into the dead buffer. Fix: remove buffers without loads before
  stitching. ``make check-scan-shift`` fails on chains 0 and 8 for the same
  reason; the other 14 chains shift clean.
* ``slack``: hold -2.4 ps at FF in both modes on one of 33,129 endpoints,
  ``scan_in[0]`` to the first flop of chain 0. The ECO stage repaired this
  kind of path (33 endpoints, worst -2.7 ps, 30 buffers) but its detailed
  route was stopped (runs/route.rst).
* ``clocks``: clock slew 84.7 ps against 60 ps at TT on 22 of 16,214 clock
  pins, both modes.
* Own checks: ``scan-shift`` (chains 0 and 8, same cause as structure) and
  ``rc`` (per-layer capacitance and resistance of global-route estimates
  12% to 69% off extraction) fail; xprop, utilization, slvt, layers and
  port-skew pass.

Worst paths and maps
--------------------

* ``signoff_worst_paths.txt``: worst setup and hold path of each mode and
  corner, from the run's timing reports (``scripts/records/worst_paths.py``).
  Setup at SS: +27.0 ps (func), hold at FF: -2.4 ps (both modes).
* ``routing_map.png`` and ``routing_map.txt``: routed track use per 5 um tile
  and layer (``make routing-map``).
* ``drop_map.png`` and ``drop_map.txt``: static drop per 5 um tile from the
  run's node voltages (``make drop-map``).
* ``fsync_routed.png``: M2 to M7 of the GDS (``make routed-picture``).
