Kingussie-LIR specification
===========================

Kingussie-LIR resolves every packet descriptor of one 3.2 Tb/s slice of a metro
edge router to a logical interface (LIF) and a VRF, and polices it through a
child and a parent two-rate three-color meter (RFC 2698, color-aware). The chip
has two such blocks. Each block is a top level, ``lir_top``, with eight hardened
copies of one pipe partition, ``lir_pipe`` (``u_pipe0`` to ``u_pipe7``), one per
400GbE port. The design is built on ASAP7 at 833 MHz.

This document is the specification that the RTL, the reference model and the
testbench are written from. Port and register tables, and the outcome wherever
two requests meet on one resource, are in the interface document.

Clocks and throughput
---------------------

The core clock ``clk`` runs at 833 MHz (1.2 ns), which is 1.4 times the 595.2
Mpps minimum-frame rate of 400GbE. Every pipe takes one descriptor per cycle
without backpressure, so the block handles 8 x 833 M descriptors per second.
At line rate with minimum frames, about 28% of the cycles of a pipe carry no
descriptor. These idle slots carry control operations and time-base refreshes.

The control ring runs on ``ring_clk`` at 100 MHz, asynchronous to ``clk``.

Formats
-------

All fields are unsigned. Colors are encoded as 0 green, 1 yellow, 2 red. An
ingress color of 3 is taken as red. A result never carries color 3.

Descriptor (96 bits, ``desc_data``)
  ======== ============ ==================================================
  bits     field        use
  ======== ============ ==================================================
  95:92    port         channel of the 400GbE port, part of the key
  91:90    tag count    0, 1 or 2 VLAN tags, part of the key
  89:78    outer VID    part of the key (the parser writes 0 when absent)
  77:66    inner VID    part of the key (the parser writes 0 when absent)
  65:52    length       packet length in bytes, 0 to 16,383
  51:50    color        ingress color
  49:21    reserved     carried by the parser for other blocks, not read
  20:0     handle       returned unchanged in the result
  ======== ============ ==================================================

The key is the 30 bits ``desc_data[95:66]``.

Result (64 bits, ``res_data``)
  ======== ============ ==================================================
  bits     field        meaning
  ======== ============ ==================================================
  63:51    LIF          logical interface
  50:39    VRF          VRF
  38:37    color        final color after the child and parent meters
  36       drop         1 when the packet must be discarded
  35       hit          1 when a table entry matched, 0 for the port default
  34:21    length       the descriptor's length
  20:0     handle       the descriptor's handle
  ======== ============ ==================================================

Hash entry (64 bits; a table word holds two, entry 0 in bits 63:0 and entry 1
in bits 127:64)

  ======== ============ ==================================================
  bits     field        meaning
  ======== ============ ==================================================
  63       valid        the entry takes part in the compare
  62:33    key          compared with the descriptor's key
  32:20    LIF
  19:8     VRF
  7:0      child        child policer index
  ======== ============ ==================================================

Port default register (34 bits)
  ======== ============ ==================================================
  33       discard      drop every packet that misses
  32:20    LIF
  19:8     VRF
  7:0      child        child policer index for misses
  ======== ============ ==================================================

Bits 47:34 of the value on the ring are ignored on a write and read as 0.

Child policer configuration (64 bits, 256 entries)
  ======== ============ ==================================================
  63       enable       the child bucket is used
  62       aware        color-aware: the meter's input color is the
                        ingress color; when 0 it is green
  61       drop red     drop the packet when its final color is red
  60       parent       the parent bucket is used
  59:54    parent index
  53:42    CIR          committed rate, bytes per tick
  41:30    PIR          peak rate, bytes per tick
  29:18    CBS          committed burst, coded
  17:6     PBS          peak burst, coded
  5:0      reserved     stored, not used
  ======== ============ ==================================================

Parent policer configuration (64 bits, 64 entries): CIR, PIR, CBS and PBS in
the same bits as the child's. Bits 63:54 and 5:0 are stored and not used.

A burst code ``b`` stands for ``b[11:4] << b[3:0]`` bytes, at most 8,355,840.

Token word (64 bits, one a bucket)
  ======== ============ ==================================================
  63:40    Tc           committed tokens, bytes
  39:16    Tp           peak tokens, bytes
  15:12    zero
  11:0     stamp        tick count of the last update
  ======== ============ ==================================================

Pipe pipeline
-------------

