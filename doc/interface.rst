Chlef-CHDEC interface
=====================

This note gives everything that is seen at the ports and registers of ``chdec``.
A testbench written from it alone must be able to check the block.
The decoding itself is specified in the plan (``doc/plan.rst``).

The block is delivered in two revisions.
The base revision accepts the first candidate that passes the CRC.
The ECO revision adds the register ACCEPT_THRESHOLD and the stricter candidate rule, and is otherwise the same.
At the reset value of ACCEPT_THRESHOLD (255) the output stream of the ECO revision is that of the base revision, beat for beat and cycle for cycle, because a penalty never exceeds 63.
In functional mode only a read of address 0x02 then tells the two apart. The ECO revision's ten new flip-flops join the scan chains, so the chains differ in length between the revisions.

Ports
-----

Every port is registered inside the block, and no path runs from an input straight to an output.
Inputs are sampled on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     -
     - west
     - core clock, 133 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``reg_clk``
     - 1
     - in
     -
     - west
     - register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - west
     - register-port reset, active low
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     - west
     - input beat valid
   * - ``in_ready``
     - 1
     - out
     - ``clk``
     - west
     - block accepts the beat
   * - ``in_data``
     - 32
     - in
     - ``clk``
     - west
     - descriptor or soft beat
   * - ``out_valid``
     - 1
     - out
     - ``clk``
     - north
     - output beat valid
   * - ``out_ready``
     - 1
     - in
     - ``clk``
     - north
     - receiver accepts the beat
   * - ``out_first``
     - 1
     - out
     - ``clk``
     - north
     - the beat is a status beat
   * - ``out_data``
     - 32
     - out
     - ``clk``
     - north
     - status or data beat
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - west
     - register request
   * - ``reg_we``
     - 1
     - in
     - ``reg_clk``
     - west
     - 1 for a write
   * - ``reg_addr``
     - 8
     - in
     - ``reg_clk``
     - west
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - west
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - west
     - register acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - west
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - 1
     - in
     -
     - west
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - west
     - 1 in scan modes, bypasses the reset synchronizers
   * - ``scan_in``
     - 9
     - in
     -
     - west
     - chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - 9
     - out
     -
     - west
     - chain outputs

A beat moves on a stream in every cycle in which valid and ready are both high.
On both streams valid never depends on ready in the same cycle.
The sender of a stream may drop valid between beats, and the receiver may drop ready at any time.

Input stream
------------

A frame is one descriptor beat followed by its soft beats.

Descriptor beat
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - marker
     - 1
   * - 30
     - rate
     - 0 full rate (TCH/AFS), 1 half rate (TCH/AHS)
   * - 29
     - phase
     - 0 codec mode indication, 1 codec mode request
   * - 28:20
     - channel
     - 0 to 511, of which 0 to 383 keep a stored codec mode
   * - 19:17
     - set3
     - codec mode of in-band id 3
   * - 16:14
     - set2
     - codec mode of in-band id 2
   * - 13:11
     - set1
     - codec mode of in-band id 1
   * - 10:8
     - set0
     - codec mode of in-band id 0
   * - 7:0
     -
     - ignored

Codec modes are numbered 0 (4.75 kbit/s), 1 (5.15), 2 (5.9), 3 (6.7), 4 (7.4), 5 (7.95), 6 (10.2) and 7 (12.2).
The four entries form the active codec set.

Soft beat
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - marker, 0
   * - 30
     - ignored
   * - 29:24
     - value 4
   * - 23:18
     - value 3
   * - 17:12
     - value 2
   * - 11:6
     - value 1
   * - 5:0
     - value 0

Each value is a 6-bit two's-complement soft bit from -32 to 31.
A negative value means that the coded bit is more likely 1, and zero carries no information.
Value 0 of the first soft beat is coded bit 0 of the frame, and the values follow in order.
A full-rate frame has 456 values in 92 beats and a half-rate frame 228 values in 46 beats.
The unused value slots of the last beat are ignored.

Framing
~~~~~~~

