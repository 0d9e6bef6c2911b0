eco-det-1: why the partition's routed ECO differed between builds
=================================================================

Question. Releases 3 to 8 built the same partition databases up to and
including the detailed route, byte for byte, but the routed ECO on them
differed in releases 4, 6, 7 and 8 (16,432, 16,388, 16,450 and 16,389
vertical wires at the ECO route's track assignment, against 16,462 in
releases 3 and 5), and so did the partition's timing models and everything
the top built on them. Where does the difference enter?

Method. Two ECO sessions, a and b, ran at the same time on copies of
release-8's ``7_droute.odb`` (commit 07a374f's ``eco.tcl`` with two lines
added ahead of the detailed route: ``write_guides`` and ``write_db``), each on
7 threads. The sessions were stopped once both had written these files, since
the question was already answered there.

Result, before the fix. The guides and databases ahead of the detailed route
differ::

    260ac677131a4ffa146371b893aa5c6b  a/reports/det_guides.txt
    ddd571670b04223109d2107704c98a59  b/reports/det_guides.txt
    788e61422fe0fd804b308e7c43c52c37  a/det_pre_droute.odb
    9cae8405bfaf71668bf9714c3c45b09d  b/det_pre_droute.odb

Both guide files hold 27,073 nets. Set side by side by net name, 74 nets
differ, all of them ``sram_hold_*``; taken as a set of guide lists with the
names left out, the 178 ``sram_hold_*`` nets of a and b are equal. So both
sessions made the same 178 buffers at the same places, but the buffer and net
called ``sram_hold_117`` served one SRAM pin in a and another in b, from the
118th buffer on. Both logs print the same line, ``SRAM inputs: 178 of 922
within 20 ps of a hold miss given a buffer``, which is why comparing logs had
not shown it.

Cause. The ECO gives each SRAM input within 20 ps of a hold miss a buffer of
its own, and took the pins in the order of ``lsort -unique`` over the timer's
object handles. Those handles are strings built from memory addresses, so the
order, and with it the buffers' names and the order in which they and their
nets were made, changed from session to session. The detailed router then
routed the same edits differently.

Fix (commit 1fddcbd). The ECO takes the pins in the order of their names
(``get_full_name``, ``lsort -dictionary -unique``) and finds each pin again by
name. The top's ECO has no SRAM input (``SRAM inputs: 0 of 0``), so the top's
own ECO is not affected; it is built on the partition's models, so it
differed whenever the partition did.

Result, after the fix. Two sessions, c and d, ran the fixed script in the same
way, this time through the detailed route to the end of the stage.

==================================== ==================================== ====================================
file                                 session c                            session d
==================================== ==================================== ====================================
guides ahead of the detailed route   291106aa0df39bdd4ae038cda2769e83     291106aa0df39bdd4ae038cda2769e83
database ahead of the detailed route edc47925ec9700c92b71c206799a8298     edc47925ec9700c92b71c206799a8298
track assignment                     16,451 vertical, 25,507 horizontal   16,451 vertical, 25,507 horizontal
ECO route's violations                0                                    0
``7_eco.odb``                        e0ab4fb5d22d9d5ea8d7e0f6228fa271     e0ab4fb5d22d9d5ea8d7e0f6228fa271
``7_eco.spef``                       equal but for its ``*DATE`` line     equal but for its ``*DATE`` line
setup and hold at the ECO's end      SS +9.6 ps, FF hold +5.2 ps          SS +9.6 ps, FF hold +5.2 ps
==================================== ==================================== ====================================

Both sessions wrote the same routed database, byte for byte, and the same
log but for times and memory. The sessions ran on 7 threads each, side by
side, while the flow pins 14; release-9 (commit 1fddcbd, from an empty build
folder) repeats the check at 14 threads, and its record gives the comparison.
The ECO's figures differ from release-8's (track assignment 16,389 vertical
wires there), since the buffers now take other names.
