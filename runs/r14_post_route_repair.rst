Repair on the routed database
=============================

.. image:: r14_final.png

The flow gained a stage between detailed routing and fill (``flow/repair.mk``,
``flow/repair.tcl``). It asks sign-off for the parasitics of the routed database, so the round
starts from sign-off's own figures, then repairs and reroutes only what changed:

1. a buf_2 12 um out from every macro input whose slow-corner slew is over 0.40 ns (96 here),
2. ``repair_design``, then a buf_8 at each driver still over a slew or capacitance limit (53),
3. setup repair, then hold repair in func and in shift with a margin of 0.08 ns,
4. legalization of new and resized cells only, with every other cell locked,
5. incremental global route and detailed route of the 252 nets whose pins changed,
6. up to two rounds of antenna repair, each with its own detailed route.

This run took r13's routed database through the new stage and the unchanged final stage, at
8 threads, in about 50 minutes, 13 of them in the first detailed route. From its log::

    routed: slow setup WNS -0.816 ns, TNS -7.528 ns, 52 endpoints; fast hold WNS 0.046 ns
    func repair: slow setup WNS 0.107 ns, TNS 0.000 ns, 0 endpoints; fast hold WNS 0.081 ns
    shift repair: fast hold WNS 0.081 ns
    repair: ... antenna nets 1 after 2 antenna rounds; routing DRC 0

The first line is sign-off's view. The later ones time the changed nets from placement estimates
and read optimistic. Sign-off then ran its parasitics, slack, electrical, clocks and antenna checks
on the final database, which gives the true result:

.. list-table::
   :header-rows: 1

   * - figure
     - r13, routed
     - r14, repaired
     - limit
   * - setup slack, slow corner
     - -0.816 ns, 52 endpoints
     - -0.031 ns, 1 endpoint
     - 0
   * - hold slack, fast corner (func, shift)
     - +0.046, -0.011 ns
     - +0.077, +0.077 ns
     - 0
   * - slew over the limit, slow corner (func)
     - 166 pins
     - 37 pins, all on store macro inputs
     - 0
   * - capacitance over the limit, slow corner (func)
     - 45 pins
     - 3 pins
     - 0
   * - antenna nets
     - 33
     - 1 (ratio 431 on Metal3)
     - 0
   * - clock checks
     - pass
     - pass
     -
   * - insertion delay max, skew (our script, sign-off's SPEF)
     - 2.645, 0.560 ns
     - 2.643, 0.559 ns
     - 2.7, 0.6

The one setup miss is the inverse transform's mode register into a bank write-data register, as
in r13. The slew misses are on the store macros' data and address pins (up to 1.058 ns at the slow
corner against 0.595). The worst, store_3's A_DIN[26], shares its net with store_2's pin of the
same bit. The net's driver, a buf_4 from placement, stands in the lower store channel (y = 879 um),
and the net climbs 530 um to store_3's channel. The stage put its buffer in front of store_2's pin
only, so store_3's pin still hangs on the long wire, with the eight antenna diodes that repair
added to it. The remaining capacitance misses are two store read-data flops and one placement
buffer in the banks.

Sign-off's electrical check also found six scan_in ports meeting logic with no buffer between: the
chain's AND gate at the pin, once repair had taken the buffer off the net. The stage now puts a
buffer at each scan input ahead of hold repair (commit 6fe838d). That change and the floorplan fix
of r12 are not in this database. It still holds the NW.b1 cell of r12 at the bank corner.

On this database our floorplan check passed every item except utilization (60.6%, listed), the
clock report passed, and the scan shift simulation passed through all 8 chains (135 and 1,016 to
1,018 flops, 4,096 bits). The four-state run (on the RTL) passed at the same commit. Not run here:
the rest of sign-off (DRC, LVS, bench and the rest).
