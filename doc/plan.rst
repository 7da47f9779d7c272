Chlef-CHDEC plan
================

Chlef-CHDEC decodes the AMR speech channels of a 24-carrier GSM base-station baseband chip.
Deinterleaved soft frames arrive from the equalizer side on a 32-bit stream, two list-Viterbi units decode them with CRC screening, and decoded frames leave for the framer on a second 32-bit stream.
The block is one flat level, ``chdec``, closed on IHP SG13G2 at 133 MHz and then taken through one functional ECO on its routed database.
This plan is the specification.
What is seen at the ports and registers is given in the interface note (``doc/interface.rst``).

The list-Viterbi method follows the thesis "Contributions au décodage des codes convolutifs utilisés dans les systèmes de communication mobile UMTS", sections 6.5 and 6.6 (serial list Viterbi algorithm, delivery of candidates in order of metric, false CRC validation).
The codes are those of 3GPP TS 45.003, section 3.9 (TCH/AFS) and section 3.10 (TCH/AHS).

Data flow
---------

- Receive (``chdec_rx``) checks the framing, correlates the in-band word as it arrives, keeps the codec mode of each channel and writes the soft beats into the input buffer.
- The input buffer (``u_inbuf``) is the two-port 256x32 SRAM behind its wrapper. Port A is written by receive and port B is read by the units.
- The dispatcher (``chdec_dispatch``) holds the frame queue, hands the oldest complete frame to a free unit, arbitrates the read port and frees buffer space.
- Each list-Viterbi unit (``chdec_lvu``) fetches and depunctures its frame, forms branch metrics, runs one trellis step per cycle through its 64-state add-compare-select array, stores decisions and metric differences in four survivor SRAMs, and traces back the best path and further candidates until one passes the CRC.
- The output packer (``chdec_tx``) sends each finished frame as one burst.
- The register block (``chdec_regs``) holds the register port, its clock-domain crossing, the configuration and the counters.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells, first synthesis (run 01)
   * - Receive, with the 384-channel codec-mode store
     - ``chdec_rx``
     - 7,227
   * - Input buffer wrapper
     - ``chdec_sram_2p_256x32``
     - 255 (ties)
   * - Dispatcher
     - ``chdec_dispatch``
     - 1,846
   * - List-Viterbi unit, each of two
     - ``chdec_lvu``
     - 29,233
   * - Soft fetch and depuncturing, with its table
     - ``lvu_fetch``
     - 2,120
   * - Branch metrics
     - ``lvu_bmu``
     - 2,304
   * - Add-compare-select array
     - ``lvu_acs``
     - 19,275
   * - Survivor memory, with its SRAM wrappers
     - ``lvu_survivor``
     - 1,128
   * - Traceback and candidate list
     - ``lvu_traceback``
     - 4,243
   * - Unit control
     - ``lvu_ctrl``
     - 156
   * - Output packer
     - ``chdec_tx``
     - 448
   * - Register block
     - ``chdec_regs``
     - 2,035

The kit has no adder cell, so an adder bit costs about 3.5 cells.
The first synthesis (``runs/01_first_placement.rst``) gave 70,300 cells with two units, 3,237 of them ties, against 31,000 planned and 35,000 to 41,000 estimated.
The array is most of the difference: four candidate adders and two 13-bit three-operand differences per butterfly come to about 600 cells a butterfly.
The planned size is corrected to 70,300 cells.

The unit count is the parameter ``LVU_COUNT`` (1 to 3), and only 2 meets both the latency and the throughput targets.
One unit would lie nearest 31,000 cells (about 41,000), but it carries only 12 carriers and would need about 111,000 cycles for the 48 frames of a timeslot, against 76,700.
With three units a frame can wait for two other units' bursts on the output, so its status beat can come up to 514 + 18 = 532 cycles after its first read, against 525.
``LVU_COUNT`` is therefore 2, the count nearest 31,000 among those that meet both targets.

Codes
-----

The codec mode selects one recursive systematic convolutional code, its puncturing and the class sizes.
Each code has one feedback polynomial and up to five outputs.
The figures below are typed in from 3GPP TS 45.003, sections 3.9 and 3.10.
The generator and puncturing tables of every mode are in the reference model (``model/amr_codes.py``), which is the only copy that the RTL tables and the testbench vectors are generated from.

.. list-table::
   :header-rows: 1

   * - Mode
     - Rate
     - States
     - Mother rate
     - Speech bits
     - Class 1a
     - Trellis steps
   * - 12.2
     - full
     - 16
     - 1/2
     - 244
     - 81
     - 254
   * - 10.2
     - full
     - 16
     - 1/3
     - 204
     - 65
     - 214
   * - 7.95
     - full
     - 64
     - 1/3
     - 159
     - 75
     - 171
   * - 7.4
     - full
     - 16
     - 1/3
     - 148
     - 61
     - 158
   * - 6.7
     - full
     - 16
     - 1/4
     - 134
     - 55
     - 144
   * - 5.9
     - full
     - 64
     - 1/4
     - 118
     - 55
     - 130
   * - 5.15
     - full
     - 16
     - 1/5
     - 103
     - 49
     - 113
   * - 4.75
     - full
     - 64
     - 1/5
     - 95
     - 39
     - 107

.. list-table::
   :header-rows: 1

   * - Mode
     - Rate
     - States
     - Mother rate
     - Class 1a / 1b / 2
     - Trellis steps
   * - 7.95
     - half
     - 16
     - 1/2
     - 67 / 56 / 36
     - 133
   * - 7.4
     - half
     - 16
     - 1/2
     - 61 / 59 / 28
     - 130
   * - 6.7
     - half
     - 16
     - 1/2
     - 55 / 55 / 24
     - 120
   * - 5.9
     - half
     - 16
     - 1/2
     - 55 / 47 / 16
     - 112
   * - 5.15
     - half
     - 16
     - 1/3
     - 49 / 42 / 12
     - 101
   * - 4.75
     - half
     - 64
     - 1/3
     - 39 / 44 / 12
     - 95

The decoded bits u(k) of a frame are the class-1a bits, the six parity bits, the class-1b bits and the tail, in that order.
The parity bits are the CRC remainder of the class-1a bits over g(D) = D^6 + D^5 + D^3 + D^2 + D + 1, inverted.
The in-band word, the polynomials and the class sizes were read from the standard's tables.
The puncturing lists, the output order and the tail were typed in from a public implementation of the standard and checked there against a parse of the standard's text, but not yet line by line against the standard itself.

Trellis
-------

A code with K-1 memory bits has 2^(K-1) states (16 or 64).
The state holds the last K-1 feedback-register bits w, the newest in bit 0.
A step from state s with register bit w goes to state t = ((s << 1) | w) mod 2^(K-1).
The information bit of that step is u = w xor f(s), where f is the parity of the state bits at the feedback taps.
Each output bit is the parity of w and the state bits at the taps of its numerator polynomial, or u itself for a systematic output.
The encoder starts in state 0 and its tail bits return it to state 0.

