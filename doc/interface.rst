Kingussie-LIR interface
=======================

This document gives what you see at the ports of ``lir_top`` and ``lir_pipe``
and through the control ring, with enough detail to verify the block from
outside. Field formats, the pipeline and the ring protocol are in the
specification. Times are in cycles of the named clock.

Top ports
---------

==================== ===== ========== ==============================================
port                 dir   clock      function
==================== ===== ========== ==============================================
``clk``              in               core clock, 1.2 ns
``ring_clk``         in               control ring clock, 10 ns, asynchronous
``rst_n``            in    async      core reset, active low
``ring_rst_n``       in    async      ring reset, active low
``desc_valid[7:0]``  in    clk        one descriptor a cycle for each pipe
``desc_data[767:0]`` in    clk        pipe p in bits 96p+95 to 96p
``res_valid[7:0]``   out   clk        one result for each descriptor
``res_data[511:0]``  out   clk        pipe p in bits 64p+63 to 64p
``ring_in_valid``    in    ring_clk   ring word valid
``ring_in_data``     in    ring_clk   16-bit ring word
``ring_out_valid``   out   ring_clk   ring word valid, after pipe 7
``ring_out_data``    out   ring_clk   16-bit ring word
``test_mode``        in    static     1 in scan test, bypasses the reset synchronizers
``scan_en``          in    static     scan shift enable, also the clock gates' test enable
``scan_in[53:0]``    in    clk, ring  chain 6p+c is chain c of pipe p; 48 to 52 the
                                      top's core chains, 53 its ring chain
``scan_out[53:0]``   out   clk, ring  as ``scan_in``
==================== ===== ========== ==============================================

Timing at the pins, in functional mode: descriptors arrive 480 ps after the
clock, results must leave 540 ps before it, and ring ports have 4.0 ns outside.

Descriptor to result
--------------------

A descriptor sampled with ``desc_valid[p]`` high in cycle n gives
``res_valid[p]`` high in cycle n + 13, with its result in ``res_data``. Results
leave each pipe in the order in which its descriptors arrived. Nothing is
dropped on the way: a result with ``drop`` set still appears. ``res_valid[p]``
is low in every other cycle.

Reset
-----

You must hold each reset low for at least two cycles of its own clock, with
that clock running, because the pin is only sampled on that clock's edges.
If ``rst_n`` is first sampled high at clock edge k, the first descriptor
accepted is the one sampled at edge k + 3. That cycle is cycle 0 of the time
base. Descriptors sampled earlier are ignored and give no result. Assertion
passes the same synchronizer, so if ``rst_n`` is first sampled low at edge j,
results of descriptors sampled up to edge j - 10 still appear, later ones in
flight are lost, and
``res_valid`` stays low until the first result after reset. The ring reset
follows the same rules on ``ring_clk``.

The time base generates ticks in cycles T - 1, 2T - 1 and so on, where T is the
tick period register. A descriptor sampled in cycle n carries the number of
ticks generated before cycle n, modulo 4,096, as its time. Writing the tick
period restarts the count, so the next tick follows the write by T cycles or
less.

Ring registers
--------------

Pipe p is ring node p + 1, so its requests carry hop count p + 1. The root is
node 0.

================== ====== ======== ====== ======= ==========================================
resource           node   target   words  access  reset value
================== ====== ======== ====== ======= ==========================================
identity           root   0        4      R       0x4B494E474C495201
tick period        root   1        1      RW      833
counter pair       root   2        5      R       0
hash table 0 word  pipe   0        8      RW      none (RAM)
hash table 1 word  pipe   1        8      RW      none (RAM)
child config       pipe   2        4      RW      none (RAM)
parent config      pipe   3        4      RW      none (RAM)
child token        pipe   4        4      RW      reads as full until written
parent token       pipe   5        4      RW      reads as full until written
port default       pipe   6        3      RW      0
clear              pipe   7        0      W       not applicable
================== ====== ======== ====== ======= ==========================================

