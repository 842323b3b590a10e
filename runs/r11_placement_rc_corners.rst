Placement with sign-off's wire capacitance
==========================================

Sign-off's SPEF files give ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast one
over the same extracted values, with resistance nominal. The flow's estimates used the platform's
nominal values, which is why the routed slow corner read -0.715 ns in the flow and -1.291 ns at
sign-off (r10). ``flow/rc.tcl`` now applies the same factors to every layer and wire estimate, and
the placement, clock tree, routing and report stages source it.

This run is the placement stage of a fresh clone under the CI command (``.ci/run``, 8 threads),
at commit 0f7d653, the netlist with the interpolator's step fix. From ``flow/report.tcl``::

    slow corner setup: WNS -0.424 ns, TNS -12.533 ns; fast corner hold: WNS -0.275 ns

.. list-table::
   :header-rows: 1

   * - placement
     - slow setup WNS (ns)
     - TNS (ns)
   * - r08, nominal capacitance
     - +0.107
     - 0
   * - r11, capacitance as sign-off
     - -0.424
     - -12.53

Clocks are ideal at this stage and hold is repaired after the tree. The floorplan check and the
early sign-off passed on this database. Not run: clock tree, routing and sign-off of this netlist.
