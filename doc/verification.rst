Verification
============

Two self-checking testbenches, written from the specification and the interface
document, drive only the ports of the design. ``tb/lir_top_tb.sv`` tests
``lir_top`` with its eight partitions in RTL, and ``tb/lir_pipe_tb.sv`` tests one
``lir_pipe``. Both share a scoreboard (``tb/lir_tb_pkg.sv``) that implements the
lookup, both hashes and the meters in SystemVerilog, a ring master that checks
every response by its tag, and the scenarios. Every result is checked against
the scoreboard at its exact latency (13 cycles at the top, 11 at the partition).
After a core reset, a node can answer not ready to a request that it launches
within the window given in "The crossing" in the specification. The master
waits out that window before any request that must be done, and a not ready
answer to a request launched after it fails the run.
The partition's ``vectors`` run also reads the reference model's scenarios from
``tests/cases`` and checks every result against the model's expected values.

You run the benches through the sign-off tool, which builds them with Verilator
and passes each run's plusarg::

    make function-lir_top
    make function-lir_pipe

``tb/run.sh pipe|top [RUN ...]`` builds and runs them directly, and with
``XINIT=1`` every variable starts random, as in gate-level runs.

Runs
----

========================= =======================================================
run                       what it covers
========================= =======================================================
top ``workload``          all eight pipes fed every cycle, then at line rate;
                          throughput and latency figures; the power activity
top ``lookup``            hits in all four entry positions, misses with and
                          without discard, drop on red, root operations, bad
                          requests, tick period below 16, each table cleared
                          alone (pipe 7)
top ``forward``           R1 at the top; large bursts at the highest rates with
                          forwarding across ticks on every pipe
top ``reset_state``       first packet on each bucket after a core reset; every
                          counter pair past 32,768 packets, read during and after
                          traffic; the root's busy answer and retry
top ``ring_multi``        R3 and R7: requests to several nodes in flight, a second
                          request to a busy node
top ``ring_reset``        R4 and R6: ring reset while an operation waits and in
                          the middle of a frame
top ``core_reset``        R5: core reset in mid-traffic and during an operation, a
                          one-cycle pulse, a descriptor and a request in the first
                          cycle after; then core resets of 1 to 8 cycles swept
                          across the launch of a port default write, a hash table
                          clear and a tick period write, through the ready hold
                          and past the end of the not-ready window
top ``ctrl_rate``         control writes to every table at 5 of 7 slots; counters
                          bounded while traffic runs and exact after
top ``ring_stream``       second-review case S2: ten-word writes streamed with
                          single gaps and reads for pipe 0
top ``refresh_round``     second-review case S1: policers configured after a full
                          refresh round find full buckets
top ``wrap``              stamp wrap at a tick period of 16
pipe ``workload``         full rate, throughput and latency figures
pipe ``vectors``          the reference model's four scenarios, 2,777 results
pipe ``forward``          R1 at distances 1 to 5, with and without a tick between,
                          child, parent and shared parent, packet and control
                          writers and control readers
pipe ``wrap``             3,000 ticks idle past the clamp, a 4,196-tick wrap
pipe ``resets``           reset cases at the partition, with the top's sweep of
                          short core resets run one kind at a time for a port
                          default write, a hash table clear and a child token
                          write
pipe ``ring``             pass-through while the node answers, bad requests,
                          wrong-size frames, every target, R7, each table
                          cleared alone
pipe ``lookup``           lookup cases; every child and parent bucket touched
                          after a core reset
========================= =======================================================

Each table cleared alone: the bench writes a word at a low and a high address
of both hash tables and both configuration tables, clears the four tables one at
a time (parent configuration, child configuration, hash table 1, hash table 0)
and after every clear reads all eight words back against the scoreboard, so a
clear must zero every word of the table that it names and no word of the
others. A decode fault that clears the child configuration on table number 3
instead of 2 passes the benches without this sequence; with it, top ``lookup``
and pipe ``ring`` both fail (the clear of table 3 removes child word 7, the
clear of table 2 leaves child word 0xC5), in ``tb/run.sh`` runs on a copy of
the RTL with that one line changed.