A pipe is a fixed pipeline of eleven register stages, P1 to P11. A descriptor
presented to ``lir_pipe`` in cycle n leaves as a result in cycle n + 11. The
top adds one input register at the west edge and one output register at the
east edge, so the latency from the top's pins is exactly L = 13 cycles for every
descriptor: a descriptor sampled with ``desc_valid[p]`` high in cycle n gives
``res_valid[p]`` high in cycle n + 13. Every stage accepts a new slot every
cycle and nothing stalls.

Each cycle, P1 loads one slot. It carries the descriptor when ``desc_valid`` is
high. Otherwise it carries a waiting control operation, or else a waiting
refresh operation, or nothing. Control operations and refreshes then flow down
the same stages as descriptors, so they meet descriptors in pipeline order.

====== ==========================================================================
stage  work
====== ==========================================================================
P1     input register; the slot takes the pipe's tick count as its time ``now``
P2     key; both hashes; read address (or control write) to both hash tables
P3     hash table words arrive and are registered
P4     four-key compare and default; port default register read or written
P5     child configuration and child token read addresses (or control write)
P6     child configuration and token word arrive and are registered; snoop
P7     parent configuration and parent token read addresses (or control write);
       child refill
P8     parent configuration and token word arrive; snoop; child marking and
       child write-back value
P9     child token write; parent refill
P10    parent marking and parent write-back value
P11    parent token write; result format and output register
====== ==========================================================================

Lookup
~~~~~~

Two hash functions give the word addresses of the key in hash table 0 and 1.
Both are CRC-8 over the 30-bit key, most significant bit first, with no
reflection and no final XOR. For each key bit k: ``f = crc[7] ^ k``,
``crc = (crc << 1) & 0xFF``, and when f is 1, ``crc ^= poly``.

======== ====== ====
hash     poly   init
======== ====== ====
table 0  0x07   0x00
table 1  0x2F   0xFF
======== ====== ====

The four entries read are compared in the order table 0 entry 0, table 0 entry
1, table 1 entry 0, table 1 entry 1. The first valid entry whose key equals the
descriptor's key gives LIF, VRF and child index, and ``hit`` is 1. When none
matches, the port default register gives them and ``hit`` is 0.

Metering
~~~~~~~~

The child bucket is the child index's. When the child configuration's parent
bit is set, the parent bucket is the one at its parent index.

Refill. Each bucket's state is brought to the slot's time before marking. With
``e = (now - stamp) mod 4096``, clamped to 2,048:

* ``Tc = min(Tc + e * CIR, CBS)``
* ``Tp = min(Tp + e * PIR, PBS)``

A bucket that has not been written since core reset reads as full at the
slot's time (Tc = CBS, Tp = PBS). Each pipe keeps one written bit for each of
its 320 buckets, cleared by core reset.

Marking, for a packet of B bytes with input color c (RFC 2698, color-aware):

* red, when c is red or Tp < B. The bucket is not debited.
* yellow, when c is yellow or Tc < B. Tp is debited by B.
* green otherwise. Tp and Tc are both debited by B.

The child's input color is the ingress color when ``aware`` is set, else green.
A disabled child passes its input color on. The parent's input color is the
child's output color, and a disabled parent passes it on. The final color is
the parent's output.

Write-back. An enabled bucket is written with its new Tc and Tp and the slot's
time as its stamp, also when the packet is red. A disabled bucket is not
written.

The result's ``drop`` is 1 when the packet missed and the default's ``discard``
is set, or when the final color is red and the child configuration's ``drop
red`` is set.

Time base
~~~~~~~~~

The top's time base counts ``clk`` cycles from the end of core reset and
generates a tick every T cycles, in the cycles T - 1, 2T - 1 and so on. T is
the tick period register, 833 after reset (1 us), at least 16. It sends
``time_tick`` to all eight pipes in the same cycle. Each pipe counts the ticks
in a 12-bit tick count, cleared by core reset, which wraps every 4,096 ticks.

A descriptor sampled at the top's pins in cycle n is stamped with the number of
ticks generated in cycles before n, modulo 4,096. At the pipe's own ports, a
slot loaded in cycle n takes the number of cycles before n in which
``time_tick`` was high.

Because T is at least 16 and forwarding spans four cycles (below), a state
forwarded from a packet ahead of the slot is at most one tick old.

Refresh
~~~~~~~