The two predecessors of state t are p0 = t >> 1 and p1 = (t >> 1) | 2^(K-2).
Every polynomial of these codes has both its first and its last term, so the two branches into a state carry complementary labels, and so do the two branches out of a state.

Soft input and depuncturing
---------------------------

The soft values of a frame are numbered in arrival order.
Values 0 to 7 (full rate) or 0 to 3 (half rate) are the in-band word.
The coded values follow in the order of the standard's transmitted sequence, and at half rate the class-2 values come last.
The mother code emits n outputs per step, n x (steps) positions in all.
Depuncturing walks the positions in order and gives each one either the next coded value or, for a punctured position, the value 0.

Branch metrics
--------------

A branch with label bits b(0) to b(n-1) over the step's soft values r(0) to r(n-1) has the metric

    m = sum over i of (b(i) ? r(i) : -r(i))

so a good match gives a low metric.
It lies between -160 and +160 and is carried in 9 bits.
A complementary label has the metric -m.

Add-compare-select
------------------

Path metrics are 13-bit numbers taken modulo 8192 and start at 0 in every state.
In each step, for each state t:

- m0 = PM(p0) + m(p0 to t) and m1 = PM(p1) + m(p1 to t), modulo 8192;
- the difference D = m1 - m0 is read as a 13-bit two's-complement number;
- the decision bit is 1 when D is negative (the branch from p1 survives), and 0 otherwise, so a tie keeps p0;
- the new path metric is m1 when the decision bit is 1, else m0;
- the metric difference ``|D|`` is shifted right by the code's shift S with rounding, ``(|D| + 2^(S-1)) >> S`` for S > 0, and saturated at 7.

In the first K-1 steps every decision is forced to 0 and the stored difference is 0.
Each state then starts from state 0, whose path metric is the only one that is real.
The spread of path metrics stays within (K-1) x 320 = 1,920, and the two candidates of a state can differ by up to 1,920 + 320 = 2,240, so 13 bits keep the modulo comparison exact where 12 would not.

The shift S is a constant of each code, chosen by frame-error simulation with the model so that a deviation worth one or two coded bits at ordinary soft magnitudes lands in the middle of the 3-bit range.
S is 4 for the full-rate 5.9, 5.15 and 4.75 kbit/s codes and 3 for every other code.
It was chosen from 500 frames at each of two noise levels per code with eight candidates, counting frames accepted with every class-1 bit right; the figures are in ``model/amr_codes.py`` beside the table, and ``model/choose_shift.py`` repeats the simulation.
Where shifts came within 5 frames in 1,000 of the best, 3 was taken.
Without it nearly every difference saturates at 7, the list loses its order, and an early deviation with a small difference is pushed out by late ones.

The array holds 64 states.
A 16-state code uses states 0 to 15 with its own predecessors, and the other states are not read.

Survivor memory
---------------

Step j (0 to N-1) writes one word at address j of each of the four banks.
Bank k holds states 16k to 16k+15.
Each state takes 4 bits of the bank's 64-bit word at bit 4(t mod 16): the decision bit at the lowest bit, the 3-bit difference above it.
A 16-state code writes bank 0 only.
A frame has at most 254 steps, so it fits the 256 words.

Traceback and candidate list
----------------------------

