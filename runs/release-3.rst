release-3: release 1.1 from an empty build folder (pipe-final-8, top-final-10, top-final-11)
============================================================================================

Question. With the top's routed ECO giving the scan outputs' long wires a rule
of double width, do both levels pass sign-off from an empty build folder, and
do the project's own checks pass but for the trunk rule?

Build. A fresh clone, ``build/`` a link to an empty folder, every stage on the
14 threads pinned in the flow's makefile. ``make signoff`` began at commit
b9bb9f2 and was stopped and started again twice while the top's ECO scripts
changed; the partition's inputs are the same in all the commits below, and the
top had not started when the first change came in:

======================================================== ============ =========================
step                                                     commit       result
======================================================== ============ =========================
partition, synthesis to ECO (3,193 s of stages)          b9bb9f2      built
``make`` stopped as the partition's final stage began    8aab8e2      final stage run again
partition final stage, views; top, synthesis to route    8aab8e2      built
top ECO: extraction, repair, wire session                8ce5395      wire session read it
top ECO route (run top-final-10)                         8ce5395      stopped, 158 violations
``make`` started again: top ECO, final stage, GDS        5df2231      built
sign-off of ``lir_pipe`` and ``lir_top``                 5df2231      SIGNOFF PASS, 29 and 30
the project's own checks                                 5df2231      22 passed, 3 failed
``make handoff``                                         5df2231      48 files, 606.1 MB
``make handoff-interfaces``                              5df2231      every interface met
``signoff run --release``, ``lir_pipe``                  5df2231      SIGNOFF PASS, 29
``signoff run --release``, ``lir_top``                   5df2231      SIGNOFF PASS, 30
======================================================== ============ =========================

Commit 8ce5395 came in while the top's ECO was running its repair session; the
wire session that followed read the new script (its log has no ODB-1009 and the
new rule check passed), but the stage's content stamp had been written before,
with the old script. The restart at commit 5df2231 ran the whole ECO stage
again from the detailed route, so the stamp and the result agree. Every stage
whose result is in the release ran once on inputs equal to commit 5df2231's,
with the partition's final stage run twice; this is not a single uninterrupted
``make signoff`` at that commit.

Run top-final-10. With the double-width rule on M2 to M5, the ECO route stood
at 170 violations after its 14th pass and 158 after its 16th, nearly all "Rect Only" on
M5 (177) and M4 (15), on the widened nets at their vias::

    violation type: Rect Only
            srcs: net:net11749
            bbox = (290.0160, 175.4770) - (290.0400, 175.5040) on Layer M5

The rule now doubles M2 and M3 only (commit 5df2231).

Top, run top-final-11::

    ECO wires: 2 nets given a stronger driver and double width, 14 long nets double width
    ECO detailed route: 0 violations in 1060 s
    7_eco at ss: setup WNS 26.6 ps, TNS 0.0 ps; hold WNS 21.4 ps, TNS 0.0 ps
    7_eco: no pin over its slew limit
    8_final at ss: setup WNS 32.5 ps, TNS 0.0 ps; hold WNS 21.4 ps, TNS 0.0 ps
    8_final at ff: setup WNS 241.8 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

Sign-off, the lines of ``make signoff`` (the ``--release`` runs gave the same
verdicts, with ``levels`` and ``record`` passing)::

    SIGNOFF PASS lir_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================== ========================= =========================
figure                         ``lir_pipe``              ``lir_top``
============================== ========================= =========================
setup at SS                    +10.8 ps                  +32.4 ps (scan outputs)
hold at FF                     +5.3 ps                   +10.0 ps
worst slew at SS               0.275 ns                  0.287 ns
clock slew at TT               35.5 ps                   43.3 ps
``clk`` port registers         9.2 ps from their mean    33.6 ps from their mean
IR drop, VDD and VSS           0.576% and 0.587%         1.525% and 1.214%
============================== ========================= =========================

The project's own checks, from the same build: 22 passed, 3 failed.

======================================= ======================================================
check                                   result
======================================= ======================================================
flat timing                             SS ``func`` setup +10.8 ps, ``shift`` +635.8 ps; FF hold +5.3 ps in both
skew through the hierarchy              ``clk`` 86.9 ps at SS, 57.2 ps at FF; ``ring_clk`` 51.6 and 44.5 ps
scan shift                              6 partition chains and 54 top chains pass, longest 724
static IR at each level's share         partition 0.617% and 0.534%; top at its bumps 0.196% and 0.223%
SLVT share                              partition 3.90%, top 0.86%
utilization and channels                55.88%; 14 channels, widest 10.638 um
trunk rule, partition                   FAIL: 18 pieces over 1 um, longest 3.082 um
trunk rule, top                         FAIL: 65 pieces over 1 um, longest 5.182 um
trunk rule, merged layout               FAIL: 225 pieces over 1 um
reserved tracks and padding             pass at both levels and on the merged layout
every failing case                      failed as expected
======================================= ======================================================

Against run top-final-9, whose ECO found the same 14 nets at the same lengths
to widen, the double width took the top's worst setup on the ECO's extraction
from +8.2 ps (top-final-9's first round, without wide wires) to +26.6 ps, and
to +32.4 ps at sign-off. The hand-off's interface report reads the scan
interface at +32.4 ps through the partition's models and +28.7 ps flat at SS.