- A descriptor beat always opens a new frame.
- A frame is complete when its last soft beat has been accepted. Only then is it queued for decoding.
- If a descriptor beat arrives before the open frame is complete, the open frame is dropped and the framing-error counter rises by one.
- Soft beats outside a frame are accepted and dropped without a count.
- ``in_ready`` is low while the input buffer has no room for a beat, while the frame queue is full, and during a core reset, and high otherwise. After a core reset it rises at the third ``clk`` edge after ``rst_n`` rises. It is a register, so a full buffer also holds back a descriptor beat.
- Buffer space is freed in arrival order. A frame's words come back once its unit has read them all (at once for a frame of a mode that the rate lacks) and the words of every older frame have come back, so a frame that has left can hold its words behind an older one that is still being read.

Output stream
-------------

Each decoded frame leaves as one burst: a status beat with ``out_first`` set, then its data beats with ``out_first`` clear.
Once a burst has started, ``out_valid`` stays high until its last beat has moved, so bursts never interleave.
Bursts leave in the order in which the units finish.
Units that finish in the same cycle send in unit order, lowest first.

Status beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:23
     - channel
     - from the descriptor
   * - 22
     - rate
     - from the descriptor
   * - 21:19
     - mode
     - codec mode used for decoding
   * - 18:17
     - inband
     - decoded in-band id (on a request frame, the request)
   * - 16:11
     - confidence
     - in-band confidence, 0 to 63
   * - 10
     - crc
     - 1 if some tried candidate passed the CRC
   * - 9
     - bad
     - bad-frame flag
   * - 8:6
     - rank
     - rank of the accepted candidate, 0 if bad
   * - 5:0
     - penalty
     - penalty of the accepted candidate, 0 if bad

Data beats
~~~~~~~~~~

The data beats carry the speech bits d(0) to d(N-1) of the frame, in the order of 3GPP TS 45.003, sections 3.9 and 3.10: the class-1 bits as decoded, then at half rate the class-2 bits as hard decisions of their soft values.
Bit i of data beat b is d(32b + i), and the bits after d(N-1) in the last beat are 0.
A bad frame carries the bits of the best path.
A frame whose mode the rate does not have (mode 6 or 7 at half rate) is not decoded, and its burst is the status beat alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - Speech bits, full rate
     - Beats, full rate
     - Speech bits, half rate
     - Beats, half rate
   * - 7 (12.2)
     - 244
     - 9
     - not decoded
     - 1
   * - 6 (10.2)
     - 204
     - 8
     - not decoded
     - 1
   * - 5 (7.95)
     - 159
     - 6
     - 159
     - 6
   * - 4 (7.4)
     - 148
     - 6
     - 148
     - 6
   * - 3 (6.7)
     - 134
     - 6
     - 134
     - 6
   * - 2 (5.9)
     - 118
     - 5
     - 118
     - 5
   * - 1 (5.15)
     - 103
     - 5
     - 103
     - 5
   * - 0 (4.75)
     - 95
     - 4
     - 95
     - 4

A core reset cuts a burst that is under way.
A receiver finds the next burst by ``out_first``.

Register port
-------------

The register port runs on ``reg_clk`` and reaches the core through a four-phase handshake.

1. The master drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``. It holds all of them until it sees ``reg_ack`` high.
2. The block carries out the access in the core and raises ``reg_ack``. For a read, ``reg_rdata`` holds the value while ``reg_ack`` is high.
3. The master drops ``reg_req``. The block then drops ``reg_ack``.
4. The master may raise ``reg_req`` again in the first cycle in which it sees ``reg_ack`` low.

A read returns a value that the register held at some time between ``reg_req`` rising and ``reg_ack`` rising.
A write takes effect in the core before ``reg_ack`` rises.
The time that the steps take is specified below, and the testbench checks it on every transfer.

Access time
~~~~~~~~~~~

The request and the acknowledge each cross through a two-stage synchronizer.
The port raises its request and holds the address and write data at the edge that takes ``reg_req``.
The core's synchronizer takes the request at the first ``clk`` edge after that and passes it on at the second.
At the third the core carries out the access, holds the read data and raises its acknowledge.
The acknowledge comes back the same way, and the port raises ``reg_ack`` and loads ``reg_rdata`` at the third ``reg_clk`` edge after the core's acknowledge.
The first edge in each domain comes up to one period after the change, so each way takes more than two and at most three periods of the clock that receives it.
The release passes the same stages with the request and the acknowledge falling.

