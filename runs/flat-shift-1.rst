flat-shift-1: flat timing in shift with every register behind a clock gate timed
==================================================================================

Question. Release-1's flat timing passed in ``shift`` at both corners. A
session on the partition alone, with the kit's Liberty and ``test_mode`` and
``scan_en`` held at 1, showed 3,828 unconstrained endpoints, every register
behind a clock gate among them. The kit's clock gate (``ICGx1``) carries a
condition on ENA and SE on its falling clock arc, and with SE held at 1 OpenSTA
gives its output no capture edge for the registers behind it. Those registers
still see their clock, so the flat check's clock-pin test passed, and nothing
in the check counted the endpoints that had no timing check. Sign-off reads a
copy of the sequential libraries without that condition, so its own ``shift``
runs were not affected.

Fix. ``scripts/checks/flat_timing_session.tcl`` reads each sequential library
through a copy in a temporary folder with that arc condition removed, and stops
if a library has none. ``scripts/checks/flat_timing.tcl`` then stops on any
unconstrained endpoint that ``check_setup`` reports. A new failing case,
``tests/cases/flat_gate_falling_only.sdc``, lets one copy's gate pass falling
edges only, and ``make check-flat-timing-bad`` expects the failure.

Run. ``make check-flat-timing`` and ``make check-flat-timing-bad`` on the
databases of release-1 (pipe-final-4, top-final-6), 3 threads. The same
session with the kit's Liberty, for comparison, at SS in ``shift``::

    flat timing ss shift: FAIL, 30624 unconstrained endpoints, such as east_data_reg[0]/D, ...

With the copy::

    Clock gates: 40 arc conditions removed in a copy of asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    Endpoints: every one constrained
    flat timing ss shift: setup WNS +629.2 ps, TNS 0.0 ps; hold WNS +25.7 ps, TNS 0.0 ps; PASS
    flat timing ff shift: setup WNS +865.7 ps, TNS 0.0 ps; hold WNS +5.7 ps, TNS 0.0 ps; PASS
    flat timing ss shift: FAIL, 403 unconstrained endpoints, such as u_pipe3/p2_color_reg[1]/SI, ...

The last line is the failing case.

===================== ============================== ==============================
flat timing           release-1 (kit's Liberty)      flat-shift-1 (copy)
===================== ============================== ==============================
``func`` SS setup     +11.7 ps                       +11.7 ps
``func`` FF hold      +5.7 ps                        +5.7 ps
``shift`` SS setup    +629.2 ps                      +629.2 ps
``shift`` FF hold     +9.4 ps                        +5.7 ps
unconstrained, shift  30,624 at SS, not checked      none
===================== ============================== ==============================

The worst hold endpoint in ``shift`` at FF is now
``u_pipe*/u_parent_meter.captured_committed_reg[16]/D`` in every copy, behind
the meter's capture gate, which release-1's check did not time. ``func`` is
unchanged, since the gates' SE is held at 0 there.
