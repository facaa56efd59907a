..
   ==========================================================================
   interface.rst : ports, transfers, registers and ordering of guanaco_sb
   ==========================================================================

=========================
Guanaco-SB interface
=========================

Guanaco-SB answers the emulated SoC's coherent 64-byte reads and writes on
the emulation clock and fetches lines from the host memory controller on the
core clock. This document specifies what is seen at the ports and in the
registers, completely enough to verify the block from it. Internal structure is
in the *Guanaco-SB specification*.

1 Conventions
=============

A line is 64 bytes (512 bits, ``line[511:0]``). A line address is 32 bits, the
byte address shifted right by 6. Bit 0 of every bus is the least significant.
A transfer on a valid/ready interface happens at the rising edge of the
interface clock at which both valid and ready are high. Once valid is high it
stays high, with its payload unchanged, until the transfer. Ready may change at
any edge. Outputs change only after the rising edge of their own clock.

2 Ports
=======

The ports are listed below by interface. Direction is seen from the block.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.000 ns
   * - rst_core_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - emu_clk
     - in
     - 1
     -
     - emulation clock, 40 ns or longer, may stop
   * - rst_emu_n
     - in
     - 1
     - async
     - emulation domain reset, active low
   * - cfg_clk
     - in
     - 1
     -
     - register port clock, 20 ns
   * - rst_cfg_n
     - in
     - 1
     - async
     - register domain reset, active low
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 10 ns, used only when test_mode is 1
   * - emu_req_valid
     - in
     - 1
     - emu_clk
     - request beat offered
   * - emu_req_ready
     - out
     - 1
     - emu_clk
     - request beat taken
   * - emu_req_write
     - in
     - 1
     - emu_clk
     - 1 for every beat of a write, 0 for a read
   * - emu_req_line
     - in
     - 32
     - emu_clk
     - line address, read on a read and on the first beat of a write
   * - emu_req_source
     - in
     - 8
     - emu_clk
     - requesting master, read with emu_req_line; the prefetch stream key
   * - emu_req_data
     - in
     - 128
     - emu_clk
     - write data beat
   * - emu_req_last
     - in
     - 1
     - emu_clk
     - last beat of a request (1 on a read)
   * - emu_rsp_valid
     - out
     - 1
     - emu_clk
     - answer beat
   * - emu_rsp_data
     - out
     - 128
     - emu_clk
     - answer data beat
   * - emu_rsp_last
     - out
     - 1
     - emu_clk
     - last answer beat
   * - emu_rsp_error
     - out
     - 1
     - emu_clk
     - the answer carries no data
   * - host_req_valid
     - out
     - 1
     - core_clk
     - host request beat offered
   * - host_req_ready
     - in
     - 1
     - core_clk
     - host request beat taken
   * - host_req_data
     - out
     - 64
     - core_clk
     - header or write data beat
   * - host_req_last
     - out
     - 1
     - core_clk
     - last beat of a host request
   * - host_rsp_valid
     - in
     - 1
     - core_clk
     - response beat offered
   * - host_rsp_ready
     - out
     - 1
     - core_clk
     - response beat taken
   * - host_rsp_tag
     - in
     - 6
     - core_clk
     - tag of the read answered
   * - host_rsp_data
     - in
     - 256
     - core_clk
     - half line, low half first
   * - host_rsp_last
     - in
     - 1
     - core_clk
     - second beat of a response
   * - host_rsp_error
     - in
     - 1
     - core_clk
     - the host could not read the line
   * - host_inv_valid
     - in
     - 1
     - core_clk
     - another agent wrote a line
   * - host_inv_ready
     - out
     - 1
     - core_clk
     - invalidate taken
   * - host_inv_line
     - in
     - 32
     - core_clk
     - line address written by the other agent
   * - reg_req
     - in
     - 1
     - cfg_clk
     - register access requested
   * - reg_write
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - cfg_clk
     - register index
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - cfg_clk
     - access completes at this edge
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - read data, valid while reg_ack is high, else 0
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - test_mode
     - in
     - 1
     - static
     - selects scan_clk at every clock root and bypasses reset synchronizers
   * - scan_in
     - in
     - 16
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - chain outputs

In functional operation test_mode and scan_en are 0.

3 Emulator link
===============

3.1 Requests
------------

A read is one beat with emu_req_write at 0 and emu_req_last at 1. A write is
four beats with emu_req_write at 1 on each and emu_req_last at 1 on the fourth
only. The first beat of a write carries the line address, the source and
``line[127:0]``, and beat *i* carries ``line[128*i+127 : 128*i]``. The beats of
a write may be separated by idle cycles. The block counts the beats of a write,
and emu_req_last is not checked. A read offered in the middle of a write is a
protocol error of the master.

