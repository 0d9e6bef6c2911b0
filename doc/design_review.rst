Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. A second review added cases S1 to S4, each run on the design as it
stood and entered here where it held for the plan.

Test names are runs of the top testbench (``top:NAME``) and of the partition
testbench (``pipe:NAME``), given by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Packets A and B share a parent, B three slots behind. A's write-back
       commits on the edge where B's token read is sampled, the 1R1W RAM
       returns the old word, and A's debit is lost (two 1,500-byte packets
       against Tc = 1,500 both pass green).
     - high
     - Each write-back is held one more cycle in H. The capture stage takes
       the live write W before H before the RAM word, the refill stage takes
       W, and the marking stage takes the slot one ahead. The rule is stated
       in clock edges in the specification (Forwarding).
     - pipe:forward (distances 1 to 4, child and parent, packet and control
       writers), top:forward
   * - R2
     - A slow child idles longer than the 4,096-tick wrap, and the gap is
       taken modulo the wrap, so a conforming burst is marked red. After a
       core reset the tick count restarts while token RAMs keep old stamps.
     - high
     - Refresh operations in idle slots visit all 320 buckets within 1,280
       ticks, elapsed time is clamped at 2,048 ticks, and a written bit per
       bucket, cleared by core reset, makes an unwritten bucket read as full.
     - pipe:wrap, top:wrap, top:reset_state
   * - R3
     - Reads of the same index in pipes 2 and 5, two ring cycles apart, can
       answer in either order with nothing to tell them apart.
     - medium
     - The request header carries a 3-bit tag that the response echoes.
     - top:ring_multi
   * - R4
     - A hash write waits for an idle slot under full traffic when the ring is
       reset. The core keeps the operation, and after release its
       acknowledge is taken as the answer to the next request.
     - high
     - The core copies the fields at acceptance and returns a synchronized
       busy. The ring side raises a request only with busy and acknowledge
       low, also after its own reset.
     - top:ring_reset
   * - R5
     - A request arrives just before the ring side sees ready fall and waits
       through a core reset, then runs stale. Or a core reset shorter than a
       ring cycle clears ready unseen and a token write runs twice.
     - high
     - The ring side checks ready every cycle while waiting and answers not
       ready. After core reset, ready stays low for 64 ``clk`` cycles, longer
       than the ring side's synchronizer, and then until the core has seen the
       request low. The response register is not cleared by core reset.
     - top:core_reset (the first case swept across the request's launch for
       a pipe write, a clear and a root period write), pipe:resets
   * - R6
     - A ring reset released in mid-frame makes a data word parse as a
       header, writing the prescaler or a table.
     - high
     - Frames are separated by at least one idle word, a node discards words
       after its reset until an idle word, and a frame shorter than its
       length is discarded.
     - top:ring_reset
   * - R7
     - A second request reaches a node whose first waits. Taking it corrupts
       the held fields, dropping it hangs the master, and passing it on lets
       the next pipe answer.
     - medium
     - The node answers busy, and the master retries.
     - top:ring_multi, pipe:ring
   * - R8
     - Top 700 ps, partition 464 ps and 36 ps uncertainty fill the 1,200 ps
       period and leave nothing for 100 ps of skew. The farthest pin is
       490 um from the west register.
     - high
     - Partition delays stay at 700 ps and the top's own paths are held to
       600 ps.
     - top and partition constraints; flat timing of run top-final-4 with
       the partition of pipe-final-3 passes at SS and FF in ``func`` and
       ``shift`` (``func`` setup +10.0 ps at SS, hold +9.2 ps at FF), and
       skew through the hierarchy is 50.0 ps at SS and 42.3 ps at FF for
       ``clk``, so the finding is closed by those runs (top-route-2 had
       missed setup by 53.2 ps at SS on partition scan-in pins, top-final-1
       by 89.7 ps at SS and by 32.2 ps of hold at FF)
   * - R9
     - With 4.0 ns outside, a partition may use 5.96 ns inside, and the pipe 3
       to pipe 4 hop needs 12.3 ns.
     - high
     - Partition ring ports get 6.0 ns outside with the node's registers at
       the pins, and the ring leaves the top through a top register.
     - partition constraints; flat timing run top-final-1, with each ring hop
       read one by one (see Ring hops below)
   * - R10
     - Two 84 um hash tables cannot stack in a 111 um partition, and side by
       side the outer table's 266 pins face the inner one's back.
     - medium
     - The tables form a facing pair with the capture and compare logic in a
       15 um channel, and each north-edge macro keeps a logic gap beside its
       pin edge.
     - partition floorplan and placement run
   * - R11
     - Eleven SRAM clock pins of 25 fF hung on the tree after it is built add
       20% of the sink load and push leaf slew past 60 ps.
     - medium
     - SRAM clock pins are sinks of the register tree from the start, each
       behind its own buffer.
     - partition clock tree, run pipe-route-1 (SRAM pins within 9 ps of the
       register mean, clock-pin slew at most 47 ps); clock slew at most
       37.0 ps at TT in the routed partition's sign-off (pipe-final-1)
   * - S1
     - Refresh runs before software configures the policers. It reads each
       unwritten bucket as full from an undefined burst, writes that count
       back and marks the bucket written, so a later 1 MB burst starts almost
       empty.
     - high
     - A refresh leaves a bucket whose written bit is clear unwritten.
     - top:refresh_round
   * - S2
     - The master streams ten-word writes for pipes 1 to 7 with single idle
       gaps and an occasional read for pipe 0. Each response inserts 11 slots
       and nothing drains, so node 0's buffer overflows at the third.
     - high
     - A node starts a response only with an idle input and an empty pass
       buffer, and answers busy in the refused request's own slot.
     - top:ring_stream
   * - S3
     - The reserved M6 tracks of each database are chosen separately, so a
       partition placed off the top's track phase, or mirrored, blocks the
       top's reserved tracks at its edges.
     - medium
     - The partition height and origins are chosen so that its reserved
       tracks fall on the top's in R0 and MX, and the check runs on the
       merged geometry.
     - floorplan check at both levels
   * - S4
     - The top's reset synchronizer asserts asynchronously and feeds a
       register that drives synchronous resets, so a reset falling just
       before an edge reaches some partition flops a cycle late and can
       damage a table word.
     - high
     - Both assertion and release pass the two-flop synchronizer, which has
       no asynchronous clear, in both clock domains.
     - top:core_reset; crossing check at sign-off