Traceback follows the serial list-Viterbi algorithm.
Candidates are kept in a list of eight entries ordered by penalty.
An entry holds its penalty (6 bits), its deviation depth (the step at which it leaves its parent's path) and the index of its parent.
Entry 0 is the best path, with penalty 0 and no deviation.

The path of a candidate is traced from state 0 at the end of the trellis, step N-1 down to step 0.
At each step j in state t the decision bit of (j, t) is read and inverted when j is the deviation depth of the candidate or of one of its ancestors.
The predecessor is then s = (t >> 1) | (decision << (K-2)), the decoded bit is u(j) = (t and 1) xor f(s), and the trace moves to s.

While a candidate is traced, each step j below its own deviation depth and not in the first K-1 steps offers a new entry: penalty = the candidate's penalty + the difference of (j, t), deviation depth j, parent = this candidate.
Entries are kept in order of penalty, and an entry goes after the entries of equal penalty already in the list.
When all eight entries are taken, an offer whose penalty is not lower than the last entry's is dropped, and otherwise the last entry is dropped.
An offer never goes before a candidate that has been tried, because its penalty is at least that of the candidate being traced, so tried entries and parent links never move.

Candidates are tried in list order, rank 0 first.
A candidate passes when the CRC of its class-1a bits, computed as in 3GPP TS 45.003, equals its decoded parity bits.
The first candidate that passes is accepted, and tracing stops.
The number of candidates tried is set by LIST_RULE (see the interface note).
Tracing also stops when the list has no further entry.

The best path alone offers far more than seven losers, each with a penalty of at most 7, so the list is full after rank 0 and no entry ever holds a penalty above 7. The penalty field is 6 bits wide all the same.
With a 6-bit CRC each further candidate tried raises the chance of accepting a wrong frame by about 1/64, which is why the number of candidates falls when the in-band confidence is low.

Bad-frame decision
------------------

A frame is bad when no tried candidate passes or when its mode is not one of the rate.
A bad frame carries the best path's bits.
Class-2 bits at half rate are the sign bits of their soft values, so a value of 0 gives bit 0.

In-band word and codec mode
---------------------------

The in-band word is correlated against the four code words of the rate (3GPP TS 45.003, sections 3.9 and 3.10).
The correlation of code word c is the sum over the word's values of (c(i) ? -r(i) : r(i)).
The id with the highest correlation wins, and a tie goes to the lower id.
The margin is the highest correlation minus the second highest, and the confidence is min(63, margin >> 2) at full rate and min(63, margin >> 1) at half rate.

Receive keeps one stored id and a valid bit for each channel from 0 to 383, cleared by a core reset.
The store is written when a frame is complete, so a frame cut by a descriptor beat changes nothing.

- On an indication frame the decoded id selects the codec mode from the active codec set, and the id is stored for the channel, also when that mode does not exist at the rate.
- On a request frame the stored id of the channel selects the codec mode, and the decoded id is reported in the status beat as the request. A channel with no stored id uses the decoded id.
- Channels 384 to 511 store nothing and always use the decoded id.

The status beat reports the codec mode used and the decoded id.

Cycle budget
------------

One trellis step per cycle in the array and in traceback fixes the latency.
A frame whose last beat is accepted in cycle c, with a unit free and enabled, is dispatched in cycle c+1, and that unit issues its first buffer read in cycle c+2.
A frame that waits for a busy unit is dispatched in the third cycle after the one in which the last beat of that unit's burst moves, and issues its first read one cycle later.
The latency of a frame counts from that first read to the cycle in which its status beat moves.

.. list-table::
   :header-rows: 1

   * - Phase, counted from the first read in cycle 0
     - Cycles (12.2 kbit/s, first candidate passes)
   * - Two reads, read data two cycles after each grant, fetch register, two branch-metric registers
     - 6 (array word of step 0 in cycle 6)
   * - Add-compare-select, 254 steps
     - words of steps 0 to 253 in cycles 6 to 259
   * - Traceback, 254 steps, the first taken from the decision register in the cycle of the last word, CRC on the way
     - cycles 259 to 512
   * - Acceptance register and result
     - cycle 513
   * - Status beat through the output register
     - cycle 514
   * - Worst wait for the other unit's 9-beat burst
     - 9
   * - Total (target 525)
     - 523

A starting unit gets its first two words back to back, because the first word holds only two coded values.
After that the read port alternates, so a reading unit gets at least one word in two cycles, 2.5 values a cycle, which covers 12.2 kbit/s without a stall.
The rate-1/5 codes take 180 to 181 cycles for their 107 steps, and the full-rate 7.95 kbit/s code 187 for 171.
Each further candidate is traced from the end and costs 255 cycles, one for its launch and 254 steps, so eight candidates take 514 + 7 x 255 + 9 = 2,308 cycles against 2,340.
The testbench's latency run measures 523 and 2,308, and its workload of 48 full-rate frames with eight candidates each takes 55,647 cycles against 76,700.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_inbuf.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - soft beats, written by receive, read by the units
   * - ``u_lvu0.u_survivor.u_bank0..3.u_macro``, ``u_lvu1...``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one word per trellis step, 16 states a bank

The survivor SRAMs are written during add-compare-select and read during traceback, never both, so single-port macros serve.
Read data is registered right at the macro.
BIST pins are tied off, byte masks are all ones, and A_DLY and B_DLY are tied high in the wrappers.

Every SRAM input, tied pins and clock pins included, and every gate that an SRAM output drives gets an antenna diode (``sg13g2_antennanp``) as near to it as the rows allow.
By the LEFs, an SRAM's own wire takes up to 42% of the antenna limit on an input (84.8 against 200 at ``A_ADDR[3]`` of the two-port macro, 72.0 on the single-port one).
``check_antennas`` and the sign-off know the SRAM side of a pin only from the LEF, and they passed layouts whose GDS, read with the SRAM layouts in it, breaks the ratio at SRAM inputs.
The diodes go in at the start of the global route stage, ahead of the repairs, which then see their load and fanout.
Each later stage that splits such a net gives the new net its diode. The reports of the global route, the route repair and the final stage of each revision give the farthest diode from its pin and the pins without one within reach.
A diode for an SRAM pin stands in the rows past the 20 um halo, among the write registers and hold buffers at the pin edge, so one within 50 um of its pin counts as beside it.
``tools/check_antenna_gds`` checks the streamed layout, SRAM layouts included, layer by layer: a diode or driver counts only from the layer at which its wire joins the gate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, hold / setup
   * - ``clk``
     - 7.518 ns (133 MHz), 40 ns in ``shift``
     - 0.05 / 0.225 ns
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 0.05 / 1.2 ns

- Each domain has a reset synchronizer: asserted at once, released after two edges of its clock.
- The register port crosses by a four-phase level handshake. Request and acknowledge each pass a two-stage synchronizer. Address, write data and read data are held stable while they are used, and only the handshake flip-flops are reset.
- After a core reset the core side ignores the synchronized request for 64 ``clk`` cycles. A request that had already been acknowledged has then fallen, while one still waiting is carried out. Without this, a short core reset that ends while the port is capturing read data would run the read again and change the read data under the capture.
- The window must outlast the port's turnaround. Counted from the edge at which the port's first synchronizer stage takes the acknowledge, the port drops its request two ``reg_clk`` edges later, and the core sees it fall two ``clk`` edges after that. A window of W cycles therefore covers ``reg_clk`` periods up to (W - 2) x 7.518 / 2 ns. 64 cycles cover about 233 ns, while 16 would cover only 53 ns, barely more than the specified 40 ns.
- The handshake assumes ``reg_clk`` slower than ``clk``. With the port clock faster than the core clock, a write made just after a port reset can be acknowledged by the acknowledge of the transfer that the reset cut.
- Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are 1, clock gates are open and the reset synchronizers are bypassed, so resets come from the pins.
- Full scan. Eight core chains on ``clk`` and one chain on ``reg_clk``, stitched by placement. Each chain ends on a flip-flop with a reset, so that every ``scan_out`` is known once a reset is asserted, and no chain ends on a synchronizer's first stage.
- Clock gates (``chdec_clock_gate``, the kit's gate with a test enable on ``scan_en``) gate each unit's array and branch metrics, its decoded-bit registers, the configuration bank, and every register group of 8 bits or more that takes a new value on few cycles (Power lists them).

Clock tree
----------

- The SRAM clock pins are taken off the tree builder's sinks and hung on the register tree afterwards, each through its own buffer on the tree net whose latency lies nearest the mean register latency.
- The SRAM data inputs hold about 1.0 ns past the clock at the slow corner (0.4 ns at the fast one), against 0.4 ns of clock to output, and the survivor word registers (``u_lvuN.u_acs.word``) drive 512 of them. A leaf of these registers whose SRAM inputs miss hold by more than 30 ps therefore takes its clock through one delay cell (``sg13g2_dlygate4sd3_1``, about 0.7 ns slow and 0.3 ns fast) and a buffer, and hold buffers cover what remains. Only the word registers' clock pins move behind the cell; other registers of the leaf stay on it.
- Hold binds at the slow corner too. With the 5% derates on the whole latency, a word register at the mean latency still misses SRAM hold there by about 0.25 ns after its delay cell, and the hold buffers on the SRAM data nets take that up.
- One cell is the most a leaf can take. In ``shift`` every register lies on a port path and must stay within 1.2 ns (3% of 40 ns) of its own clock's mean latency, and the delay cell's own output slew (over 200 ps at the typical corner) is above the 150 ps allowed at clock pins, hence the buffer.
- The paths into the word registers (the array's compare) gain the delay, and the word registers drive only the SRAMs, whose data inputs have a setup time of about -0.9 ns, and the traceback's first nibbles. Short paths into the word registers need hold buffers instead.
- The SRAM clock cannot run ahead of the registers instead, because the write and memory enables, which come from the traceback's control logic, have no setup slack at equal latency.
- The scan chains take the word registers of each 20 um span of a strip together, so that part of the shift paths into a late-clocked register start at another one. Hold buffers cover the rest.

Clock budget
~~~~~~~~~~~~

The tree builder makes one tree for the clock pins of the 32 gates and another for the 985 registers on ungated ``clk``, and each starts at the clock port with padding of its own.
A path between the two trees shares only the port net, and a path between two gated trees shares at most the top stages of the gates' tree, so almost no common path is credited and the 5% derates act on each register's whole latency.
A launch and a capture at the mean latency L therefore lose about 0.1 L of setup on every path, and the hold side loses the same share of the fast corner's latency.
Skew comes on top, and at the fast corner every nanosecond of it must be paid for with hold buffers on the short paths between the branches.

A shared trunk would give back a tenth of the latency that both ends of a path carry on it.
Added on top of the present trees it costs as much derate as it gives back, so it gains only where it replaces latency that each tree now builds apart, which is the padding at the head of each branch.
Run 19's record measures that share.

The power revision's tree has its step gate on the unit clock, so the deepest branch lost a gate and every other branch lost padding: the mean latency at slow fell from 3.27 ns (run 18) to 2.18 ns (run 19).
The budget below was derived again from that tree.

.. list-table::
   :header-rows: 1

   * - Domain
     - Item
     - Budget
     - Reason
   * - ``clk``
     - mean register latency, slow
     - 2.75 ns
     - 0.1 L within 0.275 ns, which keeps most of the 0.1 ns of setup that the shorter tree gave back
   * - ``clk``
     - spread of register latency, word registers aside, slow
     - 1.0 ns
     - derate and spread together within 1.275 ns, the allowance of the earlier budget (3.75 ns and 0.9 ns)
   * - ``clk``
     - the same spread, fast
     - 0.45 ns
     - what the hold repair covered with about 1,300 buffers at the tree in run 09 (1,197 in run 19)
   * - ``clk``
     - each word register against the other registers' mean, slow
     - within 1.2 ns
     - designed skew, one delay cell, and the 1.2 ns port skew allowed in ``shift``
   * - ``reg_clk``
     - mean register latency and spread, slow
     - 1.0 ns and 0.1 ns
     - 43 registers on a few leaves

``tools/check_clocks`` measures these on a database, with placement estimates or with the extracted parasitics of both corners, and fails above the budget.
Run 19's final database reads 2.179 ns, 0.973 ns and 0.389 ns, and word registers 0.510 to 0.901 ns from the mean.
The slow spread comes from seven leaves of the ungated tree at the west end of the unit bands, which the builder feeds from branch points on the keep-out's east edge over 650 to 1,050 um of wire (2.96 ns at slow at the clock tree stage, against a mean of 2.35 ns).
The earlier budget (3.75 ns and 0.9 ns at slow) held from run 09 to run 18. Run 18 read 3.274 ns and 0.796 ns, and the 0.9 ns spread was meant to hold the fast corner's spread near 0.45 ns.
On run 08's tree it read 3.896 ns and 0.939 ns by placement estimates and failed.
The trunk buffers stand 200 um apart (100 um up to run 08), which takes about a third of the stages out of each branch: 0.54 ns less mean latency and 162 fewer hold buffers on run 08's placement.
Wider trunk spacing (250 and 300 um), a buffer at each clock gate's output and a wider leaf cluster were tried and not adopted (run 09's record gives the figures).

Floorplan
---------

Utilization is standard cells plus macros over core less keep-out, 48% at the start, with the die 1.3 times as wide as it is high.
The outline was frozen at RTL freeze from those two figures and is no longer solved from the synthesized area:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells at RTL freeze, counted at their scan twins' area, and macros
     - 1,054,096 and 841,711 um2
   * - Core less keep-out needed at 48%, and as built
     - 3,949,598 and 3,949,214 um2
   * - Die, 1.30:1
     - 2364.00 x 1818.18 um (4,298,178 um2)
   * - Core, 10.08 um in from the west and east edges and three rows (11.34 um) from the south and north
     - 2343.84 x 1795.50 um
   * - Keep-out, 6% of the die
     - 507.84 x 510.30 um after snapping to sites and rows

The die height solved a quadratic in the aspect, the core margin and the keep-out share, and the core was rounded to whole rows and sites.
Port buffers and the placement repairs add about 70,000 um2, so the utilization that results at detailed placement is 49.7 to 49.8% (runs 08 and 09).
Over the area that has rows, without the 200 um strip at the east edge, the same cells come to 52.8% at the start and 54.8% at placement.
``tools/check_floorplan`` holds the keep-out square within one row (3.78 um) and its share within 0.12 points of 6%.
``tools/check_floorplan`` reports it and fails if the die or the core moves from these figures.
The process-monitor keep-out is a square of 6% of the die area, centred 40% in from the west edge and halfway up, with a placement blockage and Metal1 to Metal4 routing blockages.

.. code-block:: text

    north edge       out_ pins
    +--------+----------------------------------------------+
    | output | U1 bank 0            U1 bank 1  (R0, pins down)|
    | packer |        unit 1 array, BMU, traceback    |     |
    |        | U1 bank 2 (MX, up) |                   |     |
    | front  |                    | U1 bank 3 (MX, up)| gap |
    | end,   |  [keep-out]        | U0 bank 3 (R0, dn)|     |
    | inbuf  | U0 bank 2 (R0, dn) |                   |     |
    |        |        unit 0 array, BMU, traceback    |     |
    |        | U0 bank 0            U0 bank 1  (MX, pins up)|
    +--------+----------------------------------------------+
    west edge: in_, reg_, clocks, resets, scan

- Each unit's band lies between its SRAM rows, whose pin edges face its array.
- Bank 2 of each unit borders the keep-out. The two banks 3 stand back to back at mid height east of the keep-out, 20 um apart with no rows between them, so each unit's band reaches down to its bank 3 east of the keep-out.
- An earlier arrangement put bank 3 beside bank 2 in the inner rows. The band around the keep-out then met the unit bands only at the ends of the inner rows, and global routing sent its nets 500 to 900 um round them (run 04).
- Every row stops 200 um short of the east core edge, so the east end of the core joins all bands.
- The west column holds receive, the input buffer, the dispatcher, the register block and the output packer.
- Signals use Metal1 to Metal5. The grid is Metal1 rails, Metal5 horizontal straps (also across the SRAMs, to reach their Metal4 supply pins) and TopMetal1 vertical straps, which carry the block's supply pins. TopMetal2 is left to the chip.
- As built, the Metal5 straps run only across the survivor SRAMs (20 um pitch, reaching their Metal4 pins). Straps over the standard-cell rows blocked the via stacks from the Metal1 rails to TopMetal1 (PDN-0179), so the rails reach TopMetal1 directly, and the input buffer, which lies on its side, is reached from TopMetal1 by stacked vias. Static drop has not been measured on this grid yet.
- Placement is judged by the density of each band, the longest add-compare-select wire and the congestion map. A band above about 55% at placement changes the arrangement before any later stage.

Timing budget
-------------

The usable core period at the slow corner is 7.518 - 0.225 = 7.29 ns before 5% derates.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - Array loop: metric register, shuffle wire across the band, 13-bit add, modulo compare, select
     - 5.3 to 6.5 ns
   * - Traceback loop: registered SRAM data, 64:1 select by state, next state
     - 2.5 ns
   * - SRAM read, registered at the macro
     - 5.6 ns
   * - Candidate insertion: compare with eight entries, shift
     - 2.5 ns

Each butterfly gets its code-selected branch metric from a register, so the metric is not the late input of the loop.
The first placed timing at the slow corner, with scan, clock gates, derates and uncertainty, must lie within 5% of the period.

Setup budget by stage
~~~~~~~~~~~~~~~~~~~~~

Worst setup slack at the slow corner as each stage left it, in ns (repairs at the tree and the global route with no margin):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 06
     - Run 07
     - Run 08
     - Run 09 (margins)
   * - Detailed placement, ideal clocks
     - +0.015
     - +0.015
     - +0.011
     - +0.353
   * - Clock tree, after repair
     - -0.138
     - -0.139
     - -0.039
     - -0.013 (on run 08's placement)
   * - Global route, after repair (estimates)
     - -0.436
     - -0.357
     - -0.600
     - +0.180
   * - Detailed route, extracted
     - -0.941
     - -0.783
     - -0.370
     - -0.165
   * - Sign-off
     - -0.958 (no route repair)
     - -0.636 (route repair, every net routed again)
     - -0.855 (route repair, changed nets routed again)
     - +0.210 (route repair on placement estimates)

- The tree costs 0.05 to 0.15 ns after its repair. The propagated clocks bring up to 0.6 ns of skew onto single paths, and the repair wins most of it back.
- The estimates at global route lose another 0.2 to 0.6 ns, and the extraction moved from there by -0.5 ns (runs 06 and 07), +0.2 ns (run 08) and -0.35 ns (run 09).
- The largest single loss at sign-off was a weak gate on a long net, whose delay depends most on the true wire.

The repairs therefore keep this much setup in hand:

.. list-table::
   :header-rows: 1

   * - Repair
     - Margin
     - Reason
   * - Detailed placement
     - 0.4 ns
     - the tree's cost and part of the estimates' loss at global route
   * - Clock tree
     - 0.3 ns
     - the loss at global route
   * - Global route
     - 0.3 ns
     - the extraction's spread about the estimates
   * - Route repair
     - 0.05 ns
     - its changed nets are routed again after it
   * - Route repair, hold at the fast corner
     - 0.12 ns
     - run 09's SRAM data inputs lost 0.061 ns from the repair's view to the final extraction, and the sign-off read 9 ps less again
   * - Timing ECO, hold at the fast corner
     - 0.05 ns
     - judged on a fresh extraction, which read 9 ps more than the sign-off in run 09
   * - Timing ECO, SRAM input slew at the slow corner
     - 0.50 ns
     - 15% inside the SRAMs' own limit of 0.595 ns
   * - Timing ECO, SRAM output load at the slow corner
     - 54 fF
     - 15% inside the 64 fF that the platform's Liberty allows an SRAM output

- Every flow session also holds data nets to 1.0 ns of slew, against the 2.5 ns that Liberty allows at the slow corner, so no small gate is left on a long net.
- The route repair holds slew and capacitance 15% inside their limits, once before its timing repairs and once after them, since the delay cells and buffers that those add drive SRAM inputs whose own slew limit is 0.595 ns.
- Detailed routing starts only with no overflow and setup met at global route.
- A route repair is judged by timing on the changed nets' estimated wires, and in the end by the sign-off's figure.
- Placement estimates read the SRAM data nets about 0.17 ns better in hold and up to 0.2 ns lower in slew than their extracted routes (run 11, before the route repair). A net that the route repair touches is timed on its estimate, so its margins do not hold there, and in runs 09 and 10 two SRAM inputs passed the repair and failed sign-off.
- The last stage (``timing_eco``) therefore reads a fresh extraction of the repaired route and puts one cell at each pin still short: a buffer where an SRAM input's slew is over 0.50 ns, a buffer in front of the loads where an SRAM output drives more than 54 fF, and a delay cell where hold is under 0.05 ns. The delay cell is ``sg13g2_dlygate4sd3_1`` where setup leaves 1 ns for it, and the shorter ``sg13g2_dlygate4sd1_1`` (at most 0.4 ns at slow, about 0.1 ns at fast) where setup leaves 0.5 ns. Run 13 failed hold by 0.0006 ns at an input register that the stage had skipped with 0.62 ns of setup slack, before the shorter cell was added. Only the new cells are placed, and only their nets are routed again.

Power
-----

The block must draw at most 68.8 mW on the sustained workload (the bench's ``test=workload``: 48 full-rate frames, eight candidates each), averaged over the whole run, in the functional mode at the typical corner (1.20 V, 25 C), on the final netlist with extracted parasitics.
Runs of the same RTL have read 80.58, 80.85 and 81.00 mW, so we design both revisions for 68.0 mW.

Release 1.2 drew 81.00 mW (run 18), split by ``tools/power_split`` from the sign-off's per-instance power:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - mW
   * - ``clk`` tree below the port and above the gates, ungated
     - 1,496
     - 30.55
   * - of which dummy loads, padding buffers and route-repair repeaters
     - 1,060
     - 5.03
   * - gated trees (array, step, decoded bits, bank), with their gates
     - 1,541
     - 6.00
   * - ``reg_clk`` tree
     - 14
     - 0.05
   * - flip-flops on ungated ``clk`` (3,536)
     - 3,536
     - 19.92
   * - flip-flops on gated clocks and ``reg_clk``
     - 3,619
     - 6.07
   * - SRAMs (bank 0 of each unit 5.95, every other macro 0.07)
     - 9
     - 12.40
   * - logic, repair and hold buffers
     - 246,382
     - 6.02

The ungated flip-flops cost 5.6 uW each, almost all of it in the clock pin, and the ungated tree about 7 uW per sink beyond its fixed part.
By the workload's register activity (``tools/activity``), 2,647 bits in ungated groups of 8 bits or more take a new value on under half of the cycles, and most of them on under 1%.
A group of that kind goes behind a gate of its own, whose enable is the group's existing load condition.
Nothing is taken from the SRAMs, which are enabled only on access, or from a gate on a whole unit, which holds a frame for almost the whole workload and whose start edge must not be gated.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Change duty
     - Expected, mW
   * - ``u_rx`` codec-mode store (``stored_id``, ``stored_valid``)
     - 1,152
     - 0.0005 to 0.0009
     - 6.49
   * - ``u_dispatch`` frame ring
     - 232
     - 0.0009
     - 1.31
   * - ``u_regs`` counters
     - 208
     - 0.0017
     - 1.17
   * - traceback candidate list, captures, class-2 bits, candidate registers (two units)
     - 480
     - 0 to 0.008
     - 2.69
   * - fetch FIFO and step values (two units)
     - 256
     - 0.039 and 0.108
     - 1.36
   * - control frame registers (two units)
     - 58
     - 0.0004
     - 0.33
   * - ``u_rx`` in-band values, correlation, ranking, frame result
     - 121
     - 0 to 0.008
     - 0.68
   * - ``u_dispatch`` read data, ``u_regs`` read hold
     - 64
     - 0.078 and 0
     - 0.35
   * - ungated tree, in proportion to the 2,571 sinks that leave it (72.5% of 25.5 mW)
     - 
     - 
     - 18.50
   * - the new gates' own clock pins
     - 
     - 
     - -0.10
   * - total
     - 2,571
     - 
     - 32.8

The saving leaves a wide margin against the 13 mW that the budget needs, so the estimate does not rest on the tree's share, which depends on how the builder pads the remaining trees.
Run 21 measured 48.89 mW in the base revision and 48.91 mW in the ECO revision, 32.1 mW below release 1.2 against the 32.8 mW expected. By ``tools/power_split`` the ``clk`` network fell from 36.55 to 18.23 mW, the flip-flops from 25.99 to 12.25 mW, and the other cells, the SRAMs among them, stayed at 18.4 mW.

- The step gate of each array takes the unit's clock and both enables (array and step), so the array's branch holds one gate instead of two in series and the builder pads the other branches less.
- A gate samples its enable on its own clock pin, which runs 0.4 to 1.0 ns ahead of its registers at slow (run 19's tree). Every new enable is formed from registers of the same clock, and none from a port in the same cycle.
- The codec-mode store and the frame ring load on the last beat of a frame, which ``in_valid`` gives in the same cycle. Both are written one cycle later from a registered condition instead. Channel, phase and in-band id still hold the frame's values at that edge, and a frame that waits at the ring's head in that cycle is taken from the receive side. No output moves, and the workload trace matches beat for beat.
- Groups loaded straight from a port stay ungated: the buffer write data and address, the descriptor fields, the output data and the dispatcher's start fields.
- Power is judged before detailed routing on an estimate: the workload's activity from a simulation of the clock tree's netlist, placement parasitics, typical corner. On run 18's tree this read 80.52 mW against the 81.00 mW signed off.

Late change
-----------

The stricter candidate rule comes as an ECO on the routed database.
A CRC-passing candidate other than rank 0 is then accepted only if its penalty, zero-extended, is at most the 8-bit register ACCEPT_THRESHOLD (address 0x02, reset 255). Otherwise the search goes on, and a frame with no such candidate is bad.
Rank 0 is accepted whenever it passes the CRC, and the status beat's crc bit is 1 whenever some tried candidate passed, even one that the threshold refused.
To keep the ECO small, the acceptance of each unit is a register with a kept name in ``lvu_traceback``, and the reserved address lies in a configuration bank whose clock gate opens on any write to the bank.

The change's gates go beside the acceptance registers and into the configuration bank, so placement keeps those areas below about 60% local density (in a 20 um window) and their clock leaves keep a free slot.
After global placement these registers are held, and every other cell within 10 um of them moves along its row to the nearer side of that area. The detailed placement legalizes the moved cells with a placement blockage over each area, in which only the held registers stand.
The placer's incremental mode served neither way: cells that kept their places stayed, and with their placement cleared it took 128 of the 145 cells more than 50 um away, some of them 1.7 mm, which stretched the ``reg_clk`` tree and failed run 15.
The later stages add up to about 10 points there, mostly from clock buffers and hold cells.
The placement and tree legalizations keep 4 sites free on both sides of these registers, and the tree stage takes the builder's dummy loads off their leaves.
The bank's clock buffers are ``sg13g2_buf_4`` and stand with the bank's clock gate 14 um north of its registers, since the tree builder otherwise puts larger buffers among them.
An acceptance register on a full leaf moves to the nearest leaf of its tree with room.
``make eco_room`` reports the density, the free slots and the scan chains at each of these registers.
In runs 13 and 14, before this step, three of the bank's 14 registers lay above 60%, at 64.6% at most, because the bank lies among the register port's own flip-flops.

We deliver two revisions.
The base revision is the frozen RTL, built as it stands.
The ECO revision is the base RTL with the patches in ``eco/``, which ``eco/eco.mk`` applies to a copy under the build folder, and its layout is a script on the base revision's routed database.
The two differ only in the acceptance of each unit and at address 0x02, which reads 0 in the base revision.

The threshold is read by each unit in the last traceback step of every candidate, the step whose CRC verdict is registered in ``accept_q``.
A write during decoding can therefore give the candidates of one frame different values, and the interface note states which candidates see which value.
We chose this over a copy taken at dispatch, which would cost eight more flip-flops in each unit.
The penalties of tried candidates never fall, because every offer is at least as high as the candidate that makes it.
At a fixed threshold a refused candidate is thus never followed by an accepted one, and a frame refused at its first CRC pass ends bad after all its tries.
It then takes as long as a frame with no CRC pass, so the latency targets stand.
With penalties of 6 bits, any threshold from 63 up, the reset value among them, gives exactly the base revision's decoding.

The RTL patch adds the register to the configuration bank of ``u_regs`` and the comparison on the enable of ``accept_q`` in each traceback, off the path of the CRC verdict, and carries the threshold to the units through a port of ``chdec_lvu``.

- The threshold takes 8 flip-flops (reset 255) on the bank's gated clock.
- The base netlist has no flip-flops for bits 3 and 7 of the held write data, because nothing in the base revision reads them. The ECO adds both on ``reg_clk``, beside the other hold flip-flops, so it adds 10 flip-flops in all.
- A Yosys synthesis of the changed modules alone, mapped with ABC to the slow library, gave 53 cells more in ``chdec_regs`` (10 of them flip-flops) and 18 cells for one comparison with its CRC gate, about 90 cells for the two units together.

The ECO's repair stage (``flow/scripts/eco_repair.tcl``) may change only the new cells and the nets that the patch changed.
A new gate starts beside the drivers of the base nets that it reads, so that base nets, whose drivers the ECO may not resize, stay short.
Where a cone's side inputs come from far away, this sends a late signal out and back: in run 16 the path from ``u_lvu0.u_traceback.last``, beside ``accept_q``, went about 600 um through three new gates placed at their side inputs, the repair left -0.159 ns on placement estimates, and the sign-off read -0.232 ns.
The stage therefore straightens the worst path of each ECO endpoint still under the ECO's setup margin (0.15 ns in run 16, 0.35 ns since run 20): the new cells on it move onto the line between the path's fixed cells, they are legalized with the base locked, and the repair runs again, in up to three rounds.
On run 16's base database this took ``accept_q`` of ``u_lvu0`` from -0.159 to +0.219 ns on placement estimates in one round.

The detailed router of the ECO's incremental route can also move base wires that the ECO did not release.
In run 21 it lengthened the net into ``u_lvu1.u_survivor.u_bank2.u_macro/A_DIN[0]`` from 53.6 to 73.1 fF on the flow's extraction, and the pin's slew went over the SRAM's limit, as in run 20.
A stage after the route (``flow/scripts/eco_pins.tcl``) therefore reads the SRAM pins again on a fresh extraction, with the timing ECO's bounds, and puts a buffer beside each pin over them. Only those nets are routed again.

Hand-off views
--------------

Chip integration places the block from its abstract and times it from its timing models and hand-off constraints (``doc/integration.rst``), so both revisions' views are read back as the chip will read them (``make handoff_check``).

- The abstract obstructs Metal1 to Metal5 over the whole outline except the keep-out on Metal1 to Metal4 and 0.60 um round each pin, the kit's spacing for wide metal. ``write_abstract_lef`` obstructs only the extent of each layer's shapes and covers the pins too, so the hand-off step writes these obstructions itself. ``tools/check_abstract`` judges the file: pins on their edge and layer, every other point obstructed, the keep-out open, nothing on TopMetal2.
- Each mode's constraints must resolve on the block's netlist and slow parasitics without a warning. They name their reference registers after the parasitics are read, as the timing ECO and final stages do.
- Each mode's constraints must hold exactly the exceptions and case analysis of the signed-off constraints. From the clock tree on, the flow's own sessions add a false path from ``scan_en`` and ``test_mode``, which case analysis holds in both signed-off modes. The hand-off session reads the constraints without it, because ``write_sdc`` writes every exception of the session, and a chip team that derived a capture mode from the files would lose every check on the scan-enable and test-mode nets.
- For each corner one session times the block flat with its own constraints, and another times a chip-level netlist: the abstract and the timing model, a register on each side of every signal port, the inputs driven through a ``sg13g2_buf_4``, the port budgets as the paths outside, and the chip's port registers clocked at the reference register's arrival (late at slow for setup, early at fast for hold). Setup at slow and hold at fast must agree port by port.

The timing models need three corrections, which the hand-off step makes:

- ``write_timing_model`` leaves ``set_timing_derate`` out. A model written with 5% and with 10% derates came out byte for byte the same as one with none, and at slow the chip read the ports 0.07 to 0.31 ns better than the block's own timing. The step therefore takes each port's slack with and without the derates, less the change at the reference register, whose clock stands for the chip's own tree, and adds the rest to the port's arcs. A clock-to-output arc serves both checks, and OpenSTA uses only one of two parallel arcs, so the slow and typical models carry the late share and the fast model the early one. Output setup must be taken from the slow model and output hold from the fast one.
- Without the constraints' driving cell on the clock pins, the tree inside the model starts from a sharp edge, and at slow it came out 0.047 ns early at the first clock buffer. With the driving cell, ``write_timing_model`` counts its delay into every arc. The step therefore writes the model with the driving cell and takes its nominal delay (0.117 ns at slow in run 17) out of every arc, so that the arcs count from the edge at the pin.
- A clock-to-output table at load C gave the block's own arrival at C plus the constraints' load on the port. At the budget load every output arc was late by the table's slope times that load: 0.027 ns at 20 fF and 0.013 ns at 10 fF at slow in run 17, and 0.0095 ns at 20 fF at fast, where it makes hold look better. The step moves each output's delay and transition tables back along their load axis by the constraints' load (``flow/scripts/handoff_ocv.py``), reading below the first table point along the first segment.

The chip-level session clocks the block's clock pins with a sharp edge that arrives the driving cell's nominal delay after the chip's clock source, the edge that the models count from.
An earlier check put the ``sg13g2_buf_8`` itself in front of the pin. It was timed on the model's lumped pin capacitance instead of the routed clock net, about 0.033 ns later at slow in run 17, which moved every ``clk`` input and output by that much in opposite directions.

What remains is the port net's own wire. Flat timing takes its resistance from the parasitics and the model lumps the net into the pin's capacitance.
On run 17's databases, with the views written again by these scripts, every port agreed within 0.0001 ns except the scan outputs, at most 0.0013 ns at slow and 0.0006 ns at fast, in both revisions.
We allow 0.01 ns. That leaves room for longer port nets in a later layout and is well under the smallest fault that the check has found, the 0.013 ns load term at 10 fF.
A fast model written with the slow corner loaded, the fault that the one-corner sessions avoid, is off by more than 0.5 ns and fails the check.

Verification
------------

The reference model (``model/``) is bit-exact in everything the output shows.
It generates the vector files in ``tests/cases/`` that the testbench reads.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=modes``
     - every codec mode at both rates, including modes that the rate does not have
   * - ``test=noise``
     - list decoding under noise, bit-exact against the model: frames accepted at ranks 1 to 7 on 16- and 64-state codes, second- and third-generation candidates, equal penalties, early small-difference deviations that must be recovered
   * - ``test=list``
     - frames with planted error events, so that every state of the array meets chosen decisions and differences at both shifts and the accepted candidate must undo them
   * - ``test=inband``
     - alternating indication and request frames, a request that differs from the mode in use, every channel from 0 to 511, requests that store nothing, one carrier in two timeslots (channels 7 and 55), in-band ties and confidence saturation
   * - ``test=stalls``
     - back-pressure on both streams
   * - ``test=regs``
     - the register port at port clocks of 9.1, 13.7, 17.9, 37.3, 61.7 and 91 ns, the list rule and the counters, with every transfer held to the access and release time
   * - ``test=core_reset``
     - core reset alone in mid-traffic, in mid-burst and at swept phases of a register write and read, with an access in the first cycle after it, and a second core reset 1 ns ahead of a ``reg_clk`` edge while that access waits for its answer
   * - ``test=reg_reset``
     - register-port reset alone at swept phases of a write and a read, with an access in the first cycle after it
   * - ``test=errors``
     - framing errors and soft beats outside a frame
   * - ``test=latency``
     - two units finishing together, ``FIGURE first_pass_cycles`` and ``FIGURE list_cycles``
   * - ``test=workload``
     - 48 full-rate frames with no candidate passing, ``FIGURE slot_cycles``, the activity for power and the trace match

The workload compares its output trace, every beat with its cycle, against the trace recorded from the first passing RTL.
A restructured RTL must match it beat for beat and cycle for cycle.

Beside the sign-off command, ``make signoff`` runs the project's own checks on the final database and netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - ``tools/xcheck``
     - four-state simulation in Icarus of the RTL and of the final netlist: no control output is unknown after either reset
   * - ``tools/scan_shift``
     - every chain traced in the final netlist from ``scan_in`` to ``scan_out``, then shifted in Icarus with random data, zeros and ones, each ``scan_out`` equal to its ``scan_in`` delayed by the traced length
   * - ``tools/check_scan``
     - every flip-flop a scan twin with its enable from ``scan_en``, nine chains of one clock each, none ending on a synchronizer's first stage
   * - ``tools/check_floorplan``
     - utilization by the specification's definition, die aspect, keep-out size, place and layers, pin sides, macro orientation, grid layers and density per band

Clock insertion and skew for each domain are reported by the clock tree stage (``reports/clock_tree.txt``) and by sign-off. The specification sets no limit on them beyond sign-off's own.

Vector files
~~~~~~~~~~~~

Each run reads two files written by ``model/gen_vectors.py``, which generates them from the model and says so in their first line.

- ``tests/cases/RUN.in.memh`` holds the input beats in order, one 32-bit word a line in hexadecimal.
- ``tests/cases/RUN.exp.memh`` holds one expected burst for each complete frame, in input order. Each burst is a word with its length in beats, then its beats. Cut frames and soft beats outside a frame have no entry.

Bursts leave in completion order, so the testbench matches each burst it receives against the expected bursts not yet received, by exact content.
The register settings of each run are fixed in the testbench and in the generator alike, and are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - LIST_RULE
   * - ``test=regs``
     - MAX_RANK 3, WEAK_RANK 0, CONF_MIN 20, then the reset value
   * - every other run
     - the reset value (MAX_RANK 7, WEAK_RANK 0, CONF_MIN 0)

The ECO revision's testbench is the base testbench with the patch in ``eco/``, which expects ACCEPT_THRESHOLD to read back and adds one run, ``test=eco_threshold``.
Every base run also passes on the ECO revision's RTL, the workload run at the reset value with the recorded trace of the base revision.
The sign-off takes at most twelve runs, so the ECO run holds four phases, each on its own vectors.
Between two phases both resets are asserted with the streams idle, and each phase begins by reading ACCEPT_THRESHOLD at its reset value.

.. list-table::
   :header-rows: 1

   * - Phase
     - ACCEPT_THRESHOLD
     - What it covers
   * - ``eco_threshold``
     - 1
     - reset value, field mask, bank neighbours and random patterns read back, then frames that the threshold turns bad (crc 1, bad 1), frames accepted past rank 0 at penalties 0 and 1, and frames of every code
   * - ``eco_zero``
     - 0
     - the same frames, of which only rank 0 and candidates of penalty 0 are accepted
   * - ``eco_write``
     - 255 to 1 in traffic, then 0x40, then 1 to 0x80 within a frame
     - a write while frames stream, each frame checked against both values and against the value that its timing allows, then a frame whose second passing candidate is accepted after the first was refused, with the write placed between their verdicts
   * - ``eco_resets``
     - 1, then the reset value
     - register-port resets at swept phases of threshold reads and writes while frames decode, each followed by a read, then a core reset in mid-input that restores 255, with the threshold read first after it

The ``eco_write`` phase also reads ``tests/cases/eco_write_before.exp.memh``, the bursts of the same input at 255.

Mutants
~~~~~~~

The mutant check of the sign-off draws 30 mutants over all modules and 20 in control logic, against bars of 26 and 14.
In the run 08 sign-off the runs then in place caught 26 and 17 of them.
The core-side acknowledge without its reset was one of the survivors, and the core reset run now catches it: a second core reset lands 1 ns ahead of a ``reg_clk`` edge while the first access after a reset waits, so that edge samples an acknowledge that the reset should already have cleared, and ``reg_ack`` rises at the third edge after the reset.
The same draw, run against the bench at commit 22252ab, gives 26 of 30 and 18 of 20, with no new survivor.

We traced the other survivors through the RTL to the ports.
Five of them change nothing at any port in either mode:

- ``u_lvu1.u_survivor.read_word`` without its reset. It is loaded from the bank outputs at every ``clk`` edge, in reset too, and traceback reads it only while a candidate is traced, which never happens within a cycle of a reset.
- The read enable of ``u_lvu0.u_survivor.u_bank1`` held on during writes. The macro then passes the written word through to its read data. A unit writes its banks only during add-compare-select and reads them only in traceback, whose first read is issued in the cycle after the last write while steps N-1 to N-3 come from the captured nibbles, so the passed-through word is replaced before the read register is used.
- Bit 0 of the rounding sum ``(|D| mod 2^S) + less_one + 2^(S-1)`` inverted in one state and stuck at 1 in another (S = 3 and S = 4). The sum is only compared with 2^S - 1. Changing bit 0 moves the sum within its pair 2k, 2k+1, and 2^S - 1 is the top of such a pair, so the round bit, the scaled difference, the candidate order and the penalty stay the same for every input.
- ``u_rx.frame_inband`` loaded in every cycle except the one after the correlation ends, instead of only in that cycle. It then takes ``ranked_id`` one cycle later, and after a core reset it holds the old ``ranked_id`` rather than 0 until the first correlation. It is read only when the last beat of a frame is accepted, at least 36 cycles after the correlation of that frame's own in-band word has ended, so the value read is the same.

``u_regs.port_request`` with its hold input at 0 in the ``port_request && ack_sync`` branch also survived. The port's request then falls one ``reg_clk`` cycle after it rises and is raised again until the acknowledge arrives, so the core repeats the access within the transfer and ``reg_ack`` comes late. The interface now gives the register port's access and release time as a function of both clock periods, and the testbench holds every transfer to it. ``test=regs`` catches the mutant at a 13.7 ns port clock (``reg_ack`` six edges after the take, against at most four), and the sign-off's rerun at commit c3374b9 gives 27 of 30 and 18 of 20.

The draw follows each expression's text, so it moved when the array's scaling was restructured and took in the two rounding-sum bits above.

The power revision moved the draw again (commit cddd5f3): 27 of 30 and 18 of 20 are caught.
The four survivors above that remain (the read register's reset, the passed-through write and the two rounding-sum bits) were drawn again, and the ``u_rx.frame_inband`` mutant was not.
One new survivor changes nothing at a port either:

- ``u_rx.beat_end`` without its reset. It loads ``soft_write & inband_end`` at every ``clk`` edge, which is 0 while the receive side is in reset because ``frame_open`` is reset, and the core reset is released through the two-stage synchronizer, so ``beat_end`` is 0 from two edges before the reset ends.
