release-12: both levels signed off with the ring crossing's ready hold
======================================================================

Question. Run release-11 signed off the partition with the ring crossing's
ready hold (commit 7830393) but left the top in the route of its second ECO
round, which was still at 21 violations after 24 passes. Can the top be
finished from release-11's databases, with its last hold miss closed, so that
both levels are SIGNOFF PASS?

Answer. Yes. The partition is run pipe-final-18 of release-11, unchanged. The
top (run top-final-23) is SIGNOFF PASS at both levels of strictness, with hold
+9.8 ps at FF, and the partition passed ``--release`` again on the same
folder. The project's own checks pass except the clock trunk rule at both
levels and on the merged layout.

Build. The build folder of release-11 was kept. Commit 0c05a09 took the
partition trunk change of 6247318 out of the flow again, unbuilt, so that the
content stamps of every stage of both levels up to the top's first ECO round
matched those of release-11's build. Only the top's ``7_eco2`` stage and those
after it were then made again, three times:

============ ========= ==================================================== ===========================
run          commit    second ECO round                                     result
============ ========= ==================================================== ===========================
top-eco2-1   0c05a09   ``repair_timing -hold``; the double-width rule off   107 violations after the
                       the 3 changed nets that had it                       first pass, as in
                                                                            top-final-21; stopped
top-final-22 dd8432a   ``repair_timing -hold``; the rule off all 32 wide    route clean at the 5th
                       nets, wires kept                                     pass; hold -8.1 ps at FF
top-final-23 0edf397   BUFx2 chains ahead of the late data pins, then       route clean at the 5th
                       ``repair_timing``; the rule off all 32 wide nets     pass; SIGNOFF PASS
============ ========= ==================================================== ===========================

Route. With the first round's double-width rule (``eco_wide``, M2 and M3) kept,
the router could not settle the wide nets that it tore up around the changed
ones. Every violation of run top-final-21's route lay on such a net, Rect Only
where a wide wire meets its via and Metal Spacing from a wide wire to a supply
rail on M2. Taking the rule off all 32 nets and keeping their wires let the
router lay the torn-up pieces at the default width. The round's route in run
top-final-23::

    Number of violations = 54, 41, 41, 8, 8, 0
    ECO detailed route: 0 violations in 780 s

Hold. In run top-final-22 the round's ``repair_timing -hold`` placed its buffer
for ``u_root.u_node.in_data_reg[13]/D`` on the 140 um net from the port
``ring_in_data[13]``, estimated that net from its Steiner tree and read
+10.0 ps, and the routed layout read -10.2 ps at FF (sign-off -8.1 ps at FF,
-1.8 ps at TT, on that path alone). A trial on that final database (run
top-hold-1, timing only) put BUFx2 buffers ahead of the pin one at a time and
took it from -10.2 ps to +17.4 ps with three. The flow now does so for every
data pin within the 10 ps margin before ``repair_timing`` runs, so the long
wires that feed those pins keep their extraction and only the short nets at
the registers are new. In run top-final-23::

    7_eco2_before at ff: setup WNS 251.3 ps, TNS 0.0 ps; hold WNS -10.0 ps, TNS -16.1 ps
    Endpoint hold: u_root.u_node.in_data_reg[13]/D at -10.0 ps of hold, 5807.2 ps of setup, buffer hold_end_10
    ECO hold: 14 endpoint hold buffers
    ECO hold: 14 endpoint hold buffers, the farthest 0.7 um from its load
    8_final: setup WNS 64.3 ps, TNS 0.0 ps; hold WNS 9.8 ps

Sign-off of the top, ``signoff run signoff/lir_top.toml --release``::

    PASS  slack        30 of 30 items passed, 315 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run before it, with ``--record``, wrote the top's figures to
``runs/signoff.csv`` and failed only because the hold row in
``signoff/pending`` had nothing left under it. The row was then removed.
Setup +97.1 ps to registers and +64.3 ps to the scan outputs at SS, hold
+20.7 ps at SS and +9.8 ps at FF, slew at most 0.3136 ns, clock slew 34.6 ps
at TT, port skew 32.8 ps on ``clk`` at SS, IR drop 1.535% VDD and 1.196% VSS
with the copies, mutants 28 of 30 and 19 of 20, coverage 99.7% of lines and
99.2% of branches. The partition, ``signoff run signoff/lir_pipe.toml
--release`` on the same folder: ``SIGNOFF PASS lir_pipe: 29 passed``, setup
+1.7 ps, hold +13.6 ps, as in release-11.

Own checks of the top, on run top-final-23:

=============================== ====== ==============================================================
check                           result figures
=============================== ====== ==============================================================
flat timing and its bad case    pass   ``func`` SS setup +23.1 ps, hold +20.7 ps; FF hold +7.6 ps
                                       (``east_data_reg[426]/D``); ``shift`` SS setup +632.3 ps
skew through the hierarchy      pass   ``clk`` 60.8 ps at SS, 45.7 ps at FF; ``ring_clk`` 65.3 and
and its bad case                       49.6 ps
top channels and bad case       pass   14 channels, widest 10.638 um
SLVT share                      pass   279 of 25,977 cells, 1.07%
IR drop and its bad case        pass   the placed top, worst 0.230% on VSS (run top-final-22's
                                       session; the check reads the placed database, unchanged)
scan shift                      pass   54 chains
top layout rules                FAIL   50 trunk pieces over 1 um below M6, longest 3.958 um
merged layout rules             FAIL   83 pieces, 67 at the top and 2 in each copy
merged layout rules bad case    pass   its expected lines, by length and net, printed
=============================== ====== ==============================================================

The partition's own checks are release-11's, on the same databases: all pass
but the trunk rule (2 pieces over 1 um below M5, longest 1.180 um).

Not done. The build was not one ``make`` from an empty folder: the partition
and the top up to its first ECO round are release-11's, made at commits
029fb46 to aad68ec, and only the top's second ECO round and later stages ran at
the release commit's scripts. Every stage's content stamp matches that commit,
but a rebuild from an empty folder has not been run. The check runner's
``make signoff`` was not run as one command; its checks ran in groups as listed
here and in release-11.
