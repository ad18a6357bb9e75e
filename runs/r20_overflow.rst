Run r20: fitted wire capacitance crowds the placement into overflow
==================================================================

Run r20 was the second attempt at the clean run: a new clone at commit
b0ec68a (synthesis keeping register names, the fitted wire capacitance, the
ECO with threshold swaps first), an empty build folder, ``make signoff
THREADS=12``, on a machine new this session. A CI run shared the first
30 minutes.

What it gave (``flow/groute.tcl`` and the stage logs, ``logs/runtimes.txt``):

* Placement: 144,622 cells, 46.0% utilization, WNS -110.8 ps in 2,990 s.
  Run r18 on the platform's wire capacitance placed 140,516 cells at 44.3%
  with WNS -45.0 ps. With the fitted (higher) capacitance the placement's
  repair sees the paths that extraction saw in r18 and r19, and adds about
  4,100 cells.
* Clock tree: setup -129.0 ps, hold +5.0 ps, in 978 s.
* Global route: 199 overflowed edges (M2 59, M4 44, M5 37, M3 21, M6 19, M7
  19), so no timing repair on global routes, in 2,858 s.
* Detailed route: the stage went on although the route overflowed. Its first
  pass stood at 60% with 14,227 markers after 37 minutes, where r19 ended the
  whole pass in 22.4. The run was stopped there: it could not end inside the
  session, and no verdict could come from it.

Stage times on this machine were about twice r18's (synthesis 345 s against
137 s, placement 2,990 s against 1,458 s), partly from the CI run beside the
first stages; the cause of the rest was not measured.

Fix that landed: ``flow/groute.tcl`` now writes the global-route database and
then stops the run on any overflow, so a run never starts detailed routing on
an overflowed route. Not run since.

Not done: finding where the 199 edges lie (``route_congestion.rpt`` was not
drawn) and a placement that carries the extra repair without overflow, for
example lower placement density in the overflowed regions or the layer
adjustments of r18 revisited for the larger cell count.
