RTL comparison
==============

The sign-off's rtl check pairs the final netlist's flops with the RTL's
registers by name and proves their next states equal. On final-4 it left
1,131 RTL registers and 976 netlist flops without a partner. We ran the
check again on the clock-tree database of run -6 (``signoff run --only
rtl,equiv,structure,crossings`` with its own output folder, the database
named in a scratch copy of the configuration). structure, equiv and
crossings passed there, and rtl failed the same way::

    fail registers: 2509 of 16566 registers' next states differ from the RTL
    note: 1710 registers of the RTL have no partner: u_fly.queue_modcod[2][4], ...
    note: 1586 registers of the final netlist have no partner: _157275_, ...

Most of the unpaired registers are unpacked arrays (the correlator's delay
lines, the flywheel's queue and stamp history, the decoder's FHT buffers).
Yosys reads each array as a memory, and the ``memory`` pass of ``synth``
widens it (``opt_mem_widen``) before mapping it to flops. A three-entry
queue of 6-bit words therefore becomes one 18-bit word, and its flops are
named ``queue_modcod[0][6]`` to ``queue_modcod[1][11]``, where the RTL has
``queue_modcod[1][0]`` to ``queue_modcod[2][5]``. The check then pairs some
flops with the wrong element, and those show up as differences. A
three-entry test module gave the same names.

Mapping the arrays to flops ahead of ``synth`` (``proc``, ``memory_collect``
and ``memory_map`` right after ``hierarchy``) keeps one word per element.
In a trial of that synthesis, run only as far as the scan stage, the check
paired every register:

=============================  ==================  ===================
Points on the scanned netlist  Synthesis as built  Arrays mapped first
=============================  ==================  ===================
Registers compared             16,589              18,241
Unmatched RTL registers        1,723               0
Unmatched netlist flops        1,565               0
Register differences           67                  0
Undecided                      539                 507
Cells after synthesis          91,912              92,679
=============================  ==================  ===================

The 507 undecided points are arithmetic, which the check settles by random
runs once nothing else fails. The macro data inputs that both trials report
as different (bits 27 to 31) are an artefact of the scanned netlist, in
which a scan output still shares the tie net of the unused macro bits. They
pass on the clock-tree database.

The change is not in the flow yet. It changes the netlist, so it needs a
full run to GDS, and it costs 0.8% more cells after synthesis.