Ring hops
---------

The nine hops of the control ring (R9) were read one by one on the final
netlists of run top-final-1, at SS and FF in ``func``. Each reading is an
``sta -threads 3`` session that sources
``scripts/checks/flat_timing_session.tcl`` as ``make check-flat-timing`` does,
so the partition's SPEF is read under every copy, and each hop is reported
with ``report_checks`` from the clock pins of the sending node's ``ring_out``
registers to the data pins of the receiving node's ``in_valid`` and
``in_data`` registers. The table gives the worst of the 17 bits of each hop.
Length is the top's routed wire between the two partition pins, and slew is
the worst at the first cell of the receiving node at SS.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 24 10 9 9 8

   * - hop
     - from, to
     - length (um)
     - top cells on each bit
     - setup SS (ns)
     - hold SS (ps)
     - hold FF (ps)
     - slew SS (ps)
   * - 0
     - ``u_root``, pipe 0
     - 330 to 350
     - an INVx2 or INVx3, and a BUFx2 on five bits
     - 8.92
     - 343
     - 196
     - 1,843
   * - 1
     - pipe 0, pipe 1
     - 139 to 144
     - none
     - 9.49
     - 235
     - 134
     - 362
   * - 2
     - pipe 1, pipe 2
     - 139 to 141
     - none
     - 9.53
     - 201
     - 113
     - 355
   * - 3
     - pipe 2, pipe 3
     - 139 to 141
     - none
     - 9.52
     - 204
     - 97
     - 339
   * - 4
     - pipe 3, pipe 4
     - 491 to 495
     - none
     - 8.59
     - 337
     - 207
     - 2,570
   * - 5
     - pipe 4, pipe 5
     - 140 to 142
     - none
     - 9.50
     - 214
     - 133
     - 347
   * - 6
     - pipe 5, pipe 6
     - 140 to 142
     - none
     - 9.53
     - 201
     - 109
     - 350
   * - 7
     - pipe 6, pipe 7
     - 139 to 142
     - none
     - 9.52
     - 193
     - 84
     - 346
   * - 8
     - pipe 7, ``ring_out`` registers
     - 215 to 355
     - two BUFx12 and a BUFx3 (``ring_out_valid``: AND3x1, two BUFx3
       and a BUFx12f)
     - 9.52
     - 172
     - 110
     - 205

Every hop meets setup and hold with a wide margin. The pipe 3 to pipe 4 hop,
which R9 estimated at 12.3 ns, delivers its data 1.33 ns after the sending
register is clocked at SS. The slew into every partition exceeds the kit's
320 ps limit, however. Hops 1 to 7 have no repeaters at the top, so each
partition's BUFx2 output buffer, sized for the 5 fF load of its own
constraints, drives the whole top net, and hop 0 is driven over about 330 um by
one inverter after the root node's register. On the pipe 3 to pipe 4 hop the slew reaches
2.57 ns, far outside the library tables, so the delays of that hop are
extrapolated. The top's own sign-off does not see these slews, because the
partition's timing model gives its pins no slew or load limit.