A bucket idle for longer than half the wrap (2,048 ticks) would be refilled
short. The pipe therefore sends one refresh operation down the pipeline every
four ticks, visiting the 256 child buckets and then the 64 parent buckets in
turn, so every bucket is refreshed within 1,280 ticks. A refresh acts as a
zero-length packet: it refills the bucket to its time and writes it back. It
leaves a bucket unwritten when that bucket's written bit is clear (such a bucket
already reads as full) and, for a child, when the child is disabled. A refresh
waits for an idle slot, and a control operation goes first. One refresh at most
is waiting. A refresh that falls due while another waits is dropped, and the
walk goes on from the waiting bucket. The 1,280-tick bound therefore holds only
while the descriptor stream leaves at least one idle slot in every four ticks
(64 cycles at the shortest tick period) that no control operation takes. Line
rate leaves far more.

While a bucket's configuration is unchanged, refresh does not change any
result, because refilling in two steps gives the same tokens as refilling once.
It only keeps elapsed times below the clamp.

Forwarding
~~~~~~~~~~

A token word is read at one stage and written back at a later one, so a slot
must see the write-backs of up to four slots ahead of it that its read missed.
The rule, for the child bucket (the parent's is the same two stages later):

* The child token read address is sampled by the token RAM at the edge that
  ends P5. A write-back commits at the edge that ends P9. A 1R1W read sampled
  on the edge that commits a write returns the old word.
* The write-back value and index are held in the write register W during P9
  (the write cycle) and in the held register H during P10.
* In P6, a slot whose bucket equals W's takes W; else, if it equals H's, it
  takes H; else it takes the RAM word. W is the younger.
* In P7, a slot whose bucket equals W's takes W (refilled by one tick when the
  slot's time differs from W's stamp).
* In P8, a slot whose bucket equals the slot one ahead takes that slot's new
  value in the same cycle (the one-cycle debit loop).

A slot five or more cycles behind a writer reads the written word from the RAM,
and one exactly four behind takes it from H.
The result is that every slot sees the buckets exactly as if all slots ahead of
it had finished. Control writes to token state are handled the same way.

Control operations
------------------

A control operation reaches the pipe from its ring node (below) and takes an
idle slot. Each one acts at the stage where descriptors use the same resource:

============================= ======== =========================================
operation                     stage    effect
============================= ======== =========================================
hash table word read, write   P2       128-bit word at an 8-bit address
port default read, write      P4       34-bit register
child configuration           P5       64-bit word at an 8-bit address
parent configuration          P7       64-bit word at a 6-bit address
child token read, write       P8       bucket at an 8-bit index
parent token read, write      P10      bucket at a 6-bit index
clear                         P2/P5/P7 writes zero to every word of one table
============================= ======== =========================================

A token write stores the given Tc and Tp with the slot's time as its stamp and
sets the written bit. A token read returns the bucket's state refilled to the
slot's time, as a zero-length packet would see it, with that time as its stamp.
A clear operation takes one idle slot for each word (256 for a hash table or the
child configuration, 64 for the parent configuration), clears the words in
ascending address order and finishes after the last. Zero is an empty hash
word, a disabled child and a parent with zero rates.

Every descriptor ahead of a control write sees the old value and every one
behind it sees the new one. A control operation finishes when its slot leaves
P11.

Control ring
------------

The ring carries 16-bit words with a valid bit on ``ring_clk``. It passes the
top's root node (node 0), then pipes 0 to 7 (nodes 1 to 8), then a top output
register. A frame is a run of valid words, ended by an idle word. Frames are
always separated by at least one idle word, and every node keeps that gap.

Request frame: a header, an address word, and ``length`` data words. A read
request has length 0.

====== ============ ==========================================================
bits   field        meaning
====== ============ ==========================================================
15:12  hop          node count still to pass; node n takes hop n at the input
11     response     0
10     write        1 write, 0 read
9:7    target       below
6:3    length       data words, 0 to 8
2:0    tag          echoed in the response
====== ============ ==========================================================

Response frame: a header and ``length`` data words.

====== ============ ==========================================================
15:12  zero         a node has no strap pins and does not know its number
11     response     1
10     write        copied from the request
9:7    status       0 done, 1 busy, 2 not ready (outcome unknown), 3 bad
                    request
6:3    length       data words that follow
2:0    tag          copied from the request
====== ============ ==========================================================

Busy, not ready and bad request responses are a header alone, with length 0.
Data word i carries bits 16i+15 to 16i of the value.

Pipe targets

====== ========================= ========== ============ =============
target resource                  address    write words  read words
====== ========================= ========== ============ =============
0      hash table 0              7:0        8            8
1      hash table 1              7:0        8            8
2      child configuration       7:0        4            4
3      parent configuration      5:0        4            4
4      child token               7:0        4            4
5      parent token              5:0        4            4
6      port default              none       3            3
7      clear (write only)        table 0-3  0            none
====== ========================= ========== ============ =============

