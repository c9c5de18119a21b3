SPANS trial
===========

SPANS sets the number of differential spans in the correlator and moves the cell
count most. The plan expected about 20,000 correlator cells at SPANS = 2 and
50,000 for the block. We synthesized all three values with the flow's synthesis
script (``-G SPANS=N`` on the same RTL) and placed SPANS = 1 and 2 through the
flow's placement stage.

======  ==============  =================  ==============  ====================
SPANS   Synth cells     Synth area (um2)   Placed cells    Placed WNS, clk, SS
======  ==============  =================  ==============  ====================
1       84,292          17,074.5           81,193          +10.9 ps
2       94,477          18,544.9           92,397          +6.6 ps
3       105,253         20,070.8           not placed
======  ==============  =================  ==============  ====================

Synthesis areas include the 16 macros (5,617.9 um2). Placed counts leave out
taps and end caps and include the buffers of timing repair. Synthesis ran on
the RTL of commit 2e5fa41. The placements ran on the same RTL with the
placement scripts of the following flow commit, SPANS = 1 in a scratch copy of
the working tree and SPANS = 2 in the main build.

The placed count is lower than the synthesized one because repair removes
more of the mapper's buffers than it adds. Every value is well above the planned
50,000. SPANS = 1 comes nearest, so we set it and hold it. It also costs the
least acquisition margin we can afford: a true header gives ``1024 M / E`` of 89
or more at Es/N0 12 dB against at most 54 on data (reference model), so the
threshold default moves from 96 to 72.

Where the cells go, from the unit syntheses at SPANS = 2: correlator 30,850
(7,652 flops, of which 2,560 are the 32-clock product delay line), decoder and
header estimate 16,761 (the 160-symbol capture line alone is 2,560 flops),
derotator 13,920, estimator 12,041, configuration about 4,100, flywheel 3,396,
buffer 1,929. ASAP7's flops have only an inverted output, so about 12,800 of
the cells are inverters behind flops. The reductions we see are a narrower
capture line (6 bits instead of 8), sharing the correlator's delay line with
the capture line, and dropping the reset of the correlator chains, which no
output can observe because candidates in the first 1,024 symbols after a reset
are never taken. None of these is made yet.
