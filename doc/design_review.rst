Chlef-CHDEC design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show.
A second reading of the plan later added three cases (rows 16 to 18).
Rows 19 and 20 come from the first full pass through the flow and change the floorplan and the clock tree. They have not yet had a review of their own.
Each row gives the failing case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two 12.2 kbit/s frames finish together. The other unit's burst is 9 beats, the first word holds two coded values and the read turnaround was 3 cycles, so the first-candidate latency came to 526 or 527 cycles against 525.
     - serious
     - First traceback step taken from the decision register, first two words of a starting unit back to back, CRC accumulated during traceback. Budget 523.
     - ``test=latency``, ``FIGURE first_pass_cycles`` and ``FIGURE list_cycles``
   * - 2
     - The sizing rule could pick one unit (48 frames in 112,000 cycles) or three (three readers get 5/3 values a cycle where 12.2 kbit/s needs 2).
     - serious
     - The workload is 24 frames per unit, and at most two units read the buffer at once. A count other than 2 returns to review with its floorplan.
     - cell count by module at first synthesis (``runs/``), ``test=workload`` (``FIGURE slot_cycles``)
   * - 3
     - A request frame for 5.9 kbit/s during a 12.2 kbit/s call would be decoded with the 5.9 code and fail.
     - serious
     - The descriptor carries the in-band phase. Receive keeps the indicated id per channel and decodes request frames with it.
     - ``test=inband``
   * - 4
     - A register-port reset 10 ns after a write clears address and data while the core's synchronizer holds the request, so the core writes 0 to address 0.
     - serious
     - Only the handshake flip-flops are reset. Hold registers are not, so a cut transfer is carried out whole or not at all.
     - ``test=reg_reset``, ``test=core_reset``
   * - 5
     - A core reset after the status beat and three data beats leaves the framer expecting five more beats, and it stays misaligned.
     - serious
     - ``out_first`` marks each status beat. A core reset cuts an open burst.
     - ``test=core_reset`` (receiver resynchronizes on ``out_first``)
   * - 6
     - In the first K-1 steps the second predecessor of every state starts from a nonzero state. Its difference saturates and ties with real losers, so it can take a list slot and pass the CRC.
     - serious
     - Decisions are forced in the first K-1 steps and no loser is offered there. Equal penalties go after existing entries. Penalty is 6 bits.
     - list-order tests of the model, ``test=noise`` bit-exact against the model
   * - 7
     - A 64-state array with 12-bit modulo metrics is at least 10,100 cells before branch metrics, so the unit estimate was too low.
     - serious
     - Unit estimated at 17,000 to 21,000 cells. The count is measured at the first synthesis and the plan corrected to it.
     - cell count by module at first synthesis (``runs/``)
   * - 8
     - The middle band east of the keep-out was closed off by SRAM backs, so each unit band started near 52% while the average read 48%.
     - serious
     - The inner SRAM rows stop about 200 um short of the east core edge, and placement is judged by band density.
     - placement record in ``runs/``, floorplan check in CI
   * - 9
     - A bad frame carried the last candidate's bits.
     - minor
     - It carries the best path's bits, kept in a second bit register.
     - ``test=workload``
   * - 10
     - When a frame missed its last beat, waiting for the next descriptor skipped the descriptor that had just arrived.
     - minor
     - A descriptor beat always opens a new frame, and a cut frame counts once.
     - ``test=errors``
   * - 11
     - 12.2 kbit/s selected at half rate would read 448 values from a 224-value frame.
     - minor
     - Such a frame is not decoded. It leaves as a status beat with the bad flag and is counted.
     - ``test=modes``
   * - 12
     - A combinational acceptance point makes every register after it part of the ECO.
     - minor
     - Acceptance is a register with a kept name in each unit, and the reserved address sits in a configuration bank whose clock gate opens on any write.
     - ECO run (count of added and moved cells)
   * - 13
     - The SRAMs hold A_DIN about 1.0 ns after the edge at the slow corner, against about 0.43 ns of flip-flop clock-to-output, on about 650 pins.
     - minor
     - SRAM clock latency and input drivers are planned together.
     - hold at both corners and the hold-buffer count in the first full pass
   * - 14
     - Broadcast from the west end and selected inside the loop, the branch metric was the late input of the array loop.
     - minor
     - Each butterfly gets its code-selected metric from a register.
     - placed timing report of the array loop
   * - 15
     - The IR-drop limit might be shared with the chip level.
     - minor
     - Not adopted. The block is one level and 3% per rail is its own target, while the chip's grid above it has its own budget.
     -
   * - 16
     - Unscaled 3-bit differences nearly all saturate at 7. An early class-1a deviation with a difference of 10 ties with late losers worth 112 and falls off the list, so a frame that the second candidate would decode comes out bad.
     - serious
     - The difference is shifted right by a per-code shift with rounding before saturation, chosen by frame-error simulation with the model.
     - ``test=noise`` (early small-difference deviation recovered), model list tests
   * - 17
     - Channels 0 to 47 cover one timeslot of 24 carriers. Two calls on one carrier in different timeslots share a channel number, so one call's indication overwrites the other's stored mode and its request frames decode with the wrong code.
     - serious
     - Channel numbers are 9 bits (0 to 383) in the descriptor and status beats, with a stored id and valid bit per channel.
     - ``test=inband`` (one carrier in two timeslots)
   * - 18
     - A core reset shorter than a ``reg_clk`` cycle clears the acknowledge after the port's first synchronizer stage took it. The core leaves reset, sees the old request and runs the read again, changing the read data while the port captures it.
     - serious
     - After its reset the core side ignores the synchronized request for 64 ``clk`` cycles, which outlasts the port's turnaround for ``reg_clk`` periods up to about 233 ns.
     - ``test=core_reset`` (short reset at swept phases of a read)
   * - 19
     - With both banks 2 and 3 of each unit in the inner rows, the band around the keep-out met the unit bands only at the row ends. It took about a quarter of the cells, and global routing sent 351 nets more than three times their half-perimeter round the rows (a net of 148 um took a 1,130 um path), which left setup 7.4 ns short.
     - serious
     - The banks 3 stand back to back at mid height east of the keep-out, so each unit's band reaches down to its bank 3 and no region is closed off.
     - run 06 (global route detours and setup)
   * - 20
     - The fix of row 13 could not move the SRAM clock ahead of the registers, because the SRAM enables had no setup slack at equal latency. The data inputs' hold window took 1,937 hold buffers in the SRAM pin channels, whose slew reached 3.5 ns there after global routing.
     - serious
     - The survivor word registers take their clock through a delay cell and a buffer on leaves of their own, where the SRAM inputs they drive miss hold. Up to three cells (run 06) broke the port-skew limit in ``shift`` (1.6 ns against 1.2 ns), so a leaf takes one at most.
     - runs 05 to 07 (delay cells, hold buffers, hold at both corners, clock checks)
