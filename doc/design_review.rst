=========================
Lulua-D2D: design review
=========================

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan.
Each finding below was shown with a concrete failing case, and the plan was
fixed before the RTL was written.
DR-1 to DR-16 come from the first review and DR-17 to DR-22 from a second
reading of the plan.
The last column names the test or run that must show the fix, and the
status of that test is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - After one uncorrectable codeword the receiver sent a NAK for every
       later out-of-order flit. The sender rewound on each, duplicates drew
       new NAKs, and a model of 2,000 slots delivered 89 flits with 1,887
       rewinds.
     - One NAK per gap until the expected flit arrives. Later out-of-order
       flits are dropped silently, duplicates are dropped and acknowledged,
       and a NAK for the number that a running replay started from is
       ignored.
     - Message model (its first counterexample); testbench run with one
       uncorrectable codeword at full rate, exactly one rewind.
   * - DR-2
     - serious
     - The replay SRAMs are written in every cycle at full rate, so a
       replay could only start on a slot boundary. Depending on the channel
       latency modulo 4 the first replayed slice came 6 to 9 cycles after
       the NAK, 8 to 11 with the wire stages.
     - The SRAMs serve slot S in cycles S-3 to S, write or read, chosen in
       S-4, and new flits pass the SRAM stage too. The common read start is
       delayed 0 to 3 cycles so that every header reaches the top at the
       phase that gives 6 cycles, 8 with wires.
     - Pipeline model; testbench NAK runs at the four channel latencies
       modulo 4, worst case as ``nak_to_replay``.
   * - DR-3
     - serious
     - The uncorrectable flag and the CRC result were final only with the
       last slice, after beat 0 had reached the fabric, which has no abort.
     - Each partition holds a codeword until its status is final and sends
       the status with the first slice.
     - Testbench run with an uncorrectable and a CRC-only codeword in each
       module at each beat position; no beat of that flit is delivered.
   * - DR-4
     - serious
     - Nothing aligned the four modules on receive. A one-cycle difference
       in the write-pointer synchronizers joined slices of different flits
       with every CRC passing.
     - Common read start for all sixteen FIFOs after every module is
       ready; slot numbers in the training words; CRC seeded with the slot
       number; loss of lock after a stated number of bad codewords in a
       row.
     - Testbench runs with module skew on both sides of a slot boundary,
       and a one-slot slip in the data phase that must retrain without
       delivering a corrupt flit.
   * - DR-5
     - serious
     - The divided AXI clock and its phase did not reach the boundary, so a
       master dividing on the other core edge had 70 ps instead of
       1,070 ps. The divider was reset by the core reset, which stopped
       ``axi_clk`` and hung a register access.
     - Output ``axi_clk_phase``; AXI ports timed against ``axi_clk``;
       divider not reset by ``core_rst_n``.
     - Testbench AXI master aligned by ``axi_clk_phase``; core reset alone
       during AXI traffic with every access completing.
   * - DR-6
     - serious
     - Receive-domain flops shifted on receive clocks of unknown phase,
       reset synchronizers in the chains reset domains while shifting, and
       the kit has no scan flop with a reset.
     - Test clock mux to the core clock in each partition; synchronous
       resets; reset synchronizers built from the set-reset flop behind a
       scan multiplexer and held released by ``test_mode``; no chain ends
       on a synchronizer's first stage.
     - Scan shift simulation through every chain of both levels; sign-off
       crossings in ``shift``.
   * - DR-7
     - serious
     - An AXI reset cleared the registers that drive the link under
       traffic, so a replay limit passed through zero and a lane-enable
       change broke every codeword of a module.
     - Link settings and error counters are reset by ``core_rst_n`` only.
     - Testbench run with an AXI reset alone in mid-traffic: no flit lost,
       no setting changed, an access in the first cycle after it.
   * - DR-8
     - serious
     - The partition's core clock and reset pins were on its south edge,
       reachable for partition 0 only by a 400 um detour, which made the
       30 ps spread across placements costly.
     - Both pins on the north edge in the pin zone at one offset in every
       placement; receive clock and reset on the south edge.
     - Floorplan check of pin sides; clock report of the partition clock-pin
       spread.
   * - DR-9
     - minor
     - SRAM j holding bits 128j to 128j+127 straddled slices, so 96 bits
       crossed partitions twice, 16 of them round the keep-out on the NAK
       path.
     - SRAM j holds bits 120j to 120j+119 and 8 spare bits, so SRAMs 2m and
       2m+1 hold slice m.
     - Floorplan picture and the NAK path's timing report.
   * - DR-10
     - minor
     - A 16-bit burst starting inside a byte touches three bytes.
     - The guarantee is an error within one lane's 16-bit word of one
       cycle, or a burst of up to 9 bits on one lane.
     - Testbench error injection at those limits (corrected) and one bit
       beyond (detected).
   * - DR-11
     - minor
     - With a one-flit transmit buffer full rate needed a fabric that turns
       a credit into a beat in one cycle, and a fabric with one flit of
       receive credit lost every other flit into go-back-N.
     - Credits in flits with consecutive beats; the supported
       credit-to-beat delay and the least receive credit are stated.
     - Sustained run at the slowest stated fabric; backpressure run at the
       least credit.
   * - DR-12
     - minor
     - A loopback testbench cannot make the two directions differ.
     - The testbench partner is a behavioural link end with a channel
       model in each direction; a loopback run is kept.
     - The testbench's run list.
   * - DR-13
     - minor
     - Replayed flits carried the acknowledgements stored at first send, so
       acknowledgements stopped during the partner's replay and could fire
       its timer.
     - Acknowledgement fields are inserted after the replay buffer.
     - Testbench run with replays in both directions at once.
   * - DR-14
     - minor
     - The encoder must absorb 124 bytes but was planned at 30 bytes a
       cycle, leaving the CRC bytes for a fifth cycle.
     - Parity is formed from a data part and a CRC part within the slot.
     - Sustained run, ``codeword_interval``.
   * - DR-15
     - minor
     - A disabled lane costs 8 bytes of every codeword, beyond what the
       code corrects.
     - A disabled lane sends zeros and is left out of lock, and the data
       phase needs every lane enabled and locked.
     - Testbench run disabling a lane: the link stays in training and
       ``STATUS`` is readable.
   * - DR-16
     - note
     - The static drop from the TSV field alone was estimated at 7.7% at
       partition 3.
     - Supply model stated: M9 bumps at 50 um plus the TSV field, with the
       drop from the TSV field alone reported for information.
     - Sign-off IR drop at both levels; the project's TSV-only figure.
   * - DR-17
     - serious
     - A reset asserted asynchronously at a synchronizer fed the data
       inputs of synchronously reset flops. An AXI reset arriving just
       before an AXI edge could load zero into a core-clocked setting while
       the write strobe still fired.
     - Each synchronizer output passes through two ordinary flops of its
       domain, and only those drive synchronous resets, so assertion is
       timed too. The minimum reset lengths include these cycles.
     - Static timing of the reset paths in ``func``; testbench resets at
       every cycle offset.
   * - DR-18
     - serious
     - A long but legal receive stall made the sender's timer rewind again
       and again, each counted as a rewind without progress, so the link
       retrained on an error-free channel.
     - The receiver marks a refusal for lack of credit with the header's
       hold bit. The sender stops its timer while hold is set, and the NAK
       sent when credit returns counts no rewind.
     - Message model; testbench stall of several timer periods without a
       retrain.
   * - DR-19
     - serious
     - An AXI reset stopped the AXI clock, so the synchronously reset AXI
       flops kept BVALID and a write strobe asserted through the reset.
     - The divider keeps running during the AXI reset, and its phase is set
       by one core-clock pulse at the reset's start.
     - Testbench AXI reset during an access; four-state reset simulation.
   * - DR-20
     - serious
     - The plan put the AXI divider under both resets. Under a core reset
       the slave could accept a write to a register held in reset and
       answer OKAY.
     - The divider is reset by neither reset alone. During a core reset
       the slave holds its ready outputs low and ends an accepted access
       with SLVERR.
     - Testbench core reset during AXI traffic.
   * - DR-21
     - minor
     - A one-flit transmit buffer kept full rate only if the fabric
       answered a credit within two cycles.
     - Two-flit buffer; a credit-to-beat delay of 4 cycles is supported.
     - Sustained run at that delay.
   * - DR-22
     - minor
     - The meaning of a lane enable was open, so the deskew, the reference
       model and software could each assume something different.
     - Already settled by the fix of DR-15: with any lane disabled the
       link stays in training and ``STATUS.lanes_disabled`` is set.
     - Testbench run disabling a lane.