With Tc the ``clk`` period and Tr the ``reg_clk`` period, the times between ``reg_clk`` edges are as follows.

.. list-table::
   :header-rows: 1

   * - Phase
     - From the edge that
     - To the edge that
     - Time
   * - Access
     - takes the request
     - raises ``reg_ack``
     - more than 2 Tc + 2 Tr, at most 3 Tc + 3 Tr
   * - Release
     - raised ``reg_ack``
     - drops ``reg_ack``
     - more than 2 Tc + 2 Tr, at most 3 Tc + 3 Tr, or up to the edge that samples ``reg_req`` low if that comes later

The port takes a request at the first edge that samples ``reg_req`` high while ``reg_ack`` is low.
After a register-port reset this is the third edge after ``reg_rst_n`` rises at the earliest.
The core has then dropped the acknowledge of a transfer that the reset cut, provided that the ``reg_clk`` period is at least 1.5 ``clk`` periods.
The ``reg_clk`` period must lie between 1.5 and 31 ``clk`` periods (233 ns at 133 MHz). With a longer period, a request acknowledged across a core reset can be carried out a second time after the reset.
A master sees each change of ``reg_ack`` at the edge after the one that makes it.

The limits take every flip-flop as sampling at its clock edge, as the RTL does.
In silicon the clock-to-output, setup and hold times of the flip-flops on the crossing widen each limit by a fraction of a nanosecond, which can move it by one edge only where it lies that close to a ``reg_clk`` edge.

At 25 MHz against 133 MHz a single edge, the third after the request is taken, lies between the two limits of the access, and each limit is more than 15 ns from an edge.
``reg_ack`` therefore rises at the third edge, and a master sees it at the fourth.
With a master that answers each change at once, the next request is taken eight edges after the first.

After a core reset
~~~~~~~~~~~~~~~~~~

The 64 ``clk`` cycles in which the core ignores the request after its reset add to an access that meets them.
With t the edge that takes the request and t_rst the time at which ``rst_n`` rose, ``reg_ack`` then rises at an edge after the first and no later than the second of these times:

.. code-block:: text

    max(t + 2 Tc, t_rst + 66 Tc) + 2 Tr
    max(t + 3 Tc, t_rst + 67 Tc) + 3 Tr

The 66 ``clk`` edges are the two of the reset synchronizer and the 64 ignored cycles, and the acknowledge is registered at the next.
Away from a core reset the first terms are the later ones, and these are the access limits in the table.

Once a core reset asserts, ``reg_ack`` can still rise at the first two ``reg_clk`` edges after it, from an acknowledge that was already in the port's synchronizer.
It rises at no later edge before the first of the times above.
A core reset that asserts after the request was taken can therefore let an acknowledge through before the first time, or clear it on its way, and the core then carries out the request after the reset.
Only the second time holds in that case, with t_rst the last time that ``rst_n`` rose.
A core reset during the release can only shorten it.

Registers
---------

Addresses are word addresses.
Unlisted addresses read 0, and writes to them are ignored.
Fields not listed read 0.
Counters are 16 bits wide, count up and wrap.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - RW
     - [LVU_COUNT-1:0] UNIT_ENABLE
     - all ones
     - one bit per list-Viterbi unit, 1 lets the dispatcher hand it frames
   * -
     -
     - W
     - [8] COUNTER_CLEAR
     - 0
     - writing 1 clears every counter, reads 0
   * - 0x01
     - LIST_RULE
     - RW
     - [2:0] MAX_RANK
     - 7
     - highest candidate rank tried
   * -
     -
     - RW
     - [6:4] WEAK_RANK
     - 0
     - highest rank tried when the in-band confidence is below CONF_MIN
   * -
     -
     - RW
     - [13:8] CONF_MIN
     - 0
     - in-band confidence threshold
   * - 0x02
     - ACCEPT_THRESHOLD
     - RW
     - [7:0]
     - 255
     - ECO revision: highest penalty at which a candidate of rank 1 to 7 that passes the CRC is accepted. The base revision reads 0 here and ignores writes.
   * - 0x03
     - STATUS
     - R
     - [LVU_COUNT-1:0] UNIT_BUSY
     - 0
     - one bit per unit, 1 from dispatch until its burst has left
   * -
     -
     - R
     - [11:8] QUEUED
     - 0
     - frames complete in the buffer and not yet dispatched
   * - 0x08
     - FRAMES_IN
     - R
     - [15:0]
     - 0
     - frames queued
   * - 0x09
     - FRAMES_OUT
     - R
     - [15:0]
     - 0
     - bursts whose last beat has moved
   * - 0x0A
     - BAD_FRAMES
     - R
     - [15:0]
     - 0
     - such bursts with the bad flag set
   * - 0x0B
     - FRAMING_ERRORS
     - R
     - [15:0]
     - 0
     - frames dropped by a descriptor beat
   * - 0x0C
     - MODE_ERRORS
     - R
     - [15:0]
     - 0
     - such bursts of a mode that the rate does not have
   * - 0x10 to 0x17
     - ACCEPTED_RANK0 to 7
     - R
     - [15:0]
     - 0
     - such bursts accepted at rank 0 to 7

