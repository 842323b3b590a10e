r24: the antenna round of a repair round in a session of its own, and r23's layout to sign-off
=============================================================================================

Run r23 stopped in the antenna round of repair round 1: after 169 diodes, the reroute in the same
OpenROAD session that had just routed the round's 300 changed nets stood at 49 violations after
eleven passes and over 70 minutes, one pass of 40 minutes on a single thread. This run repeats that
round on r23's own database after the round's detailed route (``5_3_repair_route.odb``, 0 routing
violations, 74 antenna nets), read into a fresh OpenROAD session at 7 threads, with the same command
(``repair_antennas -ratio_margin 10``, one iteration, as GRT-0121 asks when the source is a detailed
route), then ``global_connect`` and ``detailed_route``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r23, same session as the round's route
     - r24, fresh session
   * - antenna nets before, diodes inserted
     - 74, 169
     - 74, 169
   * - violations after passes 0, 1, 2, 3, 4
     - 3,312, 805, 746, 168, 150
     - 1,845, 92, 71, 1, 0
   * - end
     - 49 after pass 11, stopped at the end of the session
     - 0 violations, 0 antenna nets
   * - time
     - over 70 minutes, not ended
     - 20 minutes (1,228 s with the repair)

Both repairs put 169 diodes on the same 74 nets from the same database (whether on the same sites
was not compared), so the difference most likely lies in the router's state left from the first
``detailed_route`` of the session; that was not traced further. ``flow/antenna.tcl`` (commit 97790ec)
now runs each antenna round in a session of its own, at most two rounds, and ``flow/repair.tcl``
writes the routed database of its round before it. The script was run once more, with the command
line of the make recipe, on the same database: 74 antenna nets before, 0 after, no routing
violation, 1,360 s of detailed routing (``smoke_antenna_1`` below).

Where the slow tiles are
------------------------

After pass 1, 28 of the 92 violations lay in one 50 um tile at x 1,750 to 1,800 um, y 800 to
850 um, the west end of the group 2 channel of the profile banks beside the south-west corner of
``bank_g2_p1``, and most of the rest along the same channel. The nets there are the write data and
write words of the group 1 banks: of the 148 bank input registers in the group 1 channel, 69 take
their D input from logic that global placement put in the group 2 channel, 5 from logic in their
own channel and 74 from the middle column (``3_place.odb`` of r23). The group 1 and group 2
channels are 580 um apart with two SRAMs between them, which block Metal1 to Metal4, so each such
net runs west along the group 2 channel, north past the macros' west edge and east along the group 1
channel, some 1,000 to 1,400 um where placement counted 580. They fill the channel mouths, they are
most of the antenna violators (cumulative ratios to 1,500 against 200 on a flop's D pin), and
they hold the repair rounds' slowest routing tiles (24 minutes on one thread in pass 4 of round 1's
first route in r23). Global placement counts wire length as if the macros were not there. This
release keeps the placement; the weakness is listed in the README and the specification, and a
fix (keeping each group's input logic in its own channel) is for a later release, to be judged at
placement and global route.

r23's layout to sign-off
------------------------

To see sign-off's verdict on a 1.1 layout before the release run reached it, a clone of commit
97790ec was given a copy of r23's build folder, with ``smoke_antenna_1.odb`` as the database of
repair round 1, and ``make signoff`` ran there at 7 threads (``make -o`` kept repair round 1 from
being redone). This is a scratch run, not a release run: round 1's database comes from a script
run by hand. It gave::

  round 2, start (sign-off's extraction of 5_3_repair): setup +0.221 ns, hold +0.079 ns
  round 2: 3 macro-input buffers, 5 drive buffers, 27 cells changed, 34 nets rerouted,
           0 antenna nets, no slew, capacitance or fanout violator
  SIGNOFF PASS tlde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  setup_slack_ns=0.22012 hold_slack_ns=0.028304 power_mw=46.139 wire_length_um=3.012e+06

The make's own clock report then found ``6_final.odb`` out of date, because options given to make
with ``-o`` do not reach a make that it calls, and began to redo repair round 1. It was stopped,
and the clock report, the floorplan check and the scan shift simulation were run by hand on the
final database with the make's command lines; all three passed (insertion 2.451 ns, skew
0.526 ns, utilization 52.3%, 8 chains shifted). The four-state run was not run here. The release
run r25 (runs/r25_release_1_1.rst) then wrote a final DEF identical byte for byte to this one.