The link accepts one request every four emulation cycles. After a read, or the
first beat of a write, is accepted at edge *k*, emu_req_ready is low at edges
*k+1* to *k+3* for a read. For a write it is high for the remaining three beats,
except that the fourth beat waits while the core domain is in reset or its
start-up sweep, and the write then goes to the host. The next request may be
taken from edge *k+4*, or from the edge after the fourth beat of a write if that
is later. For a read or the first beat of a write, emu_req_ready is also low
while the emulation domain is in reset, until the core has acknowledged the
link's ready flag after that reset (section 7), while the core domain is in
reset or its start-up sweep, as seen through its synchronized ready flag, and
while the request queue is full. The queue holds four requests. It can fill
while the host request channel is stalled or while reads wait for a host tag or
a place in the demand queue before they are looked up (section 3.3).

3.2 Answers
-----------

Every accepted read gets exactly one answer of four beats, and a write gets
none. For a read accepted at edge *k*, emu_rsp_valid is 1 at edges *k+4*, *k+5*,
*k+6* and *k+7*, and beat *i*, sampled at edge *k+4+i*, carries ``line[128*i+127
: 128*i]``. emu_rsp_last is 1 at edge *k+7* only. emu_rsp_error has the same
value on all four beats. With error at 1 the data is all zeros. At every other
edge emu_rsp_valid, emu_rsp_last and emu_rsp_error are 0 and emu_rsp_data is all
zeros. This timing does not depend on the host, on the core clock or on any
register. The only exception is a reset of the emulation domain. An answer may
still start until the reset takes effect, and every answer stops within five
emulation cycles of the fall of rst_emu_n and may end without its last beat.
Reads accepted before the reset get no other answer. A read that the link
accepts in the edges after rst_emu_n falls, before its reset synchronizer passes
the reset on, is treated as a read accepted before the reset. It is never
answered, and its host read may still be sent.

A read is answered with its data unless one of these holds, in which case it is
answered with error:

* The host answered the line's fetch with host_rsp_error.
* The line did not arrive in time (section 3.3).
* The core was reset between the read's acceptance and 10 ns before edge
  *k+3*. A core reset that falls later may leave that answer with its data.

3.3 Time allowed for a host fetch
---------------------------------

Let *t* be the time of the edge that accepted a read and *T* the emulation clock
period. The read is answered with data when the line is in the cache or when the
last beat of the host response that carries it is taken no later than *t + 2T +
10 ns*. It is answered with error when that beat is taken later than *t + 2T +
30 ns*, or never. Between these two times either answer is allowed. At 25 MHz
the host therefore has 90 ns from acceptance, of which about 10 ns are spent
before the host read header leaves the block. These times hold at any emulation
period from 40 ns upwards, provided that the host request channel takes each
request, from its header to its last beat, within 20 ns of the header being
offered, and the host holds no more than 56 responses back. Every demand read, a
hit included, waits for a free host tag and a place in the demand queue before
it is looked up, so a read behind a stalled host request channel may be answered
with error even when its line is in the cache.

3.4 Data returned
-----------------

The data of a read is the line as the host holds it after every emulator write
accepted before the read, and after every host invalidate taken before the
read was accepted. Section 6 gives the order at the block's other interfaces.

4 Host interface
================

4.1 Requests to the host
------------------------

A host read is one beat, the header, with host_req_last at 1. A host write is a
header followed by eight data beats, beat *j* carrying ``line[64*j+63 : 64*j]``,
with host_req_last at 1 on the eighth data beat. The beats of one request are
contiguous on the channel, and host_req_valid stays high from the header to the
last beat of a request. The header fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:62
     - opcode: 01 read, 10 write
   * - 61:56
     - host tag of a read, 0 for a write
   * - 55
     - 1 for a read issued by the prefetcher, also when a demand read has
       attached to it before it left, 0 for a demand read or a write
   * - 54:48
     - 0
   * - 47:40
     - source of the emulator request (0 for a prefetch read)
   * - 39:32
     - 0
   * - 31:0
     - line address

Every emulator write is passed to the host once, in the order in which the
emulator link accepted the writes. A demand read leaves the block after every
emulator write of the same line accepted before it. Demand reads and writes go
ahead of prefetch reads waiting at the same time. The host must keep
request-channel order for each line: a read returns the line as written by every
write to that line that came before it on the channel.

A read tag is not reused until its response has been taken or the core is
reset. Four tags are always left free for demand reads, so prefetch reads hold
at most 60 tags. A prefetch read takes no new tag while prefetch reads already
hold at least the number in the prefetch tag cap register.

4.2 Responses from the host
---------------------------

