..
   -------------------------------------------------------------------------
   rcfit_01_layer_fit.rst  Layer RC fitted to the extraction of route_03
   -------------------------------------------------------------------------

=========================================
Run rcfit_01: layer RC fitted to route_03
=========================================

1 Cause
=======

Sign-off run signoff_01 read the placement estimate at a median 0.37 of
extracted capacitance and 0.62 of extracted resistance over 16,035 nets
above 20 fF. The flow's unit values came from one row of the extraction
rule tables at minimum width, and every stage also called
``set_wire_rc -signal -layer met2``, which takes the technology LEF's
met2 figures (0.078 fF/um) and ignores ``set_layer_rc``. That call, rather
than detours round the banks, gave most of the low median.

2 Fit
=====

``scripts/fit_layer_rc.py`` (``openroad -python``, about 30 s) reads each
routed net's length per layer and its cuts from the wires of route_03's
final database, and regresses sign-off's extracted C and R at
ss_100C_1v60 and ff_n40C_1v95 on them, relative least squares without an
intercept. A term for each pin came out at 0.06 fF (ss) and -0.007 fF (ff)
and moved the share within 10% by 0.1 point, so it was left out. The
script writes ``flow/layer_rc.tcl``, from which the tech set-up is
generated. The lines below are from ``fit.rpt`` at ss.

::

   met1     0.296    1.6683    0.1885
   met2     0.357    1.6681    0.1931
   met3     0.253    0.2316    0.2251
   met4     0.094    0.2316    0.2129
   C, lengths             within 10%  79.3%  median 0.972  5-95% 0.881 to 1.161
   R, lengths and cuts    within 10% 100.0%  median 1.000  5-95% 0.995 to 1.004

Extraction gives twice the rule table's resistance on every layer and 20
to 70% more capacitance. Even on the exact routed lengths, unit C per layer
puts only 79.3% (ss) and 86.8% (ff) of nets within 10%, because coupling
depends on each net's neighbours.

3 Correlation on route_03
=========================

The project's correlation script was run on route_03's final database
with each estimate, one thread per run. The table gives the share of nets
with both R and C within 10%, the share with C within 10%, and the worst
100 paths within 5% of their extracted delay.

=========================  ==========================  ==========================
Estimate                   ss_100C_1v60                ff_n40C_1v95
=========================  ==========================  ==========================
Placement, rule RC         0.0%, 0.0%, 0 paths         0.0%, 0.0%, 66 paths
Placement, fitted RC       3.6%, 55.4%, 21 paths       3.7%, 58.6%, 90 paths
Global route, rule RC      2.2%, 9.7%, 8 paths         3.1%, 5.8%, 70 paths
Global route, fitted RC    43.1%, 69.5%, 68 paths      43.9%, 74.0%, 94 paths
=========================  ==========================  ==========================

The global-route estimate with the fitted RC reads a median C of 1.01 and
R of 1.09 of extraction, and the flow now times every stage after global
route on it, so the correlation script compares that estimate. Slack after
the tree less its margin, with the fitted RC, reads -4.962 ns at ss against
-6.704 ns extracted (1.74 ns optimistic, was 6.9 ns) and passes at ff.

4 Open
======

Neither estimate meets the specification's 90% of nets or 100 of 100
paths. The residual spread of the fit itself bounds the net share below
90%, so this target stays missed on this approach. met5 and via4 keep the
kit's figures, since no routed net used them. The fit was made on route_03
only and has not been repeated on a later routed run.