Root targets

====== ========================= ========== ============ =============
0      identity (read only)      none       none         4
1      tick period               none       1            1
2      counter pair              0 to 23    none         5
====== ========================= ========== ============ =============

The identity is 0x4B494E474C495201. A tick period written below 16 is stored as
16. Counter pair 3p + c counts the results of pipe p with final color c: 32
packets bits in bits 31:0 and 48 byte bits in bits 79:32 of the value. Counters
wrap and are cleared by core reset. Address bits above a resource's size are
ignored, and counter addresses 24 to 31 read as zero. A request with another target, a read of a write-only target, a write
of a read-only one, or a length other than the table's is answered with status
bad request and does nothing.

Node behaviour
~~~~~~~~~~~~~~

A node passes response frames unchanged and request frames with a hop count
above zero with the hop count decremented. It removes a request frame with hop
count zero from the ring and takes it:

* If the node holds an unfinished operation, the request is answered busy,
  whatever its word count, target or length. The busy response takes the place
  of the request's first word, and the rest of the request's slots become idle.
* Otherwise, if its word count is not 2 + ``length``, the frame is discarded
  with no response.
* Otherwise the node takes the operation and owes one response, which it sends
  once the operation has finished.

A node holds one operation from taking it until its response has left. It
starts sending a response only in a cycle when its input is idle and its pass
buffer is empty, and it ends the response with an idle word. Words arriving
while it sends go to the pass buffer (22 words, two frames), which keeps one idle
word between frames and drops further idle words. Each idle word beyond the
first between two frames therefore drains one word. The master must leave such
idle words after frames that draw responses, or a node's later response waits.

After its ring reset, a node discards words until it has seen an idle word.

The crossing
~~~~~~~~~~~~

Each node crosses into ``clk`` with a four-phase request and acknowledge, each
through a two-flop synchronizer. The ring side holds the operation's fields
stable while its request is high.

1. The ring side raises the request only when the synchronized busy and
   acknowledge are both low.
2. The core side accepts a request when it sees it high, is idle and ready. In
   that cycle it copies the fields into its own register and raises busy.
3. When the operation has finished, the core side writes its response register
   (status and data) and raises the acknowledge.
4. The ring side sees the acknowledge, takes the response, and drops the
   request. The core side sees the request low, then drops the acknowledge and
   busy together.

The core side's ready is low in core reset. After core reset it stays low for
64 ``clk`` cycles, and then until the core side has seen the request low. While
its request is high, the ring side checks ready in every cycle, and when it is
low drops the request and answers not ready (outcome unknown). A request taken
while ready is low is answered not ready at once. The response register is not
cleared by core reset.

The 64-cycle hold outlasts the ring side's ready synchronizer. A request raised
on a ready value from before the reset is therefore dropped and answered not
ready, and the core side has seen it low, before ready rises again, so an
operation answered not ready never takes effect after the reset. This needs a
``ring_clk`` period of at most 15 ``clk`` periods. At 833 MHz and 100 MHz, a
node can answer not ready to a request that it launches up to 11 ``ring_clk``
cycles after the first ``clk`` edge that samples ``rst_n`` high, and answers no
later request not ready until the next core reset.

Resets
------

Each clock has its own reset pin, ``rst_n`` and ``ring_rst_n``, active low and
asynchronous at the top. The top passes each through a two-flop synchronizer of
its own clock with no asynchronous clear, so that assertion and release are
both synchronous, and then through a distribution register to its own logic and
to every partition. In ``test_mode`` the pin bypasses the synchronizer. Inside a
partition both resets are synchronous inputs. No memory is cleared by reset.

A core reset alone empties the pipelines (slots in flight are lost and give no
result), clears the written bits, tick counts, time base, counters and port
defaults, sets the tick period to 833 and holds ``res_valid`` low until the first
result after reset. Descriptors are ignored while it lasts. A ring operation in
flight is answered not ready, and no operation is taken by a core in reset. The
ring keeps running.

A ring reset alone clears the nodes, their buffers and the ring outputs. A core
operation already accepted is completed and its answer discarded. The ring side
raises no new request until the core side's busy and acknowledge are low, so a
stale operation never answers a new request. Descriptors keep flowing.

Floorplan and clocking
----------------------

The floorplan, clock, power, test and manufacturability plans, with the sizes
and margins derived from the first synthesis, are in the physical design
document.
