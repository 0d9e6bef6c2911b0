top-final-18: a second build of the top on equal inputs
=======================================================

Question. Run eco-det-1 made the partition's ECO repeat. Does the top, built
again from the same inputs, give the same layout?

Build. A second clone at commit 1fddcbd, with a build folder holding a copy of
release-9's whole partition folder (its final databases, GDS and views) and
the top's synthesized netlist with its content stamp. ``make lir_top-gds``
then rebuilt the top from its floorplan to its GDS on the 14 pinned threads,
from 16:06 to 17:20 UTC, while release-9's own checks and then its release
runs ran beside it.

=========================== ================ ================
file                        release-9        top-final-18
=========================== ================ ================
``2_floorplan.odb``         4bcda4c6f492     4bcda4c6f492
``4_place.odb``             1929802b429f     1929802b429f
``5_cts.odb``               f48ea007d3da     f48ea007d3da
``6_groute.odb``            b22949e7bcd7     b22949e7bcd7
``7_droute.odb``            8d0f88fe09d5     8d0f88fe09d5
``7_eco.odb``               06bcd1df43c2     06bcd1df43c2
``final/lir_top.odb``       0551914d02b8     0551914d02b8
``final/lir_top.v``         dc02e1c31c6d     dc02e1c31c6d
``final/lir_top.gds``       725598959bdc     b598c3f6f4e1
=========================== ================ ================

The first twelve hexadecimal digits of each file's MD5 sum are shown. Every
database and the final netlist are the same byte for byte. The two GDS files
have the same size and the same 16,604,886 records; read record by record,
they differ only in the library header (BGNLIB) and in 179 structure headers
(BGNSTR), which hold the time the file was written. The final stage read
``8_final: setup WNS 46.8 ps, TNS 0.0 ps; hold WNS 9.9 ps`` in both.

Not run: a second build of the partition from an empty folder, and sign-off
on this copy. The partition's databases up to the detailed route matched
release-8's byte for byte (run release-9), and its ECO matched the sessions
of run eco-det-1.