A four-state Icarus run (``make x-check``) checks that no control output of
``lir_top`` is unknown after reset, and that a run without reset fails.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 in control logic. The top
catches 28 of 30 and 19 of 20, the partition 29 of 30 and 17 of 20. Line and
branch coverage is 99.7% and 99.2% at the top, 99.6% and 99.5% at the
partition. These figures come from the runs ``build/signoff/lir_top.function``
and ``build/signoff/lir_pipe.function`` (``make function-lir_top`` and
``make function-lir_pipe``) at commit 6000aa7, which gave the same
figures and survivors as the runs at commit eb8bb77. The partition's control draw now includes
the crossing's hold counter. Its ``hold_done`` inverted is caught only by the
sweep of short core resets in the ``resets`` run.

The survivors below were studied and none can be seen at the ports. Each was
answered with the test named, which passes on the mutant.

==================================== =============================================
survivor                             why no port-level test catches it
==================================== =============================================
top: root ``op_done`` stuck at 1     The root raises its acknowledge one cycle
                                     early, on the edge that writes the answer, so
                                     the answer is never read before it is
                                     written. The request to acknowledge time is
                                     below one ring cycle, so the ring side sees it
                                     on the same edge either way. Tested by root
                                     reads in turn with differing values.
top: P2 read capture for every read  A later stage of the same slot captures again
                                     before the operation finishes, so the last
                                     value wins. Writes never capture. Only a
                                     clock-gated register loads more often.
top: root node request data clear    Only data words beyond the request's length
                                     keep old values, and the root reads only word
                                     0 of a one-word period write.
pipe: P1 ``slot_valid`` stuck at 1   An idle slot marked valid carries no
                                     descriptor, control or refresh flag, and every
                                     RAM enable, capture and result valid is
                                     qualified by one of them. Only the stage clock
                                     gates open (power).
pipe: ``done_status`` capture        The status depends only on fields held from
                                     one acceptance to the next, and the ring side
                                     samples it two synchronizer stages after the
                                     acknowledge.
pipe: stage clock gate enable at 1   Extra loads happen only in cycles whose
                                     contents the next stage ignores (power).
pipe: ``hold_count[3]`` inverted     The inverted bit changes the order in which
                                     the crossing's hold counter steps through its
                                     values, but it reaches 63 on the same cycle
                                     as the correct counter, so ready rises on
                                     the same cycle: with bit 3 read inverted,
                                     the read value runs 8, 1, 10, 3 and so on
                                     and reaches 63 after 63 steps, as the
                                     correct count does. The tool found no
                                     proof within its time limit.
==================================== =============================================

The clock gates' test enable is held at 0 under ``[[inserted]]``, so mutants
that only show when it rises are set aside by the tool.

Known limits
------------

* The top's ``wrap`` run restarts its own time base at the response to the
  period write, which can be a few ticks off the design's. It only checks results
  that such an error cannot change.
* The bench cannot see when a node takes a frame or raises its request. It
  takes both as the ring edge on which the node has the whole frame, counting
  two ring cycles for each node ahead (the sweep of short core resets checks
  this with a passing frame). The RTL raises the request one edge later, so a not ready
  answer up to one ring cycle past the window would go unflagged. A request
  taken within 64 ``clk`` cycles of the release must be answered not ready,
  which assumes that the node decides on ready no later than that edge. This
  bound ignores the reset's distribution registers and the synchronizer, so at
  the top a hold cut from 64 to 48 cycles fails the run but one cut to 56
  passes. The latest request answered not ready was taken 9.0 ring cycles after
  the release at the top and 8.5 at the partition.
* The every-bucket scenario runs only at the partition, because at the top it
  would cost about 10 s of ring traffic.
* Lost low bits of the refill headroom subtract stay invisible, because the
  marking stage clamps at the burst again.
* Gate-level simulation runs in sign-off's ``gatesim`` group: the bench's tests
  pass on the synthesized and the final netlist of each level from three random
  starts and from all ones (14 items at the partition in run pipe-final-3, 22
  at the top in run top-final-4). ``make scan-shift`` shifts every chain of the
  routed netlists with the kit's cell models. No simulation with back-annotated
  delays has been run.
