Vicenza-DOA interface
=====================

The block ``doa`` takes radar detections on a snapshot stream, estimates up to
four angles of arrival for each, and sends one result record per detection on a
result stream. A register port on its own clock controls it and reads its
counters. This document gives everything that is seen at the ports, so that a
testbench can be written from it alone. The arithmetic behind the angles is in
the specification (Vicenza-DOA specification, section "Arithmetic").

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 850 MHz (1.176 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``snap_valid``
     - in
     - 1
     - ``clk_core``
     - snapshot beat valid
   * - ``snap_ready``
     - out
     - 1
     - ``clk_core``
     - snapshot beat accepted when high with ``snap_valid``
   * - ``snap_last``
     - in
     - 1
     - ``clk_core``
     - last beat of a snapshot record
   * - ``snap_data``
     - in
     - 64
     - ``clk_core``
     - snapshot beat
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - result beat taken when high with ``res_valid``
   * - ``res_last``
     - out
     - 1
     - ``clk_core``
     - last beat of a result record
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - result beat
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request level
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; low in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs (low in the RTL, stitched in layout)

Both streams follow the usual valid/ready rule. A beat moves on a rising edge of
``clk_core`` where valid and ready are both high. The sender never waits for
ready before raising valid, and holds the beat until it moves. ``scan_en`` must
be low in functional operation; while it is high the memories are disabled and
the block does nothing useful.

Snapshot records
----------------

A snapshot record is 13 beats. Beat 0 is the header and beats 1 to 12 carry the
24 channels of one azimuth snapshot, two channels a beat. ``snap_last`` is high
on beat 12 only.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15:0
     - tag, returned unchanged in the result
   * - 0
     - 18:16
     - source count K, valid from 1 to 4
   * - 0
     - 63:19
     - ignored (send zero)
   * - b = 1 to 12
     - 15:0, 31:16
     - channel 2b-2: I, Q (16-bit two's complement)
   * - b = 1 to 12
     - 47:32, 63:48
     - channel 2b-1: I, Q

Channel n is the element at n half-wavelengths from channel 0. A plane wave at
angle theta from broadside gives channel n a phase of pi n sin(theta) relative to
channel 0 (``x[n] = s exp(j pi n sin(theta))``), and its angle is reported as
sin(theta).

Framing
~~~~~~~

The block counts beats from the first beat after a core reset. Each record is
checked as it arrives:

* ``snap_last`` high on beat 12 completes the record, which is queued for
  processing.
* ``snap_last`` high on an earlier beat drops the record. The next beat is taken
  as beat 0 of a new record.
* ``snap_last`` low on beat 12 drops the record. Every following beat is then
  discarded up to and including the next beat with ``snap_last`` high, and the
  beat after that is taken as beat 0.

Each dropped record adds one to the DROPPED register. A record that was cut by
a core reset arrives afterwards as its remaining beats, fewer than 13, so its
``snap_last`` comes early and it is dropped and counted. A record that starts
after the reset ends is not affected. A record dropped for an early
``snap_last`` never affects the records before or after it. A record without
``snap_last`` on beat 12 is different: the framing has no start marker, so the
beats of the next record are discarded up to its ``snap_last`` as well, and that
record is lost without a count of its own. For example, a 13-beat record whose
``snap_last`` never rises followed by a good record gives DROPPED 1 and no
result for either.

A record whose source count is 0, 5, 6 or 7 is queued like any other, and gives
a result record with status bit BAD_COUNT and zero angles.

Queue
~~~~~

Completed records wait in a queue of 512 beats, which holds 39 whole records.
``snap_ready`` is high while the core is out of reset and the queue holds fewer
than 510 beats, counting the beats of the record in progress. A source that
bursts 39 records back to back is therefore never stalled, and the 40th record
stalls on its fourth beat (beat 3) until the block has taken a record out of the queue.
The beats of a record dropped for an early ``snap_last`` still count in the
cycle after its last beat moves, so ``snap_ready`` can be low for that cycle.
Records are processed strictly in arrival order, one result record for each
queued record.

Result records
--------------

Each queued record gives one result record of two beats, in arrival order.
``res_last`` is high on beat 1.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15:0
     - tag
   * - 0
     - 18:16
     - source count K as received
   * - 0
     - 23:19
     - zero
   * - 0
     - 31:24
     - status (below)
   * - 0
     - 39:32
     - block exponent E, two's complement
   * - 0
     - 63:40
     - zero
   * - 1
     - 16g+15:16g
     - angle g (g = 0 to 3) as sin(theta), 16-bit signed fraction (Q0.15)

Angles are given in the order in which they were selected, the root whose
squared magnitude is nearest 1 first. Slots from K onwards are zero, as are slots for which
no root was found.

.. list-table::
   :header-rows: 1

   * - status bit
     - name
     - meaning
   * - 0
     - BAD_COUNT
     - source count outside 1 to 4; nothing was computed, angles are zero, E is 0
   * - 1
     - ZERO_COV
     - the covariance was all zero; angles are zero, E is 0
   * - 2
     - FLOOR
     - the polynomial's leading coefficient was still floored in the last
       Durand-Kerner iteration (its exponent lies more than ten below the
       largest coefficient's)
   * - 3
     - FEW_ROOTS
     - fewer than K estimates reached distinct roots inside or just outside the
       unit circle; the missing angles are zero
   * - 7:4
     - reserved
     - zero

Back-pressure on ``res_ready`` stalls the block. Up to six records are held
between the queue and the result port: both matrix pages, both coefficient
pages, the root finder and the result buffer. Once these are full, the snapshot
queue fills and ``snap_ready`` falls.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The master drives
``reg_addr``, ``reg_we`` and ``reg_wdata`` and then raises ``reg_req``, holding
all four until ``reg_ack`` is high. The lines are taken at the first edge that
sees the request high, so they may change with the edge that raises
``reg_req``. It then lowers ``reg_req``, and ``reg_ack``
falls after it. A new request may be raised once ``reg_ack`` is low. For a read,
``reg_rdata`` is valid from the edge where ``reg_ack`` rises until ``reg_req``
falls. A write leaves ``reg_rdata`` at the data of the last read. Each access is acknowledged exactly once.

An access takes about six ``clk_reg`` cycles, because the request level is
synchronised into the core clock, the access is made there, and the acknowledge
is synchronised back.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x444F4101
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 ENABLE: take records out of the queue. Bits 12:8 THRESH: the
       rotation threshold k of revision B, reset 0, read back as written
       (specification, section "Revision B"); in revision A they are reserved
       and read as zero. Other bits read as zero.
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - bits 5:0 records in the queue (0 to 39), bit 8 a detection is in the
       front end or matrix engine, bit 9 the root finder is busy, bit 10 a
       result record is waiting to be sent
   * - 0x00C
     - DROPPED
     - RW
     - 0x00000000
     - bits 15:0 dropped records, held at 0xFFFF. A write of any value clears it.
   * - 0x010
     - RESULTS
     - RO
     - 0x00000000
     - result records sent, counting modulo 2^32
   * - 0x014
     - LAST
     - RO
     - 0x00000000
     - bits 15:0 tag and bits 23:16 status of the last result record sent
   * - 0x018
     - ENGINE_MAX
     - RW
     - 0x00000000
     - bits 15:0 the longest time in core cycles that the matrix engine has
       spent on one detection, from taking the detection until its
       coefficients are written, waits for a free coefficient page included,
       held at 0xFFFF. A write of any value clears it.
   * - 0x01C
     - ROOTS_MAX
     - RW
     - 0x00000000
     - bits 15:0 the longest time in core cycles that the root finder has spent
       on one detection, from taking the detection until its result enters the
       result buffer, waits for the result port included, held at 0xFFFF. A
       write of any value clears it.

Every other address reads as zero and ignores writes, and is acknowledged as
usual.

With ENABLE low, records still enter the queue until it is full, and work
already taken from the queue is finished and sent. Setting ENABLE again resumes
with the oldest queued record.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A write to CTRL and the start of a detection: ENABLE is sampled when the
  front end takes a record from the queue. A write acknowledged before that
  cycle applies to that record, a later one to the next. The order between a
  write and a record arriving at the same time is free.
* A write to CTRL and a detection's rotations (revision B): THRESH is sampled
  when the matrix engine takes a detection from its matrix page, the cycle
  before ENGINE_MAX starts to time it, and that k holds for all 66 rounds of
  the detection. A write acknowledged before that cycle applies to that
  detection, one raised after it to the next; for a write in flight at that
  cycle either may happen. A detection already in the matrix engine keeps its
  k. One that the front end has taken from the queue, or written into a matrix
  page, but that the engine has not yet taken, takes the new k, so THRESH,
  unlike ENABLE, is not sampled as a record leaves the queue. With ENABLE low
  and STATUS bit 8 read low, no record is between the queue and its rotations,
  so a k written then applies to every record still in the queue.
* A write to DROPPED in the same core cycle as a drop: the counter ends at 1.
  A write to ENGINE_MAX or ROOTS_MAX while a detection is timed clears the
  maximum, and that detection's time is still taken when it ends.
* A read of a counter in the same core cycle as its increment returns the value
  before the increment.
* The snapshot stream and the front end both use the queue memories. The
  stream has priority, and ``snap_ready`` never depends on front-end reads. The
  front end waits for a free cycle.

Resets
------

Each reset is asserted and released asynchronously at its pin, and is
synchronised to its own clock by two flip-flops, so it takes effect two or three
edges of that clock later. The logic of each domain is reset synchronously from
its synchronised reset. Each clock must run while its reset is low for at least
four cycles.

``rst_core_n`` resets the core: the queue, all records and results in progress,
DROPPED, RESULTS, LAST, ENGINE_MAX, ROOTS_MAX and CTRL. While the synchronised core reset is low,
``snap_ready`` and ``res_valid`` are low, from the first edge at which it is
seen, so no transfer happens in reset and the ports change only just after an
edge of ``clk_core``. A result record cut by the reset is not completed; the
consumer resynchronises on ``res_last``. Beats sent during the reset are not
taken. The register port keeps running: a request made during the core reset is
held and acknowledged after the reset ends, and an acknowledge already given is
kept until ``reg_req`` falls, so no access is lost or repeated. Register reads
after the reset give the reset values.

``rst_reg_n`` resets the register port. From the second or third ``clk_reg``
edge after it falls until it has risen again and been synchronised,
``reg_ack`` and ``reg_rdata`` are low. An access in flight in the core is completed there (a
write takes effect) but not acknowledged, and the master must start again after
the reset. A request still high when the reset ends is taken as a new access.
The core keeps processing detections. After the reset ``reg_rdata``
stays zero until a read is acknowledged, so a write made before the first read
leaves it at zero.

Because the assertion is synchronised too, the outputs are unknown at power-up
until the synchronised reset has acted, that is for up to three edges of each
clock after it starts with the reset low. The SoC must not act on
``snap_ready``, ``res_valid`` or ``reg_ack`` in that time, which its own reset
normally covers.

The first access after either reset ends may be raised on the first
``clk_reg`` edge after ``rst_reg_n`` rises, or at any time after ``rst_core_n``
rises. A snapshot beat may be offered on the first ``clk_core`` edge after the
reset; it is taken once ``snap_ready`` is high.
