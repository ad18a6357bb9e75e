Run r19: a clean clone whose route ended and whose ECO route was lost
=====================================================================

Run r19 was the first attempt at the clean run of the release: a new clone
(commit 851f320), an empty build folder, ``make signoff THREADS=12``. It ran
beside test builds (synthesis with register names, the wire capacitance
fit, two CI runs), so its times are not those of a machine to itself. The
ECO stage stopped twice (EST-0104, see below), was fixed on main and went on
in the same folder from commit 6a7e9fa with a89287c, fb070cf, a00fc05 and
b0ec68a picked on top. The session's machine was shut down during the ECO
route, and the build folder went with it, so the run has no final database
and no verdict. Its synthesis and RC values are those before 27d3b11 and
ce0eb86.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 144 s
     - as r18 (135,175 cells)
   * - floorplan
     - 118 s
     - grid E
   * - placement
     - 1,751 s
     - beside a synthesis test; r18 took 1,458 s
   * - clock tree
     - 483 s
     - 1,452 hold buffers (r18 3,940); the SRAMs' clock pins on buffers of
       their own
   * - global route and repair
     - 1,520 s
     - 0 overflow, setup -2.7 ps after repair on global-route parasitics,
       1,213 hold buffers
   * - detailed route
     - 6,062 s
     - 12 threads with jemalloc; markers by pass 51,211, 9,648, 8,096, 225,
       20, 14, 14, 0; pass times 22.4, 32.8, 23.2, 12.8, 2.1, 0.7, 0.3,
       2.4 min; 0 antenna violations; peak 44.2 GB (r18 47.8 GB at 10 threads
       without jemalloc)
   * - extraction
     - ok
     - SPEF for both corners
   * - ECO
     - 347 s (third attempt)
     - before: setup -131.1 ps, hold -15.6 ps on the extraction; after the
       threshold swaps -65.5 ps; 2,797 slew and capacitance misses went to
       the full repair; 1,213 cells new or resized, 1,203 threshold swaps,
       2,073 nets to reroute
   * - ECO route
     - lost
     - started at about 08:37; the machine was shut down before it ended

The ECO's two stops
-------------------

* The first stop was ``EST-0104`` in the port-register step: pins connected at
  the database level leave their nets without a parasitic estimate, and the
  next resizer call refused them. Fixed in 6a7e9fa and a00fc05: the stage
  estimates after locking and reads the extraction again after such edits.
* Raising port registers' clock pins (moving them to an earlier point on the
  tree) was tried on 441 pins in the second attempt and made the port
  registers later, not earlier: +27.6 ps became +54.3 ps at the slow
  corner. b0ec68a turns raising off; only early registers are delayed.

What it showed
--------------

* The route on the wider hold-buffer budget ended in 101 minutes at 12
  threads and 44.2 GB, inside the 3 hours that a 5-hour run allows.
* Extraction put setup at -131.1 ps where global routes had -2.7 ps: the
  platform's wire capacitance is too low for this routing (record "Wire
  capacitance fitted to the extraction"). The fitted values (ce0eb86) were
  not in this run.
* After the ECO, with 24 early port registers delayed, port skew stood at
  -21.0 to +27.6 ps (slow) and -23.2 to +42.5 ps (fast) in the ECO's own
  model: the fast corner's +42.5 ps is outside the 30 ps window. This was not
  judged by ``signoff``.
