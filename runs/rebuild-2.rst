rebuild-2: make signoff from an empty build folder
==================================================

Question. Release-12 went on from release-11's databases, and its rebuild from
an empty folder (run rebuild-1) was not signed off. Does one ``make signoff``
from an empty folder, at the release's flow, build both levels and pass both
sign-off runs and the project's own checks?

Build. A fresh clone at commit 4ceafe1 (the flow of tag ``release-1.5``; the
commits after it change only documents), ``build/`` a link to an empty folder,
``make signoff`` as one command on the flow's 14 threads, from 12:46 to
17:32 UTC on a machine new to the project. The partition is run pipe-final-20
and the top run top-final-25. The sign-off runs are ``signoff run`` without
``--release``, from a folder with no locked limits beside it, so sign-off's
``lock`` check reads not applicable; the lock was compared by the release run
of release-12.

Result. Both levels are SIGNOFF PASS, and 22 of the 25 named checks pass. The
three that fail are the clock trunk rule at the partition, at the top and on
the merged layout, with the counts of release-12, as listed in
``signoff/pending``.

================================ ==========================================
check                            result
================================ ==========================================
partition sign-off               SIGNOFF PASS lir_pipe: 28 passed; setup
                                 +1.7 ps, hold +13.6 ps, 39.46 mW
top sign-off                     SIGNOFF PASS lir_top: 29 passed; setup
                                 +64.3 ps, hold +9.8 ps, 327.18 mW
partition and top IR drop        VDD 0.613% and VSS 0.556% of 1%; VDD
                                 0.199% and VSS 0.230% of 2%; the failing
                                 case with the east bumps missing fails
scan shift                       all 6 partition and 54 top chains pass,
                                 longest 724; its failing case fails
four-state reset check           passes
flat timing                      ``func`` SS setup +23.1 ps, FF hold
                                 +7.6 ps; ``shift`` SS setup +632.3 ps;
                                 failing case fails
skew through the hierarchy       ``clk`` 60.8 ps SS, 45.7 ps FF;
                                 ``ring_clk`` 65.3 and 49.6 ps; failing
                                 case fails
utilization, channels, SLVT      pass, each failing case fails
trunk rule, partition            FAIL: 2 pieces over 1 um, longest 1.180 um
trunk rule, top                  FAIL: 50 pieces over 1 um, longest 3.958 um
trunk rule, merged layout        FAIL: 83 pieces, 16 in the 8 copies;
                                 failing cases of both rule checks fail
================================ ==========================================

The final figures of both levels (setup, hold, power, areas, cell and wire
counts) are those of release-12 and rebuild-1. The databases were not compared
byte for byte with release-12's, whose files were not on this machine; the
first twelve hexadecimal digits of the MD5 sums of this build's final
databases are 704c9b0c8fd5 (partition) and fedab91312ac (top), and of the final
netlists abef255930aa and 6d252ff1ca7f. The partition's clean-up route stopped
once on DRT-1231 and its retry ended clean; the top's first ECO route stopped
once on DRT-1231 on ``_01232_`` after 1,257 s, as in release-11 and rebuild-1,
and the whole first ECO route took 3,567 s.

The continuous integration script, run beside it in another clone with an empty
home folder, passed: 12 passed, 0 failed.

Not done. ``make handoff`` and ``make handoff-interfaces`` were not run on
this build.
