Mutants
=======

The mutants check draws 30 mutants over all modules and 20 more in control
logic. After the move to SPANS = 1 the draw changed and 25 of 30 were caught,
below the bar of 26. Two runs were then given a threshold within a few percent
of the headers' own ``1024 M / E`` (offset_high for lane 0, rate_high for lane
1), so that one wrong bit in a correlator sum turns a hit into a miss: 27 of 30
and 18 of 20. The workload run then got a carrier offset of 0.001, a level of
1,250 and a phase of 0.25 turn, chosen so that the two survivors below reach
the outputs: 28 of 30 and 19 of 20 (``signoff run --only mutants -j 4``).

Caught by the new workload settings:

* ``fsync_cordic.sv:112``, a shift bit of the decoder's CORDIC stuck at 1. It
  changes the last sign decisions of the frequency angle when y is within a
  step of zero, so it moves F at the first block after a chain restart.
* ``fsync_rot.sv:307``, ``current_valid`` stuck at 0. With an odd F the reload
  of ``data_phase`` at the end of a block differs from the running phase by one
  LSB, which shows only where the phase sits on a sine-table step inside an
  extrapolated stretch.

Still surviving, with the reason no input can change an output:

* ``fsync_fly.sv:353``, the load condition of ``result_modcod`` stuck at 1. The
  decoder's MODCOD settles at least two clocks before its done and holds until
  the next decode starts, which cannot happen before the flywheel has read it,
  so loading it every clock gives the same value at both reads.
* ``fsync_fly.sv:353``, the load condition of ``len_index`` inverted. For the
  same reason the register already holds the final MODCOD and TYPE at done and
  keeps them through the table lookup.
* ``fsync_fly.sv:233``, ``flag_now`` inverted in the lane tracking. Every frame
  length is even, so a predicted chain never changes lane, and the tracked lane
  matters again only after the 32,768-clock position counter wraps, where the
  next flag's own marker overwrites the fields before a decode reads them.

These three are left as survivors. No test is written for them.
