rebuild-1: release 1.5 from an empty build folder
=================================================

Question. Release-12 went on from the databases of run release-11, and only
the top's second ECO round and later stages ran at the release's scripts. Does
the release commit, built from an empty folder, give the same layouts?

Build. A fresh clone at commit a885ac9 (the flow of tag ``release-1.5``; the
commits after it change only documents), ``build/`` a link to an empty folder,
``make build/lir_top/final/lir_top.gds`` on the flow's 14 threads. The
partition is run pipe-final-19 and the top run top-final-24. Each database
was compared with release-12's by its MD5 sum.

Result. Yes. Every database, netlist and timing view of both levels is the
same as release-12's byte for byte. The SPEF files differ only in their date
line, and the two GDS files only in the time stamps of their library and
structure headers (BGNLIB and BGNSTR records, compared record by record).

============================================ =================================
files                                        against release-12
============================================ =================================
partition synthesis netlist, every database  the same, byte for byte
from the floorplan to the final one, final
netlist, the three timing views and the
abstract
partition SPEF                               the same but its date line
top synthesis netlist and every database     the same, byte for byte
from the floorplan to the final one, final
netlist and DEF
top SPEF                                     the same but its date line
GDS of both levels                           the same but the header time stamps
============================================ =================================

The top's first ECO route stopped once on DRT-1231 on ``_01232_`` after
1,180 s, as in release-11, and its second session ended with no violation in
2,386 s. The build ran from 08:49 to 11:52 UTC.

Not done. Sign-off and the project's own checks were not run on this build,
since its databases are release-12's.