The number of tried candidates of a frame is 1 + min(MAX_RANK, WEAK_RANK) when its confidence is below CONF_MIN, and 1 + MAX_RANK otherwise.
A unit takes LIST_RULE when the frame is dispatched to it.

In the ECO revision a candidate that passes the CRC is accepted if it has rank 0, or if its penalty, zero-extended to 8 bits, is at most ACCEPT_THRESHOLD.
Otherwise the search goes on within the number of tried candidates, and a frame with no accepted candidate is bad.
Such a frame carries the bits of the best path, with crc 1, rank 0 and penalty 0 in its status beat, and counts in BAD_FRAMES.
The penalties of tried candidates never fall, so at a fixed threshold no candidate is accepted after a passing one has been refused.
A unit reads ACCEPT_THRESHOLD anew for each candidate, in the last traceback step of that candidate.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low, ``reg_rst_n`` high
     - The buffer, the frame queue, the units, the stored codec modes, the configuration and the counters return to their reset values. ``in_ready`` and ``out_valid`` are low. A register request made meanwhile is not acknowledged. The core side ignores the request for 64 ``clk`` cycles after its reset ends and then carries out a request that is still raised.
   * - ``reg_rst_n`` low, ``rst_n`` high
     - The port drops its part of the transfer in progress and ``reg_ack`` goes low. Decoding goes on. After the reset the port takes a new request only once the core side has dropped its acknowledge.
   * - both low
     - Everything returns to its reset value.

Only the handshake flip-flops of the register port are reset.
The held address, write data and read data are not, so a transfer cut by either reset is carried out whole or not at all, and a read never returns a mix of two values.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Units finish in the same cycle
     - Their bursts leave in unit order, lowest first.
   * - Several frames queued and several units free
     - The oldest frame goes to the lowest-numbered free unit whose UNIT_ENABLE bit is set. One frame is dispatched per cycle.
   * - Both units read the input buffer
     - The read port alternates between them. A unit that has just been dispatched gets its first two words in consecutive cycles. When the two units are dispatched in consecutive cycles, the second waits until the first has had its pair, up to two cycles.
   * - A write to LIST_RULE while frames are being decoded
     - Frames dispatched before ``reg_req`` rose use the old value, frames dispatched after ``reg_ack`` rose use the new one. For frames in between, either value may apply.
   * - A write to ACCEPT_THRESHOLD while frames are being decoded (ECO revision)
     - Each candidate is judged with the value held in its last traceback step. A candidate whose last step came before ``reg_req`` rose uses the old value, one whose last step comes after ``reg_ack`` rose uses the new one, and one in between either value. One frame can therefore see both values, and a threshold raised between two passing candidates of a frame accepts the second after refusing the first.
   * - UNIT_ENABLE cleared while the unit decodes
     - The unit finishes its frame and sends its burst. It then takes no new frame.
   * - COUNTER_CLEAR in the cycle of a count
     - The counter reads 0 afterwards. The event is not counted.
   * - A read of a counter in the cycle of a count
     - The old or the new value is returned. The order is free.
   * - A register request during a core reset
     - Not acknowledged until the core has left reset and 64 ``clk`` cycles have passed. The request is then carried out once.
   * - A register-port reset during a transfer
     - The transfer is carried out whole or not at all. The master must raise ``reg_req`` again.