A response answers one read. It is two beats of the same host_rsp_tag, back to
back, low half ``line[255:0]`` first and host_rsp_last at 1 on the second. The
block counts the two beats of a response, and host_rsp_last is not checked.
host_rsp_error on either beat marks the whole response as an error. Responses
for different tags may arrive in any order, but never for a tag whose header has
not been taken, and never twice for one header. Writes get no response.
host_rsp_ready is 1 whenever the core domain is out of reset and its start-up
sweep has ended; it never falls otherwise. The host must answer every read it
takes, late or not. A response that comes too late for its demand read still
frees the tag.

4.3 Invalidates
---------------

host_inv_line names a line that another agent has written in host memory. The
host must update its memory before it offers the invalidate. host_inv_ready is
0 in reset and during the start-up sweep. After each invalidate that it takes,
host_inv_ready is low for at most 18 core cycles while the host request channel
takes every beat as it is offered. It also stays low while the request at the
head of the request queue waits for a host tag or a place in the demand queue,
which can last as long as the host stalls its request channel. The host
therefore must not make its request channel wait for an invalidate to be
taken.

5 Register port
===============

5.1 Handshake
-------------

The master raises reg_req with reg_write, reg_addr and reg_wdata and holds them
until the access completes. The access completes at the rising edge of cfg_clk at
which reg_req and reg_ack are both 1. reg_ack is 1 for exactly one cycle per
access, and reg_rdata is valid in that cycle. reg_ack rises at the first rising
edge of cfg_clk that samples reg_req at 1 with reg_ack at 0, so an access
completes at the second edge after reg_req rises and back-to-back accesses take
two cycles each. The first access after a register reset is acknowledged later
(section 7). After the completing edge the master lowers reg_req or presents the
next access. reg_ack stays 0 while the register domain is in reset.

5.2 Register map
----------------

The registers are listed below. Addresses are word indexes. An unlisted address
reads as 0 and ignores writes. Fields not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x53420001
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x1
     - bit 0 prefetch enable
   * - 0x02
     - PF_LEVEL
     - RW
     - 31
     - bits 4:0 prefetch level: a stream pick issues when the 5-bit LFSR draw is at most this value
   * - 0x03
     - PF_DISTANCE
     - RW
     - 8
     - bits 4:0 lines a stream may run ahead of its last demand read, 1 to 16; values 17 to 31 act as 16; 0 issues nothing
   * - 0x04
     - PF_TAG_CAP
     - RW
     - 32
     - bits 6:0 host tags that prefetch reads may hold; values over 60 act as 60
   * - 0x05
     - STREAM_EN
     - RW
     - all ones
     - bit *s* enables stream entry *s* (NUM_STREAMS bits)
   * - 0x07
     - STATUS
     - RO
     - bit 2 0 (5.3)
     - bit 0 core domain ready, bit 1 emulation link ready, bit 2 TAG_PARITY
       (from release 1.4): a tag parity error since the last core reset
   * - 0x08
     - HITS
     - RO
     - 0
     - demand reads that hit the cache
   * - 0x09
     - MISSES
     - RO
     - 0
     - demand reads sent to the host
   * - 0x0A
     - ERR_ANSWERS
     - RO
     - 0
     - every error answer that the core decides (a host error, a late line, a read that reached the replay scheduler after its window), also when an emulation reset then discards the answer; reads cut by a core reset are not counted
   * - 0x0B
     - PF_ISSUED
     - RO
     - 0
     - prefetch reads sent to the host
   * - 0x0C
     - PF_USED
     - RO
     - 0
     - demand reads that hit the cache or attach to a prefetch in flight, counted at the lookup
   * - 0x0D
     - LOST
     - RO
     - 0
     - requests dropped from the request queue by a reset
   * - 0x0E
     - HOST_ERRORS
     - RO
     - 0
     - host responses with host_rsp_error

Configuration written in the register domain reaches the core within 16 core
cycles plus 4 register cycles, and after a register reset the defaults reach it
within 16 core cycles plus 5 register cycles of the rise of rst_cfg_n. The
counters count in the core domain, wrap at 2\ :sup:`32` and are cleared by a
core reset. A read returns a copy that is at most 8 register cycles old, also
while the core domain is in reset or its start-up sweep, when the copy is the
cleared count. Only while core_clk is stopped can a copy be older, and a counter
read after a register reset then waits for the clock (section 7). LOST is exact
when core_clk runs at least three times as fast as emu_clk and rst_core_n and
rst_emu_n are not low at the same time after power-up.

5.3 Status flags
----------------

The three STATUS flags are kept in other clock domains and reach the register
port through a two-flop synchronizer on cfg_clk, followed by the read data
register. rst_cfg_n resets neither, so the first read after a register reset
(section 7) already shows the flags. TAG_PARITY (bit 2) is present from
release 1.4, which added it by a metal-only ECO (ECO 1). From release 1.5 it is
built from the RTL, with the same behaviour. It is set in the core domain by the
first tag parity error after a core reset (section 6) and held until the next
core reset. The core reset clears it within six core_clk cycles of rst_core_n
falling, and it stays 0 through the reset and the start-up sweep.

