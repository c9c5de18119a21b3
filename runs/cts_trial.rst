Trial sign-off on the clock-tree database
=========================================

Before routing we ran the logic checks of the sign-off command on the
clock-tree database (``signoff run --only size,structure,equiv,rtl,gatesim``
with ``files.odb`` pointed at ``6_cts.odb``), so that netlist faults would show
before the long routing step. size and structure passed. gatesim and equiv
failed:

::

    FAIL  gatesim      12 of 24 items passed, 370 s
      fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
      ... ERROR clock 2078: outputs differ (workload)
        expected valid 1 i0 0af q0 3dc i1 0d1 q1 41a frame 00 pilot 00 modcod 00 type 00
        got      valid 1 i0 0af q0 3dc i1 a96 q1 ddc frame 00 pilot 00 modcod 00 type 00
    FAIL  equiv        5 of 6 items passed, 372 s
      fail macros: 89 of 688 macro inputs differ from the synthesised netlist:
      u_dbuf.u_lane1_bank7.u_macro/clk, u_dbuf.u_lane1_bank7.u_macro/wd_in[27], ...

Every final-netlist run failed at the first word read from lane 1 after the
fill, while the synthesized netlist passed. The 89 inputs were the clock pins of
the eight lane-1 macros and data bits 27 to 31 of all sixteen.

Diagnosis, from the database:

* The clock-tree stage takes the macro clock pins off before the tree is built
  and hangs each on the nearest register clock net of the same root. Its walk
  back to the root passed through clock gates, so lane 1's macros landed on the
  gated clock of a length-table entry (``u_cfg.regs.g_length[41].entry_clk``),
  which runs only when that entry is written.
* Synthesis ties the unused data bits 27 to 31 and the scan outputs to one tie
  cell. Once the scan stage had removed the synthesis buffers, ``scan_out`` sat
  on that net with the macro data pins, and stitching took the whole net as the
  port's own and drove it from the end of a chain. The macros then wrote a scan
  flop's output into bits that nothing reads, which no simulation could see.

Fixes in the flow: the walk to the clock root stops at a clock gate, so macros
hang only on ungated leaves, and a port shares no net with any other load
before it is stitched.
