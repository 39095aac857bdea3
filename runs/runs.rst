Runs
====

One row for each run of the layout flow that decided something. WNS and TNS are
setup at the slow corner, hold WNS at the fast corner where the stage reports it,
all from the flow's own reports unless the record says sign-off. Overflow is
global-route overflow, DRC the router's violation count, area the standard-cell
area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um^2)
     - record
   * - r01
     - commit fadf459
     - global placement, timing repair
     - +30.3
     - 0
     - +0.3
     - not routed
     - not routed
     - 13,066
     - ``r01-first-placement.rst``
