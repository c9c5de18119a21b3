Wire RC fitted to extraction
============================

On final-4 the flow's wire estimates read well above the extracted
parasitics. ``make check-rc`` compares, per layer, the total resistance and
capacitance of the routed nets as global routing estimates them with what the
kit's extraction rules give for the same nets, each net counted on the layer
that carries most of its length. The estimate came from the
platform's per-layer values, and M2 read 69% more capacitance than
extraction. Setup at global route was therefore pessimistic (groute-3 read
-31.1 ps before its repair, final-4 +27.0 ps extracted), and the route stage
spent buffers and upsizing on paths that were not failing.

We now scale the platform's resistance and capacitance per um of M2 to M7 by
the ratio of extracted to estimated totals on final-4 (``RC_FIT`` in
``flow/tech/setup.py``), and estimate placement wires on M2 to M4, which
carry most signal wire. The factors were taken from final-4 only. final-7 is a
different netlist (RTL of d069bd3, 8% more cells) and was not used to set them.

=======  ==========================  ==========================
Layer    final-4, before the fit     final-6, after the fit
=======  ==========================  ==========================
M2       C +68.6%, R +48.7%          C +4.5%, R +24.2%
M3       C +39.3%, R +34.7%          C -4.5%, R +14.1%
M4       C +22.3%, R +19.0%          C -3.5%, R +3.5%
M5       C +40.3%, R +11.5%          C +6.1%, R -0.3%
M6       C +11.7%, R +9.5%           C +2.2%, R -0.5%
=======  ==========================  ==========================

Bars are 5% on capacitance and 10% on resistance. The estimated worst
setup slack on final-7 is 11.58 ps against 10.98 ps extracted. Capacitance
now holds on every layer but M5 (+6.1%, 308 nets). Resistance on M2 and M3
still reads 24% and 14% high after scaling by 0.67 and 0.74, so it does not
scale with wire length alone. The short M2 and M3 nets' resistance is
probably mostly in their vias, which the per-layer values leave out. This
was not examined further, and ``make check-rc`` still fails on it.

With the same netlist and placement settings, setup at global route on the
old RTL moved from -31.1 ps (groute-3) to +12.0 ps (groute-5) before the
route stage's repair. The fit has a cost as well. Global route no longer
reads pessimistic, and on the new RTL extracted setup came out 62 ps below
global route's (groute-6 +10.2 ps, final-6 -52.0 ps), where final-4 had
come out 17 ps above. The loss was on the core reset's fan-out tree
(``route.rst``). The route stage's setup margin of 10 ps no longer covers
what detailed routing adds on such nets.
