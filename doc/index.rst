Zenith-EQ documentation
=======================

Zenith-EQ is the MIMO channel-estimation and MMSE equalizer slice of the
small-cell modem, one flat ASAP7 block per component carrier.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Zenith-EQ slice specification <plan.rst>`_
     - Function, datapath arithmetic and schedules, clocks and resets,
       floorplan, power grid, clock tree, scan and budgets.
   * - `Zenith-EQ interface <interface.rst>`_
     - Ports, operations, registers and behaviour at reset, as seen from
       outside the slice.
   * - `Zenith-EQ integration notes <integration.rst>`_
     - Clocking, reset order, start-up, pins, power and hand-off views for
       the chip integrator.
   * - `Zenith-EQ design review <design_review.rst>`_
     - Faults found in the plan, before design work and in a second
       reading, with their fixes and the tests that cover them.