The words column is the number of data words of a write request and of the
response to a read. A read request has length 0. Clear takes the table number
in its address word (0 and 1 the hash tables, 2 the child configuration, 3 the
parent configuration).

A response returns to the master at ``ring_out`` with the request's tag. A node
that holds no operation gives no response to a frame whose word count disagrees
with its header. Every other request taken by a node gets exactly one response.

When requests meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. "Slot order" means that the outcome follows the order of the two in
the pipe, and that this order is fixed only as described.

========================================= ====================================================
case                                      outcome
========================================= ====================================================
two packets on one bucket, any distance   The later packet sees the earlier one's debit and
                                          refill, exactly as if the earlier one had finished.
control write and a lookup on one table   Slot order. The write takes the first idle slot after
word, config or port default              the core accepts it. A descriptor sampled before the
                                          request's first word enters the ring sees the old
                                          value. One sampled after the response has left the
                                          ring sees the new value. In between, the order is
                                          free, and the whole 128-bit word is old or new.
control write to token state and a packet Slot order, as above. The write replaces the bucket's
                                          state at its slot, and packets behind it are metered
                                          from the written value, refilled from the write's time.
control read of token state and a packet  Slot order. The read returns the state after every
                                          packet ahead of its slot.
clear and descriptors                     Each word is cleared in its own idle slot, in
                                          ascending address order. A descriptor interleaved
                                          with a clear sees each word old or new in slot
                                          order.
counter read and a result                 The snapshot is taken when the root's core side
                                          accepts the read. It holds every result counted
                                          before that cycle. A result in flight may be in it or
                                          not, so the value lies between the counts at request
                                          and at response.
request to a node holding an operation    Answered busy in the request's own slot, and nothing
                                          is done. The master sends it again later.
requests to different nodes               Independent. Responses can return in any order; the
                                          tag identifies each one.
refresh and anything                      Not visible at the ports while a bucket's
                                          configuration is unchanged.
core reset during an operation            Answered not ready (status 2). The operation may or
                                          may not have taken effect, and it is never run again.
ring reset during an operation            The operation completes in the core and its answer is
                                          lost. The next request is served normally.
========================================= ====================================================

Partition ports
---------------

``lir_pipe`` has the same functions for one pipe. Both resets are synchronous
inputs, active low, sampled by their own clock. ``time_tick`` is high for one
cycle per tick, and a slot loaded in cycle n takes the number of cycles before
n in which ``time_tick`` was high as its time. The pipe's latency is 11 cycles.

=================== ===== ========== ======================================
port                dir   clock      function
=================== ===== ========== ======================================
``clk``             in               core clock
``ring_clk``        in               ring clock
``rst_n``           in    clk        core reset, synchronous, active low
``ring_rst_n``      in    ring_clk   ring reset, synchronous, active low
``desc_valid``      in    clk        descriptor valid
``desc_data[95:0]`` in    clk        descriptor
``res_valid``       out   clk        result valid
``res_data[63:0]``  out   clk        result
``time_tick``       in    clk        time base tick
``ring_in_valid``   in    ring_clk   ring word valid
``ring_in_data``    in    ring_clk   ring word
``ring_out_valid``  out   ring_clk   ring word valid
``ring_out_data``   out   ring_clk   ring word
``test_mode``       in    static     scan test
``scan_en``         in    static     scan shift enable
``scan_in[5:0]``    in    clk, ring  chains 0 to 4 on clk, 5 on ring_clk
``scan_out[5:0]``   out   clk, ring  as ``scan_in``
=================== ===== ========== ======================================

Budgets at the partition pins, in functional mode: descriptor, tick and reset
inputs arrive 700 ps after the clock, results must leave 700 ps before it, and
ring ports have 6.0 ns outside. The top keeps its own paths to and from these
pins within 600 ps, which leaves 100 ps for skew and derate.