A read returns each flag as it stood at the rising edge of cfg_clk three edges
before the edge at which the read completes. After a flag changes, the first
rising edge of cfg_clk loads the first flop, the second edge the second flop,
and the third edge the read data register, in the cycle in which reg_ack is 1.
The lag of bit 2 is listed below, with edges counted from the change of the
core flag.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Event
     - Read with reg_ack rising at the first or second edge
     - Read with reg_ack rising at the third edge or later
   * - tag parity error
     - 0
     - 1
   * - core reset, with bit 2 at 1
     - 1
     - 0

A read whose reg_ack rises at the third edge completes at the fourth. An edge
less than one core_clk period after the change may fall on either side of it,
because the crossing is bounded by one core period and the first flop can
resolve either way. Edges
count only while cfg_clk runs. A core reset with cfg_clk stopped therefore
leaves bit 2 at 1 in the first reads after cfg_clk restarts, whatever the
length of the reset, and software that needs the flag of the new core session
reads STATUS after three cfg_clk edges have passed since rst_core_n rose.
Bits 0 and 1 follow their flags with the same lag.

6 Ordering where requests meet
==============================

The outcome of each case in which two requests meet on one line or one resource
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Emulator write, then read of the same line
     - The read returns the written data, whether the line was in the cache, in
       flight or absent, and however long the host request channel is stalled.
   * - Emulator read, then write of the same line
     - The read returns the line from before the write.
   * - Host invalidate against an emulator read
     - A read accepted after the invalidate was taken returns the new line. A
       read accepted earlier may return either.
   * - Host invalidate or emulator write against a fill of the same line
     - The line is not left valid in the cache with the old data, in any
       order of the two within the pipeline.
   * - Prefetch against demand read of the same line
     - The demand read attaches to the prefetch in flight and takes its line.
       No second host read is sent, unless an emulator write or a host
       invalidate of the line comes between them.
   * - Demand hit against a fill
     - Both complete; host_rsp_ready does not fall.
   * - Fill completing while a read of the line is in the pipeline
     - The read takes the line when the fill completes after the read's
       lookup. A read that reaches the pipeline after a demand fill has
       completed fetches the line again, and one that reaches it after a
       prefetch fill finds the line in the cache.
   * - Tag parity error on a way
     - The way reads as a miss and is cleared, and a fill in flight for that
       way is not installed.
   * - Two reads in the answer slots
     - Reads alternate between two slots; a slot is never rewritten for a
       later read before the earlier one has been answered.
   * - Host tags exhausted
     - Prefetches stop at their cap. Demand reads keep four tags and go ahead
       of prefetches on the host channel.
   * - Host error on a prefetch
     - The line is not installed. A later demand read of it is fetched again.
   * - Host error on a demand read
     - The read is answered with error. The line is not installed.

7 Resets
========

Each domain has its own asynchronous active-low reset, which may be applied
alone or together with the others, at any time, and with any other clock
stopped. A reset must be held low for at least 8 cycles of its own clock, and
that clock must run during those cycles. A reset takes effect at the ports
within five cycles of its own clock. No port takes a transfer while the
logic behind it is in reset or in its start-up sweep. The effect of each reset
alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Lost
     - Continues
   * - rst_core_n
     - cache contents, host tags, reads in flight, prefetch streams, counters,
       requests waiting in the request queue (counted in LOST after the reset)
     - emulator link timing (reads in progress are answered with error),
       registers, which the core takes again from the register domain
   * - rst_emu_n
     - reads accepted before the reset (no answer starts after the reset
       takes effect), requests in the request queue, the emulation count
     - cache contents, prefetch streams, the host interface, registers
   * - rst_cfg_n
     - register values, which return to their reset values and are then
       taken by the core
     - all traffic

After rst_core_n rises, host_rsp_ready and host_inv_ready rise within 64 core
cycles. With emu_clk running, emu_req_ready then rises no later than the fourth
emu_clk edge after host_rsp_ready rises, or the fifth when a synchronizer
resolves late. After rst_emu_n rises, emu_req_ready rises once the core has
acknowledged, within 16 emulation cycles when the core clock runs. After
rst_cfg_n rises, an access that is waiting is acknowledged at the fourth rising
edge of cfg_clk, or at the fifth when the reset synchronizer resolves late. An
access to a counter (0x08 to 0x0E) waits for the first counter copy taken after
the reset and is acknowledged at the eighth edge, or at the tenth at the latest,
also while the core domain is in reset or its start-up sweep. Only while
core_clk is stopped does it wait longer, until the clock runs. The host drops
every response it owes for reads sent before a core reset.
