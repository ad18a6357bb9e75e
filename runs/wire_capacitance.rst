Wire capacitance against the extraction
=======================================

Run r18's repairs before detailed routing saw far better timing than the
routed design. Setup read -14.3 ps on global-route parasitics after repair,
-73.3 ps on a placement estimate of the routed database, and -144.7 ps on the
extraction of the same wires (slow corner, one session). The estimates take
their wire values from the platform's RC settings.

Method
------

Every signal net of r18's routed database (146,751 nets, 1,700,232 um of
wire, clock nets left out) was decoded from its database wire into routed
length per layer and cuts per via layer, and its total capacitance (ground
and coupling) and resistance were read from r18's SPEF. Capacitance was
fitted by least squares to the routed length per layer (R squared 0.984), and
resistance to length and cuts (R squared 1.000). The scripts and tables stay
in the scratch folder of that session and are not committed.

Results
-------

====== ============ ============= =========== ============ =============
layer  platform     fitted        coupling    platform     fitted
       fF/um        fF/um         fF/um       ohm/um       ohm/um
====== ============ ============= =========== ============ =============
M2     0.185        0.189         0.081       46.2         29.7
M3     0.154        0.182         0.118       36.3         31.3
M4     0.189        0.206         0.125       20.3         18.0
M5     0.172        0.213         0.148       19.3         19.0
M6     0.176        0.199         0.110       11.9         11.9
M7     0.147        0.213         0.139       12.5         12.5
====== ============ ============= =========== ============ =============

Coupling is 60% of the extracted wire capacitance, and the platform's values
are 15 to 31% low on M3, M5 and M7. Two other fits agree within 0.015 fF/um
(nets with 80% of their wire on one layer, and nets of 30 um or more). The
gap is not in length, vias or pin access.

- Routed length over Steiner length has a median of 1.026 and a 90th
  percentile of 1.119.
- Vias carry 43.6% of the extracted resistance, and the platform's via values
  are within 3% of the extraction's.
- No signal wire lies on M1, and nets shorter than 2 um are estimated within
  3%. The shortfall grows with length (extracted over estimate 1.07 at 2 to
  10 um, 1.23 at 100 um and more), where more wire runs on M4 to M7.

The worst path starts at lane 2's ``select_r_q[15]``, whose QN net is routed
for 130 um (105 um Steiner), 93 um of it on M7. It carries 30.8 fF of wire
against 18.2 fF estimated, which slows its own stage by 62.5 ps (slew 266 to
424 ps) and the next three by 69 ps. The path has +6.9 ps of slack on the
estimate and -144.7 ps on the extraction.

Fix
---

``flow/settings/kit.tcl`` holds the fitted capacitances, and every stage loads
them after the platform's settings, with a signal wire of 0.21 fF/um. The
resistances stay as they are, because lowering M2 and M3 to the extraction's
values would only make short nets, which never limit timing, look faster.

================================================ ============ ===========
placement estimate of r18's routed database       setup WNS    setup TNS
================================================ ============ ===========
platform values                                  -73.3 ps     -0.69 ns
fitted values (commit ce0eb86)                   -137.0 ps    -88.9 ns
extraction                                       -144.7 ps    -66.1 ns
================================================ ============ ===========

Check on a second run
---------------------

``make wire-capacitance`` on run r19's routed database and its extraction (a
different placement, clock tree and route of the same netlist) fitted 0.191,
0.182, 0.206, 0.212, 0.201 and 0.213 fF/um on M2 to M7, within 0.002 fF/um of
r18's values on every layer. With the r18 values loaded, the placement
estimate of r19's routed database read setup -135.7 ps against -131.1 ps
extracted; r19's repair on global routes, which used the platform's values,
had ended at -2.7 ps.

Not done
--------

- The global-route estimate was not compared net by net, because that needs
  the global routes rebuilt.
- The fast corner was not timed.
- The values come from two routed databases of one netlist at its own wiring
  density. The next run must compare its WNS after global-route repair with its extracted
  WNS, and the repairs will add more buffers and sizes than before.
